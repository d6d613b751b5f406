MBIST and TAP on the routed netlist
===================================

Run N3 is the MBIST simulation through the TAP on the routed netlist of runs R3 and E3, the layout
that the ECO stage wrote and ``make final`` copied. The layout is rebuilt byte for byte from commit
ae44e3d. The command was::

   make mbist-sim-built SIM_NETLIST=build/sse/final/sse.v SIM_SCANDEF=build/sse/place/sse.scandef \
     SIM_DIR=build/sse/netlist_sim/mbist_tap

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - Netlist
     - ``build/sse/final/sse.v``, 81,695 cells
   * - sha256 of the netlist
     - ``6d31c9d775d5e4d9ef21497056e7273c565d84e336bf868e091fa305aa98b59b``
   * - Commit
     - ae44e3d
   * - Testbench
     - ``tests/netlist/mbist_tap.sv`` with the ``BYPASS`` check and the per-macro lines

The testbench drives the block only through its ports, in four states from unknown registers, with
the kit's cell models and the SRAM models' behavioural view. It exercises every instruction of the
TAP. ``IDCODE`` reads 0x15E5_0001. ``BYPASS`` is selected once by its own code 1111 and once by the
unused code 0000, and in both ``tap_tdo`` follows ``tap_tdi`` by exactly one ``tck`` over 63 bits
of a 64-bit pattern, after the 0 loaded in Capture-DR. ``MBIST_CTRL`` captures ``START`` = 0 after
``trst_n`` and is then written with 1. ``MBIST_STATUS`` reads ``BUSY`` alone at the first poll and
``DONE`` with ``BUSY`` clear at the last.

``DONE`` was read 2,661 ``clk`` cycles after the ``START`` update, and the poll before it, at 2,510
cycles, found MBIST still running. The polls are about 150 cycles apart, so the run ends between
those two figures. That is within the 5,000 cycles that the targets allow. The interface document's
bound of 2,600 cycles from the synchronized start lies inside the interval, so the polls neither
confirm nor break it. Every good macro passes, and every word of every macro holds 0 after the
march.

In the faulty-macro run the script replaces ``u_eig_ram_1_2`` with a model whose bit 17 of word 90
is stuck at 1. ``FAIL`` bit 12 is set and every other bit is clear, at the same cycle count.

.. code-block:: text

   tap: IDCODE 15e50001
   tap: BYPASS 1111, TDO follows TDI by 1 tck, 0 of 63 bits mismatch at 1, first bit 0
   tap: BYPASS 0000, TDO follows TDI by 1 tck, 0 of 63 bits mismatch at 1, first bit 0
   mbist: START written at clk cycle 1599, captured START 0
   mbist: first poll at clk cycle 90 reads 10000
   mbist: DONE read 2661 clk cycles after the START update, not yet at 2510, 18 polls, status 00001
   mbist: FAIL bits 000000000000000 (bit 15 to 1)
   mbist: 0 words not cleared by the march
   mbist: u_in_ram0     FAIL bit  1 = 0  pass
   mbist: u_in_ram1     FAIL bit  2 = 0  pass
   mbist: u_taper_ram   FAIL bit  3 = 0  pass
   mbist: u_fft_dl0     FAIL bit  4 = 0  pass
   mbist: u_fft_dl1     FAIL bit  5 = 0  pass
   mbist: u_eig_ram_0_0 FAIL bit  6 = 0  pass
   mbist: u_eig_ram_0_1 FAIL bit  7 = 0  pass
   mbist: u_eig_ram_0_2 FAIL bit  8 = 0  pass
   mbist: u_eig_ram_0_3 FAIL bit  9 = 0  pass
   mbist: u_eig_ram_1_0 FAIL bit 10 = 0  pass
   mbist: u_eig_ram_1_1 FAIL bit 11 = 0  pass
   mbist: u_eig_ram_1_2 FAIL bit 12 = 0  pass
   mbist: u_eig_ram_1_3 FAIL bit 13 = 0  pass
   mbist: u_avg_ram     FAIL bit 14 = 0  pass
   mbist: u_thr_ram     FAIL bit 15 = 0  pass
   PASS mbist (2 s)
   mbist: u_eig_ram_1_2 has a stuck cell, FAIL bit 12 expected
   mbist: DONE read 2661 clk cycles after the START update, not yet at 2510, 18 polls, status 01001
   mbist: FAIL bits 000100000000000 (bit 15 to 1)
   mbist: 0 words not cleared by the march (u_eig_ram_1_2 not checked)
   mbist: u_eig_ram_1_1 FAIL bit 11 = 0  pass
   mbist: u_eig_ram_1_2 FAIL bit 12 = 1  fail
   mbist: u_eig_ram_1_3 FAIL bit 13 = 0  pass
   PASS mbist_fault (3 s)
   netlist_sim: all passed

.. list-table:: Result of each macro
   :header-rows: 1

   * - Instance
     - ``FAIL`` bit
     - Good macros
     - ``u_eig_ram_1_2`` faulty
   * - ``u_in_ram0``
     - 1
     - pass
     - pass
   * - ``u_in_ram1``
     - 2
     - pass
     - pass
   * - ``u_taper_ram``
     - 3
     - pass
     - pass
   * - ``u_fft_dl0``
     - 4
     - pass
     - pass
   * - ``u_fft_dl1``
     - 5
     - pass
     - pass
   * - ``u_eig_ram_0_0``
     - 6
     - pass
     - pass
   * - ``u_eig_ram_0_1``
     - 7
     - pass
     - pass
   * - ``u_eig_ram_0_2``
     - 8
     - pass
     - pass
   * - ``u_eig_ram_0_3``
     - 9
     - pass
     - pass
   * - ``u_eig_ram_1_0``
     - 10
     - pass
     - pass
   * - ``u_eig_ram_1_1``
     - 11
     - pass
     - pass
   * - ``u_eig_ram_1_2``
     - 12
     - pass
     - fail
   * - ``u_eig_ram_1_3``
     - 13
     - pass
     - pass
   * - ``u_avg_ram``
     - 14
     - pass
     - pass
   * - ``u_thr_ram``
     - 15
     - pass
     - pass

Against run N1 on the earlier layout, ``START`` is now written at ``clk`` cycle 1,599 instead of
513, because the two ``BYPASS`` scans come before it. The cycle count to ``DONE`` is unchanged.

The ``BYPASS`` check was seen to fail on a bad input. A copy of the testbench that expects a delay
of two ``tck`` printed ``TDO follows TDI by 1 tck, 33 of 62 bits mismatch at 2`` for both codes and
failed both runs. The faults check's planted macro was also repeated on this netlist:
``u_eig_ram_0_1`` with the stuck cell and the testbench not told of it gave
``mbist: FAIL bit 7 reads 1, expected 0`` and the line ``u_eig_ram_0_1 FAIL bit 7 = 1 fail (not
expected)``, so the faults check still finds the text it looks for.

Not covered: the netlist runs without timing (no specify blocks and no delays from the layout), so
the TAP and the MBIST crossing are timed only by the sign-off slack check in ``tap`` and ``mbist``.
Port B's write path of the two-port macros is not tested by the march. Only one faulty macro, a
single-port one, is simulated, and ``BYPASS`` is tried with two of its twelve codes. ``trst_n``
during a run and a second start are not simulated.
