vantaa-sse integration guide
============================

The spectrum sensing engine is delivered to the chip top as one hard block, ``sse``, routed on
Metal1 to Metal5 with its own power grid on TopMetal1 and TopMetal2. You place it, feed it at twelve
TopMetal2 pins, bring its three clocks to it and connect 427 signal pins at its edges. This guide
gives what you need for each step. The ports, registers and TAP are specified in the interface
document (vantaa-sse interface), and the floorplan, clocking and power grid in the implementation
plan (vantaa-sse implementation plan).

Every figure below names the run that measured it (Runs). The block comes in two speed grades of
the same outline and pins: release 1.6 at 150 MHz and release 1.4 at 137.5 MHz. Release 1.6 repairs
five faults of the RTL that releases 1.4 and 1.5 share, and replaces release 1.5. The next two
sections say what a chip top takes for 1.6 and for the 150 MHz grade and which figures change; the
sections after them describe release 1.4, which is release 1.3's layout with one change made in metal only, so the
figures of release 1.3 below stand for 1.4 except where 1.4 is named. The pins of both grades,
signal and supply, are those of release 1.1 to the database unit (the final layouts of runs F4
and L3 compared; F6 and F8 are built by the same floorplan, pin and grid scripts as F4; 1.5's
abstract compared with 1.4's in run W2); the signal pins were first read from runs R3 and E3 and the
supply pins from run G1.

Release 1.6: the repaired 150 MHz grade
---------------------------------------

Release 1.6 runs at the same 150 MHz as release 1.5, with five faults of the RTL repaired (the
README, Release 1.6). Four of them change what firmware and the tester see:

- A write of ``AVG_LOG2`` while the engine runs applies from the next block. At most one spectrum
  mixes the two lengths, and every averaged value holds only blocks of the current average.
- ``TABLES_INVALID`` stays set through an MBIST run and is cleared only by writes of both entry 255
  words after it, even when a table write was in flight at the start.
- After a start or ``rst_n``, ``MBIST_STATUS`` reads the last result whole or ``DONE`` 0. ``DONE`` now
  rises about five ``tck`` cycles after the march ends, so poll it as before. The bench reads it
  2,745 ``clk`` cycles after the start at 150 MHz (``bench_mbist_cycles``, F13).
- Each domain's copy of another domain's reset takes two more cycles of its own clock. The
  ``pclk`` side refuses accesses with ``apb_pslverr`` from two ``pclk`` cycles after ``rst_n`` falls
  and serves them again four ``pclk`` cycles after ``rst_n`` rises (vantaa-sse interface, Resets).

The fifth, the report queue at four lanes, does not reach the delivered block, which has two lanes.
Registers, addresses, ``ID`` (0x5353_0101) and ``IDCODE`` are those of 1.5, so firmware cannot tell the
two apart by a register; keep the grade and release of each die in the chip's own records.

1.6 is a new layout in 1.5's outline, with the pins in the same places and order. Take every view
again: the LEF's outline, its 429 pins and its obstructions equal 1.5's, and only
the pins' antenna figures differ (run W4). The Liberty files keep the 427 signal pins and their arcs
with new numbers, the SDC of each mode keeps its commands with numbers moved by at most 0.44 ns, and
the GDS, netlists, SPEF and scan files are new. The chains hold 1,366 registers (seven) and 1,365
(one), with the one lockup latch.

The port budgets in ns are unchanged. At the slow corner without derates the ``clk`` insertion at
the registers is 1.578 / 1.660 / 1.742 ns (min / mean / max, 10841 registers) (run F13), and the spread at the registers is 0.164 ns (0.131 ns in 1.5). The sign-off
workload draws 92.8 mW (93.5 mW in 1.5) at the typical corner, and the own drop check gives at 1.25 times the workload, the heavier load, ``VDD`` 0.80%, ``VSS`` 0.79% and under MBIST ``VDD`` 0.67%, ``VSS`` 0.65% (run F13).

Release 1.5: the 150 MHz grade
------------------------------

Release 1.5 runs ``clk`` at up to 150 MHz (6.6666 ns) in function, capture, MBIST and TAP access,
25.0 MS/s sustained at the same 1,536 cycles an estimate. Its RTL is 1.4's, unchanged; it is a new
layout, synthesized for the shorter period, with a new ``clk`` tree and 113 spare clusters (the
implementation plan, 150 MHz speed grade). It is not a metal-only change of 1.4: its GDS differs from
1.4's on 14 masks, NWell, Activ, GatPoly, pSD, Cont, Metal1 and Via1 to Metal5, and equals it on
TopVia1, TopMetal1, TopVia2 and TopMetal2, the supply grid and its pins (run Y3). A chip that moves
from 1.4 to 1.5 therefore takes new base layers.
It drops into the same place on your floorplan: the die, the pin shapes, the pin order and the
supply pins are those of 1.4.

Take every view again. Compared file by file with 1.4's views (``make view-compare
VIEWS_BEFORE=...``, run W2):

