Power and area recovery of release 1.2
======================================

Release 1.2 is a new layout of the 1.1 outline with the data path's clock gated, every repair stage
timed on sign-off's parasitics, spare slack given back as smaller cells, and the supply pins and
rail stacks drawn by the grid script. This record covers the layouts that led to it. The release
runs themselves are in signoff.rst and release.rst.

Clock gating
------------

Run P2 (power.rst) found 73.7 mW of the workload's 144.9 mW in the clock tree and the register clock
pins, with the FFT and the weighting loop clocked in every cycle although they run in about a third
and under half of the workload's cycles, and 47.3 mW of clock-pin power outside the MBIST collars
during the march. Synthesis was first given the RTL's enables (``set_clock_gating`` with sets of at
least eight bits, the kit's ``sg13g2_slgcp_1``). On the whole design it gated 76 bits of the loop's
B\ :sub:`k` array and no other register:

.. code-block:: text

   Note: [SEQ-011] module sse: 12 clock gates for 76 bits, of which 0 keep a multiplexer; no gate
   for 0 bits in small sets and 76 with a late or untimed enable

Written as enables on the FFT's and the loop's data registers, the change passed the bench, but
synthesis still took none of them on the whole design (it gated 3,197 bits of the FFT built alone),
and their multiplexers added 109,000 um\ :sup:`2`. The gates were therefore placed in the RTL
(implementation plan, Clock gating): one for the FFT's data stages, four for the loop's, one in each
lane, and one for the F-test's, each with ``scan_en`` on its test enable. Synthesis keeps inferring
gates on the RTL's own enables, and the floorplan stage joins their test enables to ``scan_en``.

Runs X2 (commit fee4416) and X3 (commit 5700ef2) are ``signoff run signoff/sse.toml --only
design,bench,coverage,mutants`` on the gated RTL:

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 242 s
   figures: lines 99.04%, branches 98.80%, mutants 86.67% (26 of 30), control mutants 80% (16 of 20)

A first version gave each of the FFT's nine stages a gate of its own. The mutant check then failed
(24 of 30): its prover cannot model the FFT's stage array written under nine clocks, so it could not
set aside the mutants that change nothing. One gate for all stages passes.

Layouts
-------

Each run is ``make final`` (or ``make eco``) from synthesis at ``NUM_CORES`` = 4 in a build folder of
its own. The flow's setup slack is the ECO stage's, on its own per-corner extraction; the sign-off
figures come from ``--only`` runs of the sign-off command on the same files.

.. list-table::
   :header-rows: 1

   * - Run
     - Change over the run before
     - Cell area (um\ :sup:`2`)
     - Setup, flow (ns)
     - Sign-off
   * - L3
     - release 1.1
     - 1,351,020
     - +0.351
     - 109.5 mW, setup +0.244 ns
   * - R2
     - clock gates (FFT, loop, lanes), grid pins and rail stacks in the floorplan, every repair
       stage on sign-off's parasitics, ECO margin 0.05 ns
     - 1,378,144
     - +0.394
     - 86.0 mW, setup +0.378 ns, hold +0.058 ns
   * - R3
     - spare slack given back after detailed routing (``ECO_RECOVER_POWER``)
     - 1,361,123
     - +0.076
     - 
   * - R4
     - spare slack given back after global routing too (``GRT_RECOVER_POWER``)
     - 1,353,847
     - +0.048
     - 
   * - R5
     - F-test gate; ECO margin 0.08 ns for the release's 0.05 ns goal, recovery margin 0.11 ns
     - 1,358,663
     - +0.144
     - MBIST 120.1 mW (own check)
   * - R6
     - window gate; both recoveries taken back whole
     - 1,380,938
     - +0.238
     - 
   * - R7
     - each recovery after the setup repair, trying its margins in turn
     - 1,363,297
     - +0.074
     - MBIST 118.3 mW (own check)

