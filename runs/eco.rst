Post-route ECO stage
====================

The ECO stage (``make eco``, ``flow/eco.tcl``) reads the routed database, extracts the wires, and
times ``func`` and ``shift`` at the slow and fast corners. It repairs slew, capacitance, setup to
``ECO_SETUP_MARGIN`` and hold to ``HOLD_SLACK_MARGIN``, with the memories' extra hold uncertainty.
Cells that the repair leaves alone are locked while the new and resized cells are legalized, and only
the nets whose pins changed are routed again. The stage lists every change in
``build/sse/eco/changes.txt`` and counts them in ``summary.txt``. A run that changes nothing keeps the
routed files as they are and says so.

Run E1 is the stage on the layout of the earlier RTL (commit e36320b), with a setup margin of 0.2 ns.
It added 8 hold buffers and resized 8 cells, and routed 33 nets again with no router violation. The
flow then read setup +0.215 ns and hold +0.049 ns, but the sign-off command's slack check on that
layout (run T1, ``--only slack,electrical,clocks``) read setup +0.067 ns. Sign-off reads setup 0.15 to
0.17 ns lower than the flow's extraction (0.171 ns on R1 against F1), so the margin was raised to
0.35 ns. Run E2 repeated the stage with it on the same routed layout: 31 cells changed, and the flow
read +0.347 ns.

Run E3 is the stage on the layout of this RTL (commit 9ec6e70), which the sign-off runs judge.

.. code-block:: text

   ECO before: slow corner setup 0.314 ns, hold 0.237 ns
   ECO before: fast corner setup 2.784 ns, hold 0.045 ns
   ECO after: slow corner setup 0.351 ns, hold 0.237 ns
   ECO after: fast corner setup 2.784 ns, hold 0.052 ns
   ECO: 18 cells changed, 47 nets rerouted

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (R3)
     - After the ECO (E3)
   * - Setup slack, slow corner, flow's extraction
     - +0.314 ns
     - +0.351 ns
   * - Hold slack, fast corner, with the memories' 0.2 ns uncertainty
     - +0.045 ns
     - +0.052 ns
   * - Cells
     - 81,690
     - 81,695 (5 hold buffers added, 12 resized, 1 moved)
   * - Nets routed again, and untouched nets that the router moved
     - 
     - 47 and 5
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

The stage was also tried on a copy of an older routed layout in which 11 cells of the worst ``clk``
path were made the smallest size, a long-wire buffer was shrunk and a hold buffer was removed. It
took setup from -0.401 to +0.255 ns and hold from -0.031 to +0.051 ns with 23 changed cells, and
routed clean. Run again on its own output, the stage changed nothing and wrote files equal to its
input.

Not covered: the stage repairs only ``func`` and ``shift``, as the earlier stages do. The other modes
are judged by the sign-off slack check. Its list of untouched nets that the router moved compares
wire length, shape count and bounding box, and can miss a wire that moved within them.

Grid ECO stage
==============

The grid ECO stage (``make eco-grid``, ``flow/eco_grid.tcl``) follows the ECO stage and brings every
supply pin out to its die edge on TopMetal2 (the implementation plan, Supply pins at the die edge). It
reads ``build/sse/eco/sse.odb``, changes supply shapes on TopMetal1, TopVia2 and TopMetal2 alone, and
writes ``build/sse/eco_grid``, which the final stage copies and streams.

Run G1 is the stage on the routed layout of release 1.0 as the flow rebuilds it (commit ec4e11f, the
layout of runs R3 and E3). It took 13 seconds.

.. code-block:: text

   south edge, 0.1667 of the core: VSS pin at 416.080 um, VDD pin at 366.080 um
   south edge, 0.5000 of the core: VSS pin at 1154.080 um, VDD pin at 1204.080 um
   south edge, 0.8333 of the core: VSS pin at 1954.080 um, VDD pin at 2004.080 um
   north edge, 0.1667 of the core: VDD pin at 366.080 um, VSS pin at 416.080 um
   north edge, 0.5000 of the core: VDD pin at 1204.080 um, VSS pin at 1154.080 um
   north edge, 0.8333 of the core: VDD pin at 2004.080 um, VSS pin at 1954.080 um
   grid ECO: removed 12 pins and 2 shapes, added 32 shapes and 12 pins

