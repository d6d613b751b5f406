vantaa-sse interface
====================

This document gives everything that is seen at the block's ports: the signals, the APB register map
and table windows, the report word, the TAP, and what each reset does. The function behind them is
specified in the implementation plan (vantaa-sse implementation plan).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - west
     - data-path clock, 150 MHz from release 1.5 (137.5 MHz in release 1.4)
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - ``clk`` domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - west
     - sample offered
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - west
     - sample accepted when high with ``smp_valid``
   * - ``smp_start``
     - in
     - 1
     - ``clk``
     - west
     - first sample of a front-end block
   * - ``smp_data``
     - in
     - 24
     - ``clk``
     - west
     - I in bits 23:12, Q in bits 11:0, two's complement
   * - ``cap_in_valid``, ``cap_in_data``
     - in
     - 1, 128
     - ``clk``
     - west
     - capture bus from the front end
   * - ``cap_out_valid``, ``cap_out_data``
     - out
     - 1, 128
     - ``clk``
     - east
     - capture bus to the host interface, two cycles after ``cap_in_*``
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - east
     - report word offered
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - east
     - report word taken when high with ``rpt_valid``
   * - ``rpt_data``
     - out
     - 32
     - ``clk``
     - east
     - report word
   * - ``pclk``
     - in
     - 1
     - 
     - north
     - APB clock, 50 MHz
   * - ``preset_n``
     - in
     - 1
     - async
     - north
     - ``pclk`` domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - north
     - transfer end and error
   * - ``tck``
     - in
     - 1
     - 
     - south
     - TAP clock, up to 20 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - south
     - TAP reset, active low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - ``tck``
     - south
     - TAP mode select and data in
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``
     - south
     - TAP data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - 
     - south
     - scan test mode; bypasses the reset synchronizers, so that the ``clk`` and ``pclk`` domains
       leave reset at once when ``rst_n`` and ``preset_n`` rise
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk`` (shift)
     - south
     - scan chain ends; ``scan_out`` is 0 until the chains are stitched

Sample stream
-------------

A sample is transferred in each ``clk`` cycle in which ``smp_valid`` and ``smp_ready`` are both high.
``smp_ready`` does not depend on ``smp_valid``. It is low while the ``clk`` domain is in reset, while the
engine is disabled or in MBIST, and while no input bank is free. Block alignment follows ``smp_start``
as the implementation plan's Sample intake section states: after a reset, an enable or MBIST the
engine discards samples until one with ``smp_start``, and a ``smp_start`` in mid-block restarts the
block. Gaps in the stream are allowed anywhere.

Report stream
-------------

A report word is transferred in each ``clk`` cycle in which ``rpt_valid`` and ``rpt_ready`` are both high.
Once ``rpt_valid`` is high, it and ``rpt_data`` hold until the word is taken, even when the engine is
disabled or MBIST starts. ``rpt_valid`` is low while the ``clk`` domain is in reset. ``rpt_ready`` may stay
low for any time; the engine stalls and drops nothing.

.. list-table:: Report word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31
     - ``DET``
     - the averaged bin exceeds its threshold times the noise floor
   * - 30
     - ``LINE``
     - the F-test flagged a line in some block of the average
   * - 29:24
     - ``SEQ``
     - averaged-spectrum number since the engine was enabled, modulo 64 (the first is 0)
   * - 23:16
     - ``BIN``
     - bin index f, 0 to 255 (f from 128 up are the negative frequencies)
   * - 15
     - 
     - 0
   * - 14:10
     - ``EXP``
     - exponent E of the averaged power
   * - 9:0
     - ``MANT``
     - mantissa M of the averaged power; value M x 2^(E-9), zero when all zero

Reports of one spectrum leave in bin order. The detector queues a report for every bin when
``CTRL.REPORT_ALL`` is 1. Otherwise it queues one for each bin that is detected or flagged as a line,
or, with ``CTRL.DET_ONLY`` set, only for each detected bin. The word's fields are the same in every
case, and ``LINE`` still shows the F-test's flag of a detected bin.

