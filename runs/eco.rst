Post-route ECO stage
====================

The ECO stage (``make eco``, ``flow/eco.tcl``) reads the routed database, extracts the wires, and
times ``func``, ``shift`` and, since release 1.3, ``capture`` at the slow and fast corners. It repairs slew, capacitance, setup to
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

Not covered: the stage repairs only the modes that the earlier stages time (``func`` and ``shift``,
and ``capture`` since release 1.3). The other modes are judged by the sign-off slack check. Its list of untouched nets that the router moved compares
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

Correlation by corner
=====================

From placement on, the flow times each corner with the parasitics that sign-off uses there. Sign-off
extracts the routed wires once with the kit's rules, which are nominal only, and scales all
capacitance by 1.12 at the slow corner and 0.88 at the fast one (``CORNER_CAP_SCALE``). The flow's
stages follow it:

- Placement, the clock-tree stage and global route estimate each scene's wires from the platform's
  wire values, their capacitance times the factor of the scene's corner.
- The route and ECO stages extract once, write ``sse.spef``, and read ``sse_slow.spef`` and
  ``sse_fast.spef`` at their corners. These are copies of the extraction whose capacitance unit is
  scaled, as sign-off's files are.
- Every stage puts the technology LEF's via resistances back into the database (22 ohm a contact,
  20 ohm a cut on Via1 to Via4). The platform's wire script writes its own estimate values there
  (2 ohm a cut), and the flow's extraction read those until now (run C1 took the two as equal),
  while sign-off sets the LEF's. The parasitics of the hand-off views, which are extracted from the
  final database, change with them, and so does the repairs' own estimate of the rails' drop.

The clock trees are the one exception. The tree builder sizes each leaf for a slew at the registers,
and on the slow corner's scaled wires it put 4 or 5 registers on a leaf where it had put 8. It built
2,932 buffers instead of 1,713, and the ``clk`` latency grew by 0.2 ns. Sign-off limits clock slew at
the typical corner, where capacitance is not scaled, so the trees are built on unscaled wires. The
repair after them uses the scaled ones.

``make correlate`` compares the flow with a sign-off timing run of the same layout. You name the run's
output folder with ``CORRELATE_SIGNOFF``. The target takes sign-off's 20 worst ``func`` endpoints
(``CORRELATE_ENDPOINTS``), setup at the slow corner and hold at the fast one. It times them with the
flow's own set-up and the ECO stage's parasitics of each corner, and prints the two slacks of each
endpoint, their difference (flow minus sign-off) and the mean and largest difference. It also writes
the tables as ``endpoints_setup.tsv`` and ``endpoints_hold.tsv``. The path comparison of run C1
follows under ``CORRELATE_SPEFS``, which may be left empty. The target stops with an error if sign-off's
timing table is missing, ends early or has fewer endpoints than asked, or if an endpoint is not in
the layout.

Run C2
------

Run C2 measures the release 1.1 layout as the 1.1 flow read it, with one nominal extraction at both
corners. Sign-off's timing group ran on the layout into a folder of its own (``--only timing``) and
read setup +0.244 ns and hold +0.066 ns, as in run F3.

.. code-block:: text

   setup, func, slow corner: the 20 worst endpoints of sign-off (ns)
   endpoint                                  flow  sign-off   flow-so
   u_ftest.s1_dot_im[23]$_DFFE_PP_/D      +0.3509   +0.2442   +0.1067
   u_loop.entry_num[12]$_DFFE_PP_/D       +0.3919   +0.2517   +0.1401
   u_loop.entry_num[3]$_DFFE_PP_/D        +0.4743   +0.3230   +0.1514
   setup: mean +0.1003 ns, max abs 0.1514 ns, from +0.0631 to +0.1514 ns
   hold, func, fast corner: the 20 worst endpoints of sign-off (ns)
   u_input.din_q[0][6]$_DFF_P_/D          +0.0995   +0.0759   +0.0236
   hold: mean +0.0090 ns, max abs 0.0236 ns, from +0.0002 to +0.0236 ns

The same layout was then timed with the parasitics that the flow now extracts. The trial layout
below was measured the same way against a sign-off timing run of its own.

.. list-table:: Flow minus sign-off on sign-off's 20 worst endpoints (ns)
   :header-rows: 1

   * - Layout and flow parasitics
     - Setup, mean
     - Setup, range
     - Hold, mean
     - Hold, range
   * - 1.1, one nominal extraction (C2)
     - +0.1003
     - +0.0631 to +0.1514
     - +0.0090
     - +0.0002 to +0.0236
   * - 1.1, scaled by corner, vias at 2 ohm
     - -0.0488
     - -0.0823 to +0.0189
     - +0.0097
     - +0.0001 to +0.0167
   * - 1.1, scaled by corner, vias at the LEF's
     - -0.0784
     - -0.1066 to -0.0159
     - +0.0025
     - +0.0001 to +0.0068
   * - Trial layout of the new flow
     - -0.0234
     - -0.1041 to +0.0112
     - -0.0011
     - -0.0023 to +0.0012

