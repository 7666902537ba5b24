Dubhe-VMA specification
=======================

Dubhe-VMA measures the modulation quality of an 8-VSB transmitter. It takes
complex symbols from the timing-recovery block on its west edge, removes the
residual carrier with a pilot-locked NCO and a CORDIC derotator, equalizes
the transmitter's filter response and short echoes with an LMS-adapted
decision-feedback equalizer, slices the symbols to the eight levels and splits
the in-phase error of each 256-symbol block into linear gain, third-order
compression and phase. Symbol and fit records leave on the east edge. Soft
symbols, residuals and tap snapshots are captured in SRAM and read over APB4.

The block is one level, ``dubhe_vma``, on sky130hd with eight OpenRAM 1RW+1R
macros. The core clock ``clk`` runs at 80 MHz (12.5 ns) at ss, 1.60 V, 100 C,
and the APB clock ``pclk`` at up to 50 MHz, asynchronous to it.

This document is the reference for the RTL, the reference model and the
testbench. Every arithmetic step is defined exactly, so that the model and
the RTL agree bit for bit. The ports and registers are specified in the
interface document (doc/interface.rst).

Conventions
-----------

* ``sat_N(v)`` clamps the integer ``v`` to the signed N-bit range
  [-2^(N-1), 2^(N-1)-1].
* ``v >>> k`` is an arithmetic right shift (floor division by 2^k).
* ``trunc(a / b)`` is integer division rounded toward zero.
* Symbols are numbered n = 0, 1, 2, ... from the end of the core reset, in
  arrival order. Block k holds symbols 256k to 256k+255. A block boundary
  follows the last symbol of a block.
* Cycle numbers count core cycles from the arrival cycle of a symbol, which is
  cycle 0: ``in_valid`` is high in cycle 0 and is sampled at its end. A value
  "registered in cycle c" is loaded at the end of cycle c and visible from
  cycle c+1.

Units
-----

Every unit is in the ``clk`` domain except the APB bridge.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input stage
     - ``vma_input_stage``
     - west-edge registers, symbol counter, ignores valids while the core is in reset
   * - NCO
     - ``vma_nco``
     - pilot phase detector, PI loop filter, 24-bit phase accumulator
   * - derotator
     - ``vma_derotator``
     - CORDIC, quadrant step and 15 micro-rotations in 6 stages, x and y in carry-save form
   * - equalizer
     - ``vma_equalizer``, ``vma_ffe_lane``, ``vma_dfe_lane``
     - 28 complex feedforward taps in 4 lanes, ``DFE_TAPS`` feedback taps in ``DFE_TAPS/7`` lanes, delayed LMS, tap snapshot drain
   * - slicer
     - ``vma_slicer``, ``vma_sync_tracker``
     - pilot removal, 8-level slicer, segment and field sync tracking, known-symbol substitution, errors
   * - fit engine
     - ``vma_fit_engine``, ``vma_fit_divider``, ``vma_residual``
     - block sums, 2x2 least-squares solve, conditioning rule, residual former
   * - capture unit
     - ``vma_capture``
     - window control, soft-symbol packing, residual and snapshot writes, memory reads for APB
   * - register file
     - ``vma_regfile``
     - control and status registers in the core domain, core side of the handshake
   * - APB bridge
     - ``vma_apb_bridge``
     - APB4 slave in the ``pclk`` domain, four-phase handshake to the core
   * - output stage
     - ``vma_output_stage``
     - east-edge symbol and fit record registers

Wrappers hold every kit cell and macro: ``vma_clock_gate``
(``sky130_fd_sc_hd__sdlclkp``), ``vma_sync`` (two-flop synchronizer),
``vma_reset_sync`` (reset synchronizer with test bypass) and the SRAM wrappers
``vma_sram_32x512``, ``vma_sram_8x1024`` and ``vma_sram_32x256``.

Data flow and latency
---------------------

.. list-table:: Pipeline, cycle by cycle
   :header-rows: 1

   * - cycle
     - step
     - registered result
   * - 0
     - input register
     - ``in_i``, ``in_q``, symbol number
   * - 1 to 6
     - derotator: quadrant step and 3 micro-rotations per cycle, carry-save resolved in cycle 6
     - sample x (14-bit complex), visible in cycle 7
   * - 7, 8
     - newest feedforward products (taps 0, 7, 14, 21), 2-stage multipliers
     - products
   * - 9
     - 4:2 merge of the newest products with the compressed lane totals; the
       14 bits below the output LSB are added and only their carry is kept
     - upper 22 bits of the carry-save sum, low carry
   * - 10
     - 22-bit carry-propagate add of the upper bits with the low carry,
       saturation
     - equalizer output y (14-bit complex)
   * - 11
     - pilot removal, slice, errors
     - decision d, errors, soft symbol, flags
   * - 12
     - symbol record register (east edge)
     - ``sym_*``, visible in cycle 13
   * - 12
     - block sums S2, S4, S6 (last symbol of a block), error terms
     - S2, S4, S6, ``e_i d``, ``e_q d``
   * - 13
     - P1, P3 and Q1 take the last symbol's terms
     - P1, P3, Q1
   * - 13 to 16
     - six products on two shared 2-stage multipliers, D normalized,
       conditioning flag, Na and Nc loaded into the dividers in carry-save
       form
     - D, the conditioning flag, divider residuals
   * - 17 to 20
     - three SRT dividers, 4 quotient digits a cycle; signs and overflow
       flags of the dividends
     - quotient digits, remainders
   * - 21
     - rounding toward zero, conditioning select, saturation
     - a, c, phi
   * - 22
     - fit record register (east edge)
     - ``fit_*``, visible in cycle 23

The symbol record of symbol n appears 13 cycles after its arrival, and the fit
record of block k 23 cycles after the arrival of symbol 256k+255. Both figures
are fixed, whatever the data and the input spacing. The limit is 25 cycles.

The NCO
-------

The NCO holds a 24-bit phase ``theta`` (full circle 2^24) and a 24-bit signed
frequency ``freq``, both 0 after reset. Symbol n is derotated by the phase
``theta_n``. The phase detector value of symbol n is the derotated quadrature
``u_n = x_q`` of that symbol. After symbol n has been derotated the state
advances with the detector value of the symbol before it, so the loop delay
is two symbols and the update never waits for the derotator:

::

    freq_{n+1}  = sat_24(freq_n + (u_{n-1} >>> NCO_KI))
    theta_{n+1} = (theta_n + freq_{n+1} + ((u_{n-1} * 256) >>> NCO_KP)) mod 2^24

