Runs
====

Every run that decided something, newest last. Figures are at the slow corner (1.08 V, 125 C) with
5% OCV and 0.22 ns setup uncertainty unless a column says otherwise. A dash means the run did not
measure that figure. The commit is the one whose sources the run read.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
     - Record
   * - B1
     - de671b3
     - RTL bench, 11 runs
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_mutants.rst`_
   * - M1
     - abe33a2
     - mutants and coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_mutants.rst`_
   * - M2
     - 93d4b6f
     - mutants, after better tests
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_mutants.rst`_
   * - H1
     - 47d8302
     - synthesis, units kept apart
     - -1.67 (ideal clocks)
     - -1,323.6
     - 
     - 
     - 
     - 1,089,137
     - `synthesis.rst`_
   * - S1
     - 9e7e1a2
     - synthesis, flat
     - -1.48 (ideal clocks, wires by fan-out)
     - -850.5
     - 
     - 
     - 
     - 1,085,824
     - `synthesis.rst`_
   * - P1
     - d93693b
     - floorplan, scan, grid, global and detailed placement
     - -0.20 (clk)
     - -2.1
     - 
     - 0.099
     - 
     - 1,294,770
     - `placement.rst`_
   * - R1
     - d1f10b4
     - clock trees, routing, fill, GDS
     - +0.422 (flow's extraction)
     - 0
     - +0.021
     - 0
     - 0 (router)
     - 1,345,421
     - `routing.rst`_
   * - F0
     - d1f10b4
     - whole sign-off run on R1
     - +0.251 (all modes)
     - 0
     - +0.058
     - 0
     - 0 (KLayout deck)
     - 1,345,421
     - `signoff.rst`_
   * - F1
     - 468a54a
     - whole sign-off run with --record on R1
     - +0.251 (all modes)
     - 0
     - +0.058
     - 0
     - 0 (KLayout deck)
     - 1,345,421
     - `signoff.rst`_
   * - N1
     - 3bf3ed6
     - netlist simulations and own layout checks on R1
     - 
     - 
     - 
     - 
     - 
     - 1,345,421
     - `layout_checks.rst`_
   * - S2
     - 6171491
     - synthesis after the RTL change
     - -1.40 (ideal clocks, wires by fan-out)
     - -832.3
     - 
     - 
     - 
     - 1,081,559
     - `synthesis.rst`_
   * - X1
     - 6171491
     - sign-off rtl check on an unplaced netlist of S2
     - 
     - 
     - 
     - 
     - 
     - 
     - `signoff.rst`_
   * - E1, T1
     - e36320b
     - ECO at 0.2 ns on the earlier RTL's routed layout; slack, electrical and clocks checks
     - +0.067 (sign-off)
     - 0
     - +0.059
     - 0
     - 0 (router)
     - 
     - `eco.rst`_
   * - E2
     - e36320b
     - ECO at 0.35 ns on the same routed layout
     - +0.347 (flow's extraction)
     - 0
     - 
     - 
     - 0 (router)
     - 
     - `eco.rst`_
   * - M3
     - 6171491
     - mutants and coverage with ``mbist_fault``
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_mutants.rst`_
   * - R3, E3
     - 9ec6e70
     - floorplan on the frozen outline to routing and ECO
     - +0.351 (flow's extraction)
     - 0
     - +0.052 (with 0.2 ns at the memories)
     - 2,881 tracks over the adjusted capacity at global route (0.2% of the die over 100%)
     - 0 (router)
     - 1,351,020
     - `eco.rst`_
   * - N3
     - ae44e3d
     - MBIST and TAP simulation on the routed netlist of R3, E3
     - 
     - 
     - 
     - 
     - 
     - 1,351,020
     - `mbist_tap.rst`_
   * - F2
     - ae44e3d
     - make signoff with --record on a clean checkout: rebuild to GDS and whole sign-off run
     - +0.244 (all modes)
     - 0
     - +0.066
     - 0
     - 0 (KLayout deck)
     - 1,351,020
     - `signoff.rst`_
   * - N2
     - ae44e3d
     - own checks on the layout of F2, in the same make signoff
     - 
     - 
     - 
     - 
     - 
     - 1,351,020
     - `layout_checks.rst`_
   * - I1
     - ae44e3d
     - sign-off ir check on F2's layout, each rail fed at its outermost three pins
     - 
     - 
     - 
     - 
     - 
     - 1,351,020
     - `signoff.rst`_
   * - I2
     - ae44e3d
     - own drop check at 1.25 times the MBIST load on F2's layout, each rail fed at its outermost three pins
     - 
     - 
     - 
     - 
     - 
     - 1,351,020
     - `signoff.rst`_
   * - L1
     - 1c9ccc7
     - release run on a clean checkout: make signoff with --release; the faults check found no views
     - +0.244 (all modes)
     - 0
     - +0.066
     - 0
     - 0 (KLayout deck)
     - 1,351,020
     - `release.rst`_
   * - L2
     - 2229cf9
     - release 1.0: make signoff with --release on a clean checkout, views written first
     - +0.244 (all modes)
     - 0
     - +0.066
     - 0
     - 0 (KLayout deck)
     - 1,351,020
     - `release.rst`_
   * - G1
     - ec4e11f
     - grid ECO on the routed layout of release 1.0: supply pins to the die edge; frozen check
       (``--only frozen``) 0 cells changed, VDD and VSS rerouted
     - 
     - 
     - 
     - 
     - 
     - 1,351,020
     - `eco.rst`_
   * - F3
     - f077643
     - release 1.1 recorded: make signoff with --record on a clean checkout, frozen check passing
     - +0.244 (all modes)
     - 0
     - +0.066
     - 0
     - 0 (KLayout deck)
     - 1,351,020
     - `signoff.rst`_
   * - N4
     - f077643
     - own checks of F3's layout: MBIST drop fed at the twelve edge pins, VDD 1.48%, VSS 0.79%
     - 
     - 
     - 
     - 
     - 
     - 
     - `signoff.rst`_
   * - C1
     - 96da48f
     - setup correlation: the worst path under sign-off's and the flow's parasitics
     - +0.244 (sign-off's SPEF), +0.351 (flow's extraction)
     - 
     - 
     - 
     - 
     - 
     - `eco.rst`_
   * - L3
     - 5dc4e16
     - release 1.1: make signoff with --release on a clean checkout, the grid ECO judged by the
       frozen check
     - +0.244 (all modes)
     - 0
     - +0.066
     - 0
     - 0 (KLayout deck)
     - 1,351,020
     - `release.rst`_
   * - P2
     - 1932797
     - power by group and unit on release 1.1's final layout: the workload test simulated on the
       routed netlist, its steady window 144.9 mW and the MBIST load 160.8 mW at the typical corner;
       drop check with the simulated workload, VDD 17.25 mV and VSS 10.74 mV at 1.25 times
     - 
     - 
     - 
     - 
     - 
     - 1,351,020
     - `power.rst`_
   * - C2
     - 8792feb
     - timing correlation of release 1.1's layout with its own sign-off timing run, as the 1.1 flow
       read it: flow minus sign-off on the 20 worst func endpoints, setup +0.063 to +0.151, hold at
       the fast corner +0.000 to +0.024
     - +0.351 (flow's extraction), +0.244 (sign-off)
     - 0
     - +0.052 (flow), +0.066 (sign-off)
     - 
     - 
     - 1,351,020
     - `eco.rst`_
   * - C2, trial
     - 8792feb
     - floorplan to ECO on release 1.1's netlist, each corner timed on sign-off's scaling; sign-off
       timing group: flow minus sign-off on the 20 worst func endpoints, setup -0.104 to +0.011, hold
       -0.002 to +0.001
     - +0.251 (flow, slow corner x 1.12), +0.257 (sign-off, all modes)
     - 0
     - +0.051 (flow), +0.057 (sign-off, all modes)
     - 1,989 tracks over the adjusted capacity at global route (0.0% of the die over 100%)
     - 0 (router)
     - 1,380,483
     - `eco.rst`_
   * - X2
     - fee4416
     - RTL with the data path's clock gates: design, bench, coverage and mutants; lines 99.04%,
       branches 98.80%, mutants 26 of 30, control 16 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - `recovery.rst`_
   * - G2
     - 1932797
     - floorplan to final with the supply pins and rail stacks drawn by the grid script, on the 1.1
       netlist and on the clock-gated netlist; MBIST 161.0 and 121.3 mW, drop at 1.25 times VDD
       8.96 mV and 7.53 mV (0.63%), VSS 9.54 mV and 7.07 mV (0.59%)
     - 
     - 
     - 
     - 468 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router)
     - 
     - `recovery.rst`_
   * - R2
     - 1626f38 with the correlation by corner
     - layout with the FFT, loop and lane gates, every repair stage on sign-off's parasitics, ECO
       margin 0.05 ns; sign-off power 86.0 mW
     - +0.394 (flow), +0.378 (sign-off)
     - 0
     - +0.050 (flow), +0.058 (sign-off)
     - 
     - 0 (router)
     - 1,378,144
     - `recovery.rst`_
   * - R3
     - R2 with ECO_RECOVER_POWER
     - spare slack given back after detailed routing; MBIST 121.3 mW
     - +0.076 (flow)
     - 0
     - +0.050 (flow)
     - 
     - 0 (router)
     - 1,361,123
     - `recovery.rst`_
   * - R4
     - R3 with GRT_RECOVER_POWER
     - spare slack given back after global routing too
     - +0.048 (flow)
     - 0
     - +0.049 (flow)
     - 
     - 0 (router)
     - 1,353,847
     - `recovery.rst`_
   * - X3
     - 5700ef2
     - RTL with the F-test's gate: design, bench, coverage and mutants, figures as X2
     - 
     - 
     - 
     - 
     - 
     - 
     - `recovery.rst`_
   * - R5
     - 233aa5f on 5700ef2's RTL
     - F-test gate, ECO margin 0.08 ns, recovery margin 0.11 ns; MBIST 120.1 mW, workload window
       143.4 mW, drop at 1.25 times the heavier (workload) VDD 8.75 mV (0.73%), VSS 10.23 mV (0.85%)
     - +0.144 (flow)
     - 0
     - +0.037 (flow)
     - 
     - 0 (router)
     - 1,358,663
     - `recovery.rst`_
   * - X4
     - 835af71
     - RTL with the window's gate: design, bench, coverage and mutants, figures as X2
     - 
     - 
     - 
     - 
     - 
     - 
     - `recovery.rst`_
   * - R6
     - 835af71
     - window gate; both recoveries taken back whole (global route ended at -1.179 ns, the ECO at
       0.097 ns under its 0.11 ns)
     - +0.238 (flow)
     - 0
     - +0.041 (flow)
     - 
     - 0 (router)
     - 1,380,938
     - `recovery.rst`_
   * - R7
     - 00f2656 on 835af71's RTL
     - each recovery after the setup repair, trying its margins in turn; MBIST 118.3 mW, MBIST drop at
       1.25 times VDD 8.48 mV (0.71%), VSS 7.21 mV (0.60%)
     - +0.074 (flow)
     - 0
     - -0.012 (flow)
     - 
     - 0 (router)
     - 1,363,297
     - `recovery.rst`_
   * - F4
     - e785234
     - release 1.2 record: make signoff with --record on a clean checkout (R7 rebuilt byte for byte);
       SIGNOFF FAIL, 27 passed, failed slack (one hold path) and faults (cut_straps without its fault),
       the area goal open; power 83.7 mW
     - +0.145 (all modes)
     - 0
     - -0.015
     - 2,274 tracks over the adjusted capacity, none short of real tracks
     - 0 (KLayout deck), LVS 13 of 13
     - 1,363,297
     - `signoff.rst`_
   * - C3
     - e785234
     - correlation of F4's ECO layout with F4's sign-off timing: flow minus sign-off on the 20 worst
       func endpoints, setup -0.155 to +0.019, hold -0.001 to +0.003
     - +0.074 (flow), +0.145 (sign-off)
     - 
     - -0.012 (flow), -0.015 (sign-off)
     - 
     - 
     - 1,363,297
     - `eco.rst`_
   * - K1
     - e785234
     - drc check with the kit's extra rules on F4's GDS; ended in an error, four of six decks' reports
       lost, the other two without a marker
     - 
     - 
     - 
     - 
     - error
     - 
     - `signoff.rst`_
   * - R8
     - 1075008
     - ECO stage with the second hold round on F4's routed layout; sign-off --only slack 99 of 99
     - +0.145 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 
     - 0 (router)
     - 1,363,304
     - `signoff.rst`_
   * - N5
     - e785234
     - own checks of F4 in the same make signoff: netlist simulations pass (MBIST DONE after 2,661
       cycles), MBIST 118.3 mW, drop at 1.25 times the heavier load (the workload, 142.1 mW) VDD
       9.72 mV (0.81%), VSS 8.62 mV (0.72%); hold buffers 1.69%; clk skew 0.459 ns (slow); capture
       bus and floorplan and scan checks pass
     - 
     - 
     - 
     - 
     - 
     - 1,363,297
     - `signoff.rst`_
   * - N6
     - 4ef9b38
     - sign-off faults check on R8's layout after the netlist simulations: 11 of 11
     - 
     - 
     - 
     - 
     - 
     - 1,363,304
     - `signoff.rst`_
   * - T1
     - fde86b2
     - trial to global route, ``PLACE_KEEP_REPAIR`` = 0
     - +0.178 (flow)
     - 
     - 
     - 
     - 
     - 1,454,031
     - `recovery.rst`_
   * - T2
     - fde86b2
     - trial to the ECO stage, T1 and ``GRT_SETUP_MARGIN`` = -0.15 ns
     - +0.071 (flow)
     - 
     - 
     - 
     - 
     - 1,419,209
     - `recovery.rst`_
   * - T3
     - fde86b2
     - trial to the ECO stage, ``GRT_SETUP_MARGIN`` = -0.15 ns
     - +0.002 (flow)
     - 
     - 
     - 
     - 
     - 1,359,417
     - `recovery.rst`_
   * - T4
     - fde86b2
     - synthesis at its highest effort, scratch script: 10,161 um\ :sup:`2` less than R8's synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - `recovery.rst`_
   * - F5
     - fde86b2
     - ``make signoff --record`` on a clean checkout: SIGNOFF OPEN, 29 passed, only the area goal open; power 83.7 mW; record written
     - +0.145 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 
     - 0 (590 rules)
     - 1,363,304
     - `signoff.rst`_
   * - N7
     - fde86b2
     - own checks of F5: netlist simulations pass (MBIST DONE after 2,661 cycles), MBIST 118.3 mW, drop at 1.25 times the heavier load (the workload) VDD 0.81%, VSS 0.72%; hold buffers 1.70%; clk skew 0.459 ns; final netlist equal to the RTL; views check passes
     - 
     - 
     - 
     - 
     - 
     - 1,363,304
     - `signoff.rst`_
   * - K2
     - fde86b2
     - drc check with the kit's extra rules on F5's GDS, 99 minutes
     - 
     - 
     - 
     - 
     - 0 (862 rules)
     - 
     - `signoff.rst`_
   * - C4
     - fde86b2
     - correlation of F5's ECO layout with its sign-off: setup -0.155 to +0.019 ns, hold -0.001 to +0.003 ns; outlier traced to the flow's extraction (0.112 ns) and the timers (0.043 ns)
     - 
     - 
     - 
     - 
     - 
     - 
     - `eco.rst`_
   * - L4
     - bb5b840
     - ``make signoff --release`` on a clean checkout: SIGNOFF FAIL on goals (area) and record (the record of F5 was not yet committed)
     - +0.145 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 
     - 0
     - 1,363,304
     - `release.rst`_
   * - L5
     - 3367b55
     - ``make signoff --release`` on a clean checkout: SIGNOFF FAIL, 30 passed, failed only the area
       goal; record 17 of 17; own checks pass
     - +0.145 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 
     - 0
     - 1,363,304
     - `release.rst`_
   * - T5
     - 2fbe62b
     - trial to global route: R8 with no placement repairs kept (T1 again); 10,789 tie cells
     - +0.178 (flow)
     - 
     - 
     - 
     - 
     - 1,454,031
     - `recovery.rst`_
   * - T6
     - 2fbe62b
     - trial to the ECO stage: tie cells in groups of eight
     - +0.129 (flow)
     - 
     - 
     - 
     - 
     - 1,345,916
     - `recovery.rst`_
   * - T7
     - 2fbe62b
     - trial: T6 with the repairs giving slack for area
     - +0.072 (flow)
     - 
     - 
     - 
     - 
     - 1,350,398
     - `recovery.rst`_
   * - T8
     - 2fbe62b
     - trial: T7 with a lower price of period in area
     - +0.128 (flow)
     - 
     - 
     - 
     - 
     - 1,356,522
     - `recovery.rst`_
   * - T9
     - 2fbe62b
     - trial: T6 with synthesis at high effort
     - +0.122 (flow)
     - 
     - 
     - 
     - 
     - 1,339,815
     - `recovery.rst`_
   * - T10
     - 2fbe62b
     - trial: T6 with the layout at high effort
     - +0.136 (flow)
     - 
     - 
     - 
     - 
     - 1,324,957
     - `recovery.rst`_
   * - T11
     - 2fbe62b
     - trial: T10 with 0.10 ns hold uncertainty at the memories
     - +0.130 (flow)
     - 
     - 
     - 
     - 
     - 1,324,634
     - `recovery.rst`_
   * - T12
     - 2fbe62b
     - trial: T11 with synthesis at high effort
     - +0.191 (flow)
     - 
     - 
     - 
     - 
     - 1,320,724
     - `recovery.rst`_
   * - T13
     - 2fbe62b
     - trial: T6 with the layout at the highest effort
     - +0.107 (flow)
     - 
     - 
     - 
     - 
     - 1,318,180
     - `recovery.rst`_
   * - T14
     - 2fbe62b
     - trial: T12 with the macros' ties grouped after the placement's repair
     - +0.134 (flow)
     - 
     - 
     - 
     - 
     - 1,333,941
     - `recovery.rst`_
   * - T15
     - 2fbe62b
     - trial: T14 with the tree's slew aim at 0.12 ns
     - +0.132 (flow)
     - 
     - 
     - 
     - 
     - 1,322,890
     - `recovery.rst`_
   * - T16
     - 2fbe62b
     - trial: T15 at the highest effort
     - +0.068 (flow)
     - 
     - 
     - 
     - 
     - 1,313,179
     - `recovery.rst`_
   * - T17
     - 2fbe62b
     - trial: T16 with a hold margin of 0.02 ns
     - +0.128 (flow)
     - 
     - 
     - 
     - 
     - 1,311,940
     - `recovery.rst`_
   * - T18
     - 2fbe62b
     - trial: T16 keeping only the placement's second repair pass
     - +0.099 (flow)
     - 
     - 
     - 
     - 
     - 1,329,184
     - `recovery.rst`_
   * - T19
     - 2fbe62b
     - trial: T16, memories' hold uncertainty 0.20 ns, port buffers held, port-buffer setting off
     - +0.096 (flow)
     - 
     - 
     - 
     - 
     - 1,320,606
     - `recovery.rst`_
   * - T20
     - 2fbe62b
     - trial: T19 with the port-buffer setting on
     - +0.103 (flow)
     - 
     - 
     - 
     - 
     - 1,311,165
     - `recovery.rst`_
   * - R9
     - 941c653
     - ``make final``: tie groups, synthesis at high effort, highest layout effort, slew aim; sign-off --only slack, electrical, clocks pass
     - +0.102 (sign-off)
     - 
     - +0.064 (sign-off)
     - 
     - 
     - 1,318,258
     - `recovery.rst`_
   * - F6
     - 941c653
     - ``make signoff --record`` on a clean checkout: SIGNOFF OPEN, 29 passed, only the area goal open; power 80.2 mW; record written
     - +0.102 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 
     - 0 (590 rules)
     - 1,318,258
     - `signoff.rst`_
   * - N8
     - 941c653
     - own checks of F6: all pass; MBIST 116.3 mW; drop at 1.25 times the heavier load (workload) VDD 0.82%, VSS 0.64%; hold buffers 1.48%; ``clk`` skew 0.173 ns
     - 
     - 
     - 
     - 
     - 
     - 1,318,258
     - `signoff.rst`_
   * - C5
     - 941c653
     - ``make correlate`` on F6: setup flow minus sign-off -0.090 to -0.056 ns on 20 F-test endpoints, hold +0.000 to +0.003 ns
     - +0.039 (flow)
     - 
     - +0.052 (flow)
     - 
     - 
     - 
     - `eco.rst`_
   * - L6
     - e370e42
     - ``make signoff --release`` on a clean checkout: SIGNOFF FAIL, 30 passed, failed only the area goal; record 17 of 17; own checks pass
     - +0.102 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 
     - 0
     - 1,318,258
     - `release.rst`_
   * - Q1
     - 5dc4e16
     - ``make final`` on a clean checkout of release 1.1: rebuilt, ECO stage as L3's
     - +0.351 (flow)
     - 
     - 
     - 
     - 
     - 1,351,020
     - `release.rst`_
   * - Q2
     - 2229cf9
     - ``make final`` on a clean checkout of release 1.0: rebuilt, ECO-stage DEF equal to Q1's
     - +0.351 (flow)
     - 
     - 
     - 
     - 
     - 1,351,020
     - `release.rst`_
   * - K3
     - 941c653
     - drc with the kit's extra rules on F6's GDS: 862 rules, no marker
     - 
     - 
     - 
     - 
     - 0 (862 rules)
     - 1,318,258
     - `signoff.rst`_
   * - L7
     - 40c9c51
     - ``make signoff --release`` on a clean checkout, area target withdrawn as a bar and listed as the project's own open item: SIGNOFF PASS, 30 passed; record 17 of 17; own checks pass
     - +0.102 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 
     - 0
     - 1,318,258
     - `release.rst`_
   * - Y1
     - 40c9c51
     - stream of R9's DEF written twice: only the dates differ (BGNLIB 1, BGNSTR 377), XOR empty on every layer of 377 cells; with dates left out, byte-identical, and equal to L7's GDS
     - 
     - 
     - 
     - 
     - 
     - 
     - `release.rst`_
   * - T21
     - 40c9c51
     - trial on R9's placement in its own build folder: one delay buffer before the F-test's clock gate; at global route the five worst func setup paths +0.22 to +0.25 (+0.19 to +0.22 without), gated to free-running registers 2.58
     - +0.22 (flow, global route)
     - 0
     - +0.052 (flow)
     - 435 edges
     - 
     - 1,321,883 (global route)
     - `closing.rst`_
   * - R10
     - f9f3821
     - ``make final``: 76 spare clusters (1,064 cells, 14,617 um2), F-test gate delay buffer; flow times func and shift
     - +0.182 (flow)
     - 0
     - +0.051 (flow)
     - 
     - 0
     - 1,337,204
     - `signoff.rst`_
   * - F7
     - f9f3821
     - ``make signoff --record`` on a clean checkout of R10's flow: SIGNOFF FAIL, 27 passed; capture recovery from rst_n to the spare registers -0.610 ns (37 endpoints); nothing recorded
     - -0.610 (sign-off, capture recovery)
     - -10.22
     - +0.064 (sign-off)
     - 
     - 0
     - 1,337,204
     - `signoff.rst`_
   * - N9
     - f9f3821
     - own checks of F7: all pass (spares, scan 1,349/1,350, MBIST 2,661 cycles, drop, hold share 1.65%)
     - 
     - 
     - 
     - 
     - 
     - 
     - `signoff.rst`_
   * - R11
     - 8ec96f6
     - ``make final`` with capture timed in every repair stage; sign-off slack alone: setup +0.236, capture recovery +0.535
     - +0.132 (flow)
     - 0
     - +0.050 (flow)
     - 779 tracks, 414 edges
     - 0
     - 1,342,491
     - `signoff.rst`_
   * - F8
     - 8ec96f6
     - ``make signoff --record`` on a clean checkout: SIGNOFF PASS, 30 passed; record written (6d655e5)
     - +0.236 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 779 tracks, 414 edges
     - 0 (590 rules)
     - 1,342,491
     - `signoff.rst`_
   * - N10
     - 8ec96f6
     - own checks of F8: all pass; MBIST 116.3 mW; drop 0.69%/0.65% (workload, the heavier); hold share 1.63%; spares 76 clusters, worst row point 220.8 um
     - 
     - 
     - 
     - 
     - 
     - 
     - `signoff.rst`_
   * - L8
     - 6d655e5
     - ``make signoff --release`` on a clean checkout: SIGNOFF PASS, 31 passed; record 17 of 17; own checks pass; DEF and GDS equal F8's
     - +0.236 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 779 tracks, 414 edges
     - 0 (590 rules)
     - 1,342,491
     - `release.rst`_
   * - E4
     - 6d655e5
     - metal-only change trial on L8's layout: two spare inverters into one net, 42 s; whole sign-off with a [frozen] table: SIGNOFF PASS, 32 passed, frozen 7 of 7 (0 cells changed, 5 nets rerouted); own checks pass; not released
     - +0.236 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 
     - 0 (590 rules)
     - 1,342,491
     - `eco.rst`_
   * - L9
     - 40c9c51
     - L7 repeated beside the locked limits: SIGNOFF PASS, 31 passed (lock 3 of 3); record 17 of 17; own checks pass; GDS equal to L7's
     - +0.102 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 
     - 0
     - 1,318,258
     - `release.rst`_
   * - B2
     - f60ad81
     - bench for DET_ONLY and the new ID on release 1.3's RTL: bench FAIL 13 of 17 (DET_ONLY run 208 errors, apb 5, resets 5, mbist 1), as intended
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_mutants.rst`_
   * - B3
     - e214190
     - bench on the release 1.4 RTL: bench 17 of 17, design 14 of 14; coverage 99.05% lines, 98.80% branches
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_mutants.rst`_
   * - M4
     - e214190
     - make bench-mutants: 4 of 4 RTL mutants of DET_ONLY and ID killed, 10 s; a comment-only mutant survives and fails the target
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_mutants.rst`_
   * - A1
     - 6d655e5
     - release 1.3 rebuilt from a clean checkout with make final, 7 min 30 s; the base of release 1.4
     - 
     - 
     - 
     - 
     - 
     - 
     - `eco.rst`_
   * - E5
     - 2015c07
     - metal-only change of DET_ONLY and ID on A1's layout: 8 spares, 3 cuts, 21 nets rerouted, no cell moved, flow slacks unchanged
     - +0.132 (flow)
     - 
     - +0.050 (flow)
     - 
     - 0 (router)
     - 1,342,491
     - `eco.rst`_
   * - Q3
     - 2015c07
     - equivalence of E5's netlist with the 1.4 RTL: EQUIVALENT; of A1's netlist with the 1.4 RTL: NOT-EQUIVALENT
     - 
     - 
     - 
     - 
     - 
     - 
     - `eco.rst`_
   * - V1
     - 4e69f45
     - signoff --only frozen, equiv, rtl, structure, crossings on the first change list: all pass; 0 cells added, removed, resized or moved, 21 nets rerouted
     - 
     - 
     - 
     - 
     - 
     - 
     - `eco.rst`_
   * - Y2
     - 2015c07
     - masks of E5's GDS against A1's: 8 of 35 layers differ, Via1 to Metal5, lowest Via1; front-end layers equal
     - 
     - 
     - 
     - 
     - 
     - 
     - `eco.rst`_
   * - W1
     - 2015c07
     - hand-off views of E5 against A1's: LEF and scan files identical; Liberty numbers move by up to 0.044 ns, SDC delays by up to 0.075 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - `eco.rst`_
   * - V2
     - 2015c07
     - signoff --only electrical, frozen, equiv, structure, routing on E5: all pass, electrical 46 of 46
     - 
     - 
     - 
     - 
     - 
     - 
     - `eco.rst`_
   * - F9
     - 96687a3
     - record run of release 1.4: SIGNOFF FAIL, electrical 31 of 46 (rebuffer6735/X fanout 9 of 8 from the change list); the other 30 checks and the own checks pass
     - +0.236 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 
     - 0 (590 rules)
     - 1,342,491
     - `signoff.rst`_
   * - D1
     - 6d655e5
     - clk spread of 1.3 against 1.2 by register group: F-test delay buffer 0.039 ns of 0.103 ns, the tree's weaker cells the rest; spares set neither end
     - 
     - 
     - 
     - 
     - 
     - 
     - `closing.rst`_
   * - T22
     - 6d655e5
     - trial: clk tree of buf_4 and larger on 1.3's placement, whole flow: spread without the F-test group 0.194 ns slow, 0.103 fast; 5,358 um2 less; not signed off
     - +0.158 (flow)
     - 
     - +0.052 (flow)
     - 
     - 
     - 1,337,133
     - `closing.rst`_
   * - T23
     - 6d655e5
     - trial: 0.05 ns latency target on the gated registers with T22's tree: spread 0.191 ns slow, insertion +0.22 ns, area over the bar; not signed off
     - 
     - 
     - 
     - 
     - 
     - 1,353,793
     - `closing.rst`_
   * - R12
     - 40ad310
     - new layout of the 1.4 RTL from the start (LAYOUT=new) to GDS, 6 min 33 s; not signed off
     - +0.153 (flow)
     - 
     - +0.051 (flow)
     - 
     - 0 (router)
     - 1,343,126
     - `eco.rst`_
   * - F10
     - d49c7a9
     - record run of release 1.4, cut off by a stop of the machine after sign-off had begun; its log was lost with the machine, so nothing of it is recorded
     - 
     - 
     - 
     - 
     - 
     - 
     - `signoff.rst`_
   * - F11
     - c7288cc
     - record run of release 1.4, 113 min: SIGNOFF PASS sse, 31 passed; every own check passes; masks 8 (Via1 to Metal5)
     - +0.236 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 
     - 0 (590 rules)
     - 1,342,491
     - `signoff.rst`_
   * - J1
     - f4f83d1
     - timing through each spare of the change on F11's parasitics, five modes, slow and fast corners; least setup +0.820, least hold +0.266
     - +0.820 (through the change)
     - 
     - +0.266 (through the change)
     - 
     - 
     - 
     - `release.rst`_
   * - L10
     - f4f83d1
     - release run of release 1.4, 108 min: SIGNOFF PASS sse, 32 passed (record 17 of 17); every own check passes; base and final DEF, GDS and netlist equal F11's
     - +0.236 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 
     - 0 (590 rules)
     - 1,342,491
     - `release.rst`_
   * - A2
     - f4f83d1
     - release 1.4 rebuilt (make final LAYOUT=metal, 14.5 min); a clean checkout of f4f83d1 gives the same final DEF and netlist
     - 
     - 
     - 
     - 
     - 
     - 1,342,491
     - `closing.rst`_
   * - V3
     - 96ab288
     - the 1.4 layout timed at 150 MHz (signoff run signoff/sse-150.toml --only timing): slack fails, 122 endpoints by 17.15 ns over the modes, grouped by cause; no hold miss; clk spread 0.276 ns
     - -0.370 (sign-off)
     - -17.08 (func)
     - +0.000 or more (sign-off)
     - 
     - 
     - 1,342,491
     - `closing.rst`_
   * - T24
     - 96ab288
     - trial: the unchanged RTL synthesized at 6.6666 ns and laid out with 1.4's settings, to global route, 23 min
     - +0.098 (flow)
     - 0
     - +0.061 (flow)
     - 319 edges
     - 
     - 1,394,143
     - `closing.rst`_
   * - T25
     - e3dbd3f
     - trial on T24's placement: tree of buf_4 to buf_16, no F-test delay buffer, skew bound 0.10 ns, to global route
     - +0.167 (flow)
     - 0
     - +0.058 (flow)
     - 284 edges
     - 
     - 1,374,377
     - `closing.rst`_
   * - T26
     - e3dbd3f
     - trial on T24's placement: the same tree with the delay buffer and the 0.15 ns bound, to global route
     - -0.449 (flow)
     - 
     - +0.056 (flow)
     - 290 edges
     - 
     - 1,381,595
     - `closing.rst`_
   * - R13
     - bc58688
     - new layout with a spare lattice step of 170 um: 180 clusters, 121 of them gap fills; stopped at the tree
     - 
     - 
     - 
     - 
     - 
     - 
     - `closing.rst`_
   * - R14
     - 6361819
     - new layout, step 160 um (113 clusters), tree skew bound 0.06 ns, to GDS, 30 min; clk spread 0.185 ns
     - +0.090 (flow)
     - 0
     - +0.055 (flow)
     - 
     - 
     - 1,395,881
     - `closing.rst`_
   * - R15
     - 6361819
     - as R14 with a 0.09 ns slew aim at the registers (the settings of 9fb9cb4), to GDS, 27 min; clk spread 0.131 ns slow, 0.060 ns fast
     - +0.102 (flow)
     - 0
     - +0.051 (flow)
     - 
     - 
     - 1,394,297
     - `closing.rst`_
   * - V4
     - 6361819
     - sign-off on R15 at sse-150, --only timing,placement,power,goals, 23 min: timing, placement and power pass (power 93.46 mW); goals ERROR, the partial run measures no bench_estimate_cycles
     - +0.130 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 
     - 
     - 1,394,300
     - `closing.rst`_
   * - N11
     - 6361819
     - own checks on R15: workload simulation passes; hold buffers 1.71%; clock report PASS (0.131 ns); capture bus and spares pass; the drop check did not run (no MBIST netlist simulation before it)
     - 
     - 
     - 
     - 
     - 
     - 
     - `closing.rst`_
   * - N12
     - ad517c2
     - netlist simulations of R15's final netlist at 6.6666 ns in the work tree: scan shift, reset X check, MBIST (DONE 2,738 cycles after START), MBIST with a faulty macro, the workload and DET_ONLY all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - `release.rst`_
   * - W2
     - ad517c2
     - views of R15 against release 1.4's (built from f4f83d1) with make view-compare: outline, 429 pins and obstructions equal; the check fails on a pin edge moved 0.1 um and on a height 0.02 um larger
     - 
     - 
     - 
     - 
     - 
     - 
     - `release.rst`_
   * - E6
     - f425ce4
     - metal-only stage on R15's final layout (LAYOUT=new): an inverter pair from cluster 110 into _006203_, 2 min, no router violation, no open net, no instance moved; not signed off
     - +3.39 (through the change)
     - 
     - +1.03 (through the change)
     - 
     - 0 (router)
     - 
     - `eco.rst`_
   * - F12
     - ad517c2
     - record run of release 1.5, 127 min: SIGNOFF PASS sse-150, 30 passed; every own check passes; clk spread 0.131 ns; drop VDD 0.78%, VSS 0.85%
     - +0.130 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0 edges short of tracks
     - 0 (590 rules)
     - 1,394,297
     - `signoff.rst`_
   * - K4
     - ad517c2
     - make drc-extra on R15's GDS (equal to F12's), 77 min: 862 rules, no marker
     - 
     - 
     - 
     - 
     - 0 (862 rules)
     - 
     - `signoff.rst`_
   * - C6
     - ad517c2
     - make correlate in F12's checkout: residual on the 20 worst func setup endpoints at most 0.009 ns, on the 20 worst hold endpoints at most 0.0024 ns
     - +0.130 (sign-off), +0.102 (flow)
     - 
     - +0.063 (func, sign-off)
     - 
     - 
     - 
     - `eco.rst`_
   * - Q4
     - ad517c2
     - make equiv in F12's checkout: the placed netlist of release 1.5 EQUIVALENT to the RTL, 41 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `release.rst`_
   * - Y3
     - ad517c2
     - mask comparison of R15's GDS with release 1.4's, 51 min: 14 masks differ (NWell to Metal5), TopVia1 to TopMetal2 equal
     - 
     - 
     - 
     - 
     - 
     - 
     - `release.rst`_
   * - L11
     - 0b004f1
     - release run of release 1.5, 111 min: SIGNOFF PASS sse-150, 31 passed (record 17 of 17); every own check passes; final DEF, GDS, netlist and LEF equal F12's
     - +0.130 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 
     - 0 (590 rules)
     - 1,394,297
     - `release.rst`_
   * - R16
     - 2ec7582
     - release 1.6's RTL (the five repairs) synthesized and laid out with release 1.5's settings, to GDS, 31 min; 10,890 registers at synthesis (10,776 in 1.5); the flow's timing after the ECO stage
     - +0.128 (flow)
     - 0
     - +0.051 (flow)
     - 0
     - 
     - 1,403,195
     - `signoff.rst`_
   * - B4
     - 78ce4cf
     - the new bench in the simulator on release 1.5's RTL: average_live, mbist_tables, mbist_fault_reset and the four-lane workload and average_live fail, each on its fault; the other runs pass
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_mutants.rst`_
   * - B5
     - 78ce4cf
     - sign-off --only lock,design,bench,coverage,mutants on the repaired RTL, 18 min: bench 17 of 17, coverage 99.20% of lines and 98.96% of branches, mutants 26 of 30 and 15 of 20; bench_mbist_cycles 2,745
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_mutants.rst`_
   * - M5
     - 754d99e
     - make bench-mutants, 49 s: all 12 mutants killed, the eight that put back release 1.5's faults each by its test
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_mutants.rst`_
   * - V5
     - 78ce4cf
     - sign-off on R16 at sse-150, --only size,structure,equiv,crossings,slack,rtl, 21 min: all pass, crossings 23 of 23
     - +0.122 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 
     - 
     - 
     - `signoff.rst`_
   * - N13
     - 78ce4cf
     - netlist simulations on R16's final netlist (make scan-sim-built, xcheck-built, mbist-sim-built): scan, reset X check, MBIST with DONE 2,738 cycles after the START update and with a faulty macro, all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - `signoff.rst`_
   * - F13
     - 78ce4cf
     - record run of release 1.6, 107 min: SIGNOFF FAIL sse-150, 29 passed, failed parasitics (tie_low_1606_net split in sign-off's extraction); own clock report FAIL, clk spread 0.215 ns at the slow corner; layout equal to R16's
     - +0.122 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 
     - 0 (590 rules)
     - 1,403,195
     - `signoff.rst`_
   * - X14
     - 5be86e1
     - trial: the ECO and final stages on F13's routed layout with tie_low_1606 two sites west; sign-off --only parasitics passes 3 of 3
     - +0.128 (flow)
     - 0
     - +0.051 (flow)
     - 
     - 
     - 
     - `signoff.rst`_
   * - W3
     - 5be86e1
     - views of F13 against release 1.5's (rebuilt from 0b004f1, 29 min): outline, 429 pins and obstructions equal
     - 
     - 
     - 
     - 
     - 
     - 
     - `release.rst`_
   * - T27
     - 5be86e1
     - trial from F13's placement: clock slew aim 0.08 ns; clk spread at the route stage 0.278 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - `closing.rst`_
   * - T30
     - 5be86e1
     - trial from F13's placement: clock slew aim 0.07 ns, to GDS; clk spread 0.134 ns, cell area over the goal
     - +0.102 (flow)
     - 0
     - +0.050 (flow)
     - 
     - 
     - 1,413,528
     - `closing.rst`_
   * - T31
     - 5be86e1
     - trial from F13's placement: slew aim 0.08 ns and clusters of 6; clk spread at the route stage 0.216 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - `closing.rst`_
   * - T28
     - 5be86e1
     - trial from F13's placement: skew bound 0.04 ns; the builder gave F13's tree again (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
     - `closing.rst`_
   * - T32
     - 5be86e1
     - trial from F13's placement: skew bound 0, to GDS; clk spread 0.164 ns at the route stage and on the final layout
     - +0.110 (flow)
     - 0
     - +0.051 (flow)
     - 
     - 
     - 1,402,762
     - `closing.rst`_
   * - F14
     - 5be86e1
     - whole sign-off of X14's layout (make signoff --record on a clean checkout with F13's stages in its build folder), 110 min: SIGNOFF PASS sse-150, 30 passed, parasitics 3 of 3; own checks not all run or passed (the workload simulation timed out beside the trials, clk spread 0.215 ns); not the release
     - 
     - 
     - 
     - 
     - 
     - 
     - `signoff.rst`_
   * - W4
     - 3933c29
     - views of F15 against release 1.5's: outline, 429 pins and obstructions equal; SDC numbers within 0.44 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - `release.rst`_
   * - L12
     - 7c97cd9
     - release run of release 1.6 from an empty build folder, 104 min: SIGNOFF PASS sse-150, 31 passed (record 17 of 17); every own check passes; final DEF, GDS, netlist and LEF equal F15's
     - +0.137 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 
     - 0 (590 rules)
     - 1,402,762
     - `release.rst`_

.. _bench_mutants.rst: bench_mutants.rst
.. _synthesis.rst: synthesis.rst
.. _placement.rst: placement.rst
.. _routing.rst: routing.rst
.. _signoff.rst: signoff.rst
.. _layout_checks.rst: layout_checks.rst
.. _eco.rst: eco.rst
.. _mbist_tap.rst: mbist_tap.rst
.. _release.rst: release.rst
.. _power.rst: power.rst
.. _recovery.rst: recovery.rst
.. _closing.rst: closing.rst