Before the change the flow read every one of the 20 setup endpoints 0.06 to 0.15 ns above sign-off,
and hold at the fast corner up to 0.024 ns above it. The scaling removes most of that. What is left
comes from the extraction tools and the timers, not from the set-up. From the same rules and via
resistances, sign-off's extraction of the 1.1 layout holds 3.1% less capacitance than the flow's (6.5%
less on clock nets), with resistance within 0.4%. The timers also differ at some memory outputs: on
one with 18 fF of load the flow's timer read 0.104 ns of slew where sign-off's read 0.085 ns, with
sign-off's own parasitics in both. Over sign-off's 1,000 worst endpoints the flow reads setup at most
0.013 ns (1.1 layout) and 0.014 ns (trial layout) above sign-off, and hold at most 0.013 ns and
0.005 ns above it.

The margins follow from these figures. ``ECO_SETUP_MARGIN`` is 0.05 ns, which leaves at least 0.036 ns
of setup slack at sign-off wherever the ECO stage repairs to it. The ECO stage repairs hold to
``HOLD_SLACK_MARGIN``, which stays at 0.05 ns and leaves at least 0.037 ns. The memories keep their
0.2 ns of hold uncertainty.

Trial layout
------------

The flow ran from the floorplan through the ECO stage on the synthesized netlist of release 1.1, with
``NUM_CORES`` = 4 and synthesis taken as built (``make eco`` with ``-o`` on the netlist). It took 5
minutes. A second run from the floorplan wrote the same databases, DEF files, netlist and parasitics
at every stage (SHA-256 compared). The flow's slacks of the two differ in kind, because 1.1 timed
nominal wires and the trial scaled ones. The last row is sign-off's ``func`` timing of each layout.
Over all modes sign-off read the trial at setup +0.257 ns and hold +0.057 ns (``shift`` at the fast
corner, which was not correlated), and 1.1 at +0.244 and +0.066 ns.

.. list-table:: Stages of release 1.1 and of the trial
   :header-rows: 1

   * - Stage
     - WNS 1.1 (ns)
     - WNS trial (ns)
     - Hold 1.1 (ns)
     - Hold trial (ns)
     - Cell area 1.1 (um\ :sup:`2`)
     - Cell area trial (um\ :sup:`2`)
   * - placement
     - -0.619
     - -0.690
     - ideal clocks
     - ideal clocks
     - 1,301,211
     - 1,304,996
   * - clock trees
     - +0.457
     - +0.395
     - +0.051
     - +0.050
     - 1,344,822
     - 1,351,670
   * - global route
     - +0.268
     - +0.044
     - +0.054
     - +0.067
     - 1,350,913
     - 1,380,401
   * - detailed route, extracted
     - +0.314
     - -0.013
     - +0.045
     - +0.011
     - 1,350,913
     - 1,380,401
   * - ECO
     - +0.351
     - +0.251
     - +0.052
     - +0.051
     - 1,351,020
     - 1,380,483
   * - sign-off, ``func``
     - +0.244
     - +0.257
     - +0.066
     - +0.070
     - 
     - 

The trial has 2.2% more cell area than 1.1 for about the same sign-off slack. The added area comes
before routing, where the repairs now see the heavier wires of the slow corner. At global route the
limit repair resized 1,299 cells and added 723 buffers (126 and 352 in 1.1), and setup repair began at
-0.65 ns on 554 endpoints, where 1.1's began at +0.02 ns on one, and added 2,402 buffers and removed
778. Hold repair there added 160 buffers (294 in 1.1). The ECO stage changed 15 cells: 8 hold buffers
and one load buffer added, 6 cells resized. One of the resized cells took setup from -0.013 to
+0.251 ns. Routing ended with 0 router and 0 antenna violations.

The global-route margin (``GRT_SETUP_MARGIN``, 0.05 ns) was left as it is. It was also tried lower on
the same placement:

.. list-table:: Global-route setup margin, trial placement
   :header-rows: 1

   * - ``GRT_SETUP_MARGIN`` (ns)
     - Flow's setup, routed (ns)
     - Flow's setup after the ECO stage (ns)
     - Cells changed by the ECO stage
     - Cell area after the ECO stage (um\ :sup:`2`)
   * - +0.05
     - -0.013
     - +0.251
     - 15
     - 1,380,483
   * - -0.15
     - +0.026
     - +0.100
     - 19
     - 1,363,995
   * - -0.30
     - -0.300
     - +0.053
     - 34
     - 1,358,093

