Clock trees, routing and GDS
============================

Run R1 is ``make final`` on commit d1f10b4: clock trees, repair in ``func`` and ``shift`` at the slow and
fast corners, global route, antenna repair, detailed route, fill and the GDS merge. A clean checkout of
commit 3bf3ed6 rebuilt it in 4 minutes 42 seconds with the same synthesized netlist, placed DEF,
routed DEF and routed netlist, byte for byte (SHA-256 compared).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Cells
     - Cell area (um\ :sup:`2`)
   * - placement
     - -0.333
     - -0.561
     - ideal clocks
     - 78,155
     - 1,298,553
   * - clock trees
     - +0.481
     - 0
     - +0.051
     - 80,605
     - 1,343,262
   * - global route
     - +0.472
     - 0
     - +0.051
     - 81,287
     - 1,345,421
   * - detailed route, extracted
     - +0.422
     - 0
     - +0.021
     - 81,287 and fill
     - 1,345,421

Detailed routing ends with 0 violations and check_antennas with 0. Global routing leaves no edge short
of tracks; demand above the adjusted capacity (592 tracks on 325 edges, 105% at worst) lies in the
40 um channels between the upper eigencoefficient RAMs, where the loop's nets cross the macro row.

Four faults were found on the way and fixed in the flow before R1:

#. Eight TopVia1 cut faults at the east edge of ``u_eig_ram_*_2``, where a memory strap's via array
   overlapped the via stack of a rail. The grid script drops memory-strap vias within 1 um of a rail's
   stack.
#. Shift hold missed by -0.82 ns on 108 endpoints, because the ``pclk`` tree ended 1.4 ns before the
   ``clk`` tree and the flow timed only ``func``. The flow now times ``func`` and ``shift`` at both
   corners from the clock tree on, and a buffer chain at the ``pclk`` root ends that tree with ``clk``'s.
#. 270 ports without a buffer, then ``trst_n`` alone after a repair moved a load onto the port net.
   The flow buffers every port and keeps the buffers through later repairs.
#. Hold into ``u_in_ram1``'s address pins short by 7 ps at sign-off although the flow had repaired it
   to 0.1 ns on global routes. Memory inputs are now repaired to 0.2 ns.

.. list-table:: Sign-off timing before and after the fixes (``--only slack,electrical``)
   :header-rows: 1

   * - Figure
     - First route
     - After 2
     - R1
   * - Setup slack, worst
     - +0.363 ns
     - +0.354 ns
     - +0.251 ns
   * - Hold slack, worst
     - -0.819 ns (shift)
     - -0.007 ns (fast)
     - +0.058 ns
   * - Ports without a buffer
     - 270
     - 1
     - 0

Clock trees at the slow corner: ``clk`` 10,702 sinks, latency 1.28 to 1.42 ns, the memories' clock pins
on leaves of the register tree; ``pclk`` delayed at its root to 1.27 to 1.41 ns; ``tck`` 0.61 ns.
``scan_en`` has a tree of 1,869 buffers and inverters, fanout at most 8.

Not done: the stricter antenna deck, density rules, and timing repair after detailed routing, which
this run did not need.
