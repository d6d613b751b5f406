vantaa-sse integration notes
============================

The block is delivered as one hard macro, ``sse``, for the chip top. These notes say what you need to
place it, feed it and time it. The ports and registers are in the interface document (vantaa-sse
interface), and the floorplan and power grid in the implementation plan (vantaa-sse implementation
plan).

Placing the block
-----------------

The die is 2,365.44 x 1,583.82 um (a 2,345.28 x 1,561.14 um core inside a 10 um margin), long side
west-east. It must not be rotated by 90 degrees at the top either, because its memories' Metal4 supply
bars must cross horizontal straps. Mirroring about either axis moves the pin edges with it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Comes from or goes to
   * - west
     - ``clk``, ``rst_n``, ``smp_*``, ``cap_in_*``
     - the digital front end; the capture bus enters just north of the sample pins
   * - east
     - ``rpt_*``, ``cap_out_*``
     - the host interface; ``cap_out_*`` leave at the height of ``cap_in_*``
   * - north
     - ``pclk``, ``preset_n``, ``apb_*``
     - the APB bridge
   * - south
     - ``tck``, ``trst_n``, ``tap_*``, ``scan_*``
     - the chip's TAP and scan pads

Signal pins are on Metal2 (north and south) and Metal3 (west and east). The block uses Metal1 to Metal5
for signals and TopMetal1 and TopMetal2 for its grid, so the top can route over it only on TopMetal1
and TopMetal2 where its own straps leave room.

Power
-----

Each rail (``VDD``, ``VSS``) has six TopMetal2 pins, three on the north edge and three on the south
edge, at one sixth, one half and five sixths of the width. Connect all twelve; the block's drop was
measured with current entering only there. Its own static drop at 1.25 times the MBIST load is under
1% of 1.2 V, so the top's grid has at least 1% of the 2% budget left.

Clocks and resets
-----------------

``clk`` (137.5 MHz), ``pclk`` (50 MHz) and ``tck`` (up to 20 MHz) are asynchronous to one another. In
shift, drive ``clk`` and ``pclk`` from one 25 MHz tester clock; the ``pclk`` tree is delayed inside the
block to match the ``clk`` tree's insertion. Each reset is asynchronous, active low, and may be
asserted at any time; see the interface document for what each one clears.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers. The constraints of each
mode are in ``constraints/`` (``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``, ``tap.sdc``),
and ``constraints/README.rst`` lists every exception with its reason.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``smp_*``
     - ``clk``
     - 2.9 ns
     - 2.9 ns
   * - ``cap_in_*``, ``cap_out_*``
     - ``clk``
     - 3.6 ns
     - 3.6 ns
   * - ``rpt_*``
     - ``clk``
     - 3.3 ns
     - 3.3 ns
   * - ``apb_*``
     - ``pclk``
     - 8 ns
     - 8 ns
   * - ``tap_*``
     - ``tck``
     - 20 ns
     - 20 ns
   * - ``scan_*``
     - shift clock
     - 16 ns
     - 16 ns

The capture bus keeps exactly two ``clk`` cycles of latency through the block.

Test
----

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, with ``scan_mode`` and ``scan_en`` high
during shift. The chain order is in the scan-chain definition file that the flow writes beside the
placed layout (``build/sse/place/sse.scandef``). MBIST is started and read through the TAP
(instructions ``MBIST_CTRL`` and ``MBIST_STATUS``).

Hand-off files
--------------

``make final`` writes the GDS (merged with the kit's SRAM layouts), the routed DEF and netlist into
``build/sse/final``. The sign-off command writes the extracted parasitics of each corner into its run
folder. The block's LEF abstract and Liberty timing views for the top are not written yet.