A margin of -0.15 ns saves 16,500 um\ :sup:`2` and leaves the routed layout about where the trial's
is. At -0.30 ns the saving grows to 22,400 um\ :sup:`2`, but the ECO stage then repairs setup on
the routed layout. Each run routed with 0 violations. Neither was timed by sign-off.

Not covered: run C3, the same measurement on the first 1.2 layout, waits for that layout. Only the
``func`` mode was correlated, and the trial was judged by sign-off's timing group alone. The area
that the repairs before routing add on the scaled wires is not yet won back.

Run C3
------

Run C3 is ``make correlate`` on the ECO stage's layout of run F4 (commit e785234, the flow correlated
by corner), against F4's own sign-off timing (``CORRELATE_SIGNOFF``):

.. code-block:: text

   setup: mean -0.0219 ns, max abs 0.1552 ns, from -0.1552 to +0.0186 ns
   setup: worst slack, flow +0.0743 ns, sign-off +0.1453 ns
   hold: mean +0.0012 ns, max abs 0.0029 ns, from -0.0010 to +0.0029 ns
   hold: worst slack, flow -0.0123 ns, sign-off -0.0151 ns

.. list-table:: Flow minus sign-off on sign-off's 20 worst func endpoints (ns)
   :header-rows: 1

   * - Layout
     - Setup, mean
     - Setup, range
     - Hold, mean
     - Hold, range
   * - 1.1, one nominal extraction (C2)
     - +0.1003
     - +0.0631 to +0.1514
     - +0.0090
     - +0.0002 to +0.0236
   * - 1.2, F4 (C3)
     - -0.0219
     - -0.1552 to +0.0186
     - +0.0012
     - -0.0010 to +0.0029

Hold at the fast corner and 16 of the 20 setup endpoints, the memory reads into ``u_eigen``, lie
within 0.03 ns of sign-off, and the flow never reads setup more than 0.019 ns better than sign-off.
Four setup endpoints lie outside: two of the FFT's twiddle products behind the FFT's clock gate, which
the flow reads 0.155 ns worse than sign-off, and two of the F-test's products, 0.07 ns worse. The
flow is pessimistic there, so it repairs more than sign-off needs, but the setup goal of 0.03 ns
between the two is not met on those four, and their cause was not traced. The ECO margin of 0.08 ns rests on
the optimistic side, which stays under 0.019 ns.

Run C4
------

Run C4 is ``make correlate`` on the ECO stage's layout of run F5 (commit fde86b2, the layout of R8),
against F5's own sign-off timing. ``scripts/correlate.tcl`` now also reports, under each parasitics
file, the worst path to the setup endpoint that lies farthest from sign-off (``outlier_*.rpt``). The 20 endpoints and their differences equal C3's to 0.1 ps in setup (R8 changed only hold):

.. code-block:: text

   setup: mean -0.0219 ns, max abs 0.1552 ns, from -0.1552 to +0.0186 ns
   setup: worst slack, flow +0.0743 ns, sign-off +0.1453 ns
   hold: mean +0.0012 ns, max abs 0.0028 ns, from -0.0010 to +0.0028 ns
   hold: worst slack, flow +0.0512 ns, sign-off +0.0646 ns

   worst path to u_fft.g_stage[5].g_twiddle.product_shared[0][25]$_DFF_P_/D, the setup endpoint
   farthest from sign-off
   signoff         path arrival 8.0449 ns, required 8.2310 ns, slack 0.1860 ns
   flow            path arrival 8.1618 ns, required 8.2361 ns, slack 0.0743 ns
   signoff_nominal path arrival 7.8825 ns, required 8.1844 ns, slack 0.3018 ns
   flow_nominal    path arrival 7.9864 ns, required 8.1889 ns, slack 0.2026 ns

Two causes share the 0.155 ns of the worst outlier, and C4 separates them on the twiddle endpoint,
whose worst path starts at ``u_fft.g_stage[5].g_twiddle.weight_re[2]`` in both timers:

- The flow's extraction, 0.112 ns. Read into the flow's timer, sign-off's slow-corner parasitics give
  that path +0.186 ns where the flow's own give +0.074 ns, and the design's worst setup slack becomes
  +0.1439 ns against sign-off's +0.1453 ns. The launch and capture clock paths differ by under
  5 ps; the data path of 45 stages, a multiplier of single-drive cells on short local nets, carries
  the rest: the flow's extraction gives each of its nets 2 to 5% more capacitance than sign-off's
  (0.0173 against 0.0165 pF at the first XOR), each stage is 2 to 10 ps slower, and the sum is
  0.117 ns of arrival. The nominal files differ by as much (0.104 ns of arrival), so it is the
  extraction itself and not the corner scaling. The memory-read paths of the other 16 endpoints are
  set by the SRAM's clock-to-output and long routed wires, where the two extractions agree within
  0.019 ns.
- The timers, 0.043 ns. With the same parasitics the flow's timer reads +0.186 ns and sign-off's
  +0.2295 ns (its timing table) on the same endpoint and start point, where on the memory-read path
  the two agree within 1.4 ps. The cause of this part was not traced; the path's library setup time
  of 0.351 ns at a data slew of 0.144 ns is the largest single term it could lie in.

Both parts make the flow pessimistic, so it repairs these short-net logic paths for slack that
sign-off does not need. The 0.03 ns goal stays unmet on these four endpoints, and no change to the
flow's extraction or timing was made in this release.

Run C5
------

Run C5 is ``make correlate`` on the ECO stage's layout of run F6 (commit 941c653, the layout of R9),
against F6's own sign-off timing, in F6's build folder:

.. code-block:: text

   setup: mean -0.0725 ns, max abs 0.0899 ns, from -0.0899 to -0.0555 ns
   setup: worst slack, flow +0.0386 ns, sign-off +0.1021 ns
   hold: mean +0.0012 ns, max abs 0.0025 ns, from +0.0002 to +0.0025 ns
   hold: worst slack, flow +0.0523 ns, sign-off +0.0688 ns

   path from u_ftest.g_half_rate.second$_DFF_PN0_/Q to u_ftest.s1_dot_re[30]$_DFFE_PP_/D
   (worst setup path under sign-off)
   signoff         path arrival 8.2213 ns, required 8.3230 ns, slack 0.1017 ns
   flow            path arrival 8.2832 ns, required 8.3294 ns, slack 0.0462 ns
   signoff_nominal path arrival 7.9898 ns, required 8.2760 ns, slack 0.2862 ns
   flow_nominal    path arrival 8.0450 ns, required 8.2817 ns, slack 0.2367 ns

On this layout all 20 worst setup endpoints of ``func`` at the slow corner are the F-test's dot
products behind its clock gate, a logic path of short local nets like C4's twiddle outlier, and the
flow reads every one 0.056 to 0.090 ns worse than sign-off. The memory-read paths, on which the two
agreed in C3 and C4, no longer reach the 20 worst. On the worst path the nominal files alone give
0.050 ns of the 0.056 ns, so most of it is the flow's extraction again, as C4 found. Hold at the
fast corner stays within 0.003 ns on all 20. The 0.03 ns setup goal is met on none of the 20
endpoints of this layout, against 16 of 20 on F5's; the flow errs on the safe side, and the layout
carries the cost as larger cells on those paths.

Metal-only change stage
=======================

The metal-only change stage (``make eco-metal``, ``flow/eco_metal.tcl``; doc/plan.rst, Metal-only
changes) applies a change list to the final layout with spare cells alone: it maps each new gate to
the nearest free spare of its function, takes the spare's inputs off their ties, makes the
connections and cuts, reroutes only the nets that changed, and fails if any cell's master, place,
orientation or status changed, if the router leaves a violation, or if a rerouted net is open.

Run E4: trial on release 1.3
----------------------------