``u_{-1}`` is 0. The NCO takes the loop enable and gains in cycle 1 of
symbol n for the update that follows symbol n. In cycle 2 ``freq`` loads and
``theta`` plus the proportional term is registered; cycle 3 adds the new
``freq`` to that sum, and ``theta`` loads at its end. The derotator takes
``phi = theta[23:8]`` from a register of its own, which loads from ``theta``
in every cycle and so holds the new phase from cycle 5; the derotator reads
it in cycle 1 of the next symbol. The split sum needs symbols at least two
cycles apart and the copy at least four, and they are at least seven apart. With
the loop disabled (``CONTROL.NCO_LOOP`` = 0), ``u`` is taken as 0, so the
phase advances by the held frequency. ``NCO_KP`` and ``NCO_KI`` are 4-bit
shifts from the NCO_GAIN register, reset to 2 and 3.
With these gains the model locks to a carrier offset of 2 kHz within 1,534
symbols in 90% of 2,000 starts (996 in half of them, 2,746 in 99%). Each start
draws its start phase, data and noise from a seed of its own, on the kind of
input of Loop jitter and static phase error (below): an SNR of 35 dB and the
windowed odd-tap Hilbert quadrature. The lock symbol is the first from which
every 64-symbol window up to symbol 3,000 has a mean phase error within 10
degrees; 4 of the 2,000 starts have a window outside the band at symbols
2,936 to 2,999, and so no lock symbol by this criterion. After lock the
64-symbol mean has a standard deviation of about 2 degrees and leaves the
band now and then: between symbols 2,937 and 29,999 it does so in 121 of 200
starts run that long (``scripts/nco_loop.py --lock-starts 2000``, run record
"The equalizer restart and the ninth start"). Software can narrow the loop after lock with KP 4 and KI 5
(NCO_GAIN = 0x0504).

Loop jitter and static phase error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase error of symbol n is the carrier phase of the input less
``2 pi phi / 2^16``, the phase that the derotator applies. Its mean over a
window is the static error and its rms deviation from that mean is the
jitter. The figures below hold for a clean channel (unit gain, no filter or
echo) with a carrier offset of 2 kHz (1.8587e-4 cycles per symbol at
10.76 Msym/s), a start phase of 130 degrees and noise at an SNR of 35 dB
(data power of 21 level^2 over the noise power of each component). The
stimulus is 80,000 symbols of data segments from seed 11. Each symbol carries
its level plus the pilot of 1.25 levels in phase, and in quadrature the data
through the odd-tap Hilbert filter ``2 / (pi n)``, weighted by
``0.54 + 0.46 cos(pi n / 32)``, for ``|n|`` up to 31. The figures depend on
this quadrature, since the detector sees it as noise. The loop runs at the
reset gains from symbol 0 and at KP 4, KI 5 from symbol 30,000.

.. list-table::
   :header-rows: 1

   * - gains
     - symbols
     - jitter (degrees rms)
     - static error (degrees)
     - bound
   * - KP 2, KI 3 (reset)
     - 4,000 to 29,999
     - 3.48
     - -2.27
     - jitter at most 4.0, static error -2.8 to -1.8
   * - KP 4, KI 5
     - 40,000 to 79,999
     - 0.96
     - +2.77
     - jitter at most 1.2, static error +2.3 to +3.2

The RTL (``vma_nco`` with ``vma_derotator``) and the model give the same
``phi`` and ``freq`` for every symbol, so their figures are equal.
``make nco_loop`` repeats the measurement and fails when a figure leaves its
bound or the RTL and the model differ in any symbol.

A positive error means that the NCO lags the carrier. The integral term
rounds down, so in steady state the mean of ``u`` is about (2^KI - 1)/2 LSB
rather than 0. Against the pilot's 263.5 LSB in ``u`` (1.25 levels of
128 LSB, times K) this alone gives +0.76 degrees at KI 3 and +3.37 degrees
at KI 5. The rest of the static error, about -3.0 degrees at the reset
gains and -0.6 degrees at KP 4, KI 5, grows with the loop bandwidth. Its
cause has not been traced. At KP 4, KI 6 the static error is +6.32 degrees.

The derotator
-------------

The derotator rotates ``(in_i + j in_q)`` by ``-phi``, where ``phi =
theta[23:8]`` (full circle 2^16), in CORDIC rotation mode. Its gain is
K = 1.64676, which the feedforward taps absorb.

Quadrant step (cycle 1). With ``q = phi[15:14]``:

.. list-table::
   :header-rows: 1

   * - q
     - x
     - y
   * - 0
     - ``in_i``
     - ``in_q``
   * - 1
     - ``in_q``
     - ``-in_i``
   * - 2
     - ``-in_i``
     - ``-in_q``
   * - 3
     - ``-in_q``
     - ``in_i``

The residual angle is ``z_0 = phi[13:0]`` as a signed 16-bit number.

Micro-rotations i = 0 to 14, three a cycle in cycles 1 to 5 (rotations 0 to 2
in cycle 1 together with the quadrant step). The direction is ``s_i = +1`` if
``z_i >= 0``, else ``-1``, and ``z_{i+1} = z_i - s_i * A_i`` in plain binary,
with

::

    A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1

(``A_i = round(atan(2^-i) / 2 pi * 2^16)``). Redundant x and y make each
micro-rotation a constant-time carry-save step, and the usual difficulty of
redundant CORDIC, finding the sign of a redundant word, does not arise here
because only the plain-binary angle is tested (Clarke, The Implementation and
Applications of Multiple-Valued Logic, section 3.5.5). Since the directions follow from
the angle alone, x and y stay in carry-save form: each is a pair of 21-bit
words (sum word S and carry word C, value S + C modulo 2^21). Initially
``S = x << 4`` (sign-extended to 21 bits) and ``C = 0``, likewise for y.
One micro-rotation computes ``x' = x + s_i (y >>> i)`` and
``y' = y - s_i (x >>> i)``, where the shift applies to each word of the pair
separately (``S >>> i`` and ``C >>> i`` as 21-bit signed numbers). With the
3:2 compressor

::

    csa(a, b, c, cin) = (a ^ b ^ c,  ((maj(a, b, c) << 1) | cin) mod 2^21)

an addition of a shifted pair (P, Q) to the pair (S, C) is
``csa(csa(S, C, P, 0), Q, 0)`` and a subtraction is
``csa(csa(S, C, ~P, 1), ~Q, 1)``, where ``~`` inverts all 21 bits and the
carry-in enters the free least significant bit of the carry word. That is,
with ``(S1, C1) = csa(S, C, P', c)``, the result is ``csa(S1, C1, Q', c)``.
All words are 21 bits and wrap.

Cycle 6 resolves both pairs: ``x_out = sat_14(((S + C) mod 2^21, as signed)
>>> 4)``, likewise y. The sample is ``x = x_out + j y_out``.

At this width the sample differs from the exact rotation of the input by
``-phi``, scaled by K, by at most 2.84 LSB of the 14-bit sample in either
component and 2.96 LSB as a distance. These are the largest errors over every
12-bit input and 16-bit angle, with K taken as the product of
``sqrt(1 + 2^-2i)`` for i = 0 to 14 (1.6467603). At 19 bits the words wrap
and the error reaches thousands of LSB.

Equalizer
---------

Output
~~~~~~

For symbol n the equalizer forms the exact sum

::

    acc_i = sum_{k=0}^{27} (c_i[k] x_i[n-k] - c_q[k] x_q[n-k])
            + 256 * sum_{k=1}^{DFE_TAPS} b[k] d[n-k]
    acc_q = sum_{k=0}^{27} (c_i[k] x_q[n-k] + c_q[k] x_i[n-k])

    y_i = sat_14(acc_i >>> 14),   y_q = sat_14(acc_q >>> 14)

``x`` is the 14-bit sample, ``d`` the decision level (an odd number from -7
to 7), ``c[k]`` the 16-bit feedforward coefficient of tap k (LSB 2^-14, range
+-2) and ``b[k]`` the 16-bit feedback coefficient (LSB 2^-6 of a y LSB).
Samples and decisions before symbol 0 are 0. The output unit is 256 LSB per
symbol level.

The sum stays in carry-save form until the output. In cycle 9, after the 4:2
merge, the two words are added below bit 14 and only the carry out of bit 13
is kept. In cycle 10 their upper 22 bits are added with that carry, which
gives ``acc >>> 14`` in 22 bits, and the result is saturated to 14 bits.

