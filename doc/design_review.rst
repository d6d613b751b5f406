vantaa-sse design review
========================

The plan was reviewed before any design work, against the requirements alone, by reviewers who had no
part in it. They worked concrete cases through the plan step by step and reported only faults that
they could show. A second review of the plan, made later in the same way, added cases C1 to C5. Each
finding is fixed in the implementation plan and the interface document, and each has a bench run, a
model case or a flow run that covers it. Bench runs are named by their plusargs (``test=NAME``), model
cases by their file names in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A full-scale carrier (N up to 2^31) and quiet bins at one LSB in one block need about 46 octaves,
       more than a 5-bit exponent holds. Quiet bins flush to N = D = 0 and the next pass takes 1/0.
       An all-zero block takes 1/0 in the first pass.
     - high
     - D's exponent is subtracted from both exponents at write-back. Zero rules: weight 0 and no
       reciprocal where N or the reciprocal's argument is 0, and N = 0, D = 1 where D' is 0.
       Saturation at the top. The loop's exponent is 8 bits wide (see C3).
     - Model case ``range`` (full-scale carrier with one-LSB bins, then an all-zero block) and the
       model's range assertions; bench run ``test=range``.
   * - R2
     - sigma^2 in one register: pass 1 of the next block ends while the loop still works on the
       current one, so later bins are weighted with the next block's variance. A 20 dB step between
       blocks doubles the false-alarm rate and the RTL disagrees with a per-block model.
     - high
     - B_k is held in two registers selected by the eigencoefficient bank bit.
     - Model case ``step``; bench run ``test=step`` at the sustained rate, bin by bin against the model.
   * - R3
     - sigma^2 defined as the block sum of \|x\|^2 makes every B_k 256 times too large in white noise,
       so the weights come out near (1.00, 0.92, 0.26, 0.01) instead of near lambda_k.
     - medium
     - sigma^2 is defined in S_k units: P x 2^-16 times the taper energy, applied as an exponent
       offset and the programmed beta_k.
     - Model case ``white``, whose generator asserts that every weight lies near lambda_k; bench run
       ``test=white``.
   * - R4
     - The recurrence counted as 12 cycles is 15 to 17 with the second pair's offset, a four-term sum
       of two-input adds and the missing sqrt(lambda_k) N multiply. With eight bins in flight, 17
       cycles give 1,568 cycles an estimate.
     - high
     - 4 x ``LANES`` bins in flight on a 16-cycle ring; sqrt(lambda_k) N formed beside lambda_k N; one
       four-input add; start values formed when a bin is first read.
     - Bench run ``test=workload`` (``FIGURE estimate_cycles`` at most 1,536); the loop's return-latency
       assertion; synthesis and placed timing of the loop (runs/).
   * - R5
     - Toggle-request crossings with a separate reset on each side create, replay or lose transfers:
       a TAP reset after MBIST starts MBIST again in mid-traffic, and ``rst_n`` alone replays an APB
       access or drops a write that still completes without error.
     - high
     - Four-phase handshakes whose flops are cleared while either domain is in reset. A synchronized
       copy of ``rst_n`` in ``pclk`` answers ``apb_pslverr``. MBIST starts only on a request that rises
       while both domains are out of reset.
     - Bench run ``test=resets`` (each reset alone in mid-traffic, and an access in the first cycle
       after each reset ends).
   * - R6
     - MBIST started through the TAP while the data path runs breaks the macros' idle-cycle rule around
       ``BIST_EN``, accepts and drops samples, sends reports built from BIST data and leaves the tables
       overwritten.
     - high
     - An MBIST start is a halt request that flushes the data path (see C1). ``MEN`` and ``BIST_MEN``
       are low one cycle on each side of each ``BIST_EN`` change. Afterwards the engine stays halted
       with ``TABLES_INVALID`` set until the tables are reloaded and the engine is enabled again.
     - Bench run ``test=mbist`` under the sustained workload; the MBIST run on the routed netlist.
   * - R7
     - ``trst_n`` released through a two-stage synchronizer holds the TAP in reset for two more ``tck``
       edges, so a tester that shifts right away lands in the wrong state.
     - medium
     - ``trst_n`` acts on the TAP asynchronously, asserted and released, and is listed as a crossing
       with that reason. Only what the TAP sends into ``clk`` is synchronized.
     - Bench run ``test=resets``, which reads ``IDCODE`` with a shift that starts on the first ``tck``
       edge after ``trst_n`` rises.
   * - R8
     - The cell estimate of 32,100 was low. Sixteen 11 x 11 multipliers at about 400 cells each and the
       FFT's twiddle multipliers and delay-line flops bring about 45,000 cells, 64% utilization on the
       planned core.
     - high
     - The estimate is raised, and the outline is derived from the first full synthesis.
     - The first synthesis's cell count and area in runs/, and the outline derived from it in the
       implementation plan.
   * - R9
     - Input RAMs rotated by 90 degrees run their Metal4 supply bars parallel to the Metal5 straps, so
       the macro grid never reaches them.
     - high
     - No macro is rotated by 90 degrees.
     - The CI floorplan check (orientation, unconnected supply) and the sign-off macro and grid checks.
   * - C1
     - MBIST start waiting for a block boundary hangs when the front end stops in mid-block or
       ``rpt_ready`` stays low, and even without the wait a drain takes about 5,400 cycles against the
       5,000 allowed.
     - high
     - A start drops ``smp_ready`` at once and discards all work in flight, the partial average
       included. Only a report word already offered stays, in its output register. The macros are
       taken 4 cycles later.
     - Bench run ``test=mbist``, which starts MBIST with the front end stopped in mid-block and with
       ``rpt_ready`` low, and checks the 5,000-cycle limit.
   * - C2
     - A ``pclk`` reset during an APB table write clears the request's address and data while the
       ``clk`` side still sees a valid request, so it writes 0 to entry 0 or a mixture.
     - high
     - Address, data and command of the crossing are held in flops without reset, loaded only while
       both sides are idle. The ``clk`` side clears its handshake synchronously, so a write completes
       whole or never starts.
     - Bench run ``test=resets``, which resets ``pclk`` during table writes and reads every entry back.
   * - C3
     - With a 5-bit exponent, N' of a weak bin beside a strong block underflows before the
       renormalisation by D's exponent, and the zero rule keeps the bin at 0 where the correct
       estimate is 16.
     - high
     - The loop works in an internal format with an 8-bit signed exponent. Only the report returns to
       5 bits.
     - Model case ``weak``, whose generator asserts the equal-S_k bin's estimate; bench run ``test=weak``.
   * - C4
     - An APB table access while the engine runs meets the window or detector on a single-port RAM, and
       no outcome is specified. Tests that load tables before enabling pass with any choice.
     - medium
     - Table accesses are served only while the engine is disabled and stopped and MBIST is idle.
       Otherwise they complete with ``apb_pslverr`` and no effect.
     - Bench run ``test=apb``.
   * - C5
     - After ``rst_n`` alone in mid-block, the engine and the front end can disagree on block
       alignment for good, because the effect of ``smp_start`` is not specified.
     - medium
     - After reset, enable or MBIST, samples are discarded until ``smp_start``. A ``smp_start`` in
       mid-block restarts the fill at address 0 of the same bank.
     - Bench run ``test=resets``, with misaligned samples after ``rst_n`` and a restart in mid-block.