Run E4 tried the stage once on the release 1.3 layout, on a change that keeps the function: a pair
of spare inverters put into one net chosen by its slack (``flow/changes/inverter_pair.txt``). The net
``_008630_`` runs from ``_066188_/Y`` to ``_112432_/A``, 5 um long, with 4.16 ns of setup and 1.39 ns
of hold slack in ``func`` at the slow corner. In a clean checkout of commit 6d655e5 that held F8's
built layout (equal to L8's), ``make eco-metal`` took 42 s:

.. code-block:: text

   gate pair_first inv spare_009_inv_0 at 816.96 410.13 um, 94.46 um from its pins' mean
   gate pair_second inv spare_009_inv_1 at 817.92 413.91 um, 54.52 um from its pins' mean
   cut _112432_/A _008630_ -> eco_pair_out
   rerouted _008630_, eco_pair_middle, eco_pair_out, tie_low_1396_net, tie_low_1409_net
   slack _008630_ before 4.16 1.39 5.90 0.52 after 3.97 1.57 5.84 0.59
         (ns: slow setup, hold, fast setup, hold)
   router_violations 0

``make eco-metal-install`` then copied the change's database, DEF, netlist and GDS over the final
ones, and ``make signoff SIGNOFF=build/sse/eco_metal/sse.toml
SPARE_USED=.../eco_metal/used_spares.txt`` ran the whole sign-off with a configuration that differs
from ``signoff/sse.toml`` only in a ``[frozen]`` table. Its start is the DEF of the release layout,
because sign-off reads the layout tool's database only up to an older schema; it keeps ports,
placement, base layers, clock tree, pins, pin order and outline. The run started at 01:35 and ended
with status 0 after 33 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 309 s
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 5
   PASS  equiv        198 of 198 outputs proved equal to the synthesised netlist
   PASS  rtl          198 of 198 outputs proved equal to the RTL
   PASS  slack        99 of 99 items passed
   PASS  routing      0 of 82342 signal nets open
   PASS  drc          3 of 3 items passed, 822 s        (590 rules, no marker)
   PASS  lvs          13 of 13 items passed, 928 s
   PASS  faults       12 of 12 items passed, 384 s
   PASS  record       17 of 17 items passed, 0 s
   figures: setup_slack_ns=0.236244 hold_slack_ns=0.055306 cell_area_um2=1342490.9 power_mw=80.785
   SIGNOFF PASS sse: 32 passed; not applicable: rebuilt, levels

Setup and hold are those of L8 within 0.1 ps, as the net had slack to spare. The own checks in the
same invocation passed, the spare check taking the two spares that the change used
(``spares: PASS``, ``2 used spares aside``), with the netlist simulations, the drop, hold-buffer,
clock and capture-bus checks, the floorplan check, equivalence of the changed netlist with the RTL
and the views. The trial shows the procedure end to end; it is not released, and release 1.3 stays
the layout without the change.

Release 1.4: the change in metal
--------------------------------

Release 1.4 makes ``CTRL.DET_ONLY`` and the new ``ID`` (doc/plan.rst, Reports) in metal only, on
release 1.3's layout (doc/plan.rst, Metal-only changes). These runs were made in the work tree, on
the layout that the release runs rebuild from the same sources. E5, Q3, V2, Y2 and W1 are on the
final change list (commit 2015c07); V1 was on its first version (commit 4e69f45), whose one
difference is the ``accept`` copy of ``ctrl_read_select``.

Run A1: the base
~~~~~~~~~~~~~~~~

Run A1 rebuilt release 1.3 from a clean checkout of commit 6d655e5 with ``make final`` in 7 minutes
30 seconds (4 threads). That build, copied to ``build/base-1.3``, is what ``make base`` reuses: the
base's own make, run with only the machine's settings in its environment, found every stage up to
date. L8's own files are no longer on this machine, so the base is compared with L8 by sign-off's
figures of the changed layout, which adds no cell. Record run F9 (on the first change list) read
cell area, setup and hold slack equal to L8's record to the last digit (1,342,490 um\ :sup:`2`,
+0.236191 ns, +0.055337 ns), power 80.7852 mW against 80.7853, and a wire length of 4,080,120 um
against L8's 4,077,810: 2,310 um more, the 2,312 um that the change's nets gained within the
record's rounding. The flow also rebuilt the same DEF and GDS byte for byte in every earlier rebuild
of a commit (runs Y1, L7, L9).

Run E5: the change
~~~~~~~~~~~~~~~~~~

``make eco-metal`` applied ``flow/changes/det_only.txt`` to A1's final layout in 44 s of layout work
and about 100 s with the stream. The stage's list of changes, shortened:

.. code-block:: text

   gate det_only_load mux2 spare_073_mux2_0 at 1589.28 1445.85 um, 119.90 um from its pins' mean
   gate det_only_reg dff spare_040_dff_0 at 1405.20 1408.05 um, 221.88 um from its pins' mean
   gate ctrl_read_select nand2 spare_040_nand2_0 at 1418.88 1408.05 um, 32.05 um from its pins' mean
   gate ctrl_read mux2 spare_040_mux2_0 at 1399.20 1411.83 um, 71.97 um from its pins' mean
   gate id_read_or nor2 spare_040_nor2_0 at 1420.80 1408.05 um, 272.97 um from its pins' mean
   gate id_read_out inv spare_040_inv_0 at 1416.96 1408.05 um, 33.92 um from its pins' mean
   gate line_report nor2 spare_060_nor2_0 at 2160.96 1124.55 um, 715.82 um from its pins' mean
   gate line_report_invert inv spare_060_inv_0 at 2157.12 1124.55 um, 59.65 um from its pins' mean
   cut u_apb.rdata_hold[2]$_DFFE_PP_/D _053590_ -> rdata_hold_2_next
   cut u_apb.rdata_hold[0]$_DFFE_PP_/D _034286_ -> rdata_hold_0_next
   cut remap11864/C net18916 -> line_report_n
   ECO metal: 8 spares used, 3 pins cut, 21 nets rerouted, 0 others rewired
   router_violations 0, antenna_violations 0, eco_metal_open_nets 0, eco_metal_cells_moved 0

