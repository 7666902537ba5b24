The equalizer restart and the ninth start
=========================================

The RTL change of commit c79059e (the equalizer's restart and the lanes'
copies of ``x_valid``), the simulations that show it, two measurements for
the specification and the interface, and the ninth start of ``make signoff
SIGNOFF_ARGS=--record``, from a fresh clone of c79059e with an empty build
folder.

The fault
---------

On the VSB transmitter's signal of ``make vsb_input`` (2 kHz offset, start
phase 20 degrees, single-sideband quadrature, 35 dB), with a step of the
carrier phase at symbol 30,000, the RTL of 41db8dd converged before the step
and never after it. ``scripts/vsb_input.py --case phase_step`` on that RTL
(the script of this commit, in a scratch copy whose ``rtl`` folder was
checked out from 41db8dd)::

    FAIL phase step 120 degrees at 2000 Hz, 84 taps: ... symbols 60000 to 71999 9256 of 12000 wrong, 12000 unlocked
    FAIL phase step 152 degrees at 2000 Hz, 84 taps: ... symbols 60000 to 71999 7932 of 12000 wrong, 12000 unlocked
    FAIL phase step 189 degrees at 2000 Hz, 84 taps: ... symbols 60000 to 71999 7595 of 12000 wrong, 12000 unlocked
    FAIL phase step 240 degrees at 2000 Hz, 84 taps: ... symbols 60000 to 71999 6822 of 12000 wrong, 12000 unlocked
    pass phase step 300 degrees at 2000 Hz, 84 taps: ... symbols 60000 to 71999 30 of 12000 wrong, 0 unlocked
    FAIL phase step 180 degrees at 0 Hz, 84 taps: ... symbols 60000 to 71999 8263 of 12000 wrong, 12000 unlocked
    FAIL phase step 152 degrees at 2000 Hz after a loss of 2 blocks, 84 taps: ... 8245 of 12000 wrong, 12000 unlocked

and the same six failures at 140 taps (7,595 to 9,284 wrong). Before each
step at most 40 of the 12,000 decisions of symbols 18,000 to 29,999 were
wrong. The loss case failed its first window too in that run, since the
window then ran into the loss; the script now ends that window where the
loss begins.

The restart
-----------

The search state of the carrier search clears only at the fourth failing
block in a row. A probe on the RTL with the restart taken only at that
point (the 32-block rule switched off in a scratch copy) recovered in 90 of
the 152 runs of the sweep below: after most steps the loop pulled in again
before four blocks had failed, the state never cleared, and the taps kept
the state they took on the turning input. With the 32-block rule alone
(the search-state rule switched off), 152 of 152 recovered. Commit c79059e
has both rules (specification, LMS, Restart).

The count of 32 blocks was chosen against the time the segment sync takes
to lock from reset. In the reference model, from reset, the sync locked at
symbol 972 on the channel of bench ``case=workload`` and at 2,636 on the
echo channel of ``case=echo`` at 84 and 140 taps, whatever the step sizes
(MU 0x0E06, 0x0F09, 0x0C09, 0x0D05 and 0x0F0A, 60,000 symbols); the taps
adapt from symbol 1,040. A probe of a harsher channel (echoes of 0.15 at 2
symbols, 0.11j at 9 and 0.075 at 30) locked first at symbol 7,628 without
the restart and lost the lock again for most of the 40,000 symbols; with a
count of 16 blocks it restarted every 20 blocks and never locked. A count of
32 blocks (8,192 symbols) leaves that first lock room, and all 152 sweep
runs recover with it.

Simulations of c79059e
----------------------

``make vsb_input`` (54 checks at 84 and 140 feedback taps, 108 s on 6 jobs
while the ninth start ran): VSB INPUT PASS. The phase-step cases::

    phase step 120 degrees at 2000 Hz, 84 taps: ... symbols 60000 to 71999 29 of 12000 wrong, 0 unlocked
    phase step 152 degrees at 2000 Hz, 84 taps: ... symbols 60000 to 71999 32 of 12000 wrong, 0 unlocked
    phase step 189 degrees at 2000 Hz, 84 taps: ... symbols 60000 to 71999 28 of 12000 wrong, 0 unlocked
    phase step 240 degrees at 2000 Hz, 84 taps: ... symbols 60000 to 71999 29 of 12000 wrong, 0 unlocked
    phase step 300 degrees at 2000 Hz, 84 taps: ... symbols 60000 to 71999 30 of 12000 wrong, 0 unlocked
    phase step 180 degrees at 0 Hz, 84 taps: ... symbols 60000 to 71999 28 of 12000 wrong, 0 unlocked
    phase step 152 degrees at 2000 Hz after a loss of 2 blocks, 84 taps: ... 32 of 12000 wrong, 0 unlocked

