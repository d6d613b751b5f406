Bench, coverage and mutants on the RTL
======================================

Run B1 is ``signoff run signoff/sse.toml --only lock,design,bench`` on commit de671b3. All eleven
bench runs pass in Verilator, and the runs together take 3.1 s of simulation.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 38 s
   figures: bench_estimate_cycles=1536 bench_mbist_cycles=2619

Run M1 is ``--only mutants,coverage`` on commit abe33a2. Coverage passes with 98.9% of lines and
98.3% of branches. The mutant check fails its first draw:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 633 s
         fail all: 66.667 % (at least 85), 20 of 30 caught (4 others proved equivalent)
         control: 80 % (at least 70), 16 of 20 caught

The ten survivors of the first draw are: a zero test on a normalised product inside the detector's
threshold product, the F-test's block counter kept over a flush, the march data inverted everywhere,
the APB slave answering twice while ``clk`` is in reset, the ``scan_mode`` bypass of the reset
synchronizers, the averager's idle flag, one address bit of one eigencoefficient RAM inverted on both
write and read, a synchronizer lane of the MBIST request, the intake's alignment flag after a flush,
and a march element's write flag. Each of them that the ports can show gets a bench check; the
interface now states what MBIST leaves in the macros and what ``scan_mode`` does to the reset
synchronizers, so that two of them can be seen.

Run M2 is the same mutant check (``--out build/signoff/tb2_mut``) on the bench of commit 93d4b6f,
after a port-level check was added for each survivor that the ports can show:

.. code-block:: text

   all      86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
   control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Draw
     - M1
     - M2
   * - all
     - 20 of 30
     - 26 of 30
   * - control
     - 16 of 20
     - 16 of 20

The eight mutants left in the two draws are listed with their reasons in tb/README.rst. Not rerun
after M2: three bench lines that could never fire were removed afterwards, and the bench and the six
mutants newly caught were rerun, not the whole draw.

Run M3 is ``signoff run signoff/sse.toml --only coverage,mutants`` on commit 6171491, after the bench
run ``mbist_fault`` was added and the loop's S\ :sub:`k` registers were rewritten (doc/plan.rst, RTL
freeze). The bench's 12 runs passed first (``--only design,bench``, 54 s).

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 239 s
   figures: lines_percent=99.045 branches_percent=98.795 mutants_percent=90 control_mutants_percent=80

.. list-table::
   :header-rows: 1

   * - Figure
     - M2
     - M3
   * - all
     - 26 of 30
     - 27 of 30
   * - control
     - 16 of 20
     - 16 of 20
   * - Line coverage
     - 98.9%
     - 99.0%
   * - Branch coverage
     - 98.6%
     - 98.8%

The mutant that made every march operation a write is now caught by ``mbist_fault``. Its bench was
seen to fail on three bad inputs: the wrong FAIL bit expected, no fault set, and a copy of the RTL
with that mutant, which still passes ``mbist``. The seven survivors are listed with their reasons in
tb/README.rst.

Release 1.4: the bench ahead of the RTL
---------------------------------------

The bench, model and cases for ``CTRL.DET_ONLY`` and the new ``ID`` were committed before the RTL
(commit f60ad81). Run B2 is ``signoff run signoff/sse.toml --only design,bench`` on a clean checkout
of that commit, whose RTL is release 1.3's. Four of the twelve runs fail, each on the new function:

.. code-block:: text

   FAIL  bench        13 of 17 items passed, 39 s
   test=detonly_off,detonly_on,detonly_all,detonly_live: BENCH FAIL: 208 errors
     test detonly_off: 0 errors
     ERROR [clk 41432] report 0 is 40001e0e (det 0 line 1 seq 0 bin 0 exp 7 mant 526),
                       expected 800417f0 (det 1 line 0 seq 0 bin 4 exp 5 mant 1008)
   test=apb: BENCH FAIL: 5 errors
     ERROR [clk 1836] APB read of 000 gave 53530100, expected 53530101 (mask ffffffff)
     ERROR [clk 4048] APB read of 004 gave 00000072, expected 00000076 (mask ffffffff)
     ERROR [clk 4136] APB read of 004 gave 00000000, expected 00000004 (mask ffffffff)
   test=resets: BENCH FAIL: 5 errors
     ERROR [clk 27777] APB read of 004 gave 00000003, expected 00000007 (mask ffffffff)
     ERROR [clk 41487] first read after preset_n: data 00000003 pslverr 0
   test=mbist: BENCH FAIL: 1 errors
     ERROR [clk 24301] APB read of 000 gave 53530100, expected 53530101 (mask ffffffff)

``detonly_off`` and ``detonly_all`` pass on release 1.3, as they must, because neither sets
``DET_ONLY`` alone. ``detonly_on`` still gets a report for each line that is not detected, from bin 0
on, and ``detonly_live`` keeps getting them after the write.

Run B3 is the same check with the RTL change (``--only lock,design,bench``): lock 3 of 3, design
14 of 14, bench 17 of 17 in 47 s, with ``bench_estimate_cycles`` 1536 and ``bench_mbist_cycles``
2612 as before. Coverage on the same sources (``--only bench,coverage``) is 99.05% of lines and
98.80% of branches.

Run M4 is ``make bench-mutants``, the bench on four RTL mutants of the new logic
(``tests/mutants``), in 10 s. The unmutated RTL passes the named runs first.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs
     - Result
   * - ``det_only_ignored``: the push term of release 1.3
     - ``detonly_on``, ``detonly_live``
     - killed by both
   * - ``det_only_inverted``: lines reported only with ``DET_ONLY`` 1
     - ``detonly_off``, ``detonly_on``
     - killed by both
   * - ``det_only_masks_detected``: nothing reported with ``DET_ONLY`` 1
     - ``detonly_on``, ``detonly_live``
     - killed by both (no progress)
   * - ``old_id``: ``ID`` 0x5353_0100
     - ``apb``
     - killed

