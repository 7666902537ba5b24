Dubhe-VMA design review
=======================

The architecture was reviewed against the requirements alone, before design
work, by working concrete cases through it. A second review of the same kind
followed, and a third covered the changes to the LMS and the field-sync
sequences after the RTL freeze. Each fault below has its failing case, its severity, the fix now in
the specification and the test or run that covers it. The last column says
what has actually been run; a test that is written but not yet passing is
marked so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A field-sync block has only decisions of magnitude 5, so S2 = 6,400,
       S4 = 160,000, S6 = 4,000,000 and D = S2 S6 - S4^2 = 0: a and c are 0/0.
       One decision at magnitude 1 among 255 at 5 gives D = 3.7e6 against
       about 6.5e9 for random data, so a and c overflow.
     - serious
     - A block with 64 D < S2 S6 sets ``fit_conditioned``, c = 0 and
       a = P1/S2. All quotients saturate. Its residuals use the same fit.
     - bench run ``case=fit`` (field sync, a block at +-5, a block at +-5 with
       one +-1), passing; RTL assertion that no unflagged division has D = 0,
       seen to fire when the flag was forced to 0 in a unit bench
   * - R2
     - With lane L holding taps 7L to 7L+6, computing taps 0 to 3 in one cycle
       puts four products on one multiplier, and taps 7, 14 and 21 need
       samples still held in the previous lane's segment.
     - serious
     - Cycle 0 of a slot computes taps 0, 7, 14 and 21 from the entry just
       shifted into each segment; the other six taps of each lane run in
       cycles 1 to 6 of the previous slot.
     - bench runs ``case=workload`` and ``case=echo`` (echoes at taps 1, 7, 14,
       21, 27 and the last feedback tap, 7-cycle spacing), passing
   * - R3
     - The delayed update of tap 27 with the error of symbol m in slot m+2
       needs sample m-27, which a 28-entry line has already dropped; the last
       feedback tap likewise.
     - serious
     - Segments are 9 entries deep: 30 samples and ``DFE_TAPS``\ +2 decisions.
     - bench run ``case=echo`` with every snapshot word compared with the
       model, passing at 84 taps; ``make taps`` (in CI) builds the bench at
       84, 126 and 140 taps, with echoes on the last feedback tap, passing,
       and failing at every size when the last tap is kept from adapting
   * - R4
     - Tap 1 of symbol n is visited 14 cycles after sample n-1 arrives while
       decision n-1 is registered at cycle 12, so one cycle is spare, not
       five. With lanes holding 7L to 7L+6 a feedback lane held tap 0 and
       tap 126 had none.
     - serious
     - The lane-slot offset and the single spare cycle are stated, at most one
       register stands between the decision register and lane 0's tap-1
       product, lane 0 is placed beside the slicer, and feedback lane L holds
       taps 7L+1 to 7L+7.
     - bench runs ``case=spacing`` at 7 to 20 cycles and ``case=spacing
       +gap=7`` against the same records, and ``case=echo``, passing
   * - R5
     - ``presetn`` falling between the core's request synchronizer and its
       capture edge clears the held address and data, and the core writes a
       wrong register. ``rst_n`` during the acknowledge clears the read data
       and the bridge completes with OKAY and wrong data. A short ``presetn``
       lets a stale acknowledge complete the next transfer.
     - serious
     - Held address, write data and read data have no reset. Only request,
       acknowledge and state bits are reset. A synchronized request
       completes. Each reset lasts at least 8 ``pclk`` cycles.
     - bench runs ``case=reset`` (two ``pclk`` phases),
       ``case=reset_other`` and ``case=bus_reset`` (``presetn`` in 0.5 ns
       steps across a write's request, with the pins changed at once),
       passing; ``make proofs`` (``write_data``) keeps the held write data
       against a copy that reloads it from the pins, passing
   * - R6
     - Reserved met4 tracks repeat every 3.68 um and the used macro met4 pins
       sit about 6.12 um apart, so at any x offset some pins of each macro
       lie on or within spacing of a reserved track.
     - serious
     - The floorplan script sets each macro's x from its LEF pin table to make
       these few, the reserved-track blockage leaves the macro pin shapes
       out, and each such pin is reached from met3 inside its own shape.
     - floorplan check in CI (lists the pins); a routed run with no pin-access
       failure (not yet run)
   * - R7
     - At ss a quadrant mux and three 18-bit carry-propagate additions take
       about 10.9 ns, and compressing 44 carry-save rows of lane totals in one
       cycle about 10.8 ns, against about 10.3 ns available.
     - serious
     - The CORDIC keeps x and y in carry-save form over 6 stages; lane totals
       are compressed during the two multiplier cycles, leaving a 4:2 merge
       and one carry-propagate add.
     - pipelined placement record: derotator stages -0.004 ns, outputs
       +0.39 / +1.68 ns, feedback and feedforward lane totals +0.69 and
       +1.07 ns, merge +0.72 ns, against a worst slack of -0.138 ns
   * - R8
     - From a north clock pin near the west end, a south-west register file
       lies about 3.5 mm away: 3.4 to 3.7 ns of insertion delay against 3.5.
     - serious
     - The clock pin sits over the gap between the block buffers near the
       centre, a root buffer beside it drives the wire to the tree's root at
       the centre of the band, and the register file is in the band; the
       longest path is about 2.6 mm.
     - clock-tree run with the project's insertion and skew script (not yet
       run on a routed design); the tree builder's report after the first
       tree reads 4.59 ns to the latest sink at ss, over the limit
   * - R9
     - Six products on two 2-stage multipliers take 4 cycles, not 3, and D
       must be normalized before the dividers start, so the fit record lands
       at cycle 23.
     - minor
     - The latency table and the solve schedule are corrected.
     - ``FIGURE fit_latency_cycles`` 23 in ``case=workload``, asserted
       constant in every run including ``case=fit``
   * - R10
     - The utilization figure leaves out taps, which the sign-off figure
       counts; the two differ by about one point.
     - minor
     - The definition is stated and both figures are reported.
     - floorplan check prints both (46.03% and 47.14% at the floorplan)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Complex LMS driven by the quadrature error shrinks a correct main tap:
       in 8-VSB the quadrature is the Hilbert transform of the data, with the
       power of the in-phase signal, and has no reference in the slicer's
       cycle. For a single tap, (w-1)^2 + w^2 is least at w = 1/2, so level 7
       settles at 3.5. A bench with zero quadrature cannot show it.
     - serious
     - Every tap adapts from the in-phase error alone; the quadrature error
       feeds only the phase sum. Feedback taps are therefore real.
     - stimulus with the quadrature formed by a Hilbert filter in every bench
       run; every snapshot word compared with the model, passing. That
       stimulus and the short runs did not show that the fix still leaves a
       correct equalizer drifting off its solution on a VSB transmitter's
       signal, nor the start phases from which it never converged; the LMS
       mend of the third review's changes covers both, and ``make
       vsb_input`` (single-sideband quadrature, start phases 0 to 330
       degrees, 720,000-symbol runs) passes on it
   * - S2
     - SRAM read data launch after the falling edge and were captured 6.25 ns
       later. With a typical access time only derated by 10%, a macro that is
       1.8 times slower at ss would pass timing and return wrong data.
     - serious
     - Each read port's clock is gated to one pulse per read, the data are
       captured one cycle later under a two-cycle path, and an assertion
       forbids reads in consecutive cycles. The SRAM access is derated by the
       cells' typical-to-slow ratio in the constraints.
     - wrapper assertion in every bench run, passing; at the first placement
       (ss, late derate 2.6 on the macros) the worst read path arrives at
       10.23 ns against 24.14 ns required, +13.91 ns
   * - S3
     - The 92 reserved field-sync symbols were treated as known, but the
       standard only suggests their sequence. A transmitter whose fill
       differs in 46 places in one block gives errors of 10 levels there and
       a gain of -0.36 for a perfect signal, and the wrong decisions enter
       the feedback line and the LMS update.
     - serious
     - Only the sequences that the standard fixes are substituted; the
       reserved symbols and the middle PN63 are sliced to the nearer of +5
       and -5.
     - ``case=fit`` with a random reserved fill, passing
   * - S4
     - A tap snapshot could be overwritten while software read it: a slot is
       rewritten 47.6 us after its boundary, while reading 154 words over APB
       takes about 34 us, so a late reader gets taps from two blocks.
     - serious
     - ``CONTROL.SNAP_HOLD`` locks the last completed slot, every snapshot
       then goes to the other slot, which the fit record names, and each slot
       has a complete bit and a block number.
     - ``case=apb`` (hold, complete bits read during drains, slot named by
       ``fit_slot``), passing

