First synthesis of the whole block
==================================

Runs H1 and S1 synthesized the full block at ``LANES`` = 2, all 15 macros instantiated, at the slow
corner with the technology LEF for wire estimates, registers kept as written and the clock gates kept.
S1 is ``make synth`` on commit 9e7e1a2 (flat, the netlist the flow uses). H1 is ``make synth-units``
on commit 47d8302, the same RTL with the units kept apart, to see where the cells are (70,041 cells,
worst slack -1.67 ns by ideal clocks).

.. code-block:: text

   cells 70039
   registers 10807
   area 1944037.746
   worst slack -1.4758
   total negative slack -850.5129

The area includes the macros' 858,214 um\ :sup:`2`, so the standard cells take 1,085,824 um\ :sup:`2`.
The slack is by ideal clocks and wires by fan-out, before any repair. Synthesis's own layout estimate
meets 7.27 ns by 0.11 ns.

.. list-table:: H1, cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um\ :sup:`2`)
   * - ``sse_weight_loop``
     - 23,493
     - 349,153
   * - ``sse_fft``
     - 21,359
     - 335,688
   * - ``sse_ftest``
     - 8,877
     - 101,247
   * - ``sse_detect``
     - 4,978
     - 80,231
   * - ``sse_window``
     - 2,807
     - 39,798
   * - ``sse_apb``
     - 2,864
     - 51,229
   * - ``sse_average``
     - 1,771
     - 31,432
   * - MBIST sequencer and collars
     - 1,947
     - 53,888
   * - the rest
     - 1,930
     - 46,471

What it decided
---------------

The plan's estimate was about 45,000 cells on about 1.0 mm\ :sup:`2`; the requirements' planned
33,000 placed cells was an estimate until this synthesis. The area came out close to the estimate,
but the count is 1.6 times it, because multipliers, normalisers and barrel shifters in this kit are
built from many small cells. ``LANES`` = 2 is the smallest accepted value, so it stays, and the
planned size is corrected in the implementation plan (Size). The outline follows from this area: a
2,345 x 1,561 um core at 53% starting utilization.

Before this run, the weighting loop alone (24,744 cells, worst path 6.18 ns) and the FFT alone
(19,095 cells, worst path 6.02 ns by the layout estimate) were synthesized at the same corner, and
their long paths were moved into their own register stages in the RTL: the lanes register the
selected lambda and sqrt(lambda) and pick beta a cycle ahead, and the FFT's twiddle multiply uses
three products with a products register and a sums register.

The unit figures come from H1, whose total is within 0.1% of the flat run's; the kept borders stop some
optimization across units.