The distance from the pins' mean is large for ``id_read_or`` and ``line_report`` because each joins a
net whose other pins lie far off: ``_034071_`` also sets the other ``ID`` bits 300 um to the west,
and the ``DET_ONLY`` register's output runs to the detector. Each gate lies within 230 um of the
cell whose input it drives. Slack through the named nets in ``func`` on the flow's parasitics
(ns: slow setup, slow hold, fast setup, fast hold):

.. code-block:: text

   _025642_                 before 2.81 1.77 5.66 0.66   after 2.66 1.73 5.60 0.65
   _034071_                 before 2.84 2.49 5.67 0.93   after 2.55 2.16 5.58 0.77
   _034286_                 before 1.30 0.77 5.15 0.28   after 1.01 0.97 5.04 0.35
   _053590_                 before 1.07 0.83 5.01 0.30   after 0.80 1.06 4.91 0.38
   net10246                 before 1.98 1.41 5.06 0.56   after 1.87 1.48 5.02 0.57
   det_only_next            after 3.03 1.63 5.73 0.55
   line_report_n            after 1.86 1.65 5.05 0.59
   net18916                 before 2.85 1.28 5.40 0.47   after 2.33 1.65 5.23 0.59
   scan_spare_040_dff_0_q   before 6.23 0.56 6.73 0.19   after 1.86 1.27 5.05 0.40
   u_apb.hold_wdata[2]      before 3.56 0.56 5.95 0.19   after 3.34 0.68 5.88 0.23
   worst of every mode      before slow 0.132 0.227, fast 2.756 0.050; after the same

The rerouted nets are the nine existing nets that the list names, the seven new nets, and five tie nets that lost a
spare's pin (``scripts/net_layers.py`` on the two DEF files). Their wire grows from 1,900 um to
4,201 um: the ``DET_ONLY`` register's output takes 1,145 um, 757 um of it on Metal5, from cluster
040 by the register file to cluster 060 by the detector, and ``det_only_next`` and write data bit
2 reach cluster 073 on Metal5 as well.

The first version of the list took the ``accept`` copy ``net6735`` for ``ctrl_read_select``. That
net already drove eight loads, the fanout limit of the kit's cells, and record run F9 failed the
sign-off electrical check on it (``rebuffer6735/X``, 9 of 8, in every mode and corner). The list
now takes ``net10246`` (four loads, 50 um from the gate), and the stage fails a change that raises
the count of pins over their fanout limit; it did so on the old list.

Run Q3: equivalence
~~~~~~~~~~~~~~~~~~~

``make equiv-final`` proved E5's netlist equal to the release 1.4 RTL in 2 minutes (``Verdict:
EQUIVALENT``, ``scan_en`` held at 0). The same check of A1's netlist, release 1.3 unchanged,
against the same RTL ended ``NOT-EQUIVALENT``, so the proof does see the change.

Runs V1 and V2: sign-off checks of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run V1 is ``signoff run signoff/sse.toml --only frozen,equiv,rtl,structure,crossings`` on the layout
of the first change list:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  crossings    23 of 23 items passed, 118 s
   PASS  frozen       7 of 7 items passed, 136 s
   PASS  rtl          7 of 7 items passed, 516 s
         note: not a full proof: 1230 of 35214 compare points rest on 20000 random cycles
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21

Run V2 repeated part of it on the final list (``--only electrical,frozen,equiv,structure,routing``):
electrical 46 of 46 (the fanout miss of F9 is gone), frozen 7 of 7 with the same figures, equiv 6 of
6, structure 7 of 7, routing 5 of 5.

Nothing was added to ``[[allow]]``, ``[[retimed]]`` or ``[[inserted]]``. The crossing from
``u_apb.hold_wdata`` into the new register is taken by the existing qualified entry, which names its
source, as it does for ``REPORT_ALL``. The 1,230 compare points of ``rtl`` that rest on random runs
start with the detector's threshold product (``u_detect.limit``); ``equiv`` proves the whole netlist
against the resynthesized RTL.

Run Y2: masks
~~~~~~~~~~~~~