Third review
------------

The reviewer had the requirements and the specification after the change
(field-sync generators, feedforward rounding and leakage, the sign of the
feedback update taken after its shift, and the carrier search in its first
form, which counted four passing blocks once and then held).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The paragraph on the feedback datapath still added a carry for a
       negative decision whose shift drops nonzero bits, the old
       sign-before-shift arithmetic. With e = 1, d = -1, MU_DFE = 14 and
       v = 0 the equation gives 0 and the paragraph 1; over errors of -300
       to 300, 37.5% of updates differ and the mean step is +0.374 LSB.
     - serious
     - The paragraph now describes the equation: the gradient is added for a
       negative decision and inverted with a carry of 1 for a positive one.
       The RTL already did so.
     - every bench case compares each record and snapshot word of the RTL
       with the model, passing
   * - T2
     - The search tested only the angle of the block sums and, once set,
       held until a core reset. A constant input of 4 + 0j derotates to
       6 - 1j and set it at symbol 1,023; noise alone set it in 18 of 20
       runs (median about 0.4 million symbols). A signal that then arrives
       at an unfavourable phase adapts while the loop pulls in, the failure
       the search exists to prevent.
     - serious
     - A block passes only with ``A >= 2^14`` as well (about a quarter
       of the nominal pilot sum), and four successive blocks that disagree with
       the search state change it either way, so four failing blocks hold
       the taps again.
     - bench cases (RTL against the model, passing) and ``make vsb_input``,
       passing; no bench case sends a DC offset or noise alone before the
       signal
   * - T3
     - The text did not say whether the search counts blocks while
       ``CONTROL.NCO_LOOP`` is 0, nor in which cycle ``NCO_LOOP`` gates a
       slot, so a model and an RTL could differ after a toggle.
     - minor
     - The sums and the state run whatever ``NCO_LOOP`` says, and
       ``NCO_LOOP`` is taken with ``ADAPT`` in cycle 6 of the slot's symbol.
     - ``case=fit`` and ``case=saturation`` toggle ``NCO_LOOP`` with the
       RTL compared against the model, passing
   * - T4
     - The freeze record spoke of rounding both updates, while the feedback
       update keeps its floor shift and only takes the sign after it.
     - minor
     - The record names the two changes apart.
     - not a test matter