Findings after release 1.0
--------------------------

A check of release 1.0 against the way a chip top connects to the block found one fault in the
delivered layout. It is listed here with the fix, the check that now covers it and the planted fault
that shows the check failing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A chip top meets the block's supply pins on TopMetal2 from outside the die, but the grid put
       each rail's pins on its outermost straps: the inner rail's pins lay 61 to 64 um inside the
       die behind the other rail's strap, and the outer rail's 11.34 um inside. Fed at the three
       reachable pins a rail, the block's own drop at 1.25 times the MBIST load was 2.05% on
       ``VDD`` (run I2). The abstract of 1.0 also blocked TopMetal2 between the die edge and the
       straps, so a top router reached none of the twelve pins. The sign-off grid check passed it,
       since it feeds the pins wherever they lie.
     - high
     - Release 1.1: the grid ECO brings every pin out to its die edge as a TopMetal2 stub, the
       inner rail's through a gap in the outer strap that a TopMetal1 jumper bridges (the
       implementation plan, Supply pins at the die edge). Both drop analyses feed the pins at their
       die-edge ends.
     - ``make check`` on the final layout fails when a supply pin does not touch its die edge or its
       TopMetal2 way in crosses the other rail (fault ``pins_behind``: the 1.0 pins); ``make
       check-views`` fails when an obstruction on a supply pin's layer lies between the pin and its
       edge of the abstract (fault ``obs_band``: the 1.0 obstruction band).

