Dubhe-VMA interface
===================

Ports
-----

All signed fields are two's complement. Every output is driven by a register
next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - edge
     - description
   * - ``clk``
     - 1
     - in
     -
     - north
     - core clock, 80 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - north
     - core reset, active low
   * - ``test_mode``
     - 1
     - in
     - static
     - north
     - reset synchronizer bypass
   * - ``scan_en``
     - 1
     - in
     - static
     - north
     - scan shift enable, clock-gate test enable
   * - ``scan_in``
     - 17
     - in
     -
     - north
     - scan chain inputs, 0 to 15 core, 16 APB
   * - ``scan_out``
     - 17
     - out
     -
     - north
     - scan chain outputs (0 in the RTL)
   * - ``in_valid``
     - 1
     - in
     - clk
     - west
     - symbol valid, at least 7 cycles apart
   * - ``in_i``, ``in_q``
     - 12
     - in
     - clk
     - west
     - symbol, signed, nominal 128 LSB per level
   * - ``sym_valid``
     - 1
     - out
     - clk
     - east
     - symbol record valid, 13 cycles after the symbol's ``in_valid``
   * - ``sym_soft``
     - 14
     - out
     - clk
     - east
     - soft symbol r, signed, 256 LSB per level, pilot removed
   * - ``sym_quad``
     - 12
     - out
     - clk
     - east
     - quadrature error ``e_q``, signed
   * - ``sym_error``
     - 12
     - out
     - clk
     - east
     - in-phase error ``e_i``, signed
   * - ``sym_level``
     - 4
     - out
     - clk
     - east
     - decision d, signed odd -7 to 7
   * - ``sym_known``
     - 1
     - out
     - clk
     - east
     - d is a known symbol
   * - ``sym_segment_sync``
     - 1
     - out
     - clk
     - east
     - symbol at segment position 0 to 3 while locked
   * - ``sym_field_sync``
     - 1
     - out
     - clk
     - east
     - symbol in a detected field-sync segment, from position 67
   * - ``sym_locked``
     - 1
     - out
     - clk
     - east
     - segment sync locked
   * - ``fit_valid``
     - 1
     - out
     - clk
     - east
     - fit record valid, 23 cycles after the block's last ``in_valid``
   * - ``fit_block``
     - 16
     - out
     - clk
     - east
     - block number k modulo 2^16
   * - ``fit_gain``
     - 16
     - out
     - clk
     - east
     - a, signed, LSB 2^-14
   * - ``fit_compression``
     - 16
     - out
     - clk
     - east
     - c, signed, LSB 2^-22
   * - ``fit_phase``
     - 16
     - out
     - clk
     - east
     - phi, signed, LSB 2^-15
   * - ``fit_conditioned``
     - 1
     - out
     - clk
     - east
     - the block was ill-conditioned
   * - ``fit_slot``
     - 1
     - out
     - clk
     - east
     - snapshot slot of the block's taps
   * - ``pclk``
     - 1
     - in
     -
     - south
     - APB clock, up to 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - async
     - south
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - 1
     - in
     - pclk
     - south
     - APB4
   * - ``paddr``
     - 14
     - in
     - pclk
     - south
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - 32
     - in
     - pclk
     - south
     - write data
   * - ``pstrb``
     - 4
     - in
     - pclk
     - south
     - byte strobes for register writes
   * - ``pprot``
     - 3
     - in
     - pclk
     - south
     - ignored
   * - ``prdata``
     - 32
     - out
     - pclk
     - south
     - read data, 0 on writes and errors
   * - ``pready``
     - 1
     - out
     - pclk
     - south
     - transfer complete
   * - ``pslverr``
     - 1
     - out
     - pclk
     - south
     - transfer error