The feedback taps are real. Because every tap adapts from the in-phase error
alone (see LMS below), the quadrature part of a feedback tap would have no
gradient, so it is not built.

Tap registers and reset values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - taps
     - register
     - coefficient used
     - reset value
   * - feedforward k = 0 to 27, in-phase and quadrature
     - 24-bit signed ``w``
     - ``c = w[23:8]``
     - tap 4 in-phase: 5,242,880 (1.25); all others 0
   * - feedback k = 1 to ``DFE_TAPS``
     - 22-bit signed ``v``
     - ``b = v[21:6]``
     - 0

Tap 4 is the main tap. ``MU_FFE`` and ``MU_DFE`` reset to 6 and 14. The reset gain 1.25 maps the nominal input scale (128
LSB per level, times K) close to the output scale.

Lane schedule
~~~~~~~~~~~~~

A lane slot is seven cycles. Lane slot s runs in cycles 7 to 13 after the
arrival of symbol s, so slots never overlap (valids are at least seven cycles
apart) and the lanes stand idle between slots when the input is slower.
Feedforward lane L (L = 0 to 3) holds taps 7L to 7L+6; feedback lane L (L = 0
to ``DFE_TAPS/7 - 1``) holds taps 7L+1 to 7L+7. Each lane visits one tap per
cycle, with one multiplier (feedforward: one complex product) or one
shift-and-add term (feedback) per lane per cycle.

.. list-table:: Visits in slot s
   :header-rows: 1

   * - lane
     - cycle j of the slot (0 to 6)
     - tap
     - product data
     - contributes to
   * - feedforward L
     - 0
     - 7L
     - x[s-7L]
     - y of symbol s
   * - feedforward L
     - j = 1 to 6
     - 7L+j
     - x[s+1-7L-j]
     - y of symbol s+1
   * - feedback L
     - j = 0 to 6
     - 7L+7-j
     - d[s+1-(7L+7-j)]
     - y of symbol s+1

So the feedback sum and the 24 older feedforward products of symbol s+1 are
complete at the end of slot s, and the four newest products of symbol s+1
are made in cycle 0 of slot s+1. The data of visit 0 in feedforward lanes 1
to 3 is the entry that the lane before passes on at the end of that visit,
so these lanes load it into their operand register a cycle early. In lane 0
it is the sample itself, visible only from cycle 7, which goes to the
multiplier straight from the derotator's output register. Feedback lane 0
visits tap 1 in cycle 6 of slot s (cycle 13 after the arrival of s) with
decision d[s], which is registered in cycle 11. One register may stand
between the decision register and that product.

A product uses the tap value as it stands at the start of the visit, before
that visit's update.

LMS
~~~

Every visit in slot s also updates its tap with the error and data of symbol
s-2 (delayed LMS, delay two slots). ``e = e_i[s-2]``, the 12-bit in-phase
error of the slicer, is registered and broadcast to every lane:

::

    feedforward k:  w_i[k] = sat_24(w_i[k] - round(e * x_i[s-2-k], MU_FFE) - l_i[k])
                    w_q[k] = sat_24(w_q[k] + round(e * x_q[s-2-k], MU_FFE) - l_q[k])
    feedback k:     v[k]   = sat_22(v[k] - sgn(d[s-2-k]) * ((e * |d[s-2-k]| * 4096) >>> MU_DFE))

    leakage:        l_q[k] = round(w_q[k], MU_FFE + 7)
                    l_i[k] = round(w_i[k], MU_FFE + 7) for k /= 4, l_i[4] = 0

    round(v, n) = (v + 2^(n-1)) >>> n for n >= 1, round(v, 0) = v

Data before symbol 0 are 0, and ``e_i`` of symbols before 0 is 0. ``ADAPT``,
``MU_FFE`` and ``MU_DFE`` for slot s are taken in cycle 6 after the arrival of
symbol s, the cycle before the slot, because a feedback lane writes its tap in
the visit cycle itself. No update takes place in a slot when ``CONTROL.ADAPT``
is 0, when a snapshot drain holds adaptation, or before the carrier has been
found (below). The sample line therefore holds 30 samples and the decision
line ``DFE_TAPS+2`` decisions, in segments of 9 entries, one per lane.

Rounding and leakage. On an 8-VSB input the error fixes the taps only up to
directions that are nearly free. The post-cursor feedforward taps act on past
symbols, which the feedback taps also cancel, and their DC gain acts on the
pilot, which ``p`` also removes (see Slicer). The quadrature taps act on
``x_q``, which is close to the Hilbert transform of ``x_i``, so they can take
over part of the main tap, and that lowers the noise slightly. A floor shift
moves a tap down by half an LSB per update on average, and along such a
direction nothing pulls it back, so the main tap and ``p`` would drift until
the equalizer leaves its solution. The feedforward gradient is therefore
rounded to nearest, the sign of the decision is applied after the feedback
shift, so that the feedback floor moves a tap up as often as down, and every
feedforward tap but the in-phase main tap leaks toward 0 by
``2^-(MU_FFE+7)`` of its value per update, which holds the free directions
near 0. A rounded leak leaves a coefficient ``c`` smaller than
``2^(MU_FFE-2)`` alone.

The leak costs some accuracy where the feedforward taps carry a real response.
On the channels of the bench cases (workload, echo and fit, three streams
each, in the transcription named under Step sizes), after 50,000 symbols, it
raises the main tap by 5.9 to 7.2% and the rms in-phase error by 1.1 to 1.6
LSB against the same arithmetic without it.