Timing on sign-off's parasitics made the repairs before routing work harder: on the trial of run C2
the setup repair at global route started at -0.65 ns where that of 1.1 started at +0.02 ns
(eco.rst), and R2 ended 27,000 um\ :sup:`2` above 1.1. Giving spare slack back took 17,000 um\ :sup:`2` after detailed routing (R3)
and another 7,000 after global routing (R4). R4 left the flow's setup at +0.048 ns, which could fall
under the release's 0.05 ns at sign-off, so R5 repairs to 0.08 ns. The recovery after detailed routing
is taken back whole when it ends under its margin: with the margin at 0.08 ns it ended at 0.078 ns and
saved nothing, at 0.14 ns it ended at 0.138 ns, and at 0.11 ns it stood. With the window's gate (R6)
both recoveries were taken back, the one after global routing because it ran before the setup repair
on a layout at -1.179 ns. In R7 each recovery follows the setup repair and tries rising margins until
one stands (``GRT_RECOVER_MARGINS``, ``ECO_RECOVER_MARGINS``): 0.08 ns stood after global routing and
saved 5,911 um\ :sup:`2`, 0.11 ns after detailed routing and saved 13,982 um\ :sup:`2`. R7 is the
layout of the release runs, which rebuilt it byte for byte.

The area goal of 1,283,000 um\ :sup:`2` is not met, and it cannot be met by repair alone. In R7
synthesis gives 1,081,525 um\ :sup:`2`, every flop's scan twin adds 155,617 um\ :sup:`2`, and the
clock trees and gates (35,268 um\ :sup:`2`) and the hold buffers (18,213 um\ :sup:`2`) bring the
floor to 1,290,623 um\ :sup:`2` before any slew, fanout or timing repair. The remaining 72,674
um\ :sup:`2` are port buffers, the ``scan_en`` tree, which the fanout limit of 8 needs, and the
repairs. The goal is listed in ``signoff/pending``.

A fourth attempt
----------------

Where the area comes from. The stage reports of run R8, the layout of the release runs, give the cell
area after each stage (run F5 rebuilt the same figures to placement):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area (um\ :sup:`2`)
     - What the stage added
   * - synthesis
     - 1,081,525
     - 
   * - floorplan
     - 1,081,827
     - nothing: the same netlist as the layout tools read it (302 um\ :sup:`2` above the synthesis
       report; the difference was not traced)
   * - placement
     - 1,302,957
     - scan twins; 63,197 um\ :sup:`2` of buffers that the timing-driven placement kept from its
       own repairs (about 9,300 cells); 1,275 buffers behind the 1,143 tie-high and tie-low cells
   * - clock trees
     - 1,350,521
     - the trees and gates (about 35,000 um\ :sup:`2`) and hold buffers (0.8%), 939 of whose ends
       are SRAM inputs
   * - global route
     - 1,376,988
     - setup repair: the estimate starts at -1.179 ns where the clock-tree stage read +0.474 ns
   * - detailed route
     - 1,376,988
     - extracted setup +0.287 ns
   * - ECO stage
     - 1,363,304
     - spare slack given back

Four trials, each ``make eco`` from synthesis at ``NUM_CORES`` = 4 in a build folder of its own on
commit fde86b2, changed one of these in turn:

.. list-table::
   :header-rows: 1

   * - Run
     - Change over R8
     - Cell area (um\ :sup:`2`)
     - Setup, flow (ns)
   * - T1
     - ``PLACE_KEEP_REPAIR`` = 0: placement keeps none of its timing repairs
     - 1,360,339 placed, 1,414,116 after the trees, 1,454,031 after global route; stopped there
     - +0.178 (global route)
   * - T2
     - T1 and ``GRT_SETUP_MARGIN`` = -0.15 ns
     - 1,419,209
     - +0.071
   * - T3
     - ``GRT_SETUP_MARGIN`` = -0.15 ns alone: global route repairs to -0.15 ns and leaves the rest to
       the repairs on extracted wires
     - 1,366,833 after global route (-0.170 ns), 1,359,417 after the ECO stage
     - +0.002
   * - T4
     - synthesis at its highest effort (a scratch copy of the synthesis script, not committed)
     - 1,929,577.7 at synthesis against 1,939,738.6 (the synthesis report's total, which counts the
       macros), 10,161 less
     - estimate -1.68 against -1.45

