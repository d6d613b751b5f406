Closing record
==============

The timing and routing state of the release 1.3 layout, from run F8 (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 8ec96f6, the layout of R11), whose sign-off
timing reports lie in ``build/signoff/sse/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. The
reports hold the five worst paths of each path group; the tables take the worst of them over the
groups. Slacks are in ns, with 5% OCV, 0.22 ns setup uncertainty and 50 ps hold uncertainty. The
release 1.2 figures (run F6) follow each table.

Setup
-----

.. list-table:: Five worst setup paths, ``func``, slow corner (1.08 V, 125 C), run F8
   :header-rows: 1
   :widths: 28 34 8 30

   * - Startpoint
     - Endpoint
     - Slack
     - What limits it
   * - ``u_apb.ft_u[6]``
     - ``u_ftest.s1_dot_im[27]``
     - +0.236
     - The F-test's complex product from a programmed constant, 8 buffers down the free-running tree
       (clock at 1.743 ns), to a register behind the F-test's gate, now clocked at 1.763 ns through
       the delay buffer before the gate (``clkdelay_gate*``).
   * - ``u_apb.ft_u[6]``
     - ``u_ftest.s1_dot_re[32]``
     - +0.244
     - As above.
   * - ``u_apb.ft_u[6]``
     - ``u_ftest.s1_dot_im[32]``
     - +0.247
     - As above.
   * - ``u_apb.ft_u[6]``
     - ``u_ftest.s1_dot_re[27]``
     - +0.248
     - As above.
   * - ``u_apb.ft_u[6]``
     - ``u_ftest.s1_dot_re[29]``
     - +0.251
     - As above.

Release 1.2 had its five worst paths (+0.102 to +0.115 ns, run F6) from the F-test's half-rate
phase register ``u_ftest.g_half_rate.second`` on the free-running tree (clock at 1.715 ns) to the
same products behind the gate (clock at 1.544 ns). The tree builder had balanced the two branches
in nominal delay (1.70 ns at the launch register, 1.61 to 1.74 ns behind the gate, at the clock
tree stage); the 0.17 ns came from the 5% derates, which read the capture branch early and the
launch late, while the two share only the first three buffers. One delay buffer before the gate's
clock pin raises the gated registers' mean early arrival to the ``clk`` latency midpoint
(doc/plan.rst, Clock gating), and the five worst paths gained 0.13 ns. In trial T21 on R9's
placement the paths from the gated registers to free-running ones kept 2.58 ns at global route,
and those between gated registers 0.32 ns. After the F-test's products, the worst ``func`` paths of
F8 start at +1.0 ns (the APB read hold registers).

Hold
----

.. list-table:: Worst hold paths, fast corner (1.32 V, -40 C), run F8
   :header-rows: 1
   :widths: 30 34 8 28

   * - Startpoint
     - Endpoint
     - Slack
     - What limits it
   * - ``u_detect.spectra[1]``
     - ``u_ftest.s5_left[11]``
     - +0.055
     - Every mode: a direct register-to-register hop with the hold margin of the flow (0.05 ns).
   * - ``spare_018_dff_0``
     - ``u_collar_eig_ram_1_3.a_dout_q[31]`` (scan input)
     - +0.062
     - A spare register's scan output into the next register of its chain.
   * - ``scan_in[3]``
     - ``u_detect.queue[4][3]`` (scan input)
     - +0.062
     - ``shift`` only: the scan input's hold budget against the first flop of chain 3.
   * - ``spare_035_dff_0``
     - ``u_ftest.s1_right[5]`` (scan input)
     - +0.063
     - As the second.

Release 1.2's worst hold was +0.064 ns (``scan_in[3]`` into chain 3, run F6).

Global routing
--------------