``make mask-compare`` compared E5's GDS with A1's over the whole hierarchy, layer by layer, in 4
minutes. 35 layers were compared and 8 masks differ, all metal or via: Via1, Metal2, Via2,
Metal3, Via3, Metal4, Via4 and Metal5. The lowest changed layer is Via1.

.. code-block:: text

   NWell, Activ, GatPoly, pSD, Cont        XOR 0 each
   Metal1.drawing   5500430  5500437 shapes   XOR 0
   Via1.drawing     1971020  1971027 shapes   XOR 39 (0.878 um2)
   Metal2.drawing   2765060  2765107 shapes   XOR 80 (51.562 um2)
   Via2.drawing     1142929  1142959 shapes   XOR 78 (2.626 um2)
   Metal3.drawing   1237355  1237443 shapes   XOR 60 (216.253 um2)
   Via3.drawing      632423   632445 shapes   XOR 48 (1.733 um2)
   Metal4.drawing    222814   222878 shapes   XOR 40 (315.946 um2)
   Via4.drawing      348667   348682 shapes   XOR 31 (1.119 um2)
   Metal5.drawing     81779    81821 shapes   XOR 15 (424.827 um2)
   TopVia1 to TopMetal2, pins, labels, boundaries   XOR 0
   mask compare: PASS, only metal and via layers differ

Metal1 gains seven shapes, the router's patches on the spares' Metal1 pins, all inside the pins'
own Metal1, so its mask is unchanged. Via1 changes because every rerouted net reaches its cells'
Metal1 pins through new Via1 cuts, the spares' pins among them, and the old cuts to the tie nets
go. Metal2 to Metal5 and the vias between them change because the 21 nets are routed again on them,
with the long runs on Metal4 and Metal5. TopVia1 and above hold only the power grid, which the
change leaves alone. A stream with one Activ shape of a cell moved by 10 nm fails the comparison.