The runner was seen to fail on bad inputs: a mutant that changes only a comment survives and the
target exits 1, a patch that does not apply is an error, and on release 1.3's RTL it stops because
the unmutated RTL fails ``apb``, ``detonly_live`` and ``detonly_on``. ``make ci`` runs it.

Left weak: ``detonly_live`` sets ``DET_ONLY`` only from 0 to 1, while the engine is stalled. The 17
words held at the stall are all detected bins, so a filter at the queue's output in place of the
push term would not be told apart there (the other ``DET_ONLY`` runs would still show most such
faults). The sign-off mutant and gate-level checks were not run on this bench alone; the release
runs make them.

Release 1.6: the bench of the five repairs
------------------------------------------

The bench gained four tests, each appended to a run of ``design.json`` so that the runs stay
twelve: ``average_live`` (``AVG_LOG2`` written in mid-block on a repeated block, every averaged value
compared with the value before the write), ``mbist_tables`` (a table write in flight at an MBIST
start, then ``TABLES_INVALID`` and the refusal of ``ENABLE``), ``mbist_fault_reset`` (``MBIST_STATUS``
captured one to four ``tck`` edges after ``rst_n`` falls on a failing result) and ``resets_sweep``
(``preset_n``, ``rst_n`` and ``trst_n`` pulsed across table, register and MBIST accesses). The define
``SSE_TB_LANES`` sets ``LANES`` on the design for ``make bench-lanes4`` (``workload``, ``backpressure``
and ``average_live`` at four lanes, at most 1,024 cycles an estimate), because the sign-off command
refuses a parameter on the instance.

Run B4 is the new bench in the simulator on release 1.5's RTL (commit 08136a7's ``rtl/`` with the
bench of commit 78ce4cf), every run of ``design.json`` and ``make bench-lanes4``'s three tests. Four
groups fail, each on one of the faults:

.. code-block:: text

   average,average_live: BENCH FAIL: 122 errors
     ERROR [clk 66977] report 616 (spectrum 2) is 02681ab6 (det 0 line 0 seq 2 bin 104 exp 6 mant 694),
                       expected the value of spectrum 0, 00681eb6 (det 0 line 0 seq 0 bin 104 exp 7 mant 694)
   apb,mbist_tables: BENCH FAIL: 15 errors
     ERROR [clk 13575] APB read of 008 gave 00000008, expected 0000000a (mask 0000000f)
     ERROR [clk 13597] APB write 00000003 to 004: pslverr 0, expected 1
   mbist_fault,mbist_fault_reset: BENCH FAIL: 2 errors
     ERROR [clk 9273] MBIST_STATUS 00001 captured on tck edge 1 after rst_n fell, DONE without FAIL bit 3
   bench_lanes: workload: FAIL, FIGURE estimate_cycles 1632
     ERROR [clk 35616] 1632 clk cycles an estimate, above 1024
   bench_lanes: average_live: FAIL
     ERROR [clk 27107] report 620 (spectrum 2) is 026c17e5 (... bin 108 exp 5 mant 997), expected the
                       value of spectrum 0, 006c1be5 (... bin 108 exp 6 mant 997)

The other eight runs and ``backpressure`` at four lanes pass on the old RTL. ``resets_sweep`` passes
too, as it must in a zero-delay simulation, where no register sees a reset inside its setup window:
it checks that every entry and register cut by a reset reads its old or its new value and that the
next access is answered. The split of a decision by a reset copy is shown instead by the RTL's own
assertions that each copy read by decision logic changes only at an edge of its own clock, which
the old copies break at the first reset (run M5).

Run B5 is ``signoff run signoff/sse-150.toml -j 4 --only lock,design,bench,coverage,mutants`` on the
repaired RTL with the new bench (the sources of commit 78ce4cf), 18 minutes. Every run passes in
Verilator, and coverage and the mutant check pass:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 368 s
   PASS  coverage     3 of 3 items passed, 371 s   (lines 99.20%, branches 98.96%)
   PASS  mutants      2 of 2 items passed, 1063 s  (all 26 of 30, control 15 of 20)
   figures: bench_estimate_cycles=1536 bench_mbist_cycles=2745

``bench_mbist_cycles`` rises from 2,670 to 2,745, because ``DONE`` now shows three ``tck`` edges after
the synchronized done. The Verilator build of the bench takes about three minutes, against about 85 s
before. The mutants that survive are in sse_float_pkg (``u_detect.limit``), sse_weight_loop,
sse_average's idle flag and sse_eigen_store's address, none in the repaired logic; no test was added
for them in this change.

Run M5 is ``make bench-mutants`` on commit 754d99e, 49 s: the unmutated RTL passes every named run
first, and all twelve mutants are killed, the eight new ones each by its test.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - First error
   * - ``avg_log2_live``
     - ``average_live``
     - ``report 624 starts a spectrum with SEQ 2 after SEQ 2``
   * - ``queue_16_words`` (four lanes)
     - ``workload``
     - ``1632 clk cycles an estimate, above 1024``
   * - ``loaded_during_mbist``
     - ``mbist_tables``
     - ``APB read of 008 gave 00000008, expected 0000000a``
   * - ``rst_copy_in_pclk``, ``preset_copy_in_clk``, ``trst_copy_in_clk``, ``rst_copy_in_tck``
     - ``resets_sweep``
     - the RTL assertion of that copy, for example ``sse_mbist: tap_alive changed between clk edges``
   * - ``status_live_fail``
     - ``mbist_fault_reset``
     - ``MBIST_STATUS 00001 captured on tck edge 1 after rst_n fell, DONE without FAIL bit 3``