Without its own repairs (T1) the placement's slew, capacitance and fanout repair needs 2.8% more
area, and the trees and the setup repair after global routing then add more than the kept repairs
ever cost: T1 ends 90,000 um\ :sup:`2` above R8 at global route. T2 shows the same with a looser
margin. T3 saves 3,887 um\ :sup:`2` (0.3%) and leaves the flow's setup at +0.002 ns, under the ECO
stage's 0.08 ns margin and so under the release's 0.05 ns goal at sign-off. T4 saves 10,161
um\ :sup:`2` (0.9% of the logic) at five times the synthesis time and a worse timing estimate. Of
the 1,766 hold buffers only 107 feed an SRAM input. No trial comes within 70,000 um\ :sup:`2` of the
goal, and none was taken into the flow: the release layout stays R8's, and the goal stays in
``signoff/pending`` with R8's figure.

A fifth attempt
---------------

Where the placement's area went. The placed netlist of R8 holds 1,279 tie cells and, behind them,
1,815 inverters and buffers (21,600 um\ :sup:`2`) for 10,967 tied pins: the reset pins of the 8,000
registers without a reset and the tied pins of the macros. Synthesis leaves one tie cell for each
constant, the fanout limit of 8 then has the placement's repair build a tree of inverter pairs behind
it, and each of the tree's buffers gets a tie of its own. Trial T5 repeats T1 (the placement keeps
none of its own repairs) and shows why T1 placed 57,000 um\ :sup:`2` more than R8: with nothing
kept, the tie repair gave each tied pin its own tie cell (10,789 of them, 78,300 um\ :sup:`2`).
T1's larger placement came from the ties, not from slew and capacitance repair as read before.

A tie cell is as large as the smallest buffer, so the cheapest legal form is one tie cell for each
group of eight tied pins. ``flow/tie_groups.tcl`` takes every tie's tree apart, through its inverters,
and gives out the pins of each constant in groups of eight: by name before global placement, so that
the placer sees no net over the limit, and by place before and after the placement's repair, each tie
at the middle of its pins (1,372 ties, 10,000 um\ :sup:`2`). The equivalence check proves the placed
netlist equal to the RTL (``make equiv``).

