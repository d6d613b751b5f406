First placement
===============

Run P1 is ``make place`` on the RTL of commit 9e7e1a2 with the 8 um straps of the next commit: floorplan from the synthesized area, scan flops swapped
in, power grid, timing-driven global placement, scan chains stitched in placement order, repair and
detailed placement.

.. code-block:: text

   core_um 2345.28 x 1561.14
   cells 77716
   cell_area_um2 1294770
   macro_area_um2 858214
   utilization_pct 58.8
   [INFO GPL-1019] Final overflow: 0.0989

The worst functional path is -0.20 ns, from the loop's ring tag to a lane's first multiply:

.. code-block:: text

   Startpoint: u_loop.ring_tag[0][10]$_DFF_PN0_
   Endpoint: u_loop.g_lane[0].u_lane.prod_b[0]$_DFF_P_
   Path Group: clk
             -0.20   slack (VIOLATED)

That is within 5% of the period, so no RTL change was made for it yet. The stage's summary gives
-1.537 ns, which is a path from the lockup latch ``scan_lockup_7`` into a ``pclk`` register. The
lockup exception in the constraints names the latches, which exist only after stitching, and the
placement stage read the constraints before the chains were stitched, so that path was timed as a
plain clk to pclk path. The early sign-off run, which reads the constraints on the placed layout,
applies the exception and passes.

Scan: 10,751 flops in eight chains of 1,343 to 1,344, one lockup latch where a chain passes from the
``clk`` tree to the ``pclk`` tree. The TAP's 56 flops are not scanned. The floorplan check passes
(orientations, channels of at least 40 um, soft blockages in every channel, pins on their edges,
six TopMetal2 feed pins a rail, the capture-bus regions at one third and two thirds of the width, signal
layers Metal1 to Metal5, chains in placement order with a mean step of 25.8 um).

The equivalence check proved the placed netlist equal to the RTL (scan enable held at 0, scan outputs
left out), and the early sign-off run passed lock, sdc, constrained and exceptions in every mode.

Not done: clock trees, routing and hold; timing here has ideal clocks.
