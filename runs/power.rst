Power of the workload and of the MBIST load
===========================================

Release 1.1 clocks every one of its 10,769 registers in every ``clk``, ``pclk`` or ``tck`` cycle. Its
only clock gates are the compare gates of the 15 MBIST collars. Run P2 measures what that costs in
the sustained workload and in MBIST, by group of cells and by unit, and shows which registers are
clocked while they hold their data. Release 1.2 infers clock gates on the data-path registers, and
the drop check now prices both loads from simulation (scripts/checks/README.rst).

Run P2
------

Run P2 is the following command on the final netlist and layout of release 1.1 (run L3), on top of
commit 1932797. ``REL11`` stands for the folder that holds that build::

    make power-breakdown POWER_DEF=REL11/final/sse.def POWER_NETLIST=REL11/final/sse.v \
      SIM_SCANDEF=REL11/place/sse.scandef

On your own build, ``make power-breakdown`` alone runs it on the final netlist and layout, and
writes its tables and logs to ``build/sse/power``. It took 6 minutes 40 seconds.

``make power-sim``, its first part, runs the locked top-level testbench with ``+test=workload`` on the
routed netlist, in four states with the kit's cell models and without delays
(tests/netlist/README.rst, Workload activity). The netlist was simulated rather than the RTL because a
run takes only about two minutes. The first run plays the whole test and passes
(``FIGURE estimate_cycles 1536``, ``BENCH PASS``). It finds the steady window, from the first report
word taken to the last sample taken, in which every stage of the pipeline is busy. The second run
writes the activity of that window alone:

.. code-block:: text

   case workload: engine enabled at clk 17386
   case workload: 2560 reports checked, 2560 samples taken, SPECTRA 10, NOISE_FLOOR 03d62, clk 34782
   activity: first report at 138317.076 ns, last sample at 213909.516 ns
   PASS workload_run (114 s)
   PASS workload (110 s)
   saif_pins: 292141 cell pins and 427 of 427 ports take activity

The simulator writes one SAIF entry a net. ``saif_pins.py`` gives each net's state durations and
toggle count to every pin on the net, because the timer reads SAIF activity by pin. The timer then
computes power at the typical corner (1.2 V, 25 C) with the typical Liberty views, in one session:

* parasitics from the flow's own extraction of the DEF with the kit's rules (``RCX_RULES``), as the
  layout checks make it, not sign-off's SPEF;
* ideal clocks, as in the drop check;
* the MBIST load with the drop check's own activity and constraints (``scripts/checks/mbist_activity.tcl``
  and ``constraints/mbist.sdc``);
* the workload window and the whole workload run under ``constraints/func.sdc``, each with all
  292,568 pins annotated.

The MBIST total, 160.8 mW, equals the drop check's. The whole workload run gives 110.1 mW, within
0.6% of sign-off's 109.5 mW (runs F2 and F3), group by group:

.. list-table::
   :header-rows: 1

   * - Report group
     - Sign-off, whole run (mW)
     - P2, whole run (mW)
     - P2, window (mW)
   * - Clock
     - 22.6
     - 23.1
     - 23.1
   * - Sequential
     - 64.4
     - 65.1
     - 74.0
   * - Combinational
     - 10.6
     - 10.7
     - 22.1
   * - Macro
     - 11.3
     - 11.3
     - 25.8
   * - Total
     - 109.5
     - 110.1
     - 144.9

Sign-off averages the whole test, in which the engine stays off for the first 17,386 of 34,782
``clk`` cycles while the registers and tables are written over APB. The busy window draws a third
more.

Groups
------

``breakdown.py`` splits each load into five groups. The clock tree is every buffer, inverter and
clock gate on the nets from the clock ports to the register and memory clock pins, which is the
report's clock group. A register's clock pins are its power with every other pin keeping its duty
and losing its toggles, so that what remains is the clock pin's internal power. The register data
group is the rest of the registers' power. The sums are held to the report's groups within 0.2%.

