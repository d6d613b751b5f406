Whole sign-off runs
===================

Run F0 is ``signoff run signoff/sse.toml -j 4`` on the layout of run R1 (commit d1f10b4), every check
in every mode at the slow, typical and fast corners, on the one level ``sse``. It took 61 minutes.

.. code-block:: text

   drc      ran 590 KLayout rules; no marker
   lvs      13 of 13 items passed
   ir       drop/VDD 0.33983 % (at most 1.6), 4.08 mV; drop/VSS 0.33133 % (at most 1.6), 3.98 mV
   routing  0 of 82068 signal nets open; 0 violations
   power    109 mW on the run test=workload, mode func, corner typ_1p20V_25C
   clocks   port_skew/func/slow_1p08V_125C/clk 0.073251 ns (at most 0.5)
   slack    setup +0.251303 ns (func, slow), hold +0.05775 ns (fast), every mode
   SIGNOFF FAIL: 27 passed; failed rtl, slack, record

Every physical and timing check passed: placement, macros, grid, routing, antenna, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions, and with them
lock, design, bench, coverage (98.9% of lines, 98.6% of branches), mutants, gatesim (22 of 22 runs on
the synthesized and final netlists from three random starts and all ones), size, equiv, structure,
crossings and goals (``bench_estimate_cycles`` 1,536 against at most 1,536).

The three failures and what followed:

* slack: the only failing item asked for the pending row ``sse:slack`` to be removed, because nothing
  failed under it any more. The row was removed.
* rtl: 24 of 10,819 registers' next states differ from the RTL, all in ``u_loop``. Two registers of the
  RTL (``u_loop.ft_terms[33]`` and ``[71]``) have no partner in the netlist, because synthesis joined
  them with the equal spectrum registers that they copy, and every difference comes through them. The
  equivalence check proves the placed and the routed netlists equal to the RTL, and equiv proves the
  final netlist equal to the synthesized one, so the configuration lists ``u_loop.*`` under
  ``[[retimed]]``, whose next states then rest on the check's random runs.
* record: ``runs/signoff.csv`` had no row yet. Run F1 records it.

Run F1 is the same whole run with ``--record``, on the same layout (commit 468a54a, whose flow rebuilds
R1 byte for byte) and with ``u_loop.*`` under ``[[retimed]]``. It took 61 minutes and wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        99 of 99 items passed
   PASS  drc, lvs, ir, routing, antenna, clocks, electrical, gatesim, mutants, coverage, ...
   ERROR rtl          0 of 1 items passed
         error run: nothing behind [[retimed]] changed in the random cycles (u_average.queue[0][10],
         u_average.queue[0][11], u_average.queue[0][12] and 149 more)
   SIGNOFF FAIL sse (not signed off): 28 passed; failed: rtl

The random cycles of the rtl check drive the ports at random, and the engine produces no data until
it is programmed over APB, its tables are loaded and it is enabled, so the loop's registers never
move and the check cannot decide them. The ``[[retimed]]`` entry was therefore taken out again, and
the rtl item stands in ``signoff/pending`` with F0's figure (24 unmatched registers). The cause is in
synthesis, which joins ``u_loop.ft_terms[33]`` and ``[71]`` with the equal spectrum registers they
copy, and the next step is to keep them apart there so that every register keeps its partner. Until
then the equivalence check (``make equiv`` and the same script on the routed netlist) is the proof
that the netlist equals the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - F0
     - F1
   * - slack
     - fail (stale pending row)
     - pass, 99 of 99
   * - rtl
     - fail, 24 registers unmatched
     - error, loop registers not reached by the random runs
   * - record
     - fail, no runs/signoff.csv
     - 15 figures written
   * - every other check
     - pass or not applicable
     - pass or not applicable

Not checked in either run: the kit's extra DRC rules (``decks.extra_rules = false``, as for a block of
over 10,000 cells), the inside of the kit's SRAMs, which DRC and LVS take as black boxes, and the
stricter antenna deck. No ``[[fault]]`` is listed, so the faults check had nothing to plant.
``runs/signoff.csv`` is written by the sign-off command's ``--record``.

Run F2: signed off
------------------

Run F2 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ae44e3d. It
synthesized the RTL after its one change since the freeze (doc/plan.rst, RTL freeze), built the
layout on the frozen outline through the ECO stage, and streamed the GDS in 7 minutes. The DEF and
netlists are byte for byte those of runs R3 and E3 in the working build. The sign-off command then
ran every check in every mode at the three corners, with the faults check planting the seven faults
of the own checks, in 66 minutes.

.. code-block:: text

   PASS  slack        99 of 99 items passed
   PASS  rtl          7 of 7 items passed
         pass registers: 9545 of 10771 registers' next states proved equal to the RTL
   PASS  drc          590 KLayout rules; no marker
   PASS  lvs          13 of 13 items passed
   PASS  ir           drop/VDD 0.35133 % (at most 1.6), 4.22 mV; drop/VSS 0.35025 %, 4.2 mV
   PASS  faults       7 of 7 items passed
   figures: bench_estimate_cycles=1536 bench_mbist_cycles=2612 synth_cells=69697
            die_area_um2=3.7464e+06 cell_area_um2=1.351e+06 power_mw=109.5
            setup_slack_ns=0.24422 hold_slack_ns=0.066434
   SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The cause given for F0's rtl failure above was only part of it. Synthesis kept every register, and
the check could not pair bit 14 of the S\ :sub:`k` array and its copies, which the RTL named by a flat
index and the netlist by lane and bit. After the change in doc/plan.rst (RTL freeze), run X1 matched
every register on a netlist of the new RTL, and F2 proves or samples all of them.