From the global route stage of the same build (``build/sse/grt/grt.log``, the first route before
the repair):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          225371         79419           35.24%             0 /  5 / 655
   Metal3          444820        137983           31.02%             0 /  0 /  0
   Metal4          541291        145161           26.82%             0 /  2 / 124
   Metal5          903564        189176           20.94%             0 /  0 /  0
   Total          2115046        551739           26.09%             0 /  7 / 779
   Overflow: 779 tracks on 414 gcell edges, 0 edges short of tracks.
   Tightest area (2289.6, 1036.8) (2318.4, 1065.6) um: 99% of what detailed routing can fill;
   0.0% of the die is above 100%.

The demand is 0.1% above F6's (551,356) with the 1,064 spares and their ties, and the overflow fell
from 1,137 tracks on 574 edges to 779 on 414, all of it demand above the adjusted capacity, mostly on
Metal2. F6's tightest spot (1,900.8, 820.8 um, 106%) lay in the logic band between the two rows of
eigencoefficient RAMs, one of the five tiles that the spare clusters keep out of; the tightest now
lies by the east edge at 99%. Detailed routing ended with no violation.

The clk spread of release 1.3
-----------------------------

The ``clk`` spread at the registers grew from 0.173 ns (run N8, release 1.2) to 0.276 ns (run N10,
release 1.3) at the slow corner, and the worst hold slack fell from +0.064 to +0.055 ns. Run D1
found the cause in the two final layouts, rebuilt from their commits (40c9c51, whose DEF and GDS
equal L7's, and 6d655e5, run A1), with ``scripts/clock_groups/clock_groups.sh``, which times the
propagated clocks as the clock report does (the flow's extraction, no derates) and sorts the
registers by group:

.. list-table:: clk arrival at the registers, run D1
   :header-rows: 1

   * - Layout
     - Registers
     - Slow min / mean / max (ns)
     - Slow spread (ns)
     - Fast spread (ns)
   * - 1.2
     - 10,635
     - 1.483 / 1.566 / 1.656
     - 0.173
     - 0.092
   * - 1.3
     - 10,711
     - 1.539 / 1.647 / 1.816
     - 0.276
     - 0.164
   * - 1.3 without the 76 spare registers
     - 10,635
     - 1.539 / 1.647 / 1.816
     - 0.276
     - 0.164
   * - 1.3 without the 346 registers behind the F-test's gate
     - 10,365
     - 1.539 / 1.642 / 1.776
     - 0.237
     - 0.159

The spare registers set neither end (1.546 to 1.724 ns at the slow corner); at the fast corner
three of them tie the early end with free-running registers on their own leaves, so leaving them out
changes nothing. Of the 0.103 ns of growth at the slow corner, 0.039 ns is the F-test gate's delay
buffer: the latest 20 registers of 1.3 are all F-test registers (``u_ftest.s1_dot_*``,
``g_half_rate.im_hold``, 1.804 to 1.816 ns), and the group's mean stands 0.150 ns above the other
registers' (0.012 ns in 1.2). The other 0.064 ns is the tree itself. Both trees are balanced
alike by the layout tool's estimate at the tree stage (0.124 and 0.128 ns without the F-test group),
but 1.3's is one level deeper and built of weaker cells, which extraction spreads further:

.. list-table:: clk trees of the two layouts, run D1
   :header-rows: 1

   * - 
     - 1.2
     - 1.3
   * - Clock buffers
     - 1,769
     - 2,084
   * - Deepest level
     - 10
     - 11
   * - buf_2 cells in the tree
     - 545
     - 1,408
   * - Registers on buf_2 leaves
     - 34%
     - 78%

A tree built on 1.3's placement with the spare registers' clock pins disconnected still came out
mostly of buf_2 cells (2,075 buffers), so the weaker mix follows the placement of 1.3, not the 76
spare sinks. The earliest registers of 1.3 are free-running ``u_fft``, ``u_loop``, ``u_eigen`` and
``u_window`` registers, nine buffers deep on buf_2 leaves with five or six loads.

The worst hold path of 1.3 at sign-off (+0.055 ns) is a scan hop from ``u_detect.spectra[1]``, a
free-running register, to ``u_ftest.s5_left[11]``, with no hold buffer: the capture clock arrives
late by about 0.19 ns, 0.09 ns of it the delay buffer. Four of the ten worst hold paths end at F-test
registers, and the repair put 32 hold buffers in front of F-test scan inputs (none in 1.2).

Release 1.4 keeps release 1.3's tree, because its change is in metal only. A future new layout would
do the following, from trials on 1.3's placement (runs T22 and T23, not signed off):

- Build the tree of buf_4 and larger cells (``clock_tree_synthesis -buf_list`` with sg13g2_buf_4,
  buf_8 and buf_16). In the whole flow (T22) the spread without the F-test group fell to 0.194 ns
  at the slow corner and 0.103 ns at the fast, with 1,805 tree buffers, 5,358 um\ :sup:`2` less cell
  area and the flow's setup slack +0.158 ns (+0.132 ns in 1.3), but with the delay buffer the
  F-test group stood 0.086 ns past the rest and the spread stayed 0.280 ns.
- Decide the F-test's delay buffer again against that tree: it costs 0.039 ns of spread and about
  0.09 ns of hold on every scan hop into the gated registers, against the 0.13 ns of setup that it
  gave the F-test's products in 1.3. A smaller delay with the stronger tree was not tried.
- A latency target of 0.05 ns on the gated registers (T23) kept the spread at 0.191 ns slow and
  0.105 ns fast, but raised the mean insertion by 0.22 ns and the cell area to 1,353,793
  um\ :sup:`2`, above the bar of 1,351,020, so it is not ready.
- The spares need no leaves of their own: leaving them out of the tree gained 0.013 ns at the tree
  stage and nothing at the ends.

Not checked: the trials' sign-off slack, area and hold, and the hold paths on sign-off's
parasitics (D1 used the flow's extraction without its scaling).

The 1.4 layout at 150 MHz
-------------------------

Before release 1.5 changed anything, release 1.4's final layout was timed at 150 MHz. Run A2 rebuilt
it with ``make final LAYOUT=metal`` (release 1.3 from commit 6d655e5 with the change list
``flow/changes/det_only.txt``, 14.5 min), and a clean checkout of 1.4's own commit f4f83d1 gave the
same final DEF and netlist (SHA-256 417311ba... and 97f8f52f...). Run V3 timed it with ``signoff run
signoff/sse-150.toml --only timing --out build/signoff/s1-14at150`` on commit 96ab288, whose SDC sets
``clk`` to 6.6666 ns in ``func``, ``capture``, ``mbist`` and ``tap``: parasitics, electrical and
corners pass, slack fails 5 of 99 items. Every setup miss is at the slow corner:
``u_apb.ft_u[6]`` to ``u_ftest.s1_dot_im[27]`` at -0.370 ns, 121 of 22,904 endpoints by 17.08 ns in
``func``, ``mbist`` and ``tap``, and in ``capture`` those plus the recovery of one spare register
from ``rst_n`` (-0.071 ns). No hold check fails at any corner.

``scripts/endpoints/endpoints.sh`` then timed the same netlist on V3's parasitics in ten sessions,
one mode and one corner each as sign-off times them, and wrote every endpoint under 0 ns;
``scripts/endpoints/classify.py`` groups them (``build/endpoints/s1/groups.txt``). It finds the
same worst slack, count and total as sign-off. An endpoint counts once, at its worst mode:

.. list-table:: Setup misses of the 1.4 layout at 6.6666 ns, slow corner, run V3
   :header-rows: 1
   :widths: 22 14 7 8 8 41

   * - Cause
     - Unit
     - Endpoints
     - Worst (ns)
     - Total (ns)
     - Path
   * - Programmed constants
     - ``u_ftest``
     - 26
     - -0.370
     - -7.997
     - ``u_apb.ft_u`` through the regression's 16 x 16 products and their four-term sum to
       ``s1_dot_re`` and ``s1_dot_im``: 6.07 ns of logic in about 40 cells, with no long wire
   * - F-test operand select
     - ``u_ftest``
     - 14
     - -0.329
     - -3.240
     - ``g_half_rate.second`` through the 64-bit operand multiplexer into the same products
   * - Macro read access
     - ``u_eigen``
     - 10
     - -0.210
     - -0.747
     - ``u_eig_ram_0_3`` read data straight into ``rd_data_im``
   * - The loop
     - ``u_loop``
     - 36
     - -0.199
     - -2.695
     - ``data_half`` into ``square_im``, S\ :sub:`k` into ``entry_num``, each lane's ``square`` into ``term``
   * - Register to register
     - ``u_detect``
     - 13
     - -0.136
     - -1.325
     - ``j6_first`` into ``total``
   * - Register to register
     - ``u_fft``
     - 19
     - -0.107
     - -1.037
     - twiddle products into the next stage
   * - Port (reset recovery)
     - spare register
     - 1
     - -0.071
     - -0.071
     - ``rst_n`` through the reset bypass to ``spare_019_dff_0``, ``capture`` only
   * - Macro read access
     - ``u_input``
     - 2
     - -0.023
     - -0.037
     - ``u_in_ram0`` read data into ``bank_data``
   * - Register to register
     - ``u_window``
     - 1
     - -0.005
     - -0.005
     - ``first`` into ``power``

No endpoint of the APB read, MBIST's compare at speed (``mbist`` fails only on the ``func`` paths
above), the capture bus or any other port misses, and the ``clk`` spread at the registers is
0.276 ns at the slow corner (the clock report on A2's final DEF, which now fails it against release
1.5's 0.18 ns).

The block's ceiling
~~~~~~~~~~~~~~~~~~~

``scripts/macro_ceiling.py`` reads the kit's slow Liberty (1.08 V, 125 C): each memory's read
access at a 0.12 ns clock slew and 5 fF on the data pin, the scan register's (sg13g2_sdfrbpq_1)
setup for the data's slew, and the shortest period at which the read data reaches a register beside
the memory, access x 1.05 + setup + 0.22 ns of uncertainty. A register beside the memory hangs on the
same leaf, so common-path pessimism removal takes back the clock's derate.

.. list-table:: Read access and shortest period by memory type, slow corner
   :header-rows: 1

   * - Memory (instances)
     - Read access (ns)
     - Setup (ns)
     - Shortest period (ns)
     - Left at 6.6666 ns
   * - RM_IHPSG13_1P_256x16 (``u_thr_ram``)
     - 5.049
     - 0.325
     - 5.846
     - 0.820
   * - RM_IHPSG13_1P_256x32 (``u_in_ram0``, ``u_in_ram1``, the eight ``u_eig_ram``, ``u_avg_ram``)
     - 5.181
     - 0.325
     - 5.985
     - 0.681
   * - RM_IHPSG13_1P_256x64 (``u_taper_ram``)
     - 5.206
     - 0.325
     - 6.011
     - 0.655
   * - RM_IHPSG13_2P_256x32 (``u_fft_dl0``, ``u_fft_dl1``), both ports
     - 5.311
     - 0.325
     - 6.121
     - 0.546

The block's ceiling is 6.121 ns (163 MHz), set by the FFT's dual-port delay lines. At 150 MHz every
memory leaves 0.55 to 0.82 ns for the wire from its data pin to the register, and for any
difference between the memory's and the register's clock. Every read in the RTL goes straight into a
register, so the two macro groups are the layout's to fix: the worst ``u_eigen`` path needs 0.21 ns
more than the 0.681 ns that its memory leaves, for wire, repair buffers and the clock difference, and
a register placed beside its memory, or a memory clock pin clocked early, gives it that time.

The other groups are logic of one cycle, timed by a layout synthesized for 7.2727 ns. Trial T24
(below) synthesized the unchanged RTL at 6.6666 ns and laid it out again: the flow's global-route
setup slack was +0.098 ns, and the F-test's products +0.13 ns with the delay buffer before their
gate, so none of the groups calls for an RTL change. Release 1.5 therefore changes no RTL, and closes
the block by synthesis at the new period, the layout and the clock tree.

Trials of the 150 MHz layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All on the unchanged RTL, synthesized at 6.6666 ns, to global route; figures are the flow's own
after each stage's repair (4 threads).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at the tree (ns)
     - Setup at global route (ns)
     - Hold (ns)
     - Cell area (um\ :sup:`2`)
     - Overflowing edges
   * - T24
     - release 1.4's flow settings (commit 96ab288), 23 min
     - +0.229
     - +0.098
     - +0.061
     - 1,394,143
     - 319
   * - T25
     - T24's placement; tree of buf_4, buf_8 and buf_16, no F-test delay buffer, skew bound 0.10 ns
     - +0.208
     - +0.167
     - +0.058
     - 1,374,377
     - 284
   * - T26
     - T24's placement; the same tree with the delay buffer and the 0.15 ns bound
     - +0.220
     - -0.449
     - +0.056
     - 1,381,595
     - 290

Full layouts from synthesis to GDS followed, on the settings of T25 with the spare reach of
175 um (4 threads each; figures of the flow after the ECO stage, and the clock report on the final
DEF's extracted wires, slow corner, no derates):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - Hold (ns)
     - Cell area (um\ :sup:`2`)
     - clk spread at the registers (ns)
   * - T25 (to GDS)
     - T24's placement with 76 spare clusters
     - +0.168
     - +0.052
     - 1,360,893
     - 0.206 (free-running 0.128, gated 0.192)
   * - R13
     - lattice step 170 um: 180 clusters, 121 of them gap fills (34,619 um\ :sup:`2`); stopped at the tree
     - 
     - 
     - 
     - 
   * - R14
     - lattice step 160 um (113 clusters, 21,733 um\ :sup:`2`), skew bound 0.06 ns, 30 min
     - +0.090
     - +0.055
     - 1,395,881
     - 0.185
   * - R15
     - as R14 with a slew aim of 0.09 ns at the registers, 27 min
     - +0.102
     - +0.051
     - 1,394,297
     - 0.131 (fast corner 0.060)

In T25 the latest registers were the loop's lane 0 behind its gate (1.796 ns, four cells below the
gate, buf_4 leaves) and the earliest ``u_input``'s on free-running buf_8 leaves (1.590 ns). The
sharper slew aim of R15 gives every leaf fewer loads or a larger cell, which extraction spreads less;
it lengthens the insertion from 1.681 to 1.901 ns at the slow corner. The flow settings take R15's
bound and slew aim, so a build of the current commit lays out R15's layout.

Run V4 signed R15 off in part, with ``signoff run signoff/sse-150.toml --only
timing,placement,power,goals`` (23 min): parasitics, electrical, slack (99 of 99), corners,
exceptions, constrained, clocks, sdc, placement and power pass, with worst setup +0.130 ns, worst
hold +0.059 ns, power 93.46 mW and 1,394,300 um\ :sup:`2` of cells against the goals of +0.05 ns,
0 ns, 107.5 mW and 1,409,600 um\ :sup:`2`. Its goals check ends in ERROR because a partial run
measures no ``bench_estimate_cycles``. The whole sign-off, the drop check (N11 ran it without the
MBIST netlist simulation that it reads), the netlist simulations and the flow's residual against
sign-off on R15 were not run.

T26's global-route repair left an APB read path (``u_apb.hold_addr[2]`` to ``rdata_hold[1]``) at
-0.45 ns, which the same repair met in T24 and T25; the cause was not traced, since T25 is better
on every figure. At global route the clock report reads the tree on wires estimated from the
placement, which lengthens the clock nets (mean 2.29 ns against 1.65 ns on 1.4's extracted final
layout), so the spread there (T25 0.322 ns, T26 0.250 ns) is not comparable with the goal; it is
judged on the final layout.

The layout of release 1.5
-------------------------

The timing and routing state of the release 1.5 layout, from run F12 (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ad517c2; the layout of R15), at ``clk``
6.6666 ns. The endpoints come from sign-off's per-endpoint tables
(``build/signoff/sse-150/timing/MODE/CORNER/sta.tsv``), sorted by slack.

Worst setup endpoints, ``func``, slow corner (the same in ``capture``, ``mbist`` and ``tap``; ``shift``
+4.339 ns):

.. code-block:: text

   slack     endpoint                                           startpoint
   +0.130    u_eigen.rd_data_re[43]                             u_eig_ram_0_2.u_macro/A_DOUT[27]
   +0.133    u_eigen.rd_data_re[46]                             u_eig_ram_0_2.u_macro/A_DOUT[30]
   +0.134    u_input.bank_data[0][22]                           u_in_ram0.u_macro/A_DOUT[22]
   +0.138    u_eigen.rd_data_re[1]                              u_eig_ram_0_0.u_macro/A_DOUT[17]
   +0.139    u_fft.g_stage[0].g_macro.read_data[3]              u_fft_dl0.u_macro/B_DOUT[3]
   +0.145    u_eigen.rd_data_re[40]                             u_eig_ram_0_2.u_macro/A_DOUT[24]

   worst setup by unit: u_eigen +0.130, u_input +0.134, u_fft +0.139, u_loop +0.190,
   u_collar_fft_dl0 +0.214, u_ftest +0.216, u_average +0.261, u_window +0.317

Every one of the worst setup endpoints is a memory read into the register beside the macro: the
block now sits at its memories' ceiling, as step one's record foresaw (The block's ceiling, above:
5.846 to 6.121 ns for the bare read, against 6.6666 ns less what the wire and the repair buffers
take). The F-test's products, the worst paths from 1.2 to 1.4, lie at +0.216 ns, synthesized for
the new period and clocked one buffer later no more (doc/plan.rst, 150 MHz speed grade); the loop
at +0.190 ns.

Worst hold endpoints, fast corner (1.32 V, -40 C):

.. code-block:: text

   slack     endpoint                                           startpoint             mode
   +0.059    u_detect.rpt_data[30] (scan input)                 scan_in[4]             shift
   +0.063    u_tap.u_status_sync.q[0]                           u_tap.u_status_sync.meta[0]   every other
   +0.065    u_apb.hold_wdata[15]                               apb_pwdata[15]         every other

The worst hold is the scan input's budget against the first flop of chain 4 in ``shift``, then the
TAP's status synchronizer and the APB write holding registers, each with the flow's hold margin.

Global routing, from the global route stage of the same build (``build/sse/grt/grt.log``, after
the first route's repair):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          225371         82099           36.43%             0 /  6 / 946
   Metal3          444820        135574           30.48%             1 /  0 /  1
   Metal4          541291        147599           27.27%             0 /  2 / 159
   Metal5          903564        207755           22.99%             0 /  0 /  0
   Total          2115046        573027           27.09%             1 /  8 / 1106
   429 gcell edges exceed the adjusted capacity by 1106 tracks; all have free tracks.
   Tightest area (2289.6, 1022.4) (2318.4, 1051.2) um: 97% of what detailed routing can fill;
   0.0% of the die is above 100%.

The demand is 3.9% above F8's (551,739): 37 more spare clusters with their ties, and a netlist
synthesized for the shorter period (69,115 cells against 68,381). The overflow against the adjusted
capacity rose from 779 tracks on 414 edges to 1,106 on 429, still mostly on Metal2, with no edge
short of real tracks; the tightest area is again by the east edge, at 97%. The sampled
congestion report of the repaired route (``build/sse/grt/congestion_repaired.rpt``) lists
horizontal edges over by one track in the east logic band around (1,680 to 1,780, 690 to 720 um),
in the weighting lanes, and vertical edges by up to seven tracks at (1,786, 979 um). Detailed routing
ended with no violation, and sign-off's routing check passed 5 of 5.

What to try next
----------------

- Area: release 1.3 adds the spares (14,617 um\ :sup:`2`) and their ties and stands 8,529 um\ :sup:`2`
  under the bar of 1,351,020; the levers below were not used for it. What is left over synthesis
  and scan is listed in runs/recovery.rst (A fifth attempt). The
  hold buffers at the memories' inputs (most of 18,962 um\ :sup:`2`) could go with the memories'
  clock pins hung higher in the tree, which also gives their read paths time; the ties that the
  repairs after placement give the macros' tied pins again (1,205, 8,700 um\ :sup:`2`) could be
  grouped once more after each repair; a smaller flop for the 2,016 delay-line flops of the FFT,
  or delay lines in memory, is the largest item and needs an RTL change.
- Correlation: the flow's extraction reads short local nets 2 to 5% heavier than sign-off's (runs/eco.rst,
  C4 and C5); an extraction that follows sign-off's would let the repairs stop earlier on the F-test
  and twiddle paths.

The clock tree of release 1.6
-----------------------------

Release 1.6 was first laid out with release 1.5's clock settings: a skew bound of 0.06 ns, a slew
aim of 0.09 ns, clusters of eight, and buf_4 to buf_16. Record run F13's own clock report then
failed on its final layout:

.. code-block:: text

   clk   registers           10841  1.640 / 1.753 / 1.855 ns  skew 0.215 ns
         earliest u_input.bank_data[0][11]$_DFF_P_/CLK
         latest   u_collar_avg_ram.a_dout_q[15]$_DFF_P_/CLK
   clock_report: FAIL  clk spread at the registers 0.215 ns at the slow corner, limit 0.180 ns

The spread was not a few outliers: 476 registers arrived before 1.70 ns and 1,234 after 1.80 ns.
The earliest leaves sat on the west edge at the end of a branch of nine buffers, and the latest
behind the MBIST collars' compare gates. The tree builder reported 101.7 ps of skew of its own with
120 ps kept back for routing, which filled the 60 ps bound (CTS-0911), so the bound no longer held
the tree, and the timing repairs of the later stages were free to change it. The same settings had
spread 0.131 ns on release 1.5's netlist (F12).

Each trial below started from F13's placement and ran the clock, route, ECO and final stages; the
spread is the clock report's at the slow corner without derates.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings changed
     - Builder's skew
     - Spread at the registers
     - Cell area (um\ :sup:`2`)
   * - F13
     - none (bound 0.06 ns, slew aim 0.09 ns)
     - 101.7 ps
     - 0.215 ns
     - 1,403,195
   * - T28
     - bound 0.04 ns
     - 101.7 ps (the same tree; stopped)
     - 
     - 
   * - T27
     - slew aim 0.08 ns
     - 77.0 ps
     - 0.278 ns after routing (stopped)
     - 
   * - T31
     - slew aim 0.08 ns, clusters of 6
     - 74.3 ps
     - 0.216 ns after routing (stopped)
     - 
   * - T30
     - slew aim 0.07 ns
     - 59.7 ps
     - 0.134 ns
     - 1,413,528, over the goal of 1,409,600
   * - T32
     - bound 0
     - 103.1 ps
     - 0.164 ns
     - 1,402,762

A bound of 0 asks for no skew on purpose and leaves the tree to the later repairs as built (the
builder's help on ``-max_skew``). T32 kept the slew aim, the buffers and the clusters, and gave a
spread within the limit with less area than F13, so release 1.6 takes it. The builder's own skew
figure did not predict the routed spread in either direction. Each trial's run was stopped once its
result was clear, so only T30 and T32 reached the final stage.