Capture bus
-----------

``cap_out_valid`` and ``cap_out_data`` equal ``cap_in_valid`` and ``cap_in_data`` exactly two ``clk``
cycles earlier. The bus has no back-pressure. ``cap_out_valid`` is 0 while ``rst_n`` is low; the data
bits are not reset. ``cap_in_valid`` at the first two rising ``clk`` edges after ``rst_n`` rises is ignored
(outside ``scan_mode``).

APB
---

The slave follows AMBA APB with wait states and errors. Every access crosses into the ``clk`` domain and
back. After an idle bus, ``apb_pready`` rises at most 3 ``clk`` and 3 ``pclk`` cycles after the setup
phase ends for a register access or a write of a ``TAPER`` low word, and at most 7 ``clk`` and 3
``pclk`` cycles for any other table access. An access that starts as soon as the previous one ends can
wait up to 3 ``clk`` cycles and 1 ``pclk`` cycle more, while the previous handshake returns to idle.
An access whose setup phase starts on the first ``pclk`` edge after ``preset_n`` rises can wait 1
``pclk`` cycle more, while the APB interface leaves reset. With ``clk`` slower than twice ``pclk``, an
access that starts on the first or second edge can also wait up to 1 ``clk`` cycle more, while the
``clk`` side's copy of ``preset_n`` rises. With ``clk`` at 150 MHz this gives at most 3 wait states
for a register and 5 for a table access after an idle bus, and 4 and 6 behind a previous access or
on that first edge.

APB accesses need ``clk`` at least 1.5 times as fast as ``pclk`` (75 MHz with ``pclk`` at 50 MHz). With
a slower ``clk``, an access made just after ``rst_n`` rises can raise its request before the ``clk`` side
has seen it low, and it is then never answered.

An access completes with ``apb_pslverr`` high, no effect and read data 0 when:

* the ``pclk`` copy of ``rst_n`` is low (the ``clk`` domain is in reset, from two ``pclk`` cycles after
  ``rst_n`` falls), without a wait state;
* the address is not in the map below;
* it is a write to a read-only register;
* it is a table access while ``CTRL.ENABLE`` is 1, the engine has not yet stopped, or MBIST runs;
* it is a write of ``CTRL.ENABLE`` = 1 while ``STATUS.TABLES_INVALID`` is 1 (the rest of ``CTRL`` is
  still written).

Registers
~~~~~~~~~

Internal floats are packed as the implementation plan's Internal floating point section states:
exponent in bits 18:11, mantissa in bits 10:0. Programmed constants must be valid internal floats (m
from 1,024 to 2,047, or all bits 0), and other values give undefined results. Bits not listed read 0
and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5353_0101
     - block identifier: bits 31:8 read 0x53_5301, and bits 7:0 are the revision, 0x01 from
       release 1.4 (``CTRL.DET_ONLY``), 0x00 before
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``, bit 1 ``REPORT_ALL``, bit 2 ``DET_ONLY``, bits 6:4 ``AVG_LOG2``
   * - 0x008
     - ``STATUS``
     - RO
     - 0xA
     - bit 0 ``RUNNING``, bit 1 ``TABLES_INVALID``, bit 2 ``MBIST_BUSY``, bit 3 ``STOPPED``
   * - 0x00C
     - ``NF_INIT``
     - RW
     - 0
     - noise floor at enable (internal float)
   * - 0x010 to 0x01C
     - ``LAMBDA0`` to ``LAMBDA3``
     - RW
     - 0
     - lambda_k (internal float)
   * - 0x020 to 0x02C
     - ``SQRT_LAMBDA0`` to ``SQRT_LAMBDA3``
     - RW
     - 0
     - sqrt(lambda_k) (internal float)
   * - 0x030 to 0x03C
     - ``BETA0`` to ``BETA3``
     - RW
     - 0
     - beta_k = (1 - lambda_k) E_h (internal float)
   * - 0x040 to 0x04C
     - ``FT_U0`` to ``FT_U3``
     - RW
     - 0
     - taper DC value U_k, bits 15:0, two's complement
   * - 0x050
     - ``FT_LEFT``
     - RW
     - 0
     - f_left of the F-test (internal float)
   * - 0x054
     - ``FT_RIGHT``
     - RW
     - 0
     - f_right of the F-test (internal float)
   * - 0x058
     - ``NOISE_FLOOR``
     - RO
     - 0
     - current noise floor NF (internal float), held while the engine is disabled, also after MBIST,
       until the next enable or ``rst_n``
   * - 0x05C
     - ``SPECTRA``
     - RO
     - 0
     - averaged spectra judged since the engine was enabled, 16 bits, held like ``NOISE_FLOOR``
   * - 0x400 to 0x7FC
     - ``THR[0..255]``
     - RW
     - 
     - threshold table, word f = ``u_thr_ram`` entry f, bits 15:0
   * - 0x800 to 0xFFC
     - ``TAPER[0..255]``
     - RW
     - 
     - taper table, two words an entry: address 0x800 + 8 n holds bits 31:0 of entry n and
       0x804 + 8 n bits 63:32

