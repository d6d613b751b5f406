Closing record
==============

The timing and routing state of the release 1.1 layout, from run F3 (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit f077643), whose sign-off timing reports lie in
``build/signoff/sse/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. The reports hold the five worst
paths of each path group; the tables take the worst of them over the groups. Slacks are in ns, with
5% OCV, 0.22 ns setup uncertainty and 50 ps hold uncertainty. The signal wiring is that of release
1.0, so F2 read the same paths with the same slacks.

Setup
-----

.. list-table:: Five worst setup paths, ``func``, slow corner (1.08 V, 125 C)
   :header-rows: 1
   :widths: 28 34 8 30

   * - Startpoint
     - Endpoint
     - Slack
     - What limits it
   * - ``u_loop.ft_re[26]``
     - ``u_ftest.s1_dot_im[23]``
     - +0.244
     - The F-test's complex product and sum in one cycle: 36 logic stages after the flop, 5.56 ns of
       data path, and a clock-to-output of 0.84 ns on the ``sdfrbpq_1`` that drives the product's
       fan-out. The capture flop's clock arrives 0.14 ns before the launch flop's.
   * - ``u_loop.ft_re[26]``
     - ``u_ftest.s1_dot_re[23]``
     - +0.245
     - As above, the real part.
   * - ``u_loop.g_spectrum[1].value[15]``
     - ``u_loop.entry_num[12]``
     - +0.252
     - The weighting loop's numerator update from one lane's S_k: 41 logic stages after the flop,
       and a clock-to-output of 1.03 ns on the ``sdfrbpq_2`` that drives the bit's fan-out.
   * - ``u_loop.ft_re[26]``
     - ``u_ftest.s1_dot_re[27]``
     - +0.271
     - As the first.
   * - ``u_loop.g_spectrum[1].value[15]``
     - ``u_loop.entry_num[11]``
     - +0.274
     - As the third.

.. list-table:: Worst setup paths, ``func`` fast corner and ``shift`` at both corners
   :header-rows: 1
   :widths: 14 26 26 8 26

   * - Mode, corner
     - Startpoint
     - Endpoint
     - Slack
     - What limits it
   * - ``func``, fast
     - ``cap_in_data[7]``
     - ``u_cap_stage1.out_data[7]``
     - +2.863
     - The capture bus's input budget (a third of the cycle for the top's wire); the next four are
       capture-bus ports too (+2.872 to +2.891).
   * - ``shift``, slow
     - ``u_tap.tdo`` (falling ``tck``)
     - ``tap_tdo``
     - +4.385
     - The flop launches on the falling ``tck`` edge, so the path has half the 50 ns period, less the
       south edge's output budget. Next: ``scan_lockup_7`` to ``u_apb.apb_prdata[17]`` (``pclk``, +18.189), and
       ``scan_en`` to ``u_eigen.rd_data_im[21]``, ``[23]`` and ``[16]`` (+19.087 to +19.099), the
       enable's buffer tree to the far flops within the 40 ns shift cycle.
   * - ``shift``, fast
     - ``u_tap.tdo`` (falling ``tck``)
     - ``tap_tdo``
     - +4.620
     - As at the slow corner. Next: ``scan_lockup_7`` to ``u_apb.apb_prdata[17]`` (+19.182),
       ``u_collar_thr_ram.addr_q[4]`` to ``scan_lockup_7`` (+19.590), ``scan_en`` to
       ``u_eigen.rd_data_im[21]`` and ``[23]`` (+21.921, +21.923).

Hold
----

.. list-table:: Worst hold paths, fast corner (1.32 V, -40 C), ``func`` and ``shift`` alike
   :header-rows: 1
   :widths: 30 34 8 28

   * - Startpoint
     - Endpoint
     - Slack
     - What limits it
   * - ``u_tap.u_status_sync.meta[0]``
     - ``u_tap.u_status_sync.q[0]``
     - +0.066
     - A synchronizer's two flops joined directly on the ``tck`` tree, the capture clock 24 ps
       later than the launch; the flow pads hold to its margin of 0.05 ns and no further.
   * - ``u_loop.g_lane[1].spectrum_line[0][6]``
     - ``u_loop.g_lane[1].u_lane.out_spectrum[5]``
     - +0.070
     - A register-to-register move inside a lane, whose capture flop's clock arrives 0.14 ns after
       the launch flop's.
   * - ``u_tap.u_clk_alive_sync.meta``
     - ``u_tap.u_clk_alive_sync.q``
     - +0.072
     - As the first.
   * - ``u_tap.u_status_sync.meta[1]``
     - ``u_tap.u_status_sync.q[1]``
     - +0.072
     - As the first.
   * - ``u_tap.u_ack_sync.meta``
     - ``u_tap.u_ack_sync.q``
     - +0.073
     - As the first.

At the slow corner the same five paths are the worst for hold in both modes, from +0.237 to +0.265.

Global routing
--------------

From the global route stage of the same build (``build/sse/grt/grt.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          228544         85551           37.43%             0 /  7 / 2336
   Metal3          444966        139240           31.29%             1 /  0 / 24
   Metal4          548165        154838           28.25%             0 /  2 / 509
   Metal5          906480        218326           24.09%             1 /  0 / 12
   Total          2128155        597955           28.10%             2 /  9 / 2881
   Overflow: 2881 tracks on 970 gcell edges, 0 edges short of tracks.
   Tightest area (1353.6, 1036.8) (1382.4, 1065.6) um: 108% of what detailed routing can fill;
   0.2% of the die is above 100%.

The overflow is demand above the capacity that the global-route adjustments leave (0.65 on Metal2,
0.5 on Metal3, 0.15 above); no edge is short of real tracks. Most of it is on Metal2, and the tightest
spot lies in the 40 um channel between ``u_eig_ram_0_1`` and ``u_eig_ram_0_2``, where the loop's nets
cross the upper macro row. Detailed routing ended with no violation, and the sign-off routing check
found no open net and no violation (F3).

What to try next for margin
---------------------------

- Correlate the flow with sign-off (runs/eco.rst, Setup correlation): read the extraction a corner
  with the capacitance scaled as sign-off scales it. The flow then repairs what sign-off sees, and
  the ECO stage's setup margin can fall from 0.35 ns to about 0.05 ns.
- Useful skew on the two worst path families. Their capture clocks arrive 0.13 to 0.14 ns before their
  launch clocks, inside the tree's 0.216 ns of skew; delaying the ``u_ftest`` and ``entry_num``
  leaves by a buffer each (``insert_buffer`` on their leaf nets before the repair) would give those
  paths about 0.1 ns, with the hold margins of the following stages to be checked.
- Relieve the launch flops: ``u_loop.ft_re`` and ``u_loop.g_spectrum[*].value`` drive wide
  fan-outs through 0.84 to 1.03 ns of clock-to-output; a larger flop or a buffered fan-out there is
  worth about 0.2 ns on each family.
- In the RTL, a register stage inside the F-test's complex product and inside the numerator update
  would take 2 to 3 ns off those paths, at the cost of one cycle of latency each and a new freeze
  record.