and at 140 taps 27 to 31 wrong, locked. The other cases: 4 of 4
field-sync segments at each tap count, at most 46 of 12,000 decisions wrong
from the 13 start phases, the main tap from symbol 20,000 on between 19,641
and 19,886, PILOT within its band every 30,000 symbols over 720,000, and
without quadrature no wrong decision.

The sweep (``scripts/vsb_input.py --case step_sweep``, 152 runs: steps of 0
to 345 degrees in steps of 15 at 0 and 2 kHz, and steps of 0, 60, 120, 152,
180, 240 and 300 degrees after losses of 1, 2, 3 and 5 blocks, at 84 and 140
taps, 279 s on 4 jobs): 152 of 152 pass, at most 36 of the 12,000 decisions
of symbols 60,000 to 71,999 wrong, none unlocked.

Bench (sign-off bench, 16 of 16): the new ``case=restart`` sends 36 blocks
of data without segment sync, whose 32nd adapting block without lock
restarts the equalizer at the end of block 35, then data with segment sync
until the sync locks and the taps adapt, five blocks of noise alone, whose
fourth failing block restarts it again, and the carrier back 120 degrees on
(14,336 symbols). The RTL agrees with the model record for record. On the
RTL of 41db8dd with this bench, the case stops at record 9,233, the first
after the first restart, with 20 mismatches.

CI of 0625108 passed 10 of 10 (30 minutes, while the ninth start ran).
Its sign-off mutants passed with 29 of 30 mutants of the full draw caught
and 17 of 20 control mutants; the new survivor, 10, held the search-state
rule's ``!pilot_in_phase`` at 1, so that a passing block after three
failing ones would restart the equalizer. The case had no such block. It
now sends, after the lock, three blocks of noise alone and then the signal
again, whose block passes with no restart, before the five blocks of noise
(15,616 symbols; the script asserts in the model that the three blocks
failed and that the search state is still set after the fourth). The
mutant, written by hand into a scratch copy, fails the case at record
12,817 with 20 mismatches. Sign-off mutants on the extended case: 30 of 30
and 17 of 20 (survivors 105, 108 and 110, the three known before under
other numbers); coverage 100% of lines and 99.10% of branches. Sign-off coverage on
c79059e with this bench: 3 of 3 items, 100% of lines and 99.10% of
branches; the five points not covered are three of the derotator's
saturation, one of the divider's quotient select and one branch of the
register file's request handshake, none in the new code.

Measurements for the documents
------------------------------

Lock time of the NCO (``scripts/nco_loop.py --lock-starts 2000
--later-starts 200``, the reference model's front end, 2 kHz, 35 dB, start
phase, data and noise from seeds 1000 on)::

    50% of starts lock by symbol 996
    90% of starts lock by symbol 1534
    99% of starts lock by symbol 2746
    4 starts have a window outside the band at the end, symbols 2936 to 2999, and so no lock symbol
    over symbols 2937 to 29999 of 200 starts, the 64-symbol mean leaves the band in 121

Transfers after ``presetn``: a scratch testbench, not kept in the
repository, on the RTL of c79059e, read the ID register and snapshot word 0
in the first and in the second ``pclk`` cycle after ``presetn`` ended, after
``presetn`` pulses of 1 to 4 cycles, at ``pclk`` periods of 20, 20.2, 21, 25
and 40 ns and at 42 phases against ``clk`` each. Counted from the setup
phase to the cycle of ``pready`` inclusive:

.. list-table::
   :header-rows: 1

   * - read
     - 20 ns
     - 20.2 ns
     - 21 ns
     - 25 ns
     - 40 ns
   * - register, first cycle after ``presetn``
     - 10 to 11
     - 10 to 11
     - 10 to 11
     - 10
     - 9 to 10
   * - register, second cycle
     - 9 to 10
     - 9 to 10
     - 9 to 10
     - 9
     - 8 to 9
   * - register, no ``presetn`` before it
     - 7 to 8
     - 7 to 8
     - 7 to 8
     - 7
     - 6 to 7
   * - snapshot word, first cycle after ``presetn``
     - 14 to 15
     - 14 to 15
     - 14
     - 13
     - 11 to 12
   * - snapshot word, second cycle
     - 13 to 14
     - 13 to 14
     - 13
     - 12
     - 10
   * - snapshot word, no ``presetn`` before it
     - 11 to 12
     - 11 to 12
     - 11
     - 10
     - 8 to 9

Ninth start
-----------

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of c79059e with
an empty build folder under /var/cache, started at 10:50. The eighth start
(dafa941) was in the detailed route of its first ECO round, begun again
from the route stage in this session; it shared the cores with the ninth
start until 11:09 and was then stopped, since its RTL is no longer the
design's. Until 11:45 the CI of 0625108, the VSB input simulations and the
lock-time runs shared the cores too, so the times below are longer than a
run alone would take.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - other
   * - synthesis
     - 112
     - 
     - 
     - 
     - 106,369 cells; abc reaches 8,851 ps against its target of 8,000
   * - floorplan
     - 96
     - 
     - 
     - 
     - 950,459 um2 of cells, 47.28%
   * - placement
     - 1,358
     - -0.851
     - -10.106
     - 
     - worst ``u_fit_engine.u_gain_divider.residual_sum[43]``
   * - clock tree stage
     - 650
     - -0.345
     - -0.376
     - +0.048
     - 
   * - global route stage, before its repair
     - 531 (whole stage)
     - -0.756
     - -147.1
     - +0.031
     - overflow 0, usage 38.06%
   * - global route stage, after its repair
     - 
     - -0.299
     - -0.855
     - +0.055
     - 
   * - route
     - 2,039
     - 
     - 
     - 
     - no violation after 13 passes
   * - route extraction
     - 89
     - -0.399
     - -1.953
     - +0.037
     - worst the gain divider's ``residual_sum[43]`` (-0.40), then ``g_dfe[10].u_lane.addend[17]`` (-0.26)

Against the eighth start, the route's extraction moved from -1.248 to
-0.399 ns WNS and from -29.40 to -1.953 ns TNS: the symbol valid's fan-out
into the feedback lanes, the eighth start's worst path, is gone, and no
path through ``x_valid`` is among the failing ones. The placement of the
ninth start read worse (-0.851 ns against -0.408), on the gain divider's
residual, a path of about 12.5 ns of cells within 150 um, with the digit
select's buffer tree in it.

A probe of the placement (the placement parasitics, paths grouped by start
and end register) put 149 failing endpoints on the feedback lanes' tap
update, ``carry_in`` into ``g_tap[*].value``, worst -0.129 ns, which now
passes through the restart's AND gate after the saturation. The route
extraction's report lists none of them among its five worst endpoints,
which are the gain divider's residual, three ``addend`` registers of
feedback lane 10, loaded through the slot registers, and the register
file's read data.

The first ECO round's setup repair (its own table) went from -0.455 ns WNS
and -2.0 ns TNS on 50 endpoints to -0.081 ns and -0.2 ns on 3, all on the
gain divider's residual; hold repair ended at +0.054 ns.

The first ECO round took 4,817 s. Its detailed route reroutes the whole
design on the route stage's guides (188 changed nets with new guides) and
ended with no violation after 13 passes; the antenna check then found 72
nets over the rule, one SRAM input got a buffer, and two antenna rounds
(120 and 12 diodes, each with its reroute) left none. Its extraction
(125 s) reads, in the second round's report before repair::

    tns max -0.059
    wns max -0.059
    worst slack min 0.051
    u_fit_engine.u_gain_divider.residual_sum[43]_reg/D  required 14.84  arrival 14.90  slack -0.06

The next worst clk endpoints have +0.04 and +0.05 ns (the compression
divider's residual and two feedback lanes' ``addend``).


Later ECO rounds, finish and sign-off
-------------------------------------

* Second round: setup repair from -0.059 to +0.040 ns by its own table,
  66 changed nets routed with every other wire kept; pin access stopped
  at ``u_equalizer.g_dfe[6].u_lane.g_tap[6].value[14]_reg`` RESET_B
  (DRT-1231), and the round went on in a new session (586 + 447 s), 6
  passes to no violation, antennas clean. Its extraction: setup -0.037 ns
  on the gain divider's ``residual_sum[43]`` alone, hold +0.051 ns.