``changes.txt`` lists the 12 pins of 1.0 and the two outer straps that it removed (``VDD`` south,
``VSS`` north), and the 8 strap pieces, 6 TopMetal1 jumpers, 6 TopVia2 arrays (8 x 8 um, 4 x 4 cuts)
and 12 stubs that it added. A second run on the same input wrote byte-identical database and DEF
files (SHA-256 compared), and the GDS streamed from them holds every new TopMetal2 shape inside the
die (bounding box 0 to 2,365.44 by 0 to 1,583.82 um).

The sign-off frozen check judged the result against the routed layout of 1.0 (``--only frozen``, own
output folder):

.. code-block:: text

   pass ports, netlist, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   pass layer/Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The two nets are ``VDD`` and ``VSS``. A first try listed the top metals themselves under ``layers``
and failed on them, since the check holds every layer that it names unchanged; the configuration
therefore names the layers below the top metals. The ``pins`` and ``pin_order`` items passed with the
supply pins changed, so they hold the signal pins.

Setup correlation with sign-off
===============================

The ECO stage repairs setup to 0.35 ns because sign-off read 0.10 to 0.17 ns less than the flow's
extraction (runs E1, T1, F1, F2). Run C1 (``make correlate``, commit 96da48f, on the final layout of release 1.1, whose signal wiring is that of 1.0) times the worst ``func``
setup path at the slow corner with the flow's own set-up (libraries, 5% derates, the SDC) under four
sets of parasitics: sign-off's slow SPEF from run F3, the ECO stage's own extraction, that extraction
with its capacitance scaled by 1.12 as the slow view is, and sign-off's unscaled (typical) SPEF.

.. code-block:: text

   path from u_loop.ft_re[26]$_DFF_P_/Q to u_ftest.s1_dot_im[23]$_DFFE_PP_/D
   signoff         path arrival 7.9957 ns, required 8.2399 ns, slack 0.2442 ns; design worst 0.2442 ns
   flow            path arrival 7.7118 ns, required 8.0977 ns, slack 0.3859 ns; design worst 0.3509 ns
   flow_scaled     path arrival 7.9637 ns, required 8.1704 ns, slack 0.2067 ns; design worst 0.2067 ns
   signoff_nominal path arrival 7.7454 ns, required 8.1627 ns, slack 0.4173 ns; design worst 0.3447 ns

.. list-table:: The path's parts, slow corner (ns)
   :header-rows: 1

   * - Parasitics
     - Launch clock
     - Data path
     - Capture clock
     - Slack
   * - sign-off, slow (capacitance x 1.12)
     - 1.600
     - 6.395
     - 1.460
     - +0.244
   * - flow's extraction, nominal
     - 1.446
     - 6.266
     - 1.327
     - +0.386
   * - flow's extraction x 1.12
     - 1.518
     - 6.446
     - 1.395
     - +0.207
   * - sign-off, nominal
     - 1.523
     - 6.222
     - 1.388
     - +0.417

Under sign-off's parasitics the flow's set-up reads the path at +0.2442 ns, the slack that sign-off
itself reported (F2, F3), so the set-up (derates, uncertainty, constraints) is not the cause. The
cause is the parasitics:

- Capacitance scaling, most of it. The flow extracts with the kit's one set of rules, at nominal,
  and reads that one SPEF for the slow and the fast corner alike, where sign-off scales the
  capacitance by 1.12 at the slow corner (and 0.88 at the fast). On this path the scaling alone
  costs 0.179 ns in the flow's extraction (0.386 to 0.207 ns) and 0.173 ns in sign-off's (0.417 to
  0.244 ns).
- The two extractions differ by a little in the other direction. Both use the kit's rules file and
  the technology LEF's via resistances, but at equal scaling sign-off's gives this path 0.031 ns
  (nominal) and 0.037 ns (x 1.12) more slack: its clock tree reads 0.07 to 0.08 ns longer at both
  ends, and its data path 0.04 to 0.05 ns shorter.

The net gap on this path is 0.142 ns, and 0.107 ns on the design's worst slack (0.351 against
0.244 ns). The fix belongs in the next job that changes cells: the ECO stage, and the timing reports
of the route stage, should read the extraction once a corner with its capacitance scaled as sign-off
scales it (as ``make views`` already writes the corners' SPEF files), and then keep a setup margin of
about 0.05 ns instead of 0.35 ns. The same cause makes the flow's fast-corner hold figures optimistic,
since it times hold on nominal capacitance where sign-off reads 0.88 of it; that was not measured
here. Release 1.1 changes no cell, so the flow is left as it is.