Carrier search. Taps that adapt while the carrier loop still turns the input
can settle, at some start phases, in a state that decision-directed updates
never leave. The equalizer therefore sums ``x_i`` and ``x_q`` over each block
(``A`` and ``B``, exact, whatever ``CONTROL.NCO_LOOP`` says). A block passes
when ``A > 2 |B|`` and ``A >= 2^14``, that is with the pilot within 26.6
degrees of the in-phase axis and at about a quarter of its nominal sum
(256 x 263.5 = 67,456) or more, so that a DC offset or noise alone does not pass. The search
state, clear after reset, changes at the end of the fourth successive block
that disagrees with it: four passing blocks in a row set it and four failing
blocks in a row clear it. One block is not enough, because a loop that pulls
in from far off can pass the axis before it settles, and the data make a
locked loop fail the test now and then (1 of 1,308 blocks after symbol 8,192
on three 120,000-symbol inputs of the kind that ``make vsb_input`` sends,
derotated by the model's front end). Slot s adapts when ``CONTROL.ADAPT`` is 1
and either the search state is set or ``CONTROL.NCO_LOOP`` is 0, both taken in
cycle 6 of symbol s. The state is first set at the end of symbol 1,023 at the
earliest, and the drain of that block's snapshot then holds the first update
to the slot of symbol 1,028 + ``DFE_TAPS``/7.

Restart. The search does not keep the taps off every turning input: after a
change of the carrier phase the loop can pull in again before four blocks
have failed, so the search state never clears while the taps adapt on the
turning input, and they can settle in the same wrong state. The equalizer
therefore starts again from its reset state. At the end of a block in which
``CONTROL.ADAPT``, ``CONTROL.NCO_LOOP`` and the search state are set, a
restart is due when that block clears the search state (its fourth failing
block in a row), or when it is the 32nd block in a row of this kind at whose
end the segment sync is not locked (the lock flag of the latest symbol record,
that of the block's second-last symbol). The count of such blocks returns to 0
at any block that ends locked or in which the three are not all set. A due
restart clears the search state and the count; the first slot that no
snapshot drain holds, normally the one after the drain of that block's
snapshot, writes every tap with its reset value instead of its update, and
the slicer loads ``p`` with its reset value at that slot's decision instead of
``p + e_i``. The taps then hold until the search state is set again, as after
a reset, so the equalizer converges from its reset state on the input as it
is now.

The equalizer thus recovers from any change of the input after which the
input is one that it converges on from reset: a step of the carrier phase, a
loss of the signal of any length with the carrier back at any phase, or a
wrong state for any other reason. A change that clears the search state
restarts it at once; one whose turn is too short for that, and that leaves
the taps in a wrong state, leaves the segment sync unlocked and restarts it
after 32 blocks (8,192 symbols). On the RTL, ``make vsb_input`` runs steps of
120, 152, 189, 240 and 300 degrees at 2 kHz, of 180 degrees at 0 Hz and of
152 degrees after a loss of two blocks, each at symbol 30,000 on the VSB
transmitter's signal of Step sizes (below) from a start phase of 20 degrees,
and a sweep (``scripts/vsb_input.py --case step_sweep``) runs steps of 0 to
345 degrees in steps of 15 at 0 and 2 kHz and steps of 0 to 300 degrees after
losses of 1, 2, 3 and 5 blocks. The run records give the figures. An input on
which the segment sync does not lock within 32 blocks of adaptation, such as
data without segment sync, or a channel that the equalizer takes longer than
that to equalize well enough for the sync to lock, is not equalized: it
restarts the equalizer every 36 blocks (the 32 blocks and the four of the
search). With ``CONTROL.ADAPT`` or ``CONTROL.NCO_LOOP`` clear there is no
restart.

Step sizes. The figures below come from a transcription of the reference model
in C, equal to it bit for bit over 20,000 to 30,000 symbols of each kind of
input and not kept in the repository, which makes runs of millions of symbols
practical. The transcription has the arithmetic as it stood before the
restart (above), and its runs were not repeated with the restart. By the rule
of the restart, a run whose segment sync locks within 32 blocks of adaptation
and stays locked is the same with it, and a setting that collapses or never
converges now restarts the equalizer every 36 blocks or more instead, which
the table does not show. ``make vsb_input`` repeats shorter versions of the
first two on the RTL with the restart. The input is a clean channel at an SNR
of 35 dB, as in the loop measurement (Loop jitter and static phase error),
but with the quadrature that a VSB transmitter gives, the Hilbert transform shaped by a raised-cosine
Nyquist slope of 310 kHz at the pilot. From start phases of 0 to 359 degrees
at carrier offsets of 0, 1 and 2 kHz (1,296 starts, three seeds), every start
converges at the reset step sizes, with at most 61 of 12,000 decisions wrong
in symbols 12,000 to 23,999 and the segment lock held. At an offset of 1e-5
cycles per symbol, over 2.5 million symbols (three seeds), the main tap stays
between 19,647 and 19,780 and ``p`` between 79,891 and 83,918 (the pilot is
81,920). Counted as stable when the wrong decisions after symbol 20,000 stay
below 1%, the lock holds, the main tap stays within 3% of its value at symbol
50,000 and ``p`` within 10% of the pilot:

.. list-table::
   :header-rows: 1

   * - ``MU_FFE``
     - ``MU_DFE``
     - result
   * - 6 to 9
     - 12 to 15
     - converge and stay
   * - 5
     - 13 to 15
     - converge and stay
   * - 5
     - 12
     - converges, then collapses
   * - 10
     - 12 to 15
     - converges, then ``p`` drifts more than 10% by 2.5 million symbols
   * - 3, 4
     - any
     - no convergence
   * - any
     - 10, 11
     - no convergence

Step sizes outside ``MU_FFE`` 3 to 10 and ``MU_DFE`` 10 to 15 were not run.
The wrong decisions that remain come with an in-phase error of about
67 LSB rms. Without the quadrature the same input gives none and 22 LSB,
which points to the loop's jitter at the reset gains (3.5 degrees rms)
turning part of the quadrature (4.5 levels rms) into the in-phase signal.

A feedforward update runs four cycles behind its visit: the gradient rows of
``e * x`` are formed in visit+1, added in visit+2 and shifted by ``MU_FFE``
and rounded in visit+3. The old tap value is fetched in visit+2, when its
leak is also shifted by ``MU_FFE`` + 7 and its rounding bit taken; visit+3
takes the shifted value and the rounding bit off, and visit+4 adds the gradient term, saturates, and writes the tap at its
end. The in-phase and the quadrature half of each lane take ``e``, the
fetch selects, ``MU_FFE`` and ``MU_FFE`` + 7 from registers of their own
(``ffe_error_copy``, ``ffe_fetch_copy``, ``ffe_step_copy``,
``ffe_leak_copy``), loaded in the same cycles with the same values. A tap changes
only at its own write, so the early fetch reads the value that the update
must start from. ``e`` is held and ``MU_FFE`` is carried along with each
update, so the values taken in cycle 6 apply to every visit of the slot. The
tap is next read for the product of the following slot, in visit+6 at the
earliest, so it is always in place.

A feedback update is formed in the cycle before its visit. The slot's four
gradients ``(e * m * 4096) >>> MU_DFE`` for m = 1, 3, 5, 7, clamped to 23
bits, stand ready; the decision of the visit selects one by its magnitude,
adds it for a negative decision and inverts it for a positive one (in the
cycle before visit 0 the gradients are taken as they are being loaded for
the slot). The clamp changes no result, since a term beyond 22 bits
saturates the 22-bit tap in any case. The inversion needs a carry of 1,
which rides below the LSB, so the visit makes one two-operand add,
saturated from the top bits of the sum, and writes the tap at its end.

The quadrature output is not referenced: in 8-VSB it carries the Hilbert
transform of the data, which needs future symbols. Using it as an error would
pull the main tap toward half its value, so ``e_q`` serves only the phase
sum of the fit.

Tap snapshot drain
~~~~~~~~~~~~~~~~~~

At each block boundary the taps are copied to the tap snapshot SRAM. The
drain starts in the slot after the block's last symbol (s_end = 256k+255) and
takes one slot per lane, feedforward lanes 0 to 3 first, then feedback lanes
0 upward: ``4 + DFE_TAPS/7`` slots (22 at 126 taps), one word per cycle.
Adaptation is held in slots s_end+1 to s_end+4+DFE_TAPS/7, so the snapshot
holds the taps as they stood after slot s_end. Products go on as usual.

.. list-table:: Snapshot word (word address = slot * 256 + index)
   :header-rows: 1

   * - index
     - bits 31:16
     - bits 15:0
   * - k, feedforward tap k = 0 to 27
     - ``c_q[k]``
     - ``c_i[k]``
   * - 27 + k, feedback tap k = 1 to ``DFE_TAPS``
     - 0
     - ``b[k]``

Words above ``27 + DFE_TAPS`` are never written. A feedback lane writes its
words in visit order, tap 7L+7 first. The drain's start is signalled in cycle
14 after the arrival of symbol s_end, before that block's fit record, and
the capture unit chooses the slot then.

Slicer
------

The slicer works on ``y_i`` and ``y_q`` in cycle 11.

Pilot removal. The pilot estimate ``p`` is 20 bits signed, LSB 2^-8 of a y
LSB, reset to 81,920 (1.25 levels). The soft symbol is
``r = sat_14(y_i - (p >>> 8))``. After each symbol,
``p = sat_20(p + e_i)``, using the symbol's saturated in-phase error, except
at the decision of an equalizer restart's slot (LMS, Restart), after which
``p`` is 81,920 again.

Decision. The 8-level decision is
``d = min(7, max(-7, 2 * (r >>> 9) + 1))``. The 2-level decision is +5 if
``r >= 0``, else -5. Which applies, and whether a known value replaces it,
follows from the sync tracker (below).

Errors. ``e_i = sat_12(r - 256 d)`` and ``e_q = sat_12(y_q)``.

Timing. The pilot offsets ``-(p >>> 8) - 256 c`` for c = 0, 5, -5, 7 and -7
are registered in the cycle after each pilot update, long before the next
symbol reaches the slicer. The difference ``y_i - (p >>> 8)`` and the error
before saturation are then each one addition of ``y_i`` and an offset, and
all of these share the low byte. In cycle 11 the low bytes are added once;
the bits above them, and from them ``r``, the decision and the upper part
of the error, are formed for both values of the carry out of the low byte,
which selects at the end. The decision and the error are taken on the
difference before ``sat_14``, which moves neither. For an 8-level decision
that the ``min`` and ``max`` leave unchanged, ``r - 256 d`` lies in
[-256, 255], so its upper part is 0 or -1 and follows from bit 8 of ``r``;
a limited, 2-level or known decision takes the offset of its value.

Sync tracking
~~~~~~~~~~~~~

A data segment has 832 symbols, the first four of which are the segment sync
(+5, -5, -5, +5). The tracker keeps a segment position ``pos`` (0 to 831) and
a confidence ``conf`` (0 to 3), both 0 after reset. It matches the raw 8-level
decisions of the last four symbols against the sync pattern.

* If ``pos`` = 3 (the symbol ends a predicted sync): ``conf`` rises by one on
  a match (to at most 3) and falls by one on a miss (to at least 0).
* Else, if ``conf`` = 0 and the last four raw decisions match: ``pos`` is set
  to 3 and ``conf`` to 1.
* ``pos`` then advances by one per symbol, modulo 832.

A match means that the four raw decisions equal the pattern exactly, not
only in sign. The tracker is locked while ``conf >= 2``. It updates in cycle
12 from the raw decisions registered in cycle 11, and the PN511 count
restarts at position 4. The flags of a symbol follow from
the state before that symbol.

A field-sync segment follows the segment sync with PN511 (positions 4 to
514), three PN63 (515 to 577, 578 to 640, 641 to 703; the middle one is
inverted on alternate fields), 24 mode symbols (704 to 727), 92 reserved
symbols (728 to 819) and 12 precode symbols (820 to 831). A bit value 1 is
+5 and 0 is -5. The sequences are those of ATSC A/53 Part 2, section 5.3.2,
with the generators x^9+x^7+x^6+x^4+x^3+x+1 and x^6+x+1:

* PN511: a 9-bit shift register ``g`` preloaded with 9'b010000000 gives
  ``g[0]``, then shifts ``g = {g[0]^g[1]^g[3]^g[4]^g[6]^g[7], g[8:1]}``. The
  sequence begins 0000000101111111110010101010111001100110.
* PN63: a 6-bit register preloaded with 6'b100111 gives ``g[0]``, then
  shifts ``g = {g[0]^g[1], g[5:1]}``. The sequence begins
  1110010010110111011001101010111111000001.
* Mode symbols of 8-VSB: the 24 bits of 24'h0A5F5A, most significant first
  (0000 1010 0101 1111 0101 1010).

While locked, the tracker counts, over positions 4 to 66, the raw decisions
whose sign matches PN511. At the end of position 66, 56 or more matches mark
the segment as a field-sync segment from position 67 on. The field-sync flag
clears at the next segment start.

Decisions:

.. list-table::
   :header-rows: 1

   * - symbol
     - decision
     - known flag
   * - positions 0 to 3, locked
     - the sync pattern
     - 1
   * - field-sync segment, positions 67 to 514, 515 to 577, 641 to 703, 704 to 727
     - PN511, first PN63, third PN63, mode symbols
     - 1
   * - field-sync segment, positions 578 to 640 (middle PN63) and 728 to 819 (reserved)
     - 2-level decision
     - 0
   * - all other symbols, and everything while unlocked
     - 8-level decision
     - 0

The middle PN63 is sliced rather than substituted, because its polarity
alternates by field and the tracker does not count fields. The reserved
symbols are sliced because the standard only suggests their sequence, so a
legal transmitter may send another fill. Substituting an assumed fill would
turn each differing symbol into an error of 10 levels.

The fit engine
--------------

Block sums
~~~~~~~~~~

Over the 256 symbols of block k, with decision d and errors ``e_i``, ``e_q``:

.. list-table::
   :header-rows: 1

   * - sum
     - term
     - width (bits)
   * - S2
     - d^2
     - 14 unsigned
   * - S4
     - d^4
     - 20 unsigned
   * - S6
     - d^6
     - 25 unsigned
   * - P1
     - e_i d
     - 23 signed
   * - P3
     - e_i d^3
     - 29 signed
   * - Q1
     - e_q d
     - 23 signed

The powers of d come from a table of the four magnitudes. S2, S4 and S6 add
each symbol's terms in cycle 12, when ``e_i d`` and ``e_q d`` are formed and
registered; P1 and Q1 add these in cycle 13, and P3 adds ``(e_i d) d^2``.
The sums of a block are therefore complete in cycle 14, when the solve first
needs P1 and P3.

Solve
~~~~~

::

    D  = S2 S6 - S4^2            (D >= 0)
    Na = S6 P1 - S4 P3
    Nc = S2 P3 - S4 P1

The block is ill-conditioned when ``64 D < S2 S6``; its record sets
``fit_conditioned``. Then:

.. list-table::
   :header-rows: 1

   * - field
     - well conditioned
     - ill-conditioned
     - LSB
   * - gain a
     - ``sat_16(trunc(Na * 64 / D))``
     - ``sat_16(trunc(P1 * 64 / S2))``
     - 2^-14
   * - compression c
     - ``sat_16(trunc(Nc * 16384 / D))``
     - 0
     - 2^-22 per level^3
   * - phase phi
     - ``sat_16(trunc(Q1 * 128 / S2))``
     - the same
     - 2^-15

The model is ``e_i = 256 (a d + c d^3)`` in y LSB, and
``e_q = 256 phi d``, so a is the relative gain error, c the third-order term
and phi the sine of the phase error. S2 is at least 256, since every
decision is odd. D = 0 occurs exactly when all decisions of a block have one
magnitude (for example a block inside a field-sync segment), and is always
flagged.

Schedule. Multiplier 1 takes the operands (S2, S6), (S6, P1) and (S2, P3);
multiplier 2 always has S4 as one operand. Cycle 13 issues S2 S6 and S4 S4,
cycle 14 S6 P1 and S4 P3, cycle 15 S2 P3 and S4 P1, and the second stage of
the multipliers forms the difference of each pair in carry-save form. With
s the left shift that sets bit 38 of the 39-bit D, and s2 the one that sets
bit 13 of S2:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 14
     - D is registered; S2 S6 is kept in carry-save form.
   * - 15
     - D is normalized to ``D * 2^s``. The conditioning flag is registered,
       set when ``S2 S6 - 64 D - 1`` is not negative. Na is held in
       carry-save form.
   * - 16
     - Nc is taken in carry-save form. Na and Nc, each word shifted by s,
       load their dividers as signed carry-save residuals, with no
       carry-propagate add; P1 and Q1 load theirs shifted by s2. The
       divisors and the flags of the phase and ill-conditioned gain
       quotients are registered.
   * - 16 to 20
     - The values, signs and magnitudes of Na and Nc are resolved, two cycles
       for each magnitude; the magnitudes serve only the overflow flags, and
       the flags and signs are needed only in cycle 21.
   * - 17 to 20
     - The three dividers run radix-2 SRT, four digits a cycle, and convert
       each cycle's digits into q, q - 1 and q + 1 in the following cycle.
   * - 21
     - The last digits are converted, each quotient is rounded toward zero,
       saturated, and the conditioning select applies.

Each divider divides a dividend X by a divisor whose top bit is set. The
residual starts as ``X >>> 16`` and the low 16 bits of X enter one per step
(they are zero except for the phase), so after 16 steps
``X = q * divisor + r`` with ``-divisor <= r < divisor``. Bits lost at the
top of a shifted dividend matter only when the quotient saturates.

.. list-table::
   :header-rows: 1

   * - divider
     - divisor bits
     - X
     - divisor
     - X / divisor
   * - gain, well conditioned
     - 44
     - ``Na * 2^(s+11)``
     - ``D * 2^(s+5)``
     - ``Na * 64 / D``
   * - gain, ill-conditioned
     - 44
     - ``P1 * 2^(s2+36)``
     - ``S2 * 2^(s2+30)``
     - ``P1 * 64 / S2``
   * - compression
     - 39
     - ``Nc * 2^(s+14)``
     - ``D * 2^s``
     - ``Nc * 16384 / D``
   * - phase
     - 14
     - ``Q1 * 2^(s2+7)``
     - ``S2 * 2^s2``
     - ``Q1 * 128 / S2``

D is below 2^34 for every mix of levels in a 256-symbol block (the largest,
11,801,304,000, comes from 65, 66 and 125 decisions of magnitude 3, 5 and
7), so s is at least 5 and the low bits that ``X >>> 16`` drops are zero. An
assertion checks the bound for every well-conditioned block.

Cycle 21 rounds toward zero from the final remainder. For a non-negative
dividend the result is q - 1 if r < 0, else q. For a negative dividend it
is q - 1 if r = -divisor, q if -divisor < r <= 0, and q + 1 if r > 0. A
quotient of magnitude 2^15 or more takes the limit of its sign, which is
the value ``sat_16`` gives; it is flagged on the operands before
normalization, by ``|Na| >= 512 D``, ``|Nc| >= 2 D``, ``|P1| >= 512 S2`` and
``|Q1| >= 256 S2``. Division is exact, and every other quotient fits in 16
bits.

Block buffers and residuals
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each symbol's ``{4'b0, d[3:0], e_i[11:0], e_q[11:0]}`` is written in cycle 12
to block buffer (k mod 2) at address (n mod 256). Once the fit of block k is
ready (cycle 22), the residual former reads the 256 words of that buffer, one read every
two cycles, and forms for each symbol

::

    R   = e_i * 2^14 - a * d * 256 - c * d^3
    res = sat_8(R >>> 16)            (LSB 2^-6 of a level)

with block k's fit (c is 0 for an ill-conditioned block). In cycle 22 the
residual former loads a table of ``256 a m + c m^3`` for m = 1, 3, 5, 7, and
each residual takes the entry of ``|d|``, added for a negative decision and
subtracted for a positive one. The pass takes about 520 cycles, well inside
the next block, and block k+2 overwrites the buffer only afterwards.

Capture unit
------------

A capture is armed by writing 1 to ``CAPTURE.START``. The arm takes effect in
the cycle after the core accepts the write. The window covers 12 blocks
(3,072 symbols), block ``k0`` to ``k0+11``, where ``k0`` is the first block
that starts after the arm takes effect and is shown in ``CAPTURE_BLOCK``. A
block starts in cycle 12 after the arrival of its first symbol, so an arm
before symbol 0 gives ``k0`` = 0. Window symbol ``r`` (0 to 3071) is symbol
``256 k0 + r``.

* Soft symbols: the soft symbols of window symbols 3w, 3w+1 and 3w+2, as
  sent in ``sym_soft``, are stored as ``sat_10(sym_soft >>> 3)`` (LSB 1/32 of
  a level) in bits 9:0, 19:10 and 29:20 of word w, with bits 31:30 zero.
  Words 0 to 511 go to soft 0 and 512 to 1023 to soft 1, at address w mod
  512. The word is written after its third symbol.
* Residuals: the residual of window symbol r goes to residual bank (r mod 3)
  at address (r div 3).
* The window ends when the residuals of block k0+11 are written, one block
  after its last soft symbol. ``STATUS.CAPTURE_BUSY`` is set from the arm to
  the end, and ``STATUS.CAPTURE_DONE`` from the end until the next arm.

A write of ``CAPTURE.START`` while a capture is busy is ignored.

Snapshot slots. The snapshot SRAM holds two slots of 256 words. Without a
hold, the boundary snapshots alternate between the slots, starting with slot
0 after reset. Setting ``CONTROL.SNAP_HOLD`` locks the slot whose drain
completed last (shown in ``STATUS.SNAP_HELD_SLOT``); while the hold is set,
every snapshot goes to the other slot. A hold set before the first drain
after reset completes holds slot 0, and every snapshot goes to slot 1. A slot's complete bit
(``STATUS.SNAP0_COMPLETE``, ``SNAP1_COMPLETE``) clears when a drain into it
starts and sets when the drain ends, and ``SNAP_BLOCK0`` and ``SNAP_BLOCK1``
give the block number of each slot. The fit record of block k names the slot
of its snapshot in ``fit_slot``.

Memories
--------

Port 0 (1RW) only writes and port 1 (1R) only reads, in every macro.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - written by
     - read by
   * - ``u_soft0``, ``u_soft1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - soft symbols, 3 per word
     - capture unit
     - APB
   * - ``u_res0`` to ``u_res2``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - residual of window symbol r in bank r mod 3, address r div 3
     - residual former
     - APB
   * - ``u_snap``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - two tap snapshots
     - snapshot drain
     - APB
   * - ``u_buf0``, ``u_buf1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - decisions and errors of one block
     - fit engine
     - residual former

Each port's clock is gated, one pulse per access. Read data leave the macro
after the falling edge of that pulse, 6.25 ns after the access edge, and are
captured by the wrapper's read register at the second rising edge, 25 ns after
the access edge (a two-cycle path in the constraints). The macro's slow-corner
access time, which the typical-only model does not give, therefore has
18.75 ns, less the register's setup and the clock uncertainty, where a capture
at the next rising edge would leave 6.25 ns. No port of a wrapper accepts reads
in two consecutive cycles; an assertion in the wrapper checks this.

A read that meets a write to the same word returns either the old or the new
word; the order is free. Address and data registers of the SRAM ports have no
reset, only their enables.

Clocks, resets, modes and test
------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - setup, hold uncertainty
   * - core
     - ``clk``
     - 12.5 ns
     - 50 ns
     - 0.375 ns, 0.05 ns
   * - APB
     - ``pclk``
     - 20 ns
     - 50 ns
     - 0.6 ns, 0.05 ns

``pclk`` may run at any frequency up to 50 MHz, with no phase relation to
``clk``. The constraints time it at 50 MHz.

Resets. ``rst_n`` (core) and ``presetn`` (APB) assert asynchronously and
release through a two-flop synchronizer in their own domain. Each must be
held for at least 8 ``pclk`` cycles (160 ns at 50 MHz), which covers the other
side's synchronizer, the handshake returning to idle and the core's longest
answer.
Registers on gated clocks (the equalizer's taps and its sample and decision
segments) see no clock edge during reset, because their gate enables are
held low, and are cleared by the asynchronous clear alone. In a two-state
RTL simulation that clear acts only on a falling edge of the synchronized
reset, which a reset held low from time 0 does not give. The testbench
therefore keeps both resets released for the first three ``pclk`` cycles
and then applies one reset of the minimum length to both domains.

* ``rst_n`` alone resets the whole core: taps, NCO, trackers, fit engine,
  capture, registers (to their reset values) and symbol numbering. Input
  valids are ignored and no record is sent while it or its synchronizer is
  active. The APB bridge completes a transfer that meets the core reset with
  PSLVERR.
* ``presetn`` alone resets the bridge. The core keeps processing symbols. A
  request that the core has already synchronized completes in the core (a
  write takes effect), but the bridge, in reset, does not answer it; after
  the reset the bridge waits for the acknowledge to fall before it takes a
  new transfer.

Modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are
1 and both clocks run at 20 MHz. Every flip-flop becomes a scan flip-flop in
the flow: 16 chains in the ``clk`` domain and 1 in the ``pclk`` domain, on
``scan_in[16:0]`` and ``scan_out[16:0]``, none crossing a domain or ending on
a synchronizer's first stage. In the RTL the scan outputs are tied low. Clock
gates are ``sky130_fd_sc_hd__sdlclkp`` with the test enable on ``scan_en``.
With ``test_mode`` = 1 the reset synchronizers pass the reset pin through.

Clock trees. A ``buf_16`` beside each clock pin drives the wire to its
tree. Every clock gate is sized to ``sdlclkp_4`` and cloned until each copy
drives at most 8 sinks within 80 um, at their centroid. The copies of a gate
share one ``buf_8`` on each of GATE and SCE. The ungated sinks are grouped
by at most 12 within a half perimeter of 100 um, each group behind a
``clkbuf_8`` at its centroid, so the gates and these buffers form one leaf
level. The SRAM clock pins are plain sinks. The core is cut into square
regions an eighth of its width across, and the leaf drivers of each region
are grouped by at most 8 within 300 um behind a ``buf_16`` tap. Above the
taps the regions are merged two by two in each direction, as in an H-tree,
with ``buf_16`` drivers that each take at most 8 places, so every sink is
six stages from the port. The flow builds the ``clk`` and ``pclk`` trees
this way, and global routing keeps their nets on met3 and met4 apart from
pin access: the clock nets are first routed globally with no overflow pass,
and a clock net that the full global route's overflow passes take onto met1
or met2 for more than 20 um gets those first guides back before detailed
routing. A balancing step then moves sinks that arrive early behind a
``clkbuf_8`` of their own, net by net, in up to four passes, until every sink lies within 0.3 ns of the
latest one. After setup repair, a register that still fails setup gets a
``clkbuf_8`` of its own when its clock arrives at least 0.2 ns before the
latest sink and the paths from its outputs have 0.3 ns to spare. The latest
sinks set the target, so neither step adds insertion delay.

APB handshake
-------------

The bridge registers every APB input next to its pin. In the setup phase it
loads the held address, direction, strobes and write data (registers with no
reset) and raises ``req``. The core synchronizes ``req``, performs the access,
loads the held read data and error bit (no reset) and raises ``ack``. The
bridge synchronizes ``ack``, completes the transfer with ``pready`` and drops
``req``; the core drops ``ack`` once it sees ``req`` low, and the bridge
returns to idle once it sees ``ack`` low. Only ``req``, ``ack`` and the state
bits are reset. Crossing paths and the asynchronous reset inputs are bounded
at 12.5 ns.

Pins and floorplan
------------------

The outline is a 2:1 rectangle, long side east-west. The core holds the
standard cells after scan replacement and the macros at 46% (taps and fill
excluded), inside a 10.88 um margin, so with core area A the die width is
3m + sqrt(m^2 + 2A), rounded up to 0.92 um. The outline is fixed at RTL
freeze (see RTL freeze below): on the frozen netlist (97,193 synthesized
cells; 875,218 um2 of cells after scan replacement and 1,844,860 um2 of
macros) 46% gives a die of 3472.08 x 1736.04 um (6,027,670 um2) and a core
of 3450.00 x 1713.60 um (5,911,920 um2), from the synthesis and floorplan of
the frozen RTL recorded in runs/2026-12-23-first-full-pass.rst. The first
full pass, on the RTL before the last change, had a die of 3466.56 x
1733.28 um. The floorplan script sets this die directly. The synthesis
that keeps every register of the RTL (RTL freeze, below) gives 897,816 um2
of cells after scan replacement, 46.39% of the same core, and the RTL after
the later changes for field sync, adaptation, the restart and the timing of
the feedforward update, the NCO's phase, the snapshot drain and the symbol
valid gives 950,459 um2, 47.28% (the floorplan of the ninth start, at
c79059e, in the run record "The equalizer restart and the ninth start").
The outline stays, and the floorplan check lists that figure as a miss
against its bound of 46% with 0.5 points either way.

The data flow runs west to east through a logic band in the middle. Four
macros stand in a row along the north edge (tap snapshot, block buffer A,
block buffer B, soft 0; mirrored, read port south) and four along the south
edge (residuals 0 to 2, soft 1; read port north), each row at least 60 um
inside the core edge. Both rows end 120 um inside the east core edge and
pack westward with 60 um gaps, 120 um between the block buffers for the
clock pin. Each macro's x is the 5 nm step within 1.84 um of its nominal
place that puts the fewest used met4 pins within spacing of a reserved track.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layers
   * - ``in_*``
     - west
     - met2, met3
   * - ``sym_*``, ``fit_*``
     - east
     - met2, met3
   * - APB, ``pclk``, ``presetn``
     - south, west of residual 0
     - met2, met3
   * - ``clk``
     - north, over the gap between the block buffers
     - met4
   * - ``rst_n``, ``test_mode``, ``scan_*``
     - north
     - met2, met3

Routing uses met1 to met4. Every fourth met4 track from x = 0.46 um is
reserved for chip routes and blocked 0.3 um wide over the die height, except
at a used macro met4 pin on or within spacing of such a track, where the
opening runs 0.4 um past the pin's ends. Such a pin is reached by a via3
inside its own shape, and the opening is one spacing from that via's met4
pad and too short for a wire out of the pin. The SRAM LEFs obstruct a
0.14 um met3 strip between each pin edge and the supply ring that the GDS
does not have. The flow's copy of each LEF leaves it out, since it is
within spacing of any via3 inside a pin. Straps that end at a macro edge
are cut back to 3 um from it, so that a pin over a strap's end is not
hemmed in. The
supply grid is met1 rails with vertical met4
straps, 1.6 um wide at a 29.44 um pitch for each net, centred between
reserved tracks. The SRAM rings join the straps on met3 at the macro edges.
Each joint drops onto its strap through rows of four via3 cuts. Where a rail
crosses the strap beside the ring, the rows are placed on the 0.4 um pitch
of the rail's own via3 row, so that no joint cut comes within via3 spacing
of a rail cut.
Every combinational cell with five or more inputs has one site of padding on
each side.

Clock nets above the last buffer-to-flop level route on met3 and met4. The
rule report allows met1 and met2 on such a trunk net only as pin access:
the touching met1 and met2 shapes of the net are grouped, and a group counts
as pin access when its bounding box is at most 3.0 um long and lies within
1.5 um of a pin shape of the net, since the router drops from met3 to a li1
pin through a via stack whose met1 and met2 landings can sit up to about
three met2 tracks from the pin. Every other met1 or met2 shape of a trunk
net is counted.

Size
----

The plan expected about 40,000 placed cells. The first synthesis gives
91,008 cells at 84 feedback taps, 99,411 at 126 and 102,339 at 140, so
``DFE_TAPS`` is 84, the value nearest the plan, and the function is kept.
The feedforward lanes (six real multipliers each) and the fit engine's
multipliers and exact dividers account for most of the difference.

Synthesis maps multipliers to Booth trees, sums of several operands to
carry-save trees with a prefix final adder and other carry-propagate adders
to Kogge-Stone prefix adders, since the default maps are ripple chains that
miss 12.5 ns at ss. abc maps the gates against the slow-corner library with
a delay target of the clock period less 2.5 ns, which leaves room for
clock-to-q, setup, uncertainty and derate. The target must be one that abc
can reach: when it misses, abc relaxes every path up to its worst one, and
the adders lose their speed.

RTL freeze
----------

The RTL is frozen at the commit that gives each equalizer lane its own copy
of the slot registers. The first full pass (runs/2026-12-23-first-full-pass.rst)
was built from the RTL of commit 55d56b3; its timing on global-route
parasitics put the worst setup path (-2.32 ns) on one slot register that,
merged by synthesis with its equals, drove the slot selects and tap write
enables of all sixteen lanes through a buffer tree of 21 stages and
10.5 ns. Each lane now takes its slot selects from flops of its own
(``ffe_slot_copy``, ``ffe_lms_copy``, ``dfe_slot_copy``), loaded with the
same values in the same cycle, and the synthesis script marks them kept so
that they are not merged again (124 flops). The bench, coverage, mutants
and the four-state simulation pass on the frozen RTL (the record gives the
figures); it has not yet been placed and routed. The outline above is the
one that this netlist gives. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded with it.

Later changes, each for a failing test or for the worst path of a layout,
touch the slicer, the equalizer and the NCO:

* Field sync. A field-sync segment built from the sequences of ATSC A/53
  Part 2, section 5.3.2, typed in from the standard, was never detected,
  because each generator gave its output from the wrong end and the mode
  symbols were not those of 8-VSB (Sync tracking above).
* Adaptation. On a VSB transmitter's signal with its single-sideband
  quadrature, the equalizer failed to converge from start phases of about 120
  to 240 degrees at a 2 kHz carrier offset, and on a stationary input PILOT
  and the main tap drifted away from their solution. The carrier search, the
  rounding of the feedforward update, the sign of the feedback update taken
  after its shift and the feedforward leakage (LMS above) mend this.
* Restart. After a step of the carrier phase of 120 to 240 degrees once the
  equalizer had converged (VSB transmitter's signal, 2 kHz offset, 35 dB),
  the loop pulled in again before four blocks had failed, the search state
  never cleared, and the taps, having adapted on the turning input, stayed in
  a wrong state: after a step of 152 degrees at symbol 30,000, 7,932 of the
  12,000 decisions of symbols 60,000 to 71,999 were wrong and the segment
  sync never locked. The equalizer now restarts from its reset taps and
  ``p`` (LMS, Restart).
* Timing of the feedforward update. With the leak and the rounding, the update
  of commit 1c4a312 had five terms in its write cycle, and its placement left
  1,519 feedforward flops failing setup (worst -1.690 ns). The update now
  takes three cycles (LMS above), with the same arithmetic. On the stitched
  placement of commit 3b216e4, a single register of the step still drove the
  term shifters of all four lanes through a 15-stage buffer chain of the
  synthesis (-8.43 ns on placement parasitics, and the placement's repair
  started from -6.068 ns there), so each lane's halves now take the fetch
  selects and both shift amounts from registers of their own (128 flops in
  place of 24). On the stitched placement of commit 79c3bbf the fetch cycle's
  rounding increment made it the worst feedforward path (-5.33 ns on placement
  parasitics), so the leak's rounding bit is now registered beside the shifted
  value and taken off with it in the next cycle. One register of the error fed
  the Booth rows of all eight gradient products (each bit reaches their xnor
  gates through the synthesis' buffer trees), and the global route of commit
  00ddf69 left an overflow of 267; 109 of the 129 units of overflow in its
  congestion report lie in one 250 um window round that register and its
  buffer trees, so each lane's halves now take the error from registers of
  their own too (96 flops in place of 12).
* Timing of the NCO's phase. ``phi`` was ``theta[23:8]`` itself, so the
  placement of commit 0475e9b put the ``theta`` flops beside the derotator
  that reads them (``theta[22]`` at x = 132 um) and about 1,500 um from the
  phase adder that loads them, and after the first ECO round of its run the adder
  into ``theta[22]`` still missed setup by 1.09 ns. The derotator now takes
  ``phi`` from a register of its own that loads from ``theta`` (NCO above),
  so the long wire lies between two registers; each symbol is derotated by
  the same phase as before, since symbols are at least seven cycles apart.
* Timing of the snapshot drain. The drain's lane selects were decoded from
  ``drain_lane`` in the cycle that uses them and reached the word selects of
  all lanes across the die through the decode's buffer trees. On the
  placement of commit a5000ce the select path from ``drain_lane`` into
  ``snap_wdata`` was the worst path (-2.36 ns on placement parasitics). Each
  lane's select is now a register of its own, which loads with
  ``drain_lane`` and holds the same value as the decode did.
* Timing of the symbol valid. ``x_valid``, visit 0 of every lane, reached
  the tap selects of all feedback lanes from one flop. On the route of
  commit dafa941 the worst path ran from it through 36 buffers into a
  feedback lane's ``current`` register (-1.248 ns on route parasitics). Each
  lane now takes visit 0 from a copy of its own, which loads from the
  derotator's input to ``x_valid`` and so equals it in every cycle; an
  assertion of the equalizer checks this in simulation, and the synthesis
  script keeps the copies apart.

The outline does not change. The proof of the netlist against the RTL
(sign-off rtl) found 122 registers of the RTL without a partner in the
netlist, which left 3,236 next states unproved. Synthesis had merged 38
groups of registers that load equal values (``slot_cycle`` into lane 11's
``dfe_slot_copy``, ``sym_valid`` into ``terms_valid``, the capture read
handshakes of two buffers into the third's) and had tied the reset-less
``dec_level[0]`` of the slicer, which every decision sets, to 1. Each of
these is equal from any power-up state in which the merged pairs agree
(an induction of depth 4), so no function changed. Synthesis now keeps
undefined power-up values undefined (Yosys ``opt -keepdc``), so every
register of the RTL keeps a flop of its name. This costs 3% more cells
(100,078 against 97,193) and 408 flops. A scratch run of the rtl check on the
synthesized netlist alone then passed all seven items.