.. list-table::
   :header-rows: 1

   * - Group
     - Workload window (mW)
     - MBIST load (mW)
   * - Clock tree
     - 23.1
     - 24.4
   * - Register clock pins
     - 50.6
     - 51.6
   * - Register data
     - 23.4
     - 3.4
   * - Logic
     - 22.1
     - 2.0
   * - Macros
     - 25.8
     - 79.4
   * - Total
     - 144.9
     - 160.8

Units
-----

Registers belong to the unit in their name. A clock tree cell belongs to a unit when every register
and memory below it is that unit's, and otherwise to the shared clock tree. A logic cell belongs to
the unit whose registers alone its output cone reaches. Port buffers, and logic whose cone reaches
several units or only ports, count with the top level. Logic that only feeds memory pins counts with
the memories. The collars count with ``u_mbist``, and the reset synchronizers with the top level.

For each register, the simulation counts the cycles of the window in which its output changed. The
last four columns give, over the window's 10,395 ``clk`` cycles, the share of cycles in which any
register of the unit changed, the mean share of one register, and the registers that changed in
under 1% of the cycles with their clock pins' power.

.. list-table:: Workload window
   :header-rows: 1

   * - Unit
     - Registers
     - Clock tree (mW)
     - Register clock pins (mW)
     - Register data (mW)
     - Logic (mW)
     - Total (mW)
     - Cycles with a change
     - One register
     - Registers under 1%
     - Their clock pins (mW)
   * - ``u_fft``
     - 3,326
     - 5.1
     - 15.8
     - 10.9
     - 7.1
     - 39.0
     - 100%
     - 31.2%
     - 29
     - 0.1
   * - ``u_loop``
     - 3,173
     - 3.9
     - 16.0
     - 7.6
     - 9.4
     - 37.0
     - 100%
     - 21.0%
     - 807
     - 4.7
   * - ``u_detect``
     - 887
     - 1.3
     - 4.6
     - 0.2
     - 0.2
     - 6.3
     - 48.0%
     - 2.0%
     - 674
     - 3.6
   * - ``u_apb``
     - 619
     - 0.6
     - 3.4
     - 0.1
     - 0.0
     - 4.1
     - 0%
     - 0%
     - 619
     - 3.4
   * - ``u_ftest``
     - 418
     - 0.4
     - 2.1
     - 0.3
     - 1.5
     - 4.4
     - 45.8%
     - 6.7%
     - 117
     - 0.7
   * - ``u_average``
     - 388
     - 0.4
     - 2.0
     - 0.2
     - 0.2
     - 2.7
     - 100%
     - 3.0%
     - 197
     - 1.1
   * - ``u_window``
     - 328
     - 0.2
     - 1.6
     - 0.6
     - 1.0
     - 3.4
     - 66.0%
     - 14.0%
     - 138
     - 0.8
   * - ``u_input``
     - 174
     - 0.1
     - 0.8
     - 0.3
     - 0.0
     - 1.2
     - 82.9%
     - 12.8%
     - 35
     - 0.2
   * - ``u_eigen``
     - 250
     - 0.0
     - 1.2
     - 0.3
     - 0.1
     - 1.6
     - 86.6%
     - 9.6%
     - 83
     - 0.4
   * - ``u_cap_stage1``, ``u_cap_stage2``
     - 258
     - 0.3
     - 1.2
     - 2.7
     - 0.1
     - 4.2
     - 100%
     - 50.0%
     - 0
     - 0.0
   * - ``u_mbist`` and collars
     - 888
     - 0.1
     - 1.8
     - 0.2
     - 0.0
     - 2.1
     - 0%
     - 0%
     - 888
     - 1.8
   * - ``u_tap``
     - 56
     - 0.0
     - 0.1
     - 0.0
     - 0.0
     - 0.1
     - 0%
     - 0%
     - 56
     - 0.1
   * - Top level and shared logic
     - 4
     - 0.0
     - 0.0
     - 0.0
     - 1.1
     - 1.1
     - 0%
     - 0%
     - 4
     - 0.0
   * - Memories, with 25.8 mW in the 15 macros
     -
     - 0.2
     - 
     - 
     - 1.4
     - 27.4
     -
     -
     -
     -
   * - Shared clock tree
     -
     - 10.3
     -
     -
     -
     - 10.3
     -
     -
     -
     -