* Third round (746 s): 4 passes to no violation. Its extraction: setup
  +0.006 ns, TNS 0, hold +0.051 ns.
* Fourth round (636 s): its repair ends at +0.050 ns with no endpoint
  under its margin by its own table; 4 passes to no violation.
* Fill, extraction, GDS, abstract, the timing models of three corners and
  the two mode SDCs followed; the view check passed.

The project's own checks in the same make (on the final database):

* ``make clock_report``: clk insertion 3.324 ns and skew 0.569 ns at ss,
  1.931 and 0.325 ns at tt, 1.324 and 0.228 ns at ff (pass); pclk insertion
  0.856 ns at most.
* ``make rules``: RULE REPORT FAIL. Clock trunks: 22,286 met1/met2 shapes
  (31,588.96 um) beyond pin access on 2,176 trunk nets of 4,840 clock nets;
  padding: pass (2,949 cells); reserved tracks: 944, of which 671 are closed
  by the SRAMs' own met4, 0 by block met4 alone, 273 cross the block free,
  and 30 block met4 shapes lie closer than 0.30 um to a track.
* ``make scan_shift``: SCAN SHIFT PASS, 17 chains, 13,358 flops.
* ``make xcheck``: XCHECK PASS. ``make nco_loop``: NCO LOOP PASS.
  ``make vsb_input``: VSB INPUT PASS. ``make check_views``: VIEW CHECK PASS.

Make ended with an error for the rule report alone. The make took from
10:50 to 15:26 on 15 cores, shared until 11:45 (above).

``signoff run --record`` under make, on the tree of 947db61 (RTL and flow
of c79059e; later commits change documents, tests and scripts that no
layout stage reads), its verdicts without the notes::

    signoff 1.6d: dubhe_vma (block, sky130hd); logs in /var/cache/dubhe_rel19/signoff/dubhe_vma
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  bench        16 of 16 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 32 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  antenna      1 of 1 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  crossings    8 of 8 items passed, 381 s
    PASS  placement    4 of 4 items passed, 478 s
    PASS  grid         7 of 7 items passed, 619 s
    PASS  electrical   19 of 19 items passed, 788 s
    PASS  parasitics   3 of 3 items passed, 789 s
    PASS  slack        45 of 45 items passed, 792 s
    PASS  corners      12 of 12 items passed, 798 s
    PASS  power        4 of 4 items passed, 889 s
    PASS  exceptions   3 of 3 items passed, 1146 s
    PASS  constrained  19 of 19 items passed, 1146 s
    PASS  clocks       16 of 16 items passed, 1146 s
    PASS  sdc          23 of 23 items passed, 1147 s
    PASS  gatesim      24 of 24 items passed, 1159 s
    PASS  macros       15 of 15 items passed, 1273 s
    PASS  ir           2 of 2 items passed, 1425 s
    PASS  routing      6 of 6 items passed, 1460 s
    PASS  rtl          7 of 7 items passed, 1546 s
    PASS  mutants      2 of 2 items passed, 1571 s
    PASS  lvs          12 of 12 items passed, 1832 s
    PASS  drc          3 of 3 items passed, 3515 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_traffic_start_ns=681 bench_traffic_end_ns=4.7948e+05 bench_cycles_per_symbol=7 bench_symbol_latency_cycle
    SIGNOFF PASS dubhe_vma: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its notes include: the rtl check's proof is not full, since 263 of 41,249
compare points rest on 20,000 random cycles (``u_fit_engine.u_residual``'s
``model_table`` among them); the SRAM paths are estimates on typical views
only; LVS treats the SRAMs as the kit's black boxes.

Figures of the record (runs/signoff.csv): setup slack +0.050 ns (func, ss),
hold slack +0.051 ns (ff), 106,361 synthesized cells (99,741 logic, 13,358
registers), 134,142 placed cells and 1.367 mm2 of cells, 6.20 m of wire,
148.4 mW, static IR drop 0.320% (5.76 mV), no DRC marker, no router
violation, 70,848 timed endpoints and 14,846 excepted ones, clock-pin slew
129 ps, port skew 0.183 ns.

.. image:: img/ninth_start_2026-12-27.png

Final layout of the ninth start (scripts/layout_picture.py on final.def).