The lock check was not applicable in that checkout, because no locked limits lay beside it, and
``--only lock`` on this repository passes. The record check is not applicable in a run that writes
the record. The rtl check proves 9,545 registers and rests the other 1,226 (the FFT's twiddle
products, the detector's threshold products and the like) on 64 random runs of 20,000 cycles, as
its note says.

.. list-table::
   :header-rows: 1

   * - Check
     - F1
     - F2
   * - rtl
     - error, loop registers not reached by the random runs
     - pass, every register matched
   * - slack, setup and hold
     - +0.251 ns, +0.058 ns
     - +0.244 ns, +0.066 ns
   * - faults
     - nothing listed
     - 7 of 7
   * - goals (throughput, die area)
     - 1,536 cycles
     - 1,536 cycles, 3,746,430 um\ :sup:`2` (at most 3,746,500)
   * - every other check
     - pass or not applicable
     - pass or not applicable

The make target then ran the own checks on the same layout (run N2, runs/layout_checks.rst), the
floorplan and scan check of the final DEF and the equivalence of the final netlist with the RTL, and
all passed.

Not checked: the kit's extra DRC rules (``decks.extra_rules = false``), the inside of the kit's SRAMs,
the stricter antenna deck, and dynamic drop. Found weak: sign-off reads setup 0.1 to 0.17 ns lower
than the flow's extraction, which the ECO stage's margin absorbs (runs/eco.rst). Only the outermost
three supply pins of each rail can be reached from outside the block, because TopMetal2 is the top
metal and the inner rail's pins at each edge lie behind the outer rail's strap, while both drop
analyses feed all six. Fed at those three, the sign-off drop at the workload is 0.93% on ``VDD`` and
0.95% on ``VSS`` (run I1, the same ir check with the sources reduced to the outermost pins), within
the 1.6%. The own check at 1.25 times the MBIST load, fed the same way, reads 24.62 mV (2.05%) on
``VDD`` and 19.51 mV (1.63%) on ``VSS`` (run I2, on a copy of the final DEF without the inner pins
and a copy of the drop script that accepts three feed pins a rail), so ``VDD`` is over the 2%
budget from the reachable pins. The inner rail's pins must be brought out to the die edge in a later
revision of the grid; this layout was not changed for it.

Run F3: release 1.1 recorded
----------------------------

Run F3 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of commit
f077643 beside the locked limits, started at 23:10. In one invocation it rebuilt the layout of release
1.0 through the ECO stage (the routed DEF byte for byte that of R3 and E3), applied the grid ECO
(run G1; the DEF byte for byte that of G1 in the working build), streamed the GDS and wrote the
hand-off views by 23:19. The sign-off command then ran every check with the record flag from 23:19
to 23:55.

.. code-block:: text

   PASS  frozen       18 of 18 items passed
         ports, netlist, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes;
         Metal1 to Metal5, Via1 to Via4 and TopVia1: 0 changes
         figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
   PASS  slack        99 of 99 items passed
         setup/func/slow_1p08V_125C 0.24422 ns, u_loop.ft_re[26]$_DFF_P_/Q to u_ftest.s1_dot_im[23]$_DFFE_PP_/D
   PASS  ir           drop/VDD 0.35858 % (at most 1.6), 4.3 mV at _083440_ (2253.7, 514.245);
                      drop/VSS 0.388 % (at most 1.6), 4.66 mV at input10147 (11.884, 767.717)
         note: static, with ideal supplies: VDD at the 6 points of power.sources; VSS at the 6 points
   PASS  lvs          13 of 13 items passed (210763 instances, 82478 nets and 429 ports)
   PASS  drc          3 of 3 items passed (590 KLayout rules, no marker)
   PASS  faults       10 of 10 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_estimate_cycles=1536 bench_mbist_cycles=2612 synth_cells=69697
            die_area_um2=3.7464e+06 cell_area_um2=1.351e+06 power_mw=109.5
            setup_slack_ns=0.24422 hold_slack_ns=0.066434
   SIGNOFF PASS sse: 31 passed; not applicable: rebuilt, levels, record

The frozen check, not applicable in every earlier run, now judges the grid ECO against the routed
layout of 1.0 and passes. The record that F3 wrote equals F2's in all 15 figures: the drop figures
that changed are not among the recorded ones, and the cells and signal wires did not change.

.. list-table:: Before and after the grid ECO
   :header-rows: 1

   * - Figure
     - Release 1.0 (F2, L2)
     - Release 1.1 (F3)
   * - Setup slack, worst over the modes and corners
     - +0.24422 ns
     - +0.24422 ns
   * - Hold slack, worst
     - +0.066434 ns
     - +0.066434 ns
   * - DRC (590 KLayout rules) and LVS
     - no marker; 13 of 13
     - no marker; 13 of 13
   * - Sign-off drop at the workload, at the load itself
     - 0.351% / 0.350% (``VDD`` / ``VSS``), fed at the six strap pins a rail
     - 0.359% / 0.388%, fed at the twelve edge pins
   * - Own drop at 1.25 times the MBIST load
     - 1.48% / 0.73% (N2)
     - 1.48% / 0.79% (N4)
   * - Supply pins a top can reach
     - the outermost 3 of each rail's 6
     - all 12

The top-metal change left the signal timing unchanged to the picosecond: the sign-off extraction of
the signal nets does not see the new supply shapes within its reported digits.

The make target then ran every own check on the same layout (run N4), and all passed: the netlist
simulations, the drop, hold-buffer, clock and capture-bus checks, the floorplan and scan check of the
final DEF with the supply pins' reach, the equivalence of the final netlist with the RTL, and the check
of the views with the shift views and the supply pins at their edges.

.. code-block:: text

   VDD: worst drop 17.80 mV (1.48%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   VSS: worst drop 9.44 mV (0.79%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   VDD: 167.5 mA through the feeds at 1.25 times the load
   VSS: 167.5 mA through the feeds at 1.25 times the load

The feeds' currents per pin are in the implementation plan (Supply pins at the die edge).

Not checked: the kit's extra DRC rules (``decks.extra_rules = false``), metal density (the drc check
notes that it did not check density), the inside of the kit's SRAMs, the stricter antenna deck,
dynamic drop, and a top's grid feeding the twelve pins. Found weak: the own MBIST drop on ``VDD``
stays at 1.48%, over the plan's aim of 1.0% for the block's share, because of three clock buffers on
long Metal1 rails by the east edge (doc/plan.rst, The drop by the east edge); the flow reads setup
0.1 ns better than sign-off (runs/eco.rst, Setup correlation).

Release 1.2
-----------

Run F4 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of commit
e785234, the clock-gated layout R7 rebuilt from the sources (its DEF equals R7's byte for byte). The
sign-off command took 41 minutes after the flow:

.. code-block:: text

   FAIL  slack        94 of 99 items passed
         fail hold/func/fast_1p32V_m40C: -0.015102 ns (at least 0),
         u_loop.g_lane[0].spectrum_line[6][13]$_DFF_P_/Q to u_collar_eig_ram_0_2.addr_q[1]$_DFF_P_/SCD;
         1 of 22818 endpoints miss (the same in the other four modes)
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   OPEN  goals        4 of 5 items passed
         fail cell_area_um2: 1.3633e+06 (at most 1.283e+06) [open: ...]
   ERROR faults       10 of 11 items passed
         error cut_straps: the command fails without the fault: Error: ir_mbist.tcl, 97 no clock gate
         states from the MBIST netlist simulation: 'build/sse/netlist_sim/final/mbist_clock_gates.tsv'
         cannot be read
   figures: power_mw=83.70 setup_slack_ns=0.145288 hold_slack_ns=-0.015124 cell_area_um2=1363296.6
            ir_drop_pct=0.3196 drc_violations=0
   SIGNOFF FAIL sse (not signed off): 27 passed; failed: slack, faults; open: goals;
   not applicable: frozen, rebuilt, levels, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, clocks, electrical, sdc, constrained and exceptions. The power goal (83.7 against at most
98.5 mW) and the setup goal (+0.145 against at least +0.05 ns) are met. ``--record`` wrote nothing,
because the run failed, so ``runs/signoff.csv`` still holds release 1.1's figures.

* slack: the ECO stage repairs hold on global-route estimates, and the reroute of some 7,600 nets
  after the area recovery took 0.065 ns from one scan hop. Commit 1075008 extracts the routed layout
  and, where hold at the fast corner lies under the margin, repairs hold again and routes the touched
  nets. Run R8 is that ECO stage on F4's routed layout: two hold buffers and one resized cell, and
  ``signoff run`` with ``--only slack`` on its files passed 99 of 99 items (setup +0.145 ns, hold
  +0.065 ns).
* faults: the drop check reads the clock-gate states that the MBIST netlist simulation writes, and
  ``make signoff`` ran that simulation only after the sign-off command, so the fault's clean run
  failed. Commit 4ef9b38 runs the netlist simulations and the workload activity before the sign-off
  command.
* goals: the area goal is listed in ``signoff/pending`` (runs/recovery.rst).

A first attempt at F4 on commit 71a62e4 stopped before the sign-off command, in ``make views``: the
scan table of the views shares the floorplan check's layout reader, which had gained an argument for
the rail-stack check. Commit e785234 passes it.

Run K1 is ``make drc-extra`` on F4's GDS, the drc check from a configuration that differs from
``signoff/sse.toml`` only in ``[decks] extra_rules = true``, with its own ``--out``. It ended in an
error after 100 minutes:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 5972 s
         error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory'))

The project folder of the run was renamed while it ran, so four of the six extra decks wrote their
reports into a folder that no longer existed. The two reports that were written, of the second and
third deck, hold no marker. The extra rules are therefore still unchecked on the block; a rerun
takes about 100 minutes, because the largest deck runs on one core for 90 minutes.

The own checks in the same invocation (run N5) passed: the netlist simulations, the drop check
(MBIST 118.3 mW; the workload's window, 142.1 mW, is the heavier load on both rails, ``VDD`` 9.72 mV
and ``VSS`` 8.62 mV at 1.25 times), hold buffers at 1.69% of the cell area, the clock and
capture-bus checks, and the floorplan and scan check of the final layout. Run N6 is ``signoff run
--only faults`` on R8's layout with the netlist simulations run first, as commit 4ef9b38 orders them:
11 of 11 faults caught.

Run F5: record of release 1.2
-----------------------------

Run F5 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of commit
fde86b2, started at 14:10 and ended with status 0 after 42 minutes. The flow rebuilt the layout from
the sources: synthesis to the hand-off views took 5 minutes, the netlist simulations and the
workload's activity 3, and the sign-off command the rest. The placed cell area (1,302,957
um\ :sup:`2`) and the final figures equal those of R8.

.. code-block:: text

   PASS  slack        99 of 99 items passed, 330 s
   PASS  power        5 of 5 items passed, 483 s
         total: 83.7 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 753 s
         drop/VDD 0.26975 % (at most 1.6), 3.24 mV; drop/VSS 0.31958 % (at most 1.6), 3.83 mV
   PASS  lvs          13 of 13 items passed, 768 s
   PASS  drc          3 of 3 items passed, 841 s        (590 rules, no marker)
   OPEN  goals        4 of 5 items passed, 0 s
         fail cell_area_um2: 1.3633e+06 (at most 1.283e+06) [open: ...]
   PASS  faults       11 of 11 items passed, 366 s
   figures: power_mw=83.696 setup_slack_ns=0.145288 hold_slack_ns=0.064545
            cell_area_um2=1363303.9 placed_cells=84072 synth_cells=69750 drc_violations=0
   SIGNOFF OPEN sse (not signed off): 29 passed; open: goals;
   not applicable: frozen, rebuilt, levels, record

Every other check passed too: lock, design, size, bench, structure, placement, grid, antenna, equiv,
crossings, coverage, parasitics, electrical, corners, routing, constrained, clocks, exceptions, sdc,
macros, gatesim, mutants and rtl. Only the area goal stands open, as ``signoff/pending`` lists it.
``--record`` rewrote ``runs/signoff.csv`` with F5's figures, which the release run compares against
(commit 3367b55).

The own checks in the same invocation (run N7) passed on F5's layout:

.. code-block:: text

   netlist_sim: scan_shift, reset_xcheck, mbist, mbist_fault, workload_run, workload: PASS
   mbist: DONE read 2661 clk cycles after the START update
   MBIST power 118.3 mW, of which the 15 memories 79.4 mW, 147.9 mW at 1.25 times
   VDD: worst drop 8.48 mV (0.71%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   VSS: worst drop 7.21 mV (0.60%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   Workload power 142.1 mW, 177.6 mW at 1.25 times
   VDD: workload drop 9.72 mV (0.81%) at 1.25 times its load, not judged
   VSS: workload drop 8.62 mV (0.72%) at 1.25 times its load, not judged
   VDD: the workload is the heavier load on this layout, 9.72 mV against 8.48 mV in MBIST
   VSS: the workload is the heavier load on this layout, 8.62 mV against 7.21 mV in MBIST
   hold_share: 1.70% of the cell area, limit under 10%: pass    (1,792 buffers, 23,121 um2)
   clk   registers  10635  1.345 / 1.444 / 1.804 ns  skew 0.459 ns   (slow corner)
   capture_bus: pass, 129 bits through exactly two register stages
   check_floorplan: PASS
   equiv: PASS                                                  (final netlist against the RTL)
   check_views: PASS

The drop check's 1.25 times the heavier load is judged against the 2% limit; the workload's drop is
printed beside it, and on this layout it is the heavier on both rails.

Run K2: the kit's extra DRC rules
---------------------------------

Run K2 repeats K1 on F5's GDS: the drc check from a configuration that differs from
``signoff/sse.toml`` only in ``[decks] extra_rules = true`` (the recipe of ``make drc-extra``, whose
sed line and difference test were run as they stand, on the finished GDS so that make did not stamp
the flow again while F5's own checks ran), ``-j 2``, with its own ``--out``. It took 99 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5924 s
         deck: ran 862 KLayout rules; markers in build/signoff/sse_extra_rules/drc
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
               RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist,
               RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: density was not checked
   SIGNOFF PARTIAL sse_extra_rules (not signed off): 1 passed; not run: ...

With the extra rules the deck runs 862 rules where the release's runs 590, and none marks a shape
of the block, so there is nothing in the block's own shapes to fix. Still not checked: the inside of
the kit's SRAMs and metal density.

Run F6: record of the fifth attempt's layout
--------------------------------------------

Run F6 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of commit
941c653, started at 20:16 and ended with status 0 after 43 minutes. The flow rebuilt the layout from
the sources, with synthesis at high effort and the layout at its highest effort; its DEF and final
netlist equal those of run R9 byte for byte (runs/recovery.rst, A fifth attempt).

.. code-block:: text

   PASS  slack        99 of 99 items passed, 430 s
   PASS  power        5 of 5 items passed, 432 s
         total: 80.23 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  lvs          13 of 13 items passed, 767 s
   PASS  drc          3 of 3 items passed, 783 s        (590 rules, no marker)
   PASS  ir           2 of 2 items passed, 805 s
         drop/VDD 0.26433 % (at most 1.6), 3.17 mV; drop/VSS 0.25817 % (at most 1.6), 3.1 mV
   PASS  clocks       55 of 55 items passed, 825 s
         slew/func/typ_1p20V_25C 80.336 ps (at most 150)
   OPEN  goals        4 of 5 items passed, 0 s
         fail cell_area_um2: 1.3183e+06 (at most 1.283e+06) [open: ...]
   PASS  faults       11 of 11 items passed, 388 s
   figures: power_mw=80.232 setup_slack_ns=0.1021 hold_slack_ns=0.064126
            cell_area_um2=1318257.8 placed_cells=80024 synth_cells=68381 drc_violations=0
   SIGNOFF OPEN sse (not signed off): 29 passed; open: goals;
   not applicable: frozen, rebuilt, levels, record

Every other check passed too: lock, design, size, bench, structure, placement, grid, antenna, equiv,
crossings, coverage, parasitics, electrical, corners, routing, constrained, exceptions, sdc, macros,
gatesim, mutants and rtl. The pending row that F6 printed beside the area goal still gave F5's
figure; it was brought to F6's in the commit that records F6's figures (e370e42). Against F5 the
layout has 45,046 um\ :sup:`2` less cell area, 4,048 fewer placed cells, 3.5 mW less workload power
and 0.043 ns less setup slack.

The own checks in the same invocation (run N8) passed on F6's layout:

.. code-block:: text

   netlist_sim: scan_shift, reset_xcheck, mbist, mbist_fault, workload_run, workload: PASS
   scan: chains of 1,340 (seven) and 1,339 flops, one lockup latch; flush and pattern, 0 mismatches
   mbist: DONE read 2661 clk cycles after the START update
   MBIST power 116.3 mW, of which the 15 memories 79.4 mW, 145.4 mW at 1.25 times
   VDD: worst drop 8.36 mV (0.70%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   VSS: worst drop 6.40 mV (0.53%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   Workload power 137.4 mW, 171.7 mW at 1.25 times
   VDD: workload drop 9.87 mV (0.82%) at 1.25 times its load, not judged
   VSS: workload drop 7.65 mV (0.64%) at 1.25 times its load, not judged
   VDD: the workload is the heavier load on this layout, 9.87 mV against 8.36 mV in MBIST
   VSS: the workload is the heavier load on this layout, 7.65 mV against 6.40 mV in MBIST
   hold_share: 1.48% of the cell area, limit under 10%: pass    (1,389 buffers, 19,450 um2)
   clk   registers  10635  1.483 / 1.566 / 1.656 ns  skew 0.173 ns   (slow corner)
   clk   memory clock pins 34  1.456 / 1.503 / 1.570 ns  skew 0.114 ns
   capture_bus: pass, 129 bits through exactly two register stages
   check_floorplan: PASS    (rail stacks: farthest rail 50.0 um from a stack, at most 60)
   equiv: PASS                                                  (final netlist against the RTL)
   check_views: PASS

The tree built with the slew aim of 0.12 ns spreads the ``clk`` registers over 0.173 ns at the slow
corner, where F5's spread over 0.459 ns.

Run K3: the kit's extra DRC rules on F6's GDS
---------------------------------------------

Run K3 repeats K2 on F6's GDS, in F6's build folder after F6 ended: the drc check from a
configuration that differs from ``signoff/sse.toml`` only in ``[decks] extra_rules = true`` (the sed
line of ``make drc-extra``, with ``diff`` showing that one line), ``-j 2``, with its own ``--out``. It
ran beside the release run L6 and took 92 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5547 s
         gds/wires: 0 shapes of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         deck: ran 862 KLayout rules; markers in build/signoff/sse_extra_rules/drc
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
               RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist,
               RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: density was not checked
   SIGNOFF PARTIAL sse_extra_rules (not signed off): 1 passed; not run: ...

As on F5's GDS, no rule of the 862 marks a shape of the block, so there is nothing in the block's own
shapes to fix. Still not checked: the inside of the kit's SRAMs and metal density.

Release 1.3
===========

Release 1.3 is a new layout of the 1.2 RTL, outline and pins, with 76 clusters of spare cells
(doc/plan.rst, Spare cells) and one delay buffer before the F-test's clock gate (doc/plan.rst, Clock
gating). Its first layout was built as run R10 and its final one as R11.

Run F7: capture recovery to the spare registers
-----------------------------------------------

Run F7 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of commit
f9f3821, started at 23:35 and ended after 41 minutes with ``SIGNOFF FAIL sse (not signed off): 27
passed; failed: slack, goals``, so it recorded nothing:

.. code-block:: text

   FAIL  slack        98 of 99 items passed, 355 s
         fail recovery/capture/slow_1p08V_125C: -0.61006 ns (at least 0), rst_n to
         spare_007_dff_0/RESET_B; 37 of 1215 endpoints miss, by 10.22 ns in all
   FAIL  goals        4 of 5 items passed, 0 s
         fail setup_slack_ns: -0.61006 (at least 0.05)

In ``capture`` the reset bypass passes ``rst_n`` from its port to every register with a reset, and
the path is bounded by one ``clk`` period. The flow timed only ``func`` and ``shift``, where the
reset comes from its synchronizer on the ``clk`` tree and the spare registers kept +0.49 ns of
recovery. The 76 spare registers spread the reset over the whole die, and the repairs, blind to
``capture``, built its far branches from chains of small buffers: the path to ``spare_007_dff_0``
took 7.64 ns, 1.97 of them from the port to the bypass. In release 1.2 the same path group had
+0.110 ns (run L7). Every other check passed, and so did the own checks of the same invocation
(run N9): the spare check, the scan chains of 1,349 and 1,350 registers, MBIST, the drop, the hold
share (1.65%), the capture bus, the floorplan check, equivalence and the views.

Every repair stage now times ``capture`` too (commit 8ec96f6). On the same placement (run R11),
sign-off's slack check alone read capture recovery +0.535 ns and setup +0.236 ns.

Run F8: record of release 1.3
-----------------------------

Run F8 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of commit
8ec96f6 beside the locked limits, started at 00:18 and ended with status 0 after 45 minutes. Its DEF
equals R11's byte for byte. Commit 6d655e5 holds the figures that it wrote.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        99 of 99 items passed, 419 s
   PASS  power        5 of 5 items passed, 563 s
   PASS  ir           2 of 2 items passed, 824 s
         drop/VDD 0.255 % (at most 1.6), 3.06 mV; drop/VSS 0.25933 % (at most 1.6), 3.11 mV
   PASS  clocks       55 of 55 items passed, 833 s
         slew/func/typ_1p20V_25C 84.257 ps (at most 150)
   PASS  drc          3 of 3 items passed, 936 s        (590 rules, no marker)
   PASS  lvs          13 of 13 items passed, 1018 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 409 s
   figures: power_mw=80.785 setup_slack_ns=0.23619 hold_slack_ns=0.055337
            cell_area_um2=1.3425e+06 placed_cells=82547 synth_cells=68381
   SIGNOFF PASS sse: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other check passed too: design, size, bench, structure, placement, grid, antenna, equiv,
crossings, coverage, parasitics, electrical, corners, routing, constrained, exceptions, sdc, macros,
gatesim, mutants and rtl. The structure check found nothing that the spares raise, so no
``[[allow]]`` entry names them. The new fault ``spare_cluster`` is among the 12 faults.

The own checks in the same invocation (run N10) passed on F8's layout:

.. code-block:: text

   netlist_sim: scan_shift, reset_xcheck, mbist, mbist_fault, workload_run, workload: PASS
   scan: chains of 1,350 (three) and 1,349 flops, one lockup latch; flush and pattern, 0 mismatches
   mbist: DONE read 2661 clk cycles after the START update
   MBIST power 116.3 mW, of which the 15 memories 79.4 mW, 145.4 mW at 1.25 times
   VDD: worst drop 7.00 mV (0.58%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   VSS: worst drop 6.94 mV (0.58%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   Workload power 138.2 mW, 172.7 mW at 1.25 times
   VDD: workload drop 8.27 mV (0.69%) at 1.25 times its load, not judged
   VSS: workload drop 7.81 mV (0.65%) at 1.25 times its load, not judged
   hold_share: 1.63% of the cell area, limit under 10%: pass    (1,629 buffers, 21,858 um2)
   clk   registers           10711  1.539 / 1.647 / 1.816 ns  skew 0.276 ns   (slow corner)
   clk   memory clock pins      34  1.516 / 1.592 / 1.657 ns  skew 0.142 ns
   capture_bus: pass, 129 bits through exactly two register stages
   spares: PASS, 1064 spares in 76 clusters     (worst row point 220.8 um from a cluster, D 230 um)
   check_floorplan: PASS    (rail stacks: farthest rail 50.0 um from a stack, at most 60)
   equiv: PASS                                                  (final netlist against the RTL)
   check_views: PASS

Against F6 (release 1.2) the layout has 24,233 um\ :sup:`2` more cell area, of which the spares are
14,617, 2,523 more placed cells, 0.55 mW more workload power and 0.134 ns more setup slack. The
``clk`` registers spread over 0.276 ns at the slow corner (0.173 ns in F6), because the F-test's
346 gated registers now arrive at up to 1.816 ns; the timing includes it.

Run F9: fanout of an accept copy
--------------------------------

Run F9 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of commit
96687a3, the first release 1.4 layout, started at 03:44 and ended after 57 minutes with ``SIGNOFF FAIL
sse (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, record``. It
rebuilt release 1.3 from its commit, made the change and signed it off; the record it wrote was
not kept.

.. code-block:: text

   FAIL  electrical   31 of 46 items passed, 637 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer6735/X 9 (at most 8)
         (the same pin in every mode and corner)
   PASS  frozen       7 of 7 items passed, 490 s
   PASS  rtl          7 of 7 items passed, 1396 s
   PASS  faults       12 of 12 items passed, 401 s

The change list's ``ctrl_read_select`` took the ``accept`` copy ``net6735``, which already drove eight
loads, the fanout limit of the kit's cells. The list now takes ``net10246`` (four loads), and the
metal-only stage fails a change that raises the count of pins over their fanout limit (runs/eco.rst,
Run E5). The own checks of the same invocation passed, the mask comparison among them. CI of the
same commit failed too: its spare check on the new placed layout inherited the used-spare list of
the metal-only layout, which that build does not have, so the list is now passed only to the
metal-only layout's checks.

Run F10: cut off
----------------

Run F10 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of commit
d49c7a9. A stop of the machine ended it after sign-off had begun, and its log went with the
machine. Nothing of it is recorded; run F11 repeated it.

Run F11: release 1.4's record
-----------------------------

Run F11 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of commit
c7288cc beside the locked limits, started at 05:24 and ended after 113 minutes with status 0. It
rebuilt release 1.3 from commit 6d655e5 (17 minutes), made the change of
``flow/changes/det_only.txt`` on it, wrote the views, ran the netlist simulations (8 minutes),
signed the layout off (62 minutes) and ran the own checks (22 minutes). Its record is
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 528 s
   PASS  crossings    23 of 23 items passed, 540 s
   PASS  electrical   46 of 46 items passed, 709 s
   PASS  slack        99 of 99 items passed, 768 s
   PASS  corners      21 of 21 items passed, 783 s
   PASS  frozen       7 of 7 items passed, 789 s
   PASS  power        5 of 5 items passed, 1091 s
   PASS  routing      5 of 5 items passed, 1362 s
   PASS  ir           2 of 2 items passed, 1488 s
   PASS  gatesim      24 of 24 items passed, 1527 s
   PASS  lvs          13 of 13 items passed, 1643 s
   PASS  drc          3 of 3 items passed, 1703 s
   PASS  mutants      2 of 2 items passed, 1874 s
   PASS  rtl          7 of 7 items passed, 2022 s
         note: not a full proof: 1230 of 35214 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 1016 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=68283 cell_area_um2=1.3425e+06 wire_length_um=4.0801e+06 power_mw=80.785
            setup_slack_ns=0.23619 hold_slack_ns=0.055337
   SIGNOFF PASS sse: 31 passed; not applicable: rebuilt, levels, record

The checks not shown (design, size, structure, placement, coverage, antenna, grid, parasitics,
macros, clocks, exceptions, constrained, sdc) passed every item. ``frozen`` found 0 cells added,
removed, resized or moved and 21 nets rerouted. Against release 1.3's record (F8) the cell area,
the placed cells (82,547), setup and hold slack are the same to the last digit; the wire length is
about 2,300 um longer (4,080,113 um against the record's 4.07781e+06; the change's nets gained
2,312 um, run E5), power 80.7855 mW against 80.7853 mW, and synthesis of the 1.4 RTL
gives 68,283 cells against 68,381. Sign-off's static drop is 0.255% on ``VDD`` and 0.259% on
``VSS``. The own checks of the same invocation:

.. code-block:: text

   netlist_sim: all passed       (scan shift, four-state reset, MBIST with DONE after 2,661 cycles,
                                  MBIST with a faulty macro, the workload, DET_ONLY)
   scan: chains of 1,350 (three) and 1,349 flops, one lockup latch; flush and pattern, 0 mismatches;
         10,796 chain elements probed in place after each of 32 shifts, 0 wrong
   detonly: the four DET_ONLY tests on the final netlist, BENCH PASS
   VDD: workload drop 8.27 mV (0.69%) at 1.25 times its load; MBIST 7.00 mV (0.58%)
   VSS: workload drop 7.81 mV (0.65%) at 1.25 times its load; MBIST 6.95 mV (0.58%)
   hold_share: 1.63% of the cell area, limit under 10%: pass
   clk   registers           10711  1.539 / 1.647 / 1.816 ns  skew 0.276 ns   (slow corner)
   clk   registers           10711  0.721 / 0.782 / 0.885 ns  skew 0.164 ns   (fast corner)
   capture_bus: pass, 129 bits through exactly two register stages
   spares: PASS, 1064 spares in 76 clusters   (8 used spares aside: 040 inv, nand2, nor2, mux2,
                                               dff; 060 inv, nor2; 073 mux2)
   check_floorplan: PASS
   equiv: PASS                   (final netlist against the 1.4 RTL, EQUIVALENT)
   check_views: PASS
   mask compare: 35 layers compared, 8 differ
   mask compare: changed masks (8): Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   mask compare: lowest changed layer Via1
   mask compare: PASS, only metal and via layers differ

The base rebuild took 17 minutes against run A1's 7.5 minutes on the earlier machine; the whole run
113 minutes against F9's 57.

Release 1.5
===========

Release 1.5 is the 150 MHz speed grade: the 1.4 RTL laid out again in the same outline and pins,
with ``clk`` at 6.6666 ns in ``func``, ``capture``, ``mbist`` and ``tap`` and a new clock tree
(doc/plan.rst, 150 MHz speed grade). It is signed off with ``signoff/sse-150.toml``.

Run F12: release 1.5's record
-----------------------------

Run F12 is ``make signoff SIGNOFF_FLAGS=--record`` (four sign-off jobs) on a clean checkout of
commit ad517c2 beside the locked limits, started at 15:25 and ended after 127 minutes with status
0. It built the layout from the sources, wrote the views, ran the netlist simulations, signed the
layout off (73 minutes, the faults check included) and ran the own checks. Its final DEF and GDS
equal run R15's byte for byte. Its record is the ``sse-150`` rows of ``runs/signoff.csv``; the
``sse`` rows stay release 1.4's.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  placement    3 of 3 items passed, 746 s
   PASS  bench        17 of 17 items passed, 1556 s
   PASS  power        5 of 5 items passed, 1686 s
   PASS  rtl          7 of 7 items passed, 2061 s
         note: not a full proof: 1227 of 35214 compare points rest on 20000 random cycles
   PASS  electrical   46 of 46 items passed, 2178 s
   PASS  slack        99 of 99 items passed, 2186 s
   PASS  corners      21 of 21 items passed, 2186 s
   PASS  lvs          13 of 13 items passed, 2274 s
   PASS  drc          3 of 3 items passed, 2351 s          (590 rules, no marker)
   PASS  ir           2 of 2 items passed, 2589 s          (VDD 0.289%, VSS 0.297%, at most 1.6)
   PASS  routing      5 of 5 items passed, 2891 s
   PASS  gatesim      24 of 24 items passed, 2986 s
   PASS  mutants      2 of 2 items passed, 3539 s          (all 26 of 30, control 15 of 20)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 822 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_estimate_cycles=1536 bench_mbist_cycles=2670 synth_cells=69115
            cell_area_um2=1.3943e+06 wire_length_um=4.2218e+06 power_mw=93.455 period_ns=6.6666
            setup_slack_ns=0.12985 hold_slack_ns=0.05899
   SIGNOFF PASS sse-150: 30 passed; not applicable: frozen, rebuilt, levels, record

The checks not shown (design, size, structure, grid, antenna, parasitics, coverage, crossings,
macros, exceptions, constrained, clocks, sdc) passed every item. The goals: setup +0.130 ns (at
least +0.05), hold +0.059 ns (at least 0), power 93.46 mW (at most 107.5), cell area 1,394,297
um\ :sup:`2` (at most 1,409,600), the die area and the bench's 1,536 cycles. There is no frozen check:
1.5 is a new layout, not a metal-only change. The placed cells are 85,693 (82,547 in 1.4); 3,146 more,
of which 518 are the cells of the 37 added spare clusters. The mutants surviving in F12 are those of release 1.4's
run F11, named in ``build/signoff/sse-150/mutants/mutants.csv``; the bench is locked and was not
changed. The own checks of the same invocation:

.. code-block:: text

   netlist_sim: all passed       (scan shift, four-state reset, MBIST with DONE 2,738 cycles after
                                  the START update, MBIST with a faulty u_eig_ram_1_2, the workload,
                                  DET_ONLY), at clk 6.6666 ns
   scan: chains of 1,355 (one) and 1,354 (seven) flops, one lockup latch; flush and pattern, 0 mismatches
   Power: MBIST 130.3 mW, workload 158.6 mW (own drop check's pricing, typical corner)
   VDD: workload drop 9.34 mV (0.78%) at 1.25 times its load; MBIST 6.54 mV (0.55%)
   VSS: workload drop 10.24 mV (0.85%) at 1.25 times its load; MBIST 9.73 mV (0.81%)
   hold_share: 1.71% of the cell area, limit under 10%: pass
   clk   registers           10749  1.826 / 1.901 / 1.957 ns  skew 0.131 ns   (slow corner)
   clk   registers           10749  0.845 / 0.874 / 0.905 ns  skew 0.060 ns   (fast corner)
   clock_report: PASS  clk spread at the registers 0.131 ns at the slow corner, limit 0.180 ns
   capture_bus: pass, 129 bits through exactly two register stages
   spares: PASS, 1582 spares in 113 clusters, worst row point 172.9 um from a cluster (D = 175 um)
   check_floorplan: PASS
   equiv: PASS                   (final netlist against the RTL)
   check_views: PASS

The workload is the heavier load on both rails, and its drop at 1.25 times the load is within the
1.0% goal on each rail. The memory clock pins sit 0.025 ns before the register mean at the slow
corner (0.008 ns at the fast), within the tree's spread; none is clocked early or late on purpose.

Run K4: the kit's extra DRC rules on the 1.5 GDS
------------------------------------------------

Run K4 is ``make drc-extra`` in the work tree on R15's GDS, which equals F12's byte for byte: the drc
check from a configuration that differs from ``signoff/sse-150.toml`` only in ``[decks]
extra_rules = true`` (the target's sed line, with ``diff`` showing that one line), with its own
``--out`` (``build/signoff/sse-150_extra_rules``). It ran beside F12 and took 77 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4614 s
         gds/wires: 0 shapes of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         deck: ran 862 KLayout rules; markers in .../build/signoff/sse-150_extra_rules/drc
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
               RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist,
               RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: density was not checked
   SIGNOFF PARTIAL sse-150_extra_rules (not signed off): 1 passed; not run: ...

Each of the nine marker databases of the run (front, back, wells and extra0 to extra5) holds no
item. No rule of the 862 marks a shape of the block, so there is nothing in the block's own shapes
to fix, and nothing is listed. Still not checked: the inside of the kit's SRAMs and metal density.

Release 1.6: the repaired RTL at 150 MHz
----------------------------------------

Run R16 laid out the repaired RTL (commit 2ec7582) with release 1.5's flow settings in the work tree,
to GDS in 31 minutes: 10,890 registers at synthesis (10,776 in 1.5), flow setup +0.128 ns and hold
+0.051 ns after the ECO stage, cell area 1,403,195 um\ :sup:`2`. Run V5, ``signoff run
signoff/sse-150.toml -j 4 --only size,structure,equiv,crossings,slack,rtl`` on R16 (21 minutes),
passed every item: crossings 23 of 23 with the new copies of the resets, rtl 7 of 7 (1,234 of
35,556 compare points on random cycles, ``u_detect.limit`` as before), setup +0.122 ns, hold
+0.065 ns. Run N13 ran the netlist simulations on R16's final netlist (``make scan-sim-built
xcheck-built mbist-sim-built``): scan through chains of 1,366 and 1,365 flops, the reset X check and
MBIST with ``DONE`` read 2,738 cycles after the ``START`` update, with and without a faulty macro.

Run F13 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of commit
78ce4cf beside the locked limits, 107 minutes. Its final DEF and GDS equal R16's byte for byte. It
failed on one check:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 247 s
   PASS  crossings    23 of 23 items passed, 400 s
   PASS  drc          3 of 3 items passed, 1605 s
   PASS  lvs          13 of 13 items passed, 1606 s
   PASS  routing      5 of 5 items passed, 1608 s
   PASS  gatesim      24 of 24 items passed, 1683 s
   FAIL  parasitics   0 of 3 items passed, 1768 s
         fail slow_1p08V_125C: 1 of 84779 loaded nets have no or partial parasitics (unrouted or
         open?): tie_low_1606_net
   PASS  slack        99 of 99 items passed, 1777 s
   PASS  mutants      2 of 2 items passed, 1989 s
   PASS  faults       12 of 12 items passed, 702 s
   figures: bench_estimate_cycles=1536 bench_mbist_cycles=2745 synth_cells=69514
            cell_area_um2=1.4032e+06 wire_length_um=4.1784e+06 power_mw=95.99 period_ns=6.6666
            setup_slack_ns=0.12151 hold_slack_ns=0.065428
   SIGNOFF FAIL sse-150 (not signed off): 29 passed; failed: parasitics

``tie_low_1606_net`` is the tie-low net of spare cluster 082, from ``tie_low_1606`` to eight spare
inputs. In sign-off's extraction the tie's output reaches only the via on its pin (one resistor,
21.1 ohm), and the other eight pins form a tree of their own, while the routing check finds no open,
LVS passes and the flow's own extraction joins all nine pins. The DEF gives the via at the end of
an M2 segment that starts at the tree's junction, as for many other nets. The cause inside the
extraction was not found. The layout was changed instead: the ECO stage now moves the cells that
``ECO_MOVES`` names by whole sites and routes their nets again, and ``tie_low_1606`` moves two sites
to the west into free row space. Trial X14 ran the ECO and final stages with the move on F13's
routed layout: the timing is unchanged (flow setup +0.128, hold +0.051 ns) and ``signoff run
--only parasitics`` on its DEF passed 3 of 3 items in 14 minutes. The other checks of F13 stand as
a measure of the layout before the move.

Run F14 is the same command on a clean checkout of commit 5be86e1, with F13's stages copied into its
build folder, so that only the ECO stage and those after it ran again (110 minutes). It ended
``SIGNOFF PASS sse-150: 30 passed``, parasitics 3 of 3 with the tie moved. Its own checks did not all
pass: the clock report failed on F13's tree (0.215 ns), and the workload's netlist simulation hit
its 300 s limit while the clock trials below ran on the same machine, so the workload's drop was
not measured. F14 is not the release, because the clock tree changed after it (runs/closing.rst,
The clock tree of release 1.6).

Run F15: release 1.6's record
-----------------------------

Run F15 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of commit
3933c29 beside the locked limits, with trial T32's stages in its build folder (their inputs equal
the commit's), 97 minutes with status 0:

.. code-block:: text

   PASS  parasitics, slack, drc, lvs, routing, gatesim, mutants, rtl, crossings, faults (12 of 12), goals
   figures: bench_estimate_cycles=1536 bench_mbist_cycles=2745 synth_cells=69514
            cell_area_um2=1.4028e+06 power_mw=92.85 setup_slack_ns=0.13717 hold_slack_ns=0.070963
   SIGNOFF PASS sse-150: 30 passed; not applicable: frozen, rebuilt, levels, record
   netlist_sim: all passed (scan, reset X check, MBIST, faulty macro, DET_ONLY, workload)
   VDD: workload drop 9.62 mV (0.80%) at 1.25 times its load; MBIST 7.99 mV (0.67%)
   VSS: workload drop 9.53 mV (0.79%) at 1.25 times its load; MBIST 7.76 mV (0.65%)
   hold_share: 1.54% of the cell area: pass
   clock_report: PASS  clk spread at the registers 0.164 ns at the slow corner, limit 0.180 ns
   capture_bus: pass; spares: PASS, 1582 spares in 113 clusters; check_floorplan: PASS
   equiv: PASS; check_views: PASS

Release run L12 built the same layout from an empty build folder (runs/release.rst, Run L12).