``RUNNING`` equals ``ENABLE``, because an MBIST start clears ``ENABLE``. ``STOPPED`` is 1 when the data
path holds no work and the engine is disabled; it rises 8 ``clk`` cycles after a flush or after
``rst_n``, so ``STATUS`` reads 0x2 for those cycles and 0xA after them. ``TABLES_INVALID`` is set by ``rst_n`` and by an MBIST
start, held set while MBIST runs, and cleared once both entry 255 of ``THR`` and entry 255 of ``TAPER``
(its high word) have been written after the run. No table write made before the march counts, not even
one served after the start (see Shared resources), because the march overwrites it. Tables are
therefore loaded in order, ending at entry 255.

A write to the low word of a ``TAPER`` entry is held in a staging register, and the write of the high
word writes the whole 64-bit entry. Reads of either word read the RAM. ``rst_n`` clears the staging
register to 0, and ``preset_n`` leaves it.

Changing ``LAMBDA``, ``SQRT_LAMBDA``, ``BETA`` or ``FT_*`` while ``ENABLE`` is 1 takes effect at once and
may give one spectrum of mixed settings. ``NF_INIT`` is read only when ``ENABLE`` is set from 0 to 1.
``AVG_LOG2`` is taken once a block, at the block's first bin, so a write while ``ENABLE`` is 1 applies
from the next block. At most one spectrum then mixes the old and the new length, and every averaged
value is built from blocks of the current average. Program these registers while the engine is
disabled. Setting ``ENABLE`` from 0 to 1 restarts the block count, the sequence number and the noise
floor, and a write that keeps it at 1 restarts nothing.

``REPORT_ALL`` and ``DET_ONLY`` select which bins are reported (see Report stream). A write of either
bit takes effect in the ``clk`` cycle after the write is served, before ``apb_pready`` rises. Every bin
judged after the access completes follows the new value, and a bin judged while the access is in
flight may follow either value. They can be changed while the engine runs, and a spectrum judged
across the change then holds reports under both settings. Neither bit changes the noise floor,
``SEQ``, ``SPECTRA`` or the report queue's flow control. Like the rest of ``CTRL``, ``DET_ONLY`` is
cleared by ``rst_n`` alone, not by ``preset_n``.

Shared resources
~~~~~~~~~~~~~~~~

* APB table access and the data path never meet on ``u_taper_ram`` or ``u_thr_ram``: a table access is
  refused with ``apb_pslverr`` unless the engine is disabled and stopped and MBIST is idle.
* An MBIST start while the engine runs flushes the data path, as a disable does; samples are not
  accepted from the next cycle on, and a report word already offered stays until taken.