- ``sse.lef``: the outline (``SIZE 2365.44 BY 1583.82``), the 429 pins (427 signal pins and the two
  rails) in the same order, direction, use, layers and shapes, and the obstructions are equal to
  1.4's. Only the pins' antenna figures differ, as they follow the wiring inside; take them again
  for your antenna check.
- ``sse.gds``, ``sse.v``, ``sse_pg.v``: new. The spare cells are ``spare_NNN_FUNCTION_K`` in 113
  clusters (000 to 112), none used.
- ``lib/*.lib``: the same 427 signal pins and arcs; the numbers change on 424 pins, and some tables
  take other index points.
- ``sdc/*.sdc``: the same commands; only numbers change (the ``clk`` period, and the delays that
  follow from it and from the new clock insertion), by at most 0.606 ns in ``func``, ``capture``,
  ``mbist`` and ``tap`` and 0.354 ns in ``shift``.
- ``spef/*.spef``, ``scan/*``: new. The chains hold 1,355 (one) and 1,354 (seven) registers, with
  one lockup latch, as the 113 spare registers sit in them.

The port budgets in ns are unchanged (Port budgets, below), and they still count from the mean
clock arrival at the block's registers. That arrival changes, so balance your trees to the new
insertion: at the slow corner without derates ``clk`` 1.826 / 1.901 / 1.957 ns (min / mean / max,
10,749 registers; 1.647 ns mean in 1.3 and 1.4), ``pclk`` 2.149 ns mean and ``tck`` 0.625 ns mean;
at the fast corner ``clk`` 0.874 ns mean (run F12). The ``clk`` spread at the registers is 0.131 ns
at the slow corner and 0.060 ns at the fast, against 0.276 and 0.164 ns in 1.4. The memories' clock
pins sit 0.025 ns before the register mean; none is clocked early or late on purpose.

Power: the sign-off workload draws 93.5 mW (80.8 mW in 1.4) at the typical corner. The own drop
check, fed at the twelve pins, prices the workload at 158.6 mW and MBIST at 130.3 mW; at 1.25 times
the workload each rail draws 165.2 mA, 23.3 to 37.8 mA a ``VDD`` pin and 26.1 to 29.1 mA a ``VSS``
pin, and the block's own drop is 9.34 mV (0.78%) on ``VDD`` and 10.24 mV (0.85%) on ``VSS``; at 1.25
times the MBIST load 135.8 mA a rail, 6.54 mV and 9.73 mV (run F12). Of the 24 mV budget your grid
may therefore take 14.6 mV on ``VDD`` and 13.7 mV on ``VSS`` for 1.5, less than for 1.4 (Power,
below).

MBIST through the TAP runs at the ``clk`` you give it, up to 150 MHz; the march is the same, and the
bench reads ``DONE`` 2,670 ``clk`` cycles after its start at 150 MHz (``bench_mbist_cycles``, F12),
within the 5,000 of the specification. Scan capture may run ``clk`` at up to 150 MHz; shift stays at
the 40 ns tester clock.

Both grades read ``ID`` 0x5353_0101 and ``IDCODE`` 0x15E5_0001, because their function is the same.
Neither firmware nor a tester can tell them apart through the block; the chip's own records must say
which grade a die carries. Do not run a 1.4 block at 150 MHz: it is signed off at 137.5 MHz only.

Changes since release 1.3
-------------------------

Release 1.4 adds ``CTRL.DET_ONLY``, which leaves out the reports of bins that are flagged as lines
but not detected, and reads ``ID`` as 0x5353_0101 (vantaa-sse interface, Registers and Report
stream). The change is made in metal only on release 1.3's layout, from eight spare cells (the
implementation plan, Metal-only changes), so your base layers for 1.3 stand. The GDS differs from
1.3's only on Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 (run Y2); Metal1, the
front-end layers, TopMetal1 and TopMetal2 are equal. The views, compared file by file with 1.3's
(run W1):

- ``sse.gds``: take it again; only the eight masks above change.
- ``sse.v``, ``sse_pg.v``: take them again. The spares of the change are connected, and 1,056
  spares stay free (``spare_NNN_FUNCTION_K``; the list of those taken is ``used_spares.txt`` of the
  final layout).
- ``sse.lef``: identical to 1.3's, byte for byte. Outline, pins and obstructions are unchanged.
- ``scan/*``: identical. The ``DET_ONLY`` register is the spare register ``spare_040_dff_0``, which
  keeps its place in its chain.
- ``lib/*.lib``: take them again. The pins and arcs are those of 1.3, and the numbers of 208 of the
  427 pins move, by up to 0.044 ns at the slow corner (``cap_out_data[73]``), and some tables have
  other index points.
- ``sdc/*.sdc``: take them again. Only delays move, by up to 0.075 ns (the report stream's output
  delays, where the timer's clock reconvergence credit of the worst path changed).
- ``spef/*.spef``: take them again.

Firmware tells the revisions apart by ``ID``: its low byte, the revision, reads 0x01 on 1.4 and
0x00 on 1.3 and earlier. On a block that reads 0x00, ``CTRL`` bit 2 reads 0 and writing it has no
effect. The TAP's ``IDCODE`` (0x15E5_0001) is unchanged, so a tester sees no difference there.

Changes since release 1.2
-------------------------

Release 1.3 is a new layout of the 1.2 RTL with the same outline, signal pins and supply pins. It
carries 76 clusters of spare cells for metal-only fixes (Metal-only fixes, below), times ``capture``
in every repair stage, and clocks the F-test's gated registers one buffer later. Take every view
again:

- ``sse.v``, ``sse_pg.v``: 1,064 spare cells named ``spare_NNN_FUNCTION_K``, fixed, with their
  inputs on tie cells and their outputs open. The 76 spare registers (``spare_NNN_dff_0``) are on
  the ``clk`` tree and its reset and in the scan chains. Keep them: a later fix of this block will
  use them.
- ``lib/*.lib``, ``spef/*.spef``: new timing and wiring; the pins and clock ports are as in 1.2.
- ``sse.lef`` and ``sse.gds``: the same outline, pins and obstructions; new cells and wires inside.
- ``scan/*``: each chain now holds 1,349 or 1,350 registers (1,339 or 1,340 in 1.2), in a new order.

The insertion delays move (Clocks and resets, below), so balance your trees to the new figures.

Changes since release 1.1
-------------------------

Release 1.2 is a new layout of the same outline and pins. The data path's clock is gated (the
implementation plan, Clock gating), so every cell, wire and view changes, and the block draws less
power. Take every view again:

- ``sse.v``, ``sse_pg.v``: a new netlist with 37 clock gates, 22 of them new in the RTL or inferred
  by synthesis, each with ``scan_en`` on its test enable. Simulate it with the kit's model of
  ``sg13g2_slgcp_1``. The constant inputs are tied in groups of up to eight pins a tie cell.
- ``lib/*.lib``: new timing and power. The pins, their directions and the clock ports are as in
  1.1, so your top's connections stay.
- ``spef/*.spef``: new wiring. The via resistances now come from the technology LEF (20 ohm a cut on
  Via1 to Via4), as sign-off reads them, where 1.1 wrote the platform's estimate of 2 ohm.
- ``sse.lef`` and ``sse.gds``: the same outline, signal pins and twelve supply pins, now drawn by
  the grid script, and TopMetal1 pieces with via stacks that keep every Metal1 rail within 60 um of
  the top grid. The obstructions are drawn as in 1.1.
- ``sdc/*.sdc`` and ``scan/*``: resolved again from the new clock trees; the chains keep their
  length and ports, in a new order.

Your drop budget gains room on ``VDD`` (Power, below). The clock insertion changes (Clocks and
resets, below), so balance your trees to the new figures. The MBIST load falls from 160.8 to 116.3 mW,
and in release 1.2 the sustained workload is the heavier load on both rails.

Changes since release 1.0
-------------------------

Release 1.1 changes no cell, no signal wire and no signal pin. A grid ECO on the top metals brings
every supply pin out to its die edge (Power, below), and the timing views now include scan shift.
Take these views again:

- ``sse.lef``: the twelve supply pins are new shapes at new places, and the TopMetal2 obstruction is
  open along each pin from the die edge. The signal pins are as in 1.0.
- ``sse.gds``: new TopMetal2 stubs and pins, gaps in two straps, and TopMetal1 jumpers with TopVia2
  arrays under them.
- ``spef/*.spef``: written again from the 1.1 layout. The signal nets' wiring is that of 1.0; the
  supply shapes that changed carry no signal net.
- ``lib/*.lib``: renamed to ``lib/sse_func_CORNER.lib``, with new ``lib/sse_shift_CORNER.lib``
  beside them. The ``func`` views are written as in 1.0 from the same netlist and wiring.

The netlists, the SDC files and the scan files are unchanged in content.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/sse/views`` from the final database, and
``make signoff`` runs it and then ``make check-views``. The set is written again whenever the final
layout, the constraints or the view scripts change.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How to read it
   * - Layout
     - ``sse.gds``
     - The routed block with the kit's SRAM layouts merged in, so it is complete for DRC and LVS at
       the top. The top cell is ``sse``.
   * - Netlist
     - ``sse.v``
     - The final netlist without supply pins, for simulation and flat timing. It instantiates the
       kit's cells and 15 SRAM macros, so a simulation needs the kit's models (see the netlist
       simulations document, vantaa-sse netlist simulations).
   * - Netlist with supplies
     - ``sse_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` on every cell, for LVS of the top.
   * - Abstract
     - ``sse.lef``
     - The outline, every signal pin, the twelve TopMetal2 supply pins, and obstructions over
       Metal1 to Metal5, TopMetal1 and TopMetal2 everywhere except at the pins, where they stand back
       by the layer's spacing. Every supply pin touches its die edge, so the opening runs from the
       edge to the pin's far end. You can route nothing across the block.
   * - Timing views
     - ``lib/sse_func_slow.lib``, ``lib/sse_func_typical.lib``, ``lib/sse_func_fast.lib``,
       ``lib/sse_shift_slow.lib``, ``lib/sse_shift_typical.lib``, ``lib/sse_shift_fast.lib``
     - Timing models of the ``func`` and ``shift`` modes at the slow (1.08 V, 125 C), typical
       (1.2 V, 25 C) and fast (1.32 V, -40 C) corners, with the block's clock trees propagated. Each
       was written in a session of its own with one corner loaded, and from the mode's constraints
       without a driving cell on the clock ports, so that every arc starts at the pin and your clock
       driver is not counted twice. Time scan shift with the ``shift`` views: they hold the paths from
       ``scan_in``, ``scan_en`` and the clocks to the chains and from the chains' last flops to
       ``scan_out``, with ``scan_mode`` at 1 as the mode's constraints set it.
   * - Parasitics
     - ``spef/sse_slow.spef``, ``spef/sse_typical.spef``, ``spef/sse_fast.spef``
     - The routed block's wires, one file a corner. The kit has one set of extraction rules, at
       nominal, so the slow and fast files scale its capacitance by 1.12 and 0.88, as sign-off does.
       Read them with the netlist for flat timing of the top.
   * - Constraints
     - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``, ``sdc/mbist.sdc``, ``sdc/tap.sdc``
     - One stand-alone file for each of ``func``, ``shift``, ``capture``, ``mbist`` and ``tap``. The
       port budgets are resolved to numbers from the clock arrivals at the slow corner, so the files
       need no helper script.
   * - Scan
     - ``scan/sse.scandef``, ``scan/scan_chains.csv``, ``scan/scan_chains.rst``
     - The scan definition of the eight chains in their stitched order, and a table of the chains.

Outline and pins
----------------

The die is 2,365.44 x 1,583.82 um, long side west-east, with its origin at the lower left. The core
is 2,345.28 x 1,561.14 um, from (10.08, 11.34) to (2,355.36, 1,572.48) um. The margins are 21 sites
of 0.48 um at the west and east edges and 3 rows of 3.78 um at the south and north edges, so no cell
lies within 10.08 um of the west and east edges or within 11.34 um of the south and north edges.

Signal pins are rectangles of 0.2 x 0.72 um that reach 0.72 um in from the die edge. Pins at the
west and east edges are on Metal3, at a pitch of 1.68 um (four Metal3 tracks of 0.42 um). Pins at the
north and south edges are on Metal2, at a pitch of 1.92 um (four sites). Every pin centre lies on
the block's routing tracks, which start at the origin.

.. list-table:: Signal pins, read from the final layout (runs R3, E3); span gives the first and last pin centre along the edge
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - ``clk`` domain clock and reset
     - ``clk``, ``rst_n``
     - west
     - Metal3
     - 2
     - y 768.18 to 769.86
   * - Sample stream
     - ``smp_valid``, ``smp_ready``, ``smp_start``, ``smp_data``
     - west
     - Metal3
     - 27
     - y 771.54 to 815.22
   * - Capture bus in
     - ``cap_in_valid``, ``cap_in_data``
     - west
     - Metal3
     - 129
     - y 1,156.68 to 1,371.72
   * - Report stream
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data``
     - east
     - Metal3
     - 34
     - y 763.98 to 819.42
   * - Capture bus out
     - ``cap_out_valid``, ``cap_out_data``
     - east
     - Metal3
     - 129
     - y 1,156.68 to 1,371.72
   * - APB clock and reset
     - ``pclk``, ``preset_n``
     - north
     - Metal2
     - 2
     - x 1,377.60 to 1,379.52
   * - APB
     - ``apb_*``
     - north
     - Metal2
     - 81
     - x 1,381.44 to 1,535.04
   * - TAP
     - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - south
     - Metal2
     - 5
     - x 2,112.48 to 2,120.16
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - 18
     - x 2,122.08 to 2,154.72

The capture bus leaves the east edge at exactly the height at which it enters the west edge, so a
bus that passes the block can run straight through it. The APB pins sit in the gap of the north
macro row, east of the middle of the north edge, and the TAP and scan pins in the gap of the south
row, toward the east end of the south edge.

Placing the block
-----------------

You can mirror the block about either axis or both (orientations MX, MY and R180). Mirroring keeps
every layer's direction. The macros' Metal4 supply bars stay vertical and cross the horizontal
Metal5 straps, and TopMetal1 stays vertical and TopMetal2 horizontal, as in your grid. The pins move
with the mirror, so MY swaps the west and east pin groups and MX the north and south ones. Because
the die is a whole number of Metal2 sites (4,928 of 0.48 um) and Metal3 tracks (3,771 of 0.42 um)
wide and high, a mirrored pin still lands on a track.

Never rotate the block by 90 degrees. The macros' Metal4 bars would then run parallel to the Metal5
straps that must cross them, every routing layer inside would lie against its preferred direction,
and the Metal2 pins would come to the west and east edges, where your wires arrive on Metal3.

Place the origin on a multiple of 0.48 um in x and 0.42 um in y, so that the pins stay on your
Metal2 and Metal3 tracks.

Keep a halo of 10 um around the block, free of your cells and of your supply straps but the
TopMetal2 wires that feed the block's twelve supply pins. The block keeps 10.08 um (west and east) and
11.34 um (south and north) between its edge and its own cells, and its outermost TopMetal2 straps lie
11.34 um from the south edge and 14.48 um from the north edge; only its supply pins reach the edge.
The halo gives your wires room to leave 129 pins at a pitch of 1.68 um on Metal3, and keeps your
Metal1 rails and TopMetal straps from running against the block's obstruction at the edge.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, and ground, ``VSS``. The memories' array supply is tied
to ``VDD`` inside the block. Each rail has six pins on TopMetal2, three on the south edge and three on
the north edge. Every pin is a rectangle 20 um wide that starts at the die edge and ends on the far
side of its rail's strap, so a TopMetal2 wire of yours meets it at the edge without crossing the other
rail. The pins come in pairs 50 um apart, one of each rail, that straddle one sixth, one half and
five sixths of the core width.

.. list-table:: Supply pins, read from the final layouts of runs G1 and F4, which agree; x is the
   pin's span, y its extent from the die edge
   :header-rows: 1

   * - Net
     - Edge
     - x (um)
     - y (um)
   * - ``VDD``
     - south
     - 356.08 to 376.08, 1,194.08 to 1,214.08, 1,994.08 to 2,014.08
     - 0 to 19.34
   * - ``VSS``
     - south
     - 406.08 to 426.08, 1,144.08 to 1,164.08, 1,944.08 to 1,964.08
     - 0 to 69.34
   * - ``VDD``
     - north
     - 356.08 to 376.08, 1,194.08 to 1,214.08, 1,994.08 to 2,014.08
     - 1,511.34 to 1,583.82
   * - ``VSS``
     - north
     - 406.08 to 426.08, 1,144.08 to 1,164.08, 1,944.08 to 1,964.08
     - 1,561.34 to 1,583.82

Feed all twelve pins on TopMetal2 from outside the die, each with a wire at least as wide as the pin,
and keep your other TopMetal2 shapes 5 um from the pins of the other rail. The inner rail's pin at
each edge (``VSS`` south, ``VDD`` north) passes the outer rail's strap through a gap in it; a
TopMetal1 jumper of the outer rail under the gap carries the strap's current past it (the
implementation plan, Supply pins at the die edge). ``make check`` and ``make check-views`` hold each
pin to its edge in the layout and in the abstract.

Both drop analyses feed each pin at its die-edge end, where your wire meets it: the sign-off
configuration's sources lie 10 um inside the edge on each pin, and the own MBIST check feeds each
pin's outermost 20 x 20 um square.

The drop budget is 2% of 1.2 V (24 mV) at 1.25 times the block's heavier load, for the whole path
from the chip's supply to every cell. Since release 1.2 the clock gates hold the data path still during
MBIST, so the busy window of the sustained workload is the heavier load on both rails. The block's own
share, from its pins inward, was measured on the release layout.

.. list-table:: Block's own static drop at 1.25 times each load, fed at the twelve edge pins, run N10
   :header-rows: 1

   * - Rail
     - Workload window, 138.2 mW
     - MBIST, 116.3 mW
     - Left for the top
   * - ``VDD``
     - 8.27 mV (0.69%)
     - 7.00 mV (0.58%)
     - 1.31% (15.7 mV)
   * - ``VSS``
     - 7.81 mV (0.65%)
     - 6.94 mV (0.58%)
     - 1.35% (16.2 mV)

At 1.25 times the MBIST load each rail draws 121.2 mA, 13.9 to 25.5 mA a pin (run N10); the workload
window draws 143.9 mA a rail, 17.8 to 32.8 mA a pin (N10). Your grid must bring ``VDD`` to the six
``VDD`` pins within 15.7 mV of the chip's supply, and ``VSS`` within 16.2 mV, at 1.25 times the
workload's currents. The east-edge
spot of release 1.1 is gone: every Metal1 rail now lies within 60 um of a via stack to the top grid.

The sign-off command's drop at the bench's sustained workload, averaged over the whole test and fed at
the twelve edge pins, is 0.26% on ``VDD`` and 0.26% on ``VSS`` at the load itself (run F8).

Clocks and resets
-----------------

``clk`` (137.5 MHz), ``pclk`` (50 MHz) and ``tck`` (up to 20 MHz) are asynchronous to one another
in every mode but ``shift``. Each has its own tree inside the block. ``clk`` may run slower, for
example in scan capture or MBIST, but APB accesses need it at least 1.5 times as fast as ``pclk``
(vantaa-sse interface, APB). The timing views and the port budgets assume the insertion delays below,
from the clock pin to the register clock pins, without derates.

.. list-table:: Clock insertion of release 1.3, run N10 (release 1.2: run N8)
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow corner, min / mean / max (ns)
     - Fast corner, min / mean / max (ns)
   * - ``clk``
     - 10,711 registers
     - 1.539 / 1.647 / 1.816
     - 0.721 / 0.782 / 0.885
   * - ``clk``
     - 34 memory clock pins
     - 1.516 / 1.592 / 1.657
     - 0.720 / 0.756 / 0.839
   * - ``pclk``
     - 84 registers
     - 1.833 / 1.838 / 1.842
     - 0.791 / 0.794 / 0.797
   * - ``tck``
     - 56 registers
     - 0.772 / 0.806 / 0.808
     - 0.371 / 0.389 / 0.392

The ``clk`` spread at the registers is 0.276 ns at the slow corner (0.173 ns in 1.2), because the
F-test's 346 gated registers are clocked one buffer later; the block's own timing includes it.

The port budgets count from the mean clock arrival at the block's registers, not from the clock
pin. Balance your trees so that each clock pin of the block is reached earlier than your own
registers that talk to it by the block's mean insertion (about 1.65 ns for ``clk``, 1.84 ns for
``pclk`` and 0.81 ns for ``tck`` at the slow corner in release 1.3). Your registers and the block's are then clocked
together, and the budgets below apply as they stand. For your clock tree tool, treat each clock pin
as a sink that carries this insertion delay. The timing views contain the insertion in their arcs,
so timing with them stays correct however you balance, and only the slack moves.

In ``shift`` the tester drives ``clk`` and ``pclk`` from one 25 MHz source, and the block times
the paths between its two trees, the lockup latch among them, as synchronous paths from one edge
at both pins. Inside the block the ``pclk`` tree is built to arrive with the ``clk`` tree (in release 1.3
mean 1.838 against 1.647 ns at the slow corner; the ``shift`` mode's timing passes with it). Deliver both clocks to the block's pins with the same
arrival in ``shift``. The timing views model ``func`` alone, so time ``shift`` with the netlist, the
parasitics and the ``shift`` constraints.

Each reset is asynchronous and active low and may be asserted at any time. ``rst_n`` and
``preset_n`` are released through synchronizers in their own domains, and ``trst_n`` acts on the TAP
directly. The interface document (vantaa-sse interface, Resets) says what each one clears.

Timing at the boundary
----------------------

Every input is assumed to be driven by ``sg13g2_buf_4`` and every output to drive 15 fF. The
budgets are the largest external delay that each path may take, counted from the mean clock arrival
at the block's registers. The smallest is 0 ns everywhere, so the block meets hold with no external
delay. The budgets are fixed by the block's locked limits.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input
     - Output
     - Modes
   * - ``smp_*``
     - west
     - ``clk``
     - 2.9 ns
     - 2.9 ns
     - all five
   * - ``cap_in_*``
     - west
     - ``clk``
     - 3.6 ns
     - 
     - all five
   * - ``cap_out_*``
     - east
     - ``clk``
     - 
     - 3.6 ns
     - all five
   * - ``rpt_*``
     - east
     - ``clk``
     - 3.3 ns
     - 3.3 ns
     - all five
   * - ``apb_*``
     - north
     - ``pclk``
     - 8 ns
     - 8 ns
     - all five
   * - ``tap_*``
     - south
     - ``tck``
     - 20 ns
     - 20 ns
     - all five
   * - ``scan_*``
     - south
     - ``clk``
     - 16 ns
     - 16 ns
     - ``shift``

.. list-table:: Clock periods by mode
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``tck``
     - ``scan_mode``, ``scan_en``
   * - ``func``
     - 7.2727 ns
     - 20 ns
     - 50 ns
     - 0, 0
   * - ``shift``
     - 40 ns
     - 40 ns, from the same source as ``clk``
     - 50 ns
     - 1, 1
   * - ``capture``
     - 7.2727 ns
     - 20 ns
     - 50 ns
     - 1, 0
   * - ``mbist``
     - 7.2727 ns
     - 20 ns
     - 50 ns
     - 0, 0
   * - ``tap``
     - 7.2727 ns
     - 20 ns
     - 50 ns
     - 0, 0

``tap_tdo`` is launched on the falling edge of ``tck``, so it has 5 ns of the 20 ns output budget
after that edge. ``scan_out`` is timed only in ``shift``; in every other mode it carries the last
flop of each chain and has a false path. The inputs ``rst_n``, ``preset_n`` and ``trst_n`` are
bounded by the ``clk`` period to every reset pin they reach. The constraints document (Timing
constraints) lists every exception with its reason.

Capture bus
-----------

``cap_out_valid`` and ``cap_out_data`` equal ``cap_in_valid`` and ``cap_in_data`` of exactly two
``clk`` cycles earlier. The bus passes through two register stages placed at one third and two
thirds of the block's width, without back-pressure, so each segment has a whole cycle and you get
the full 3.6 ns at each edge. ``cap_out_valid`` is 0 while ``rst_n`` is low, and the data bits are
not reset. ``cap_in_valid`` at the first two rising ``clk`` edges after ``rst_n`` rises is ignored
(outside ``scan_mode``). Count the two cycles in the latency of the chip's capture path.

Chip test
---------

Scan
~~~~

The block has eight chains, from ``scan_in[i]`` to ``scan_out[i]``, over every flop outside the
TAP. Shift with ``scan_mode`` and ``scan_en`` high and ``clk`` and ``pclk`` from one 40 ns tester
clock, and capture with ``scan_en`` low and ``scan_mode`` high, with ``clk`` at up to 137.5 MHz and
``pclk`` at up to 50 MHz. ``scan_mode`` bypasses the reset synchronizers, so the ``clk`` and
``pclk`` domains leave reset at once when ``rst_n`` and ``preset_n`` rise. Clock gates take
``scan_en`` as their test enable.

.. list-table:: Scan chains of release 1.3, from the scan table of run F8's views
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - 0 to 2
     - 1,350 each
     - 0
   * - 3 to 6
     - 1,349 each
     - 0
   * - 7
     - 1,349
     - 1, between the ``clk`` and ``pclk`` trees

The 76 spare registers sit in the chains like every other register; chains 0 to 2 start on one.
Chains 0 to 6 end on a flop without reset, so their ``scan_out`` bits can be unknown after reset in
functional use. Do not use ``scan_out`` outside test.

Memory BIST through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and you can chain it with the chip's
other TAPs. ``tap_tdo`` changes on the falling edge of ``tck`` and is 0 outside Shift-IR and
Shift-DR, because the block has no output enable. Put it in series with the chip's other TAPs, not
on a shared line.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Use at chip test
   * - ``IDCODE``
     - 0001
     - reads 0x15E5_0001, selected after reset
   * - ``MBIST_CTRL``
     - 1000
     - write ``START`` 0 and then 1 to start the march on all 15 macros
   * - ``MBIST_STATUS``
     - 1001
     - 17 bits: ``DONE`` in bit 0, one ``FAIL`` bit a macro in bits 15:1, ``BUSY`` in bit 16
   * - ``BYPASS``
     - 1111 and every other code
     - one bit, for passing through to other TAPs

To run MBIST, keep ``clk`` running at up to 137.5 MHz and ``rst_n`` high, write ``START``, and read
``MBIST_STATUS`` until ``DONE`` is set. A run takes at most 2,600 ``clk`` cycles from the
synchronized start. MBIST flushes the data path and clears ``CTRL.ENABLE``, and afterwards every
memory holds 0, so reload the threshold and taper tables before you enable the engine again. The
interface document (vantaa-sse interface, Test access port) gives the order of the ``FAIL`` bits.

Metal-only fixes
----------------

The block carries 76 clusters of spare cells, each with two inverters, a buffer, two NAND2, two
NOR2, an AOI21, an OAI21, an AOI22, a two-input multiplexer, an XOR2, an XNOR2 and a scan register
with reset on the ``clk`` tree, so that a functional fix after your base layers are committed needs
new masks from Metal1 up only. Every point of every row lies within 230 um of a cluster, which keeps
a fix through a spare within 12% of the ``clk`` period at the slow corner (the implementation plan,
Spare cells). Keep the spares in your netlist and leave their tie cells alone.

A fix is ordered and delivered as follows:

1. You report the failure with a test that shows it. The fix is made in the RTL and proved by the
   block's testbench with that test added.
2. The fix is written as a change list of spare gates, nets and cut pins, and applied to the
   released layout by the metal-only change stage, which maps each gate to the nearest free spare,
   reroutes only the nets that changed and writes the database, DEF, netlist and GDS.
3. The change is signed off with the block's configuration and a frozen check against the released
   layout, which must find ports, placement, base layers, clock tree, pins, pin order and outline
   unchanged. Sign-off proves the new netlist against the fixed RTL, and every own check runs, the
   spare check taking the spares that the change used.
4. You receive a new release: the GDS, whose layers below Metal1 equal the earlier release's, the
   netlists, Liberty, SPEF, SDC and scan files written again, the LEF (its pins and obstructions
   stay), and the list of spares used. Take every view again; only the metal and via masks change.

A trial of this procedure on release 1.3, a pair of spare inverters put into one net, is recorded as
run E4; it was not released. Release 1.4 is the first delivered this way: ``CTRL.DET_ONLY`` and
the new ``ID`` from eight spares in three clusters, with three pins cut and 21 nets routed again
(run E5). 75 clusters still hold a free spare register, and every cluster but 040 and 073 still
holds its multiplexer.

What was checked
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - MBIST through the TAP on the routed netlist, with ``IDCODE`` and ``BYPASS``
     - all 15 macros pass, ``DONE`` read by 2,661 ``clk`` cycles; a faulty ``u_eig_ram_1_2`` sets its
       own ``FAIL`` bit alone
     - N10
   * - Block's static drop at 1.25 times the heavier load (the workload), fed at the twelve edge pins
     - ``VDD`` 0.69%, ``VSS`` 0.65% of 1.2 V
     - N10
   * - Sign-off drop at the sustained workload, fed at the twelve edge pins
     - 0.26% on the worse rail (limit 1.6% at the load itself)
     - F8
   * - Spare cells
     - 76 clusters, 1,064 cells, every row point within 230 um of a cluster (worst 220.8 um)
     - N10
   * - DRC with the kit's extra rules (862 rules, the release runs 590)
     - no marker on release 1.2's GDS; not run on 1.3's; the inside of the kit's SRAMs and metal
       density not checked
     - K3
   * - Supply pins at the die edge, reached on TopMetal2 without crossing the other rail
     - all twelve, in the final layout and in the abstract
     - F8
   * - Clock insertion and skew
     - as in the table above
     - N10
   * - Views against the layout
     - abstract against the final DEF (size, 427 signal pins, 12 supply pins at their edges with no
       obstruction on the way in, no obstruction over a pin), the Liberty pins of both modes against
       the netlist, every SDC read back alone, the slow ``func`` view within 20 ps of the block's flat
       timing on 28 ports, and the slow ``shift`` view on 5 scan ports
     - F8

Not run: timing of a top with the timing views, and a flat timing of the top with the netlist and
parasitics against the views. The top's drop with the block's current at the twelve pins, DRC and
LVS of the block placed in a top, and routing of a top against the abstract were not run either.