.. list-table:: MBIST load
   :header-rows: 1

   * - Unit
     - Clock tree (mW)
     - Register clock pins (mW)
     - Register data (mW)
     - Logic (mW)
     - Total (mW)
   * - ``u_fft``
     - 5.1
     - 16.1
     - 0.2
     - 0.0
     - 21.4
   * - ``u_loop``
     - 3.9
     - 15.4
     - 0.1
     - 0.1
     - 19.5
   * - ``u_detect``
     - 1.3
     - 4.3
     - 0.0
     - 0.0
     - 5.6
   * - ``u_apb``
     - 0.6
     - 2.7
     - 0.0
     - 0.0
     - 3.3
   * - ``u_ftest``
     - 0.4
     - 2.0
     - 0.0
     - 0.0
     - 2.4
   * - ``u_average``
     - 0.4
     - 1.9
     - 0.0
     - 0.0
     - 2.3
   * - ``u_window``
     - 0.2
     - 1.6
     - 0.1
     - 0.0
     - 1.8
   * - ``u_input``
     - 0.1
     - 0.8
     - 0.0
     - 0.0
     - 1.0
   * - ``u_eigen``
     - 0.0
     - 1.2
     - 0.1
     - 0.0
     - 1.3
   * - ``u_cap_stage1``, ``u_cap_stage2``
     - 0.3
     - 1.2
     - 0.0
     - 0.0
     - 1.5
   * - ``u_mbist`` and collars
     - 1.4
     - 4.3
     - 2.8
     - 1.0
     - 9.5
   * - ``u_tap``
     - 0.0
     - 0.1
     - 0.0
     - 0.0
     - 0.1
   * - Top level and shared logic
     - 0.0
     - 0.0
     - 0.0
     - 0.1
     - 0.2
   * - Memories, with 79.4 mW in the 15 macros
     - 0.2
     -
     -
     - 0.8
     - 80.4
   * - Shared clock tree
     - 10.3
     -
     -
     -
     - 10.3

What the breakdown shows about gating
-------------------------------------

The clock costs more than the data. The register clock pins and the clock tree draw 73.7 mW of the
window's 144.9 mW, and 76.0 mW of the MBIST load, in which the data path holds still. Every register
pays about 4.7 uW at its clock pin whether its data changes or not.

Three units are clocked for nothing through the whole window: ``u_apb`` (619 registers), ``u_mbist``
with the collars (888) and ``u_tap`` (56). No register of theirs changes, and their clock pins draw
5.3 mW. ``u_detect`` changes in only 48% of the cycles, ``u_ftest`` in 46% and ``u_window`` in 66%.
``u_fft``, ``u_loop``, ``u_average`` and the capture stages change in every cycle as units, so one
enable a unit would not gate them, but ``u_loop`` holds 807 registers and ``u_average`` 197 that change
in under 1% of the cycles. Over the block, 3,647 registers change in under 1% of the window's cycles,
and their clock pins draw 16.9 mW. Gates on those registers would save that, less the gates' own
power. The shared clock tree (10.3 mW) keeps running above them.

In MBIST every data-path register is halted. Gates that stay closed through the march take their
registers' clock pins out of the MBIST load, which is 47.3 mW of clock pins outside ``u_mbist`` and
the collars.

The drop check on release 1.1
-----------------------------

``make mbist-sim`` on the 1.1 netlist passed and saw every collar's compare gate enabled in all
2,562 ``clk`` cycles of the march (``gates: 15 clock gates over 2562 march cycles, 0 closed
throughout``). Release 1.1 has no other gate, so the drop check needs no gate states there.
``make ir-mbist`` on the same layout, with the window's activity (``IR_ACTIVITY``), judges MBIST as
before and now prints the simulated workload in place of the flat 0.15 estimate:

