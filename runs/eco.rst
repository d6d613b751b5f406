Post-route ECO stage
====================

The ECO stage (``make eco``, ``flow/eco.tcl``) reads the routed database, extracts the wires, and
times ``func`` and ``shift`` at the slow and fast corners. It repairs slew, capacitance, setup to
``ECO_SETUP_MARGIN`` and hold to ``HOLD_SLACK_MARGIN``, with the memories' extra hold uncertainty.
Cells that the repair leaves alone are locked while the new and resized cells are legalized, and only
the nets whose pins changed are routed again. The stage lists every change in
``build/sse/eco/changes.txt`` and counts them in ``summary.txt``. A run that changes nothing keeps the
routed files as they are and says so.

Run E1 is the stage on the layout of the earlier RTL (commit e36320b), with a setup margin of 0.2 ns.
It added 8 hold buffers and resized 8 cells, and routed 33 nets again with no router violation. The
flow then read setup +0.215 ns and hold +0.049 ns, but the sign-off command's slack check on that
layout (run T1, ``--only slack,electrical,clocks``) read setup +0.067 ns. Sign-off reads setup 0.15 to
0.17 ns lower than the flow's extraction (0.171 ns on R1 against F1), so the margin was raised to
0.35 ns. Run E2 repeated the stage with it on the same routed layout: 31 cells changed, and the flow
read +0.347 ns.

Run E3 is the stage on the layout of this RTL (commit 9ec6e70), which the sign-off runs judge.

.. code-block:: text

   ECO before: slow corner setup 0.314 ns, hold 0.237 ns
   ECO before: fast corner setup 2.784 ns, hold 0.045 ns
   ECO after: slow corner setup 0.351 ns, hold 0.237 ns
   ECO after: fast corner setup 2.784 ns, hold 0.052 ns
   ECO: 18 cells changed, 47 nets rerouted

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (R3)
     - After the ECO (E3)
   * - Setup slack, slow corner, flow's extraction
     - +0.314 ns
     - +0.351 ns
   * - Hold slack, fast corner, with the memories' 0.2 ns uncertainty
     - +0.045 ns
     - +0.052 ns
   * - Cells
     - 81,690
     - 81,695 (5 hold buffers added, 12 resized, 1 moved)
   * - Nets routed again, and untouched nets that the router moved
     - 
     - 47 and 5
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

The stage was also tried on a copy of an older routed layout in which 11 cells of the worst ``clk``
path were made the smallest size, a long-wire buffer was shrunk and a hold buffer was removed. It
took setup from -0.401 to +0.255 ns and hold from -0.031 to +0.051 ns with 23 changed cells, and
routed clean. Run again on its own output, the stage changed nothing and wrote files equal to its
input.

Not covered: the stage repairs only ``func`` and ``shift``, as the earlier stages do. The other modes
are judged by the sign-off slack check. Its list of untouched nets that the router moved compares
wire length, shape count and bounding box, and can miss a wire that moved within them.