Run W1: the hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` wrote the views of E5 in the work tree and of A1 in ``build/base-1.3``, and
``scripts/view_compare.py`` compared them file by file:

.. code-block:: text

   sse.lef                      identical
   scan/sse.scandef             identical
   scan/scan_chains.csv, .rst   identical
   sse.v                        differs in 50 lines
   sse_pg.v                     differs in 54 lines
   lib/sse_func_slow.lib        same 427 pins; numbers differ on 208 pins, largest: cap_out_data[73] 0.0438
   lib/sse_func_fast.lib        same 427 pins; numbers differ on 206 pins, largest: cap_out_data[73] 0.0137
   sdc/func.sdc                 only numbers differ: 672 of 1511, by at most 0.0746
   sse.gds                      differs (Y2)

The netlists differ in the change's connections alone. In the Liberty files some tables of a few
pins take other index points (the comparison marks them as of another size), and the largest
change of a value is 0.044 ns on ``cap_out_data[73]`` at the slow corner. Which of the rerouted
wires couples into that port's path was not traced. The SDC of each mode keeps its commands, and the
output delays of the report stream move by 0.075 ns, because the views take off each port's clock
reconvergence credit, which follows the worst path to the port.

Run R12: a new layout of the 1.4 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LAYOUT=new BUILD=build/new final`` laid the release 1.4 RTL out from the start in 6 minutes
33 seconds (4 threads), with the flow of release 1.3: 82,072 cells, 1,343,126 um\ :sup:`2` of cell
area, the flow's worst setup and hold slack +0.153 and +0.051 ns over ``func``, ``shift`` and
``capture``, and no router or antenna violation. It was not signed off; it shows that the new-layout flow still builds the current RTL,
as CI's placement does on every landing.

Release 1.5: the 150 MHz layout
===============================

Release 1.5 lays the 1.4 RTL out again at ``clk`` 6.6666 ns (doc/plan.rst, 150 MHz speed grade).
Every repair stage times ``func``, ``shift`` and ``capture`` at the slow and fast corners, as in 1.3
and 1.4, and the post-route ECO stage keeps its margins.

Run C6: the flow's residual on the 20 worst endpoints
-----------------------------------------------------

Run C6 is ``make correlate`` in the clean checkout of run F12 after F12 ended: the ECO stage's
layout (the final layout of release 1.5, equal to R15's) under the flow's own parasitics of each
corner, against F12's sign-off timing of ``func`` (``build/signoff/sse-150``), on sign-off's 20
worst setup endpoints at the slow corner and 20 worst hold endpoints at the fast corner. The
residual is the flow's slack less sign-off's:

.. code-block:: text

   correlate: endpoint                                                          flow  sign-off   flow-so
   correlate: u_eigen.rd_data_re[43]$_DFF_P_/D                               +0.1375   +0.1298   +0.0077
   correlate: u_eigen.rd_data_re[46]$_DFF_P_/D                               +0.1375   +0.1327   +0.0048
   correlate: u_input.bank_data[0][22]$_DFF_P_/D                             +0.1340   +0.1341   -0.0002
   correlate: u_eigen.rd_data_re[1]$_DFF_P_/D                                +0.1386   +0.1382   +0.0004
   correlate: u_fft.g_stage[0].g_macro.read_data[3]$_DFF_P_/D                +0.1410   +0.1388   +0.0021
   ...
   correlate: setup: mean +0.0038 ns, max abs 0.0087 ns, from -0.0029 to +0.0087 ns
   correlate: setup: worst slack, flow +0.1021 ns, sign-off +0.1298 ns
   correlate: u_tap.u_status_sync.q[0]$_DFF_PN0_/D                           +0.0636   +0.0633   +0.0003
   correlate: u_apb.hold_wdata[15]$_DFFE_PP_/D                               +0.0636   +0.0650   -0.0013
   ...
   correlate: hold: mean -0.0006 ns, max abs 0.0024 ns, from -0.0024 to +0.0015 ns
   correlate: hold: worst slack, flow +0.0515 ns, sign-off +0.0633 ns
   correlate: signoff         path arrival 7.8999 ns, required 8.0298 ns, slack 0.1299 ns
   correlate: flow            path arrival 7.8985 ns, required 8.0360 ns, slack 0.1375 ns
   correlate: signoff_nominal path arrival 7.7879 ns, required 7.9537 ns, slack 0.1658 ns
   correlate: flow_nominal    path arrival 7.7859 ns, required 7.9595 ns, slack 0.1736 ns

The full table is ``build/sse/correlate/correlation.txt`` of that checkout (not kept). On this
layout the 20 worst setup endpoints are memory reads into the registers beside the macros:
``u_eigen.rd_data_re`` (eigencoefficient RAMs), ``u_input.bank_data`` (input RAMs) and the first
FFT stage's delay-line reads. The F-test products, the worst paths of 1.2 to 1.4, are no longer
among them (doc/plan.rst, 150 MHz speed grade). On memory-read paths the flow and sign-off agree:
the residual is +0.009 ns at most and 0.004 ns on average, so the release 1.2 target of 0.03 ns
is met on all 20 setup endpoints of this layout (against none of 20 on 1.2's, run C5, where the
worst were short-net logic paths). Hold at the fast corner agrees within 0.0024 ns on all 20, the
TAP's synchronizers and the APB write holding registers.

The flow's own worst ``func`` setup slack, +0.102 ns, lies on an endpoint outside sign-off's 20
worst (sign-off gives every endpoint beyond those 20 at least +0.167 ns), so there the flow is at
least 0.065 ns pessimistic. Which endpoint it is, and the cause, were not traced. The
``release-1.2:correlation_setup`` row stays in ``tb/pending`` because it states release 1.2's
result, which this run does not change.

Run E6: the metal-only stage on the 150 MHz layout
--------------------------------------------------

Run E6 is ``make eco-metal ECO_CHANGE=flow/changes/inverter_pair_150.txt`` in the work tree on the
final layout of R15 (equal to F12's), with the default ``LAYOUT=new``, so the stage starts from the
new layout's final database. The change list puts a pair of spare inverters into the net
``_006203_`` (``_064495_/Y`` to ``_064499_/A``), a net taken from a random sample of the 19,877
two-pin nets between cells; the stage's slack report below shows it has slack to spare. It took 1 minute 58 seconds:

.. code-block:: text

   gate pair_first inv spare_110_inv_0 at 1573.44 1498.77 um, 73.84 um from its pins' mean, 82.50 um to its farthest pin
   gate pair_second inv spare_110_inv_1 at 1574.40 1502.55 um, 35.40 um from its pins' mean, 67.99 um to its farthest pin
   cut _064499_/A _006203_ -> eco_pair_out
   rerouted _006203_, eco_pair_middle, eco_pair_out, tie_low_1723_net
   slack _006203_ before 3.58 0.87 5.36 0.30 after 3.39 1.03 5.28 0.36 (ns: slow setup, hold, fast setup, hold)
   ECO metal: no router violation, no open net, no antenna violation, no instance moved

The stage therefore stays usable on the 1.5 layout: it found the nearest free spares of the new
lattice (cluster 110), took them off their ties and routed the change with no violation. The trial
was not signed off and is not released; release 1.5 is the layout without it. A change on 1.5 would
be signed off as E4 and E5 were, with a configuration that adds a ``[frozen]`` table against the
release's final DEF.