Review of the release 1.2 plan
------------------------------

Clock gating changes the clock structure, so the clocking and power sections of the release 1.2
plan were reviewed as the first plan was: by one reviewer who had only the requirements and the
plan, and who worked scan shift and capture through gated clocks, MBIST with the data-path gates
closed, a reset of each domain with the gates closed, the enable's timing into each gate at both
corners, hold on gated branches and skew between gated and free-running leaves. The reviewer reported
seven faults. Each is listed with its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan gave each lane gate's enable as "a value in the lane's first six stages". A stage
       loads at the edge when its input is valid, so seven loads need seven valid positions, and
       read literally the rule would lose the lane's first or last load of a bank.
     - high
     - The enable is the OR of the valid bits at the inputs of the stages that the gate drives:
       the lane's input and its first six stages, as the RTL writes it. The plan states the rule
       for every gate.
     - The locked bench, whose cases compare every report word with the reference model, bins 0
       and 255 included (run X2), and the netlist simulations of the workload and MBIST.
   * - E2
     - The FFT gate stays open while ``running``, so a gap between two blocks shorter than the
       drain would advance the stages and counters with no input and misalign the next taper.
     - high
     - None needed in the RTL: the window starts a block only while the FFT is idle or in the
       cycle after the previous taper's last sample, which the plan now states. The behaviour
       while ``running`` is the same as in release 1.1, where every stage loaded in every cycle.
     - The FFT's assertion that a taper enters whole from position zero, active in every bench
       run (run X2).
   * - E3
     - The plan said ``scan_en`` is held at 1 by case analysis in shift, so nothing would time it,
       and it described the gate's test enable as acting after the latch, where a change while
       ``clk`` is high would glitch the gated clock.
     - high
     - The description was wrong on both counts: ``constraints/shift.sdc`` holds only
       ``scan_mode``, so ``scan_en`` is timed in shift with its 16 ns budget, and the kit's gate
       latches ``GATE`` or ``SCE`` (``latch_posedge_precontrol``), so ``SCE`` has setup and hold to
       the rising clock edge. The plan now says so, and states that the tester changes ``scan_en``
       only while the clocks are low.
     - Sign-off timing of the ``shift`` mode at every corner, which checks ``SCE`` of every scan
       flop and clock gate; the netlist scan simulation.
   * - E4
     - The drop check priced the workload at a flat 0.15 activity and MBIST by hand, which says
       nothing about the gates' enable duty, so gating could swap which load is heavier.
     - medium
     - Both loads are priced from simulation of the 1.2 netlist: the workload from its activity
       over the steady window, MBIST with each gate's state over the march from the MBIST netlist
       simulation. The check prints both drops and names the heavier load on each rail.
     - ``make ir-mbist`` (scripts/checks/README.rst), run P2 and the release 1.2 runs.
   * - E5
     - The grid ECO's frozen check of release 1.1 holds cells and lower layers to release 1.0, so
       no gated layout could pass it, and the RTL freeze record did not list the gating.
     - medium
     - Release 1.2 is a new layout: the grid script draws the supply pins from the floorplan on,
       the grid ECO stage and the ``[frozen]`` table are gone, and the RTL freeze section lists the
       change with its reason.
     - The whole sign-off runs of release 1.2.
   * - E6
     - The east-edge ``VDD`` spot of release 1.1 came from Metal1 rails 86 um from a via stack, and
       the plan carried no rule into the 1.2 layout that would keep it from coming back.
     - medium
     - Every Metal1 rail lies within 60 um of a stack to the top grid (derived in the plan, Via
       stacks on the rails), on added TopMetal1 pieces where the straps leave a gap.
     - ``make check`` fails on a rail farther than that (fault ``stack_missing``); the drop maps
       of run G2.
   * - E7
     - The strap-sizing table gave 8.4 and 4.2 mV along the edge where its own formula gives 10.0
       and 5.0 mV, and it compared a current that includes the factor 1.25 with the budget at the
       unscaled load.
     - low
     - The table is corrected (17.3 and 8.6 mV in total), and the 8 um straps are judged against
       the 24 mV at 1.25 times the load, of which they leave 15.4 mV.
     - The own drop check on the routed layout.

