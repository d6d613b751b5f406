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