The trials T5 to T20 ran ``make eco`` from synthesis in build folders of their own at
``NUM_CORES`` = 4, on the scripts of commit 2fbe62b with the tie script and the options below set
from the environment (committed in e46e71d and 941c653). Setup is the flow's own, on its per-corner
extraction after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed (um\ :sup:`2`)
     - After the ECO stage (um\ :sup:`2`)
     - Setup, flow (ns)
   * - T5
     - R8 with no placement repairs kept (T1 again), to global route
     - 1,360,339
     - 1,454,031 at global route
     - +0.178 (global route)
   * - T6
     - R8 with tie cells in groups of eight
     - 1,297,889
     - 1,345,916
     - +0.129
   * - T7
     - T6, the layout's repairs giving slack beyond the target for area (``-spend_slack``)
     - 1,291,771
     - 1,350,398
     - +0.072
   * - T8
     - T7 and half the layout's default price of period in area (``-area_per_period`` 0.6)
     - 1,291,495
     - 1,356,522
     - +0.128
   * - T9
     - T6 with synthesis at high effort (T4's netlist)
     - 1,283,474
     - 1,339,815
     - +0.122
   * - T10
     - T6 with the layout steps at high effort
     - 1,297,889
     - 1,324,957
     - +0.136
   * - T11
     - T10 with 0.10 ns of hold uncertainty at the memories' clock pins for 0.20
     - 1,297,889
     - 1,324,634
     - +0.130
   * - T12
     - T11 with synthesis at high effort
     - 1,283,474
     - 1,320,724
     - +0.191
   * - T13
     - T6 with the layout steps at the highest effort
     - 1,297,889
     - 1,318,180
     - +0.107
   * - T14
     - T12 with the macros' tied pins grouped again after the placement's repair
     - 1,274,728
     - 1,333,941
     - +0.134
   * - T15
     - T14 with the tree's slew aim at 0.12 ns
     - 1,274,728
     - 1,322,890
     - +0.132
   * - T16
     - T15 at the highest effort
     - 1,274,728
     - 1,313,179
     - +0.068
   * - T17
     - T16 with a hold margin of 0.02 ns for 0.05
     - 1,274,728
     - 1,311,940
     - +0.128
   * - T18
     - T16 keeping only the placement's second repair pass (overflow 0.18)
     - 1,278,404
     - 1,329,184
     - +0.099
   * - T19
     - T16 with the memories' hold uncertainty at 0.20 ns again, the port buffers held by
       ``set_dont_touch`` and the layout tool's own port-buffer setting off
     - 1,274,874
     - 1,320,606
     - +0.096
   * - T20
     - T19 with the port-buffer setting on
     - 1,274,794
     - 1,311,165
     - +0.103

What each change gave. The tie groups (T6) took 17,400 um\ :sup:`2` off R8. Synthesis at high
effort (T9) takes 10,161 um\ :sup:`2` off the netlist and about 6,000 off the layout. The layout
steps at high effort (T10) and at the highest (T13) end 21,000 and 27,700 um\ :sup:`2` under T6:
their repairs after the tree size cells down as they go, where the default effort leaves that to
the recoveries, which give back only what stays above their margin. The slew aim of the tree (T15
against T14) took 5,061 um\ :sup:`2` off the stage of the trees with smaller leaf buffers, and the
builder reads 122.7 ps as the largest slew at a register in R9, whose sign-off clocks check passes
(55 of 55 items). Giving slack for area in every repair (T7, T8), a
lower hold margin (T17), a smaller hold uncertainty at the memories (T11) and keeping fewer of the
placement's repairs (T18) gained 1,300 um\ :sup:`2` or less, or lost area; none was taken. The
hold margin and the memories' uncertainty stay as they were. T19 and T20 differ from T16 in
details that do not explain their spread: the layouts of one flow differ by up to 15,000
um\ :sup:`2` at global route with small changes (T14 against T12), so differences under about
10,000 um\ :sup:`2` between trials are not read as the effect of their settings.

The flow takes the tie groups, synthesis at high effort, the highest layout effort and the tree's
slew aim, with the hold margin and the memories' uncertainty unchanged. Run R9 is ``make eco`` and
``make final`` on commit 941c653 in the main build folder:

.. code-block:: text

   stage       cell area (um2)   setup, flow (ns)
   placement   1,274,728         -0.499 (ideal clocks)
   trees       1,320,945         +0.637
   global      1,326,740         +0.191
   route       1,326,740         +0.465
   ECO stage   1,318,258         +0.039

   signoff run signoff/sse.toml --only slack,electrical,clocks (own --out)
   PASS  electrical   46 of 46 items passed
   PASS  slack        99 of 99 items passed
   PASS  clocks       55 of 55 items passed
   worst setup +0.1021 ns (func, capture, mbist, tap; slow), worst hold +0.0641 ns (shift; fast)

R9 is 45,046 um\ :sup:`2` (3.3%) under R8 and 35,258 um\ :sup:`2` (2.7%) over the goal. The flow's
own setup after the ECO stage is +0.039 ns, under its 0.08 ns margin, because rerouting the nets
that the recovery resized cost 0.07 ns; sign-off reads +0.102 ns on the same files, which meets the
release's +0.05 ns. The goal is not met. What is left over the synthesized netlist (1,071,364
um\ :sup:`2`) and the scan twins (155,617) is 91,277 um\ :sup:`2`: tie cells 18,703 (2,577 ties:
the 1,372 groups, and 1,205 that the repairs after placement give the macros' tied pins again), port
buffers 3,079, the clock trees and gates 29,919, hold buffers 18,962 (most of them at the memories'
inputs, whose hold time at the fast corner is about 0.33 ns), and the timing repairs.
Synthesis, scan and the clock trees alone come to about 1,257,000 um\ :sup:`2`, 26,000 under the
goal, which leaves too little for the hold cells and the repairs of a 7.27 ns clock across the
macros. The goal stays in ``signoff/pending`` with the figure of the release runs.