Outputs hold their last value while their valid is low, and are 0 after
reset.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - contents
     - access
   * - 0x0000 to 0x0034
     - registers
     - see below
   * - 0x1000 to 0x1FFC
     - soft-symbol words 0 to 1023 (soft 0 then soft 1)
     - read
   * - 0x2000 to 0x2FFC
     - residual word w = ``{8'b0, res[3w+2], res[3w+1], res[3w]}``
     - read
   * - 0x3000 to 0x37FC
     - tap snapshot words, slot 0 then slot 1
     - read

A write to a memory window, and any access to an address not listed,
completes with PSLVERR and changes nothing. A write to a read-only register
completes with OKAY and changes nothing.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x00
     - ID
     - 31:0
     - RO
     - 0x564D4101
     - block identification
   * - 0x04
     - CONTROL
     - 0 ADAPT, 1 NCO_LOOP, 2 SNAP_HOLD
     - RW
     - 0x3
     - LMS enable, NCO loop enable, snapshot hold
   * - 0x08
     - MU
     - 3:0 MU_FFE, 11:8 MU_DFE
     - RW
     - 0x0E06
     - LMS step shifts
   * - 0x0C
     - NCO_GAIN
     - 3:0 NCO_KP, 11:8 NCO_KI
     - RW
     - 0x0302
     - loop gain shifts
   * - 0x10
     - CAPTURE
     - 0 START
     - W1, reads 0
     - 0
     - arm a capture window
   * - 0x14
     - STATUS
     - 0 SEG_LOCK, 1 CAPTURE_BUSY, 2 CAPTURE_DONE, 4 SNAP0_COMPLETE,
       5 SNAP1_COMPLETE, 6 SNAP_HELD_SLOT, 7 SNAP_LAST_SLOT
     - RO
     - 0
     - status
   * - 0x18
     - CAPTURE_BLOCK
     - 15:0
     - RO
     - 0
     - first block k0 of the last armed window
   * - 0x1C
     - SNAP_BLOCK0
     - 15:0
     - RO
     - 0
     - block number held in snapshot slot 0
   * - 0x20
     - SNAP_BLOCK1
     - 15:0
     - RO
     - 0
     - block number held in snapshot slot 1
   * - 0x24
     - NCO_FREQ
     - 23:0, sign-extended
     - RO
     - 0
     - NCO frequency word
   * - 0x28
     - PILOT
     - 19:0, sign-extended
     - RO
     - 81920
     - pilot estimate p
   * - 0x2C
     - SYMBOL_COUNT
     - 31:0
     - RO
     - 0
     - symbols since the core reset
   * - 0x30
     - DFE_TAPS
     - 7:0
     - RO
     - ``DFE_TAPS``
     - number of feedback taps
   * - 0x34
     - FIT_COUNT
     - 15:0
     - RO
     - 0
     - fit records sent since the core reset

Unused bits read 0 and ignore writes. Register writes honour ``pstrb`` byte
by byte. A write takes effect in the core in the cycle the core accepts the
request, and a read returns the value in that cycle.

Some registers follow the symbols. The table gives the cycle from which a read
sees the change, in the specification's numbering (cycle 0 is the arrival of
the symbol).

.. list-table::
   :header-rows: 1

   * - register
     - change
     - from cycle
   * - ``SYMBOL_COUNT``
     - counts the symbol
     - 2
   * - ``NCO_FREQ``
     - takes the update that follows the symbol
     - 3
   * - ``PILOT``
     - takes the symbol's update
     - 13
   * - ``STATUS.SEG_LOCK``
     - takes the locked flag of the symbol's record
     - 13
   * - ``FIT_COUNT``
     - counts the fit record of a block, one cycle before the record appears
     - 22 of the block's last symbol

``SNAP_LAST_SLOT`` changes in the cycle after a drain ends. While the hold is
clear, ``SNAP_HELD_SLOT`` takes its value one cycle later, so a read in the
cycle of the change sees the two differ. A hold written before
``SNAP_LAST_SLOT`` changes holds the slot completed before, and one written in
the cycle of the change or later holds the new slot. While the hold is set,
``SNAP_HELD_SLOT`` does not change. ``SNAP_BLOCK0`` and ``SNAP_BLOCK1`` load
when a drain into the slot starts, together with the clearing of its complete
bit.

Loop gains. ``NCO_GAIN`` resets to KP 2, KI 3, which acquires the carrier
(the lock time is given in Dubhe-VMA specification, The NCO). After that,
software can narrow the loop by writing 0x0504 (KP 4, KI 5). The phase error
of the derotated symbols then measures as follows, for a 2 kHz carrier offset
at an SNR of 35 dB on a clean channel, over 26,000 symbols at the reset gains
and 40,000 symbols after the change (Dubhe-VMA specification, Loop jitter and
static phase error, which gives the full conditions and the bounds):

.. list-table::
   :header-rows: 1

   * - NCO_GAIN
     - jitter (degrees rms)
     - static error (degrees)
   * - 0x0302 (reset)
     - 3.48
     - -2.27
   * - 0x0504
     - 0.96
     - +2.77

A larger KI adds to the static error, because the integral term rounds
down (+6.32 degrees at 0x0604).

Adaptation. After a core reset the taps keep their reset values until the
carrier loop has held the pilot on the in-phase axis for four blocks in a
row (Dubhe-VMA specification, LMS, carrier search). Four blocks in a row
without it, as when the signal goes, hold the taps again until the pilot is
back for four blocks. The first update after a reset is in the slot of
symbol 1,028 + ``DFE_TAPS``/7 at the earliest (1,040 at 84 feedback taps),
since the snapshot drain of the fourth block holds adaptation too. With
``CONTROL.NCO_LOOP`` clear the taps adapt whenever ``CONTROL.ADAPT`` is set.

