Closing record
==============

The timing and routing state of the release 1.2 layout, from run F5 (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit fde86b2, the layout of R8), whose sign-off
timing reports lie in ``build/signoff/sse/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. The
reports hold the five worst paths of each path group; the tables take the worst of them over the
groups. Slacks are in ns, with 5% OCV, 0.22 ns setup uncertainty and 50 ps hold uncertainty. The
first record run, F4, missed hold by 0.015 ns on one scan hop; commit 1075008 repairs it with a
second hold round on the routed wires (run R8), and F5 rebuilt that layout.

Setup
-----

.. list-table:: Five worst setup paths, ``func``, slow corner (1.08 V, 125 C), run F5
   :header-rows: 1
   :widths: 28 34 8 30

   * - Startpoint
     - Endpoint
     - Slack
     - What limits it
   * - ``u_eig_ram_0_1.u_macro``
     - ``u_eigen.rd_data_re[21]``
     - +0.145
     - The eigencoefficient memory's read: its clock-to-output and the wire from the upper centre row
       to the read register. The area recovery gave the logic paths back down to its margin, so the
       memory reads are now the worst paths.
   * - ``u_eig_ram_0_1.u_macro``
     - ``u_eigen.rd_data_re[31]``
     - +0.166
     - As above.
   * - ``u_eig_ram_0_2.u_macro``
     - ``u_eigen.rd_data_re[46]``
     - +0.169
     - As above, the next macro of the row.
   * - ``u_eig_ram_0_2.u_macro``
     - ``u_eigen.rd_data_im[43]``
     - +0.175
     - As above.
   * - ``u_eig_ram_0_2.u_macro``
     - ``u_eigen.rd_data_re[44]``
     - +0.187
     - As above.

The F-test's complex product and the loop's numerator update, the worst paths of 1.1 at +0.244 and
+0.252 ns, lie above +0.15 ns after the recovery gave their spare slack back as smaller cells.

Hold
----

.. list-table:: Worst hold paths, fast corner (1.32 V, -40 C), every mode alike, run F5
   :header-rows: 1
   :widths: 30 34 8 28

   * - Startpoint
     - Endpoint
     - Slack
     - What limits it
   * - ``u_loop.g_lane[0].spectrum_line[6][13]``
     - ``u_collar_eig_ram_0_2.addr_q[1]`` (scan input)
     - +0.065
     - A scan hop with no logic from a gated lane register to a collar register on the free-running
       tree. In F4 it read -0.015 ns, after the reroute of some 7,600 nets by the area recovery; the
       second hold round on routed wires (commit 1075008) brought it to its margin.
   * - ``u_tap.u_ack_sync.meta``
     - ``u_tap.u_ack_sync.q``
     - +0.067
     - A synchronizer's two flops joined directly on the ``tck`` tree.
   * - ``apb_pwrite``
     - ``u_apb.hold_write``
     - +0.071
     - The APB input's hold budget of 0 ns against the ``pclk`` tree.
   * - ``u_tap.u_status_sync.meta[0]``
     - ``u_tap.u_status_sync.q[0]``
     - +0.071
     - As the second.
   * - ``u_tap.u_status_sync.meta[1]``
     - ``u_tap.u_status_sync.q[1]``
     - +0.072
     - As the second.

Global routing
--------------

From the global route stage of the same build (``build/sse/grt/grt.log``; F4 and F5 read alike):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          225371         88796           39.40%             0 / 10 / 1940
   Metal3          444820        148977           33.49%             1 /  0 /  3
   Metal4          541291        159854           29.53%             0 /  2 / 331
   Metal5          903564        234202           25.92%             0 /  0 /  0
   Total          2115046        631829           29.87%             1 / 12 / 2274
   Overflow: 2274 tracks on 1000 gcell edges, 0 edges short of tracks.
   Tightest area (2289.6, 979.2) (2318.4, 1008.0) um: 112% of what detailed routing can fill;
   0.1% of the die is above 100%.

The demand grew by 5.7% over 1.1 (597,955), with the clock gates' trees and the rail stacks' via
columns. The overflow is again demand above the adjusted capacity, mostly on Metal2, and no edge is
short of real tracks. The tightest spot moved to the east edge beside ``u_eig_ram_1_3``, where the
new rail stacks stand. Detailed routing ended with no violation, and the sign-off routing check found
no open net and no violation (F5, as in F4).

What to try next
----------------

- Area: the goal lies under the floor of the netlist with scan (runs/recovery.rst). A smaller
  flop for the 2,016 delay-line flops of the FFT, or delay lines in memory, is the only large item left.
- Useful skew on the eigencoefficient reads: the read registers' leaves can take a buffer each, as the
  memories' clock pins arrive up to 0.23 ns apart.
- Repair hold on extracted wires from the start of the ECO stage, as the second round now does, so
  that the recovery's reroute needs no extra round.