Review of the release 1.5 plan
------------------------------

The 150 MHz plan (doc/plan.rst, 150 MHz speed grade) was reviewed before the first full layout by one
reviewer who had only the specification, the interface and the plan. It worked a memory read at the
slow corner and hold into the same memory at the fast corner, MBIST's compare at speed, scan shift
hold across the new tree and the lockup latch, each capture-bus segment with the same port budgets,
and the loop's 16-cycle return. Hold into the memories, scan shift, the capture bus and the loop
work on the plan's numbers. It reported six faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - MBIST's compare at 150 MHz: after a two-port memory's read (5.311 ns) into a gated collar
       register, the plan leaves 0.375 ns and does not say what logic lies in that cycle.
     - high
     - The plan now says that each collar registers the memory's read data (``a_dout_q``) and
       compares it a cycle later, so the read cycle holds only the wire to that register. No RTL
       change follows.
     - Sign-off timing in the ``mbist`` mode at the slow corner (no ``mbist`` miss of its own in
       V3 on release 1.4's layout); MBIST through the TAP on the routed netlist at 6.6666 ns with
       a stuck bit in ``u_eig_ram_1_2`` (fault ``untold_macro`` and the netlist simulation).
   * - P2
     - The plan gave every memory read 0.55 to 0.82 ns, but a read into a gated register (the
       FFT's delay lines, every collar) has the gated branch's clock difference to cover as well.
     - medium
     - The budget is restated per capture branch. No memory clock pin is moved early on purpose,
       because the tree of release 1.5 hangs the memory pins 0.045 ns before the registers' mean
       (T25) and the memory reads met on it; the choice is judged again on the sign-off run.
     - Sign-off setup in ``func`` and ``mbist``, with the memory read group of
       ``scripts/endpoints`` on the 1.5 layout.
   * - P3
     - The plan said that from release 1.4 the layout is release 1.3's base layers with a metal-only
       change, which cannot give a new 150 MHz layout, and the mask comparison would fail it.
     - medium
     - The metal-only flow is release 1.4's. Release 1.5 is laid out from the start (``LAYOUT=new``,
       the default), ``signoff/sse-150.toml`` has no ``[frozen]`` table and ``make signoff`` runs
       the mask comparison only for a metal-only layout.
     - ``make signoff`` on a clean checkout of the release 1.5 commit.
   * - P4
     - A spare lattice step of 170 um is wider than the gap fill's 165 um (D less one sample step),
       so the fill adds a cluster at nearly every lattice gap (run R13: 180 clusters, 121 fills).
     - low
     - Lattice step 160 um.
     - The floorplan log's cluster counts and ``make spares`` (fault ``spare_cluster``).
   * - P5
     - The interface gave ``clk`` as 137.5 MHz.
     - low
     - The ``clk`` row gives 150 MHz from release 1.5 and 137.5 MHz for release 1.4.
     - The bench and the netlist simulations run ``clk`` at the design description's 6.6666 ns.
   * - P6
     - The plan did not restate the loads at 150 MHz: MBIST's scales to about 127 mW (release 1.2's
       own bar was 120 mW), and a buf_16 leaf 60 um from a via stack may drop more on its rail
       than the 6 mV share from which the reach was derived.
     - low
     - Release 1.5's goals are the workload's sign-off power (107.5 mW) and the own drop of at most
       1.0% a rail at 1.25 times the heavier load, MBIST's included; 120 mW was release 1.2's own
       goal and does not apply. The drop check prices every cell at its place.
     - ``make ir-mbist`` on the 1.5 layout, with the workload's and MBIST's activity at 6.6666 ns.
