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
.. _bench_mutants.rst: bench_mutants.rst
.. _synthesis.rst: synthesis.rst
.. _placement.rst: placement.rst
.. _routing.rst: routing.rst
.. _signoff.rst: signoff.rst
.. _layout_checks.rst: layout_checks.rst
