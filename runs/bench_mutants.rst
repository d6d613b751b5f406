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
