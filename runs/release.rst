Release 1.0
===========

A release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout beside the locked
limits. In one invocation it rebuilds the block from the sources to the GDS, writes the hand-off
views, runs the sign-off command with the release bars (every check, every fault, no open item, and
the figures compared with ``runs/signoff.csv``), and then runs every own check on the same layout:
the netlist simulations, the drop, hold-buffer, clock and capture-bus checks, the floorplan and scan
check of the final DEF, the equivalence of the final netlist with the RTL and the check of the views.
The record that the release compares against was written by run F2 (runs/signoff.rst), because the
sign-off command does not record in a release run.

Run L1: stopped by the order of the make target
-----------------------------------------------

Run L1 is the release run on a clean checkout of commit 1c9ccc7, started at 19:05. It rebuilt the
layout byte for byte as in F2 in 6 minutes, and the sign-off command, from 19:11 to 20:24, ended
with one failure:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   ERROR faults       7 of 8 items passed, 603 s
         error pin_moved: the command fails without the fault: make[1]: *** [Makefile:278: check-views] Error 1
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL sse (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

The make target wrote the hand-off views only after the sign-off command, so in a clean checkout the
faults check found no views, and the views check failed before its fault was planted:

.. code-block:: text

   FAIL  0 of 18 view files in build/sse/views; missing sse.gds sse.v sse_pg.v sse.lef ...
   check_views: FAIL, 1 checks failed

Every other check passed, with the figures of F2 (setup +0.244 ns, hold +0.066 ns, 0 DRC markers,
LVS 13 of 13). The working build had held views from an earlier ``make views``, so the faults check
had passed there. Commit 2229cf9 makes the views a prerequisite of ``make signoff``.

Run L2: release 1.0
-------------------

Run L2 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a clean checkout of commit
2229cf9 beside the locked limits, started at 20:33. It rebuilt the layout and wrote the hand-off views
by 20:41 (the DEF byte for byte that of F2), and the sign-off command with the release bars ran from
20:41 to 21:25.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        99 of 99 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  faults       8 of 8 items passed, 663 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_estimate_cycles=1536 bench_mbist_cycles=2612 synth_cells=69697
            die_area_um2=3.7464e+06 cell_area_um2=1.351e+06 power_mw=109.5
            setup_slack_ns=0.24422 hold_slack_ns=0.066434
   SIGNOFF PASS sse: 31 passed; not applicable: frozen, rebuilt, levels

The three checks that are not applicable judge an ECO against a start database, committed views
that a configuration lists under ``[[rebuilt]]``, and hardened sub-blocks, none of which this block
has. Nothing stands open, and the figures lie within 2% of the record of F2.

The make target then ran the own checks on the same layout, and all passed; it ended with status 0
after 65 minutes in all:

.. code-block:: text

   netlist_sim: all passed            (scan shift, four-state reset, MBIST, MBIST with a faulty macro)
   VDD: worst drop 17.79 mV (1.48%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   VSS: worst drop 8.79 mV (0.73%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   hold_share: 1.51% of the cell area, limit under 10%: pass
   capture_bus: pass, 129 bits through exactly two register stages
   check_floorplan: PASS
   equiv: PASS
   check_views: PASS

.. list-table:: Main figures of release 1.0
   :header-rows: 1

   * - Figure
     - L2
   * - Setup slack, all five modes, slow corner
     - +0.244 ns
   * - Hold slack, all five modes, three corners
     - +0.066 ns
   * - Estimate interval, sustained
     - 1,536 ``clk`` cycles
   * - MBIST, all 15 macros
     - 2,612 to 2,723 cycles in the bench, 2,661 on the routed netlist
   * - Die, cells
     - 3,746,430 um\ :sup:`2`; 69,697 synthesized and 81,695 placed cells, 1,351,020 um\ :sup:`2`
   * - Power at the sustained workload, typical corner
     - 109.5 mW
   * - DRC, LVS
     - no marker in 590 rules; 13 of 13

Not covered by the release: the supply-pin weakness of runs I1 and I2 (runs/signoff.rst), the kit's
extra DRC rules, the stricter antenna deck, dynamic drop, and any timing of a top with the views.