* A table access that the ``clk`` side takes no later than the cycle in which ``MBIST_BUSY`` rises is
  served on the RAM without ``apb_pslverr``, and the sequencer waits for it. A table access taken later
  ends with ``apb_pslverr``. Register accesses are unaffected.
* Back-pressure on the report stream stalls the loop at a group boundary; samples keep being accepted
  until both input banks are full.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0101.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x15E5_0001 (selected after reset)
   * - ``MBIST_CTRL``
     - 1000
     - 1 bit, ``START``; captures the current value
   * - ``MBIST_STATUS``
     - 1001
     - 17 bits, read only: bit 0 ``DONE``, bits 15:1 ``FAIL`` (one a macro), bit 16 ``BUSY``
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

The manufacturer field of ``IDCODE`` (bits 11:1) is 0, because no JEP106 code is assigned to the block,
which departs from IEEE 1149.1.

Data registers shift toward ``tap_tdo``: ``tap_tdi`` enters at the most significant bit, and bit 0 leaves first.

``tap_tdo`` is 0 outside the Shift-IR and Shift-DR states, because the block has no output enable.

MBIST starts when ``START`` is updated from 0 to 1 while the ``clk`` domain is out of reset. ``START`` is
updated on the rising ``tck`` edge that leaves Update-DR. ``MBIST_BUSY`` reads 1 at most one ``tck``
cycle and 3 ``clk`` cycles after that edge, and ``smp_ready`` falls one ``clk`` cycle later. MBIST is in
progress from the first cycle in which ``MBIST_BUSY`` reads 1. A ``trst_n`` before it may cancel the
start, and then no run takes place. A start request that arrives while MBIST runs is acknowledged and
ignored. A start clears ``CTRL.ENABLE``. ``START`` is cleared by ``trst_n``, and a reset through TMS
leaves ``START`` as it is. A new run needs ``START`` written 0 and then 1 again. ``DONE`` and ``FAIL`` hold
their last result until the next start or ``rst_n``. ``DONE`` rises about five ``tck`` cycles after the
run ends. After a start or ``rst_n``, ``MBIST_STATUS`` reads either the last result whole (``DONE`` 1
with its ``FAIL`` bits) or ``DONE`` 0, and never ``DONE`` with fail bits removed. ``DONE`` falls within
two ``tck`` cycles. The ``FAIL`` bits are ordered by the macro index:

.. list-table::
   :header-rows: 1

   * - ``FAIL`` bit
     - Macro
   * - 1, 2
     - ``u_in_ram0``, ``u_in_ram1``
   * - 3
     - ``u_taper_ram``
   * - 4, 5
     - ``u_fft_dl0``, ``u_fft_dl1``
   * - 6 to 13
     - ``u_eig_ram_B_T`` at bit 6 + 4 B + T
   * - 14
     - ``u_avg_ram``
   * - 15
     - ``u_thr_ram``

A run takes at most 2,600 ``clk`` cycles from the synchronized start. The march ends with a read of
zeros, so afterwards every word of every macro holds 0, and the tables read 0 until they are
reloaded.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
   * - ``rst_n``
     - the data path, register file (``CTRL.ENABLE`` = 0, ``TABLES_INVALID`` = 1), MBIST sequencer and
       results, capture-bus valid, report stream (``rpt_valid`` = 0), the ``clk`` side of every handshake
     - the APB interface, the TAP, SRAM contents
   * - ``preset_n``
     - the APB interface; an access in progress ends without ``apb_pready``
     - every ``clk`` register; a table or register write already passed to ``clk`` either completes whole
       or never starts
   * - ``trst_n``
     - the TAP controller, instruction (``IDCODE``) and ``START``
     - MBIST in progress (from the first cycle in which ``MBIST_BUSY`` reads 1) runs to its end; its
       result stays readable

An access in the first cycle after a reset ends is served normally, except that after ``preset_n`` it
can wait longer (see APB), and the ``pclk`` side answers ``apb_pslverr`` until its copy of ``rst_n`` is
high, four ``pclk`` cycles after ``rst_n`` rises.