Restart. With ``CONTROL.ADAPT`` and ``CONTROL.NCO_LOOP`` set, the equalizer
starts again as after a reset when the four blocks without the pilot end
while the taps adapt, or after 32 blocks in a row in which the taps adapted
and ``sym_locked`` was low at the block's end (Dubhe-VMA specification, LMS,
Restart): every tap returns to its reset value, PILOT to 81,920, and the
taps hold until the pilot has been back for four blocks. The snapshots of
the blocks after the restart show the reset taps until the taps adapt again. The equalizer thus recovers from a
step of the carrier phase or a loss of the signal as it converges from reset;
an input on which the segment sync does not lock within 32 blocks of
adaptation, such as data without segment sync, restarts it every 36 blocks
and is not equalized.

Transfers
---------

``pready`` and ``pslverr`` are one-cycle pulses at the end of a transfer.
``prdata`` loads at every completion (0 on writes and errors) and then holds.

The length of a transfer, counted in ``pclk`` cycles from its setup phase to
the cycle of ``pready`` inclusive, comes from the input registers, two
synchronizer crossings, the core's access and, for a memory read, the
two-cycle SRAM read:

.. list-table::
   :header-rows: 1

   * - transfer
     - ``pclk`` at 50 MHz
     - ``pclk`` below 50 MHz
   * - register access, or an access that the address map answers with
       PSLVERR
     - 7 to 10 cycles
     - 6 to 10 cycles
   * - read of a soft, residual or snapshot word
     - 11 to 14 cycles
     - 6 to 14 cycles
   * - any access that starts while the core is in reset
     - 3 cycles
     - 3 cycles
   * - register access whose setup phase is in the first ``pclk`` cycle
       after ``presetn`` ends
     - 10 to 11 cycles
     - 9 to 11 cycles
   * - read of a soft, residual or snapshot word whose setup phase is in
       that cycle
     - 14 to 15 cycles
     - 11 to 15 cycles

The longer figures in each range occur when a transfer starts before the
bridge has seen the acknowledge of the one before it fall. An access in the
first ``pclk`` cycle after ``presetn`` ends is held until the bridge has seen
the acknowledge low (Requests that meet), which gives the last two rows; from
the second cycle on, the first two rows hold. The figures of the last two rows
come from an RTL simulation of such reads at ``pclk`` periods of 20, 20.2,
21, 25 and 40 ns, each at 42 phases against ``clk`` (run record "The
equalizer restart and the ninth start").

Capture arming. The arm takes effect in the cycle after the core accepts the
write of ``CAPTURE.START`` (strobe 0 set). ``CAPTURE_BLOCK`` then loads with
``k0``, the number of the first block that starts after that cycle. A block
starts in cycle 12 after the arrival of its first symbol, so an arm before
symbol 0 gives ``k0`` = 0. An arm while a capture is busy changes nothing. The
window's residuals are written during the block after ``k0+11``, and
``CAPTURE_DONE`` sets 516 cycles after the first cycle of the fit record of
block ``k0+11``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB read of a soft, residual or snapshot word in the cycle it is written
     - either the old or the new word; the order is free
   * - APB read of a snapshot slot whose drain is running
     - words already drained are new, the others old; the complete bit of the
       slot is clear until the drain ends
   * - setting ``SNAP_HOLD`` while a drain runs
     - the running drain completes; the held slot is the one completed before
       that drain
   * - a transfer meeting ``rst_n`` (core reset)
     - completes with PSLVERR, or with OKAY and its data when ``rst_n``
       asserts in the cycle of ``pready`` or in one of the 3 ``pclk`` cycles
       before it. The core's registers take their reset values.
   * - a write meeting ``presetn``
     - the bridge does not complete it. It has no effect when ``presetn``
       asserts before its first access cycle ends. It takes effect in the
       core when ``presetn`` asserts at least 3 ``pclk`` cycles after its
       setup phase starts, at least 8 after the ``pready`` of the transfer
       before it and at least 8 after the end of the last ``presetn``. Between
       these, either outcome can occur.
   * - an access in the first ``pclk`` cycle after ``presetn`` ends
     - held until the bridge has seen the acknowledge low, then served
   * - an access whose setup phase is in the ``pclk`` cycle in which
       ``rst_n`` rises or in one of the 2 cycles after it
     - may complete with PSLVERR, since the bridge still sees the core in reset