.. code-block:: text

   15 clock gates: 15 open, 0 closed through the march (0 inferred)
   MBIST power 160.8 mW, of which the 15 memories 79.4 mW, 201.0 mW at 1.25 times
   VDD: worst drop 17.80 mV (1.48%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   VSS: worst drop 9.44 mV (0.79%) at 1.25 times the MBIST load, limit 24.0 mV (2% of 1.2 V): pass
   292568 pins take the activity of .../workload.saif, 100.0%
   Workload power 144.9 mW, 181.2 mW at 1.25 times
   VDD: workload drop 17.25 mV (1.44%) at 1.25 times its load, not judged
   VSS: workload drop 10.74 mV (0.89%) at 1.25 times its load, not judged
   Power: MBIST 160.8 mW, workload 144.9 mW
   VDD: MBIST is the heavier load on this layout, 17.80 mV against 17.25 mV for the workload
   VSS: the workload is the heavier load on this layout, 10.74 mV against 9.44 mV in MBIST
   ir_mbist: pass

.. list-table::
   :header-rows: 1

   * - Load at 1.25 times
     - Power (mW)
     - ``VDD`` worst drop
     - ``VSS`` worst drop
   * - MBIST
     - 201.0
     - 17.80 mV (1.48%), east-edge clock buffers
     - 9.44 mV (0.79%)
   * - Workload window
     - 181.2
     - 17.25 mV (1.44%), the same pin
     - 10.74 mV (0.89%), the ``smp_start`` port buffer on the west edge
   * - Flat 0.15 estimate, previous check
     - 234.4
     - 19.01 mV (1.58%)
     - 11.44 mV (0.95%)

MBIST stays the heavier load on ``VDD``, whose worst pin sits under the east-edge clock buffers that
both loads drive alike. On ``VSS`` the workload is heavier, at the port buffer of ``smp_start``, which
the testbench drives with noise whenever ``smp_valid`` is low. Both stay under the 24 mV limit. The
previous version of the check, run on the same layout, priced the workload at 187.5 mW with 0.15
toggles a cycle on every net, 29% above the simulated window.

Seen to fail
------------

* ``make ir-mbist IR_ACTIVITY=.../missing.saif`` stops before the layout is read:
  ``Error: ir_mbist.tcl, 8 no workload activity: '.../missing.saif' cannot be read``, exit 2.
* A test copy of the 1.1 layout with one added ``sg13g2_slgcp_1`` outside the collars
  (``u_detect.clock_gate_test``, enable ``u_apb.enable``, clocking all 887 ``u_detect`` registers)
  stops the check without its gate states: ``Error: ir_mbist.tcl, 97 no clock gate states from the
  MBIST netlist simulation``, exit 2.
* On the same copy, ``make mbist-sim`` passed and saw the added gate's enable low in all 2,562
  cycles of the march (``gates: 16 clock gates over 2562 march cycles, 1 closed throughout``). With
  that table the check closed the gate (``16 clock gates: 15 open, 1 closed``), and the MBIST load fell
  from 160.8 to 155.9 mW, the clock pins of the 887 registers, with ``VDD`` 17.40 mV.
* ``saif_pins.py`` with the 1.1 activity and the test copy's netlist stops on the added net:
  ``saif_pins: 1 nets of the netlist have no activity, such as u_detect.gated_clock_test``.
* ``breakdown.py`` with 112 clock buffers taken out of the window's table stops on the difference:
  ``clock tree adds up to 21.665 mW, the report gives 23.057 mW``.

Not covered
-----------

The simulation has no delays, so glitches are not counted, as in sign-off. Clocks are ideal, as in
the drop check, so the clock pins see no slew. The test copy's gate was added by hand and not routed;
the gates that synthesis infers for release 1.2 are judged when that layout is run. The window is
one workload case; other cases, and gaps in the samples, change the data activity but not the clock.
