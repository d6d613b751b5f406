Netlist simulations and own layout checks on the routed block
=============================================================

Run N1 is ``make netlist-sim SIM_NETLIST=build/sse/final/sse.v SIM_SCANDEF=build/sse/place/sse.scandef``
and ``make layout-checks DEF=build/sse/final/sse.def`` on the layout of run R1 (commit 3bf3ed6). These
cover the targets that the sign-off command does not measure.

.. code-block:: text

   scan: pattern chain 0, scan_out follows scan_in by 1344 cycles (1344 flops), 0 mismatches
   PASS scan_shift (5 s)
   mbist: DONE read 2661 clk cycles after the START update, not yet at 2510, 18 polls, status 01001
   mbist: FAIL bits 000100000000000 (bit 15 to 1)
   PASS mbist_fault (2 s)
   netlist_sim: all passed
   VDD: worst drop 9.44 mV (0.79%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   VSS: worst drop 10.77 mV (0.90%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   hold_share: 1.49% of the cell area, limit under 10%: pass
   capture_bus: pass, 129 bits through exactly two register stages
   == all layout checks passed

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Target
   * - Scan shift through all eight chains, flush and one pattern each
     - 7 chains of 1,344 flops and one of 1,343 with a lockup latch; delay equal to the flop count,
       0 mismatches
     - chains within 1%
   * - No control output unknown after reset (four states, from X)
     - 0 unknown values in 600 cycles
     - none
   * - MBIST through the TAP, all 15 macros
     - all pass; DONE between 2,510 and 2,661 ``clk`` cycles after the START update (polled)
     - 5,000 cycles
   * - MBIST with a stuck cell in ``u_eig_ram_1_2``
     - FAIL bit 12 alone
     - that macro alone
   * - Static drop at 1.25 times the MBIST load (160.3 mW, 79.4 mW in the macros)
     - VDD 9.44 mV (0.79%), VSS 10.77 mV (0.90%)
     - 2% of 1.2 V
   * - Hold buffers
     - 1,454 cells, 20,040 um\ :sup:`2`, 1.49% of the cell area
     - under 10%
   * - Utilization
     - 60.2% with the macros, 48.0% of the core less the macros
     - 53% at the start
   * - ``clk`` skew and insertion, slow corner
     - registers 1.208 to 1.362 ns (0.154 ns); memory clock pins 0.048 ns before the register mean
     - no target
   * - ``clk`` skew, fast corner
     - 0.103 ns
     - no target
   * - Capture bus
     - two register stages, no logic; segments of 727 to 859 um, routed wire up to 901 um
     - two cycles, one stage a segment

The MBIST load prices every cycle at the heavier march cycle of each macro's Liberty and holds every
register outside the march static, so it is an upper bound on the march. The workload estimate beside
it (186.4 mW with an activity of 0.15, 11.2 and 13.0 mV at 1.25 times) is printed but not judged; the
sign-off command measures the workload drop from the bench's activity (run F0, 0.34%).

Each check was seen to fail on a bad input while it was written: a scan definition with two flops of
chain 5 swapped (32 elements wrong), a netlist whose chain skips a flop (delay 1,343 instead of 1,344),
the TAP's reset removed (579 unknown values), a faulty macro the testbench was not told of, a clock ten
times faster in the drop analysis (94 and 108 mV), a DEF with one feed pin removed, 15,094 cells made
delay cells (17.7% hold share), and a capture-bus bit that skips a stage.

Not covered: dynamic drop, current density, the drop inside the macros, and timing of the capture-bus
segments, which the sign-off run times.

Run N2: the signed-off layout
-----------------------------

Run N2 is the own checks that ``make signoff`` ran after the sign-off command in run F2, on the
final layout of commit ae44e3d (runs R3 and E3): the netlist simulations, the layout checks, the
floorplan and scan check of the final DEF, and the equivalence of the final netlist with the RTL.

.. code-block:: text

   scan: pattern chain 0, scan_out follows scan_in by 1340 cycles (1340 flops), 0 mismatches
   SCAN PASS
   xcheck: 600 clk cycles, outputs checked 600 times (27 in reset), 0 unknown values
   mbist: DONE read 2661 clk cycles after the START update, not yet at 2510, 18 polls, status 00001
   mbist: FAIL bits 000100000000000 (bit 15 to 1)
   VDD: worst drop 17.79 mV (1.48%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   VSS: worst drop 8.79 mV (0.73%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   hold_share: 1.51% of the cell area, limit under 10%: pass
   capture_bus: pass, 129 bits through exactly two register stages
   check_floorplan: PASS
   equiv: PASS

.. list-table::
   :header-rows: 1

   * - Check
     - N1 (layout R1)
     - N2 (layout R3, E3)
   * - Scan chains
     - 7 of 1,344 flops and one of 1,343
     - one of 1,340 flops and seven of 1,339, one lockup latch; 0 mismatches
   * - Four-state reset check
     - 0 unknown values
     - 0 unknown values
   * - MBIST through the TAP
     - ``DONE`` by 2,661 cycles; faulty macro alone
     - ``DONE`` by 2,661 cycles; ``u_eig_ram_1_2`` sets FAIL bit 12 alone
   * - Drop at 1.25 times the MBIST load (201 mW)
     - ``VDD`` 9.44 mV (0.79%), ``VSS`` 10.77 mV (0.90%)
     - ``VDD`` 17.79 mV (1.48%), ``VSS`` 8.79 mV (0.73%)
   * - Hold buffers
     - 1,454 cells, 1.49% of the cell area
     - 1,525 cells, 20,428 um\ :sup:`2`, 1.51% of 1,351,020 um\ :sup:`2`
   * - Utilization with the macros, starting and final
     - 53.1%, 60.2%
     - 53.0%, 60.3%
   * - ``clk`` registers at the slow corner
     - 1.208 to 1.362 ns, skew 0.154 ns
     - 1.388 to 1.604 ns, skew 0.216 ns; memory clock pins 1.361 to 1.465 ns
   * - ``pclk`` and ``tck`` registers at the slow corner
     - 1.339 to 1.356 ns; 0.525 to 0.559 ns
     - 1.538 to 1.545 ns; 0.465 to 0.477 ns
   * - Fast-corner skew, ``clk``, ``pclk``, ``tck``
     - 0.103, 0.023, 0.012 ns
     - 0.141, 0.007, 0.014 ns
   * - Capture bus
     - two stages, segments 727 to 859 um
     - two stages, segments 727 to 866 um, routed wire up to 901 um

The ``VDD`` drop under MBIST nearly doubled against N1, near the same place: the worst pin lies
near the east edge at (2,253.7, 514.2) um, 30 um from N1's at (2,257.4, 484.3) um. The new placement
put more load there; the cause within the grid was not analysed further. It stays within the 24 mV, and the sign-off command's drop at the
workload, from the bench's own activity, is 0.35% (F2). The ``clk`` tree is longer than on R1 (mean
1.459 against 1.280 ns), with a skew of 0.216 ns, which the sign-off slack check covers.
