Closing record
==============

The timing and routing state of the release 1.2 layout, from run F6 (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 941c653, the layout of R9), whose sign-off
timing reports lie in ``build/signoff/sse/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. The
reports hold the five worst paths of each path group; the tables take the worst of them over the
groups. Slacks are in ns, with 5% OCV, 0.22 ns setup uncertainty and 50 ps hold uncertainty. F5,
the layout of R8 before the fifth area attempt, had its worst setup paths on the eigencoefficient
memories' reads at +0.145 ns.

Setup
-----

.. list-table:: Five worst setup paths, ``func``, slow corner (1.08 V, 125 C), run F6
   :header-rows: 1
   :widths: 28 34 8 30

   * - Startpoint
     - Endpoint
     - Slack
     - What limits it
   * - ``u_ftest.g_half_rate.second``
     - ``u_ftest.s1_dot_re[30]``
     - +0.102
     - The F-test's complex product: 50 stages of a multiplier and adder on short local nets, from
       the half-rate phase register on the free-running tree (clock at 1.715 ns) to a register
       behind the F-test's gate (1.544 ns), so the capture comes 0.171 ns early. The highest layout
       effort sized these paths down to the ECO stage's margin, on which the flow reads them 0.056
       to 0.090 ns worse than sign-off (runs/eco.rst, Run C5).
   * - ``u_ftest.g_half_rate.second``
     - ``u_ftest.s1_dot_re[28]``
     - +0.112
     - As above.
   * - ``u_ftest.g_half_rate.second``
     - ``u_ftest.s1_dot_re[29]``
     - +0.112
     - As above.
   * - ``u_ftest.g_half_rate.second``
     - ``u_ftest.s1_dot_im[30]``
     - +0.114
     - As above, the imaginary part.
   * - ``u_ftest.g_half_rate.second``
     - ``u_ftest.s1_dot_im[27]``
     - +0.115
     - As above.

The eigencoefficient memories' reads, F5's worst paths, no longer reach the 20 worst endpoints.

Hold
----

.. list-table:: Worst hold paths, fast corner (1.32 V, -40 C), run F6
   :header-rows: 1
   :widths: 30 34 8 28

   * - Startpoint
     - Endpoint
     - Slack
     - What limits it
   * - ``scan_in[3]``
     - ``u_detect.queue[2][3]`` (scan input)
     - +0.064
     - ``shift`` only: the scan input's hold budget against the first flop of chain 3.
   * - ``smp_data[8]``
     - ``u_input.din_q[1][8]``
     - +0.069
     - Every mode: the sample input's hold budget of 0 ns against the ``clk`` tree.
   * - ``apb_pwdata[1]``
     - ``u_apb.hold_wdata[1]``
     - +0.070
     - The APB input's hold budget against the ``pclk`` tree.
   * - ``smp_data[9]``
     - ``u_input.din_q[1][9]``
     - +0.070
     - As the second.
   * - ``u_tap.u_clk_alive_sync.meta``
     - ``u_tap.u_clk_alive_sync.q``
     - +0.074
     - A synchronizer's two flops joined directly on the ``tck`` tree.

Global routing
--------------

From the global route stage of the same build (``build/sse/grt/grt.log``, the first route before
the repair; ``congestion_repaired.rpt`` after it lists 460 gcell edges over the adjusted capacity):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          225371         78724           34.93%             0 /  5 / 1001
   Metal3          444820        138258           31.08%             1 /  0 /  4
   Metal4          541291        144848           26.76%             0 /  2 / 132
   Metal5          903564        189526           20.98%             0 /  0 /  0
   Total          2115046        551356           26.07%             1 /  7 / 1137
   Overflow: 1137 tracks on 574 gcell edges, 0 edges short of tracks.
   Tightest area (1900.8, 820.8) (1929.6, 849.6) um: 106% of what detailed routing can fill;
   0.0% of the die is above 100%.

The demand fell by 12.7% from F5's (631,829) with 4,000 fewer cells and the ties in groups, and the
overflow halved (2,274 tracks on 1,000 edges in F5). It is demand above the adjusted capacity,
mostly on Metal2, and no edge is short of real tracks. The tightest spot lies in the logic band
between the two rows of eigencoefficient RAMs. Detailed routing ended with no violation, and the
sign-off routing check found no open net and no violation (F6).

What to try next
----------------

- Area: what is left over synthesis and scan is listed in runs/recovery.rst (A fifth attempt). The
  hold buffers at the memories' inputs (most of 18,962 um\ :sup:`2`) could go with the memories'
  clock pins hung higher in the tree, which also gives their read paths time; the ties that the
  repairs after placement give the macros' tied pins again (1,205, 8,700 um\ :sup:`2`) could be
  grouped once more after each repair; a smaller flop for the 2,016 delay-line flops of the FFT,
  or delay lines in memory, is the largest item and needs an RTL change.
- Correlation: the flow's extraction reads short local nets 2 to 5% heavier than sign-off's (runs/eco.rst,
  C4 and C5); an extraction that follows sign-off's would let the repairs stop earlier on the F-test
  and twiddle paths.
