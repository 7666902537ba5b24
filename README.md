# Dubhe-VMA

Dubhe-VMA is the 8-VSB modulation analysis core of a broadcast test receiver.
It takes complex symbols from the timing-recovery block, removes the residual
carrier with a pilot-locked NCO and a carry-save CORDIC, equalizes the
transmitter's filter response and short echoes with a 28-tap feedforward and
84-tap decision-feedback LMS equalizer, slices the symbols to the eight levels
and fits each 256-symbol block's error to gain, third-order compression and
phase. Symbol and fit records leave on the east edge; soft symbols,
residuals and tap snapshots are captured in eight OpenRAM SRAMs and read over
APB4. It is one level, `dubhe_vma`, on sky130hd at 80 MHz.

![routed layout](runs/img/ninth_start_2026-12-27.png)

Routed layout of the ninth start at c79059e (scripts/layout_picture.py on
the final DEF of its run). Blue: feedforward lanes, green: feedback lanes, light
blue: the rest of the equalizer, orange: input stage, NCO and derotator,
red: slicer and fit engine, purple: capture, registers, APB bridge and
output stage. Grey cells carry synthesized names that name no unit. The
eight black outlines are the SRAMs.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the design review is doc/design_review.rst and the chip
team's reference is doc/integration.rst.

## Status

The RTL here differs from release 1.0 in the slicer's field-sync sequences,
which now follow ATSC A/53 Part 2, section 5.3.2, in the equalizer's
adaptation (a carrier search holds the taps until the pilot sits on the
in-phase axis, the feedforward gradient is rounded, the feedback update
takes the decision's sign after its shift and the feedforward taps but the
main one leak), in the equalizer's restart (it starts again from its reset
taps and pilot estimate when the carrier search loses the pilot while the
taps adapt, or after 32 adapting blocks without segment lock, so that it
recovers from a step of the carrier phase or a loss of the signal) and in
timing changes with the same function: the feedforward update takes three
cycles, and each lane's halves take the error, the fetch selects and the
shift amounts from registers of their own; the derotator takes its phase
from a register of its own; the snapshot drain's lane selects are
registers; each lane takes the symbol valid from a copy of its own.
Specification, LMS and RTL freeze. Each change answers a failing test, a
review finding or a timing or congestion report. The bench, coverage,
mutants and the VSB input simulations pass on it: CI of 0625108 passed 10
of 10 in 30 minutes, and the bench case of the restart was extended after
it (run record "The equalizer restart and the ninth start").

The layout of this RTL is signed off. The ninth start of `make signoff
SIGNOFF_ARGS=--record`, from a fresh clone of c79059e with an empty build
folder, built every stage from synthesis through four ECO rounds, fill and
the hand-off views in one make (4 h 36 min on 15 cores, shared with other
runs for the first hour), and its `signoff run --record`, on the tree of
947db61 (the same RTL and flow), ends in SIGNOFF PASS: 29 checks passed
and 5 had nothing to judge. Setup slack is +0.050 ns at ss and hold slack
+0.051 ns at ff. The project's own checks in the same make pass but for the
rule report, so make ends with an error (run record "The equalizer restart
and the ninth start", runs/2026-12-27-restart.rst). The eighth start
(dafa941) was stopped in its first ECO round when the restart changed the
RTL; its route's extraction had read -1.248 ns WNS, worst on the symbol
valid's fan-out into the feedback lanes, which the lanes' copies of the
symbol valid now take off (the ninth start's route extraction: -0.399 ns).
The layout figures below are those of the ninth start.

Release 1.0 is commit 7ce66c6, on the RTL before the field-sync, LMS and
restart changes. `make signoff SIGNOFF_ARGS=--release` at that commit,
from a fresh clone with an empty build folder, built every stage from
synthesis to the fourth ECO round, fill and the hand-off views
in one make (4 h 11 min on 15 cores), and its `signoff run --release` ends
in SIGNOFF PASS: 30 checks passed and 4 had nothing to judge (run record
"Release 1.0 run", runs/2026-12-26-release-1.0.rst). The project's own
checks in the same make pass but for the rule report, so make ends with an
error.

## Results

Figures of the ninth start at c79059e (its final database, the make that
built it and its `signoff run --record` on the tree of 947db61) unless a
row names another. "CI" is the CI run of 26b2c13 on the same RTL (10 of 10
in 33 minutes).

| target | limit | measured | from |
|---|---|---|---|
| throughput | 7 cycles per symbol | 7 | bench `case=workload`, sign-off bench and CI |
| symbol latency | at most 25 cycles, fixed | 13, constant in every run | sign-off bench and CI |
| fit latency | at most 25 cycles, fixed | 23, constant in every run | sign-off bench and CI |
| core clock at ss with OCV | 12.5 ns | setup +0.050 ns (ss), hold +0.051 ns (ff), met in both modes at every corner (sign-off slack, 45 of 45) | ninth start |
| size | about 40,000 placed cells | 106,361 synthesized cells, 99,741 of them logic, 13,358 registers (sign-off size); 134,142 placed cells, 1.367 mm2 of cells | ninth start |
| outline | 2:1, 46% starting utilization | die 3472.08 x 1736.04 um, core 3450.00 x 1713.60 um; 47.28% at the floorplan (listed miss, own:floorplan_utilization) | ninth start, floorplan check in CI |
| clock insertion, skew | 3.5 ns, 0.6 ns | clk 3.324 and 0.569 ns at ss, 1.931 and 0.325 at tt, 1.324 and 0.228 at ff (pass); pclk 0.856 ns at most | `make clock_report`, ninth start |
| clock-pin slew, port skew | 150 ps at tt, 0.5 ns | clock-pin slew 129 ps, port skew 0.183 ns (sign-off clocks, 16 of 16) | ninth start |
| slew, capacitance | Liberty and 0.75 ns | no miss at any corner (sign-off electrical, 19 of 19) | ninth start |
| global route | no overflow | none in the global route stage (38.06% usage) | ninth start |
| detailed route | no violation | none: route stage 13 passes, ECO rounds 13 (with two antenna rounds), 6 (after a new session), 4 and 4; routing check passes (6 of 6) | ninth start |
| DRC | no violation | no marker in the kit's KLayout deck, SRAMs as black boxes, density not checked (pass, 3,515 s) | sign-off drc, ninth start |
| LVS | clean | 12 of 12 items (pass), SRAMs as the kit's black boxes | sign-off lvs, ninth start |
| rtl proof | netlist equal to the RTL | 7 of 7 items (pass); 263 of 41,249 compare points rest on 20,000 random cycles, not on the proof | sign-off rtl, ninth start |
| antennas | none | none (pass) | sign-off antenna, ninth start |
| static IR drop | 3% per rail | 0.320% (5.76 mV) at 148.4 mW (pass) | sign-off ir and power, ninth start |
| rule report (clock trunks, padding, reserved tracks) | zero | 22,286 trunk shapes on met1/met2 beyond pin access on 2,176 nets, no padding miss, 30 block met4 shapes closer than 0.30 um to reserved tracks at SRAM pin edges (fail) | `make rules`, ninth start |
| reserved met4 tracks across the block | one in four reserved for chip routes | 944 reserved tracks, 671 closed by the SRAMs' own met4 over the two macro rows, 273 cross the block free (fail) | `make rules`, ninth start |
| scan chains | 16 on clk, 1 on pclk | SCAN SHIFT PASS, 17 chains, 13,358 flops | `make scan_shift`, ninth start |
| four-state simulation | no control output unknown after reset | XCHECK PASS | `make xcheck`, ninth start |
| carrier loop | jitter and static phase error within bounds | NCO LOOP PASS | `make nco_loop`, ninth start |
| field sync and convergence on a VSB transmitter's signal | standard field-sync segments detected, convergence from any start phase and again after a step of the carrier phase, taps and PILOT held | VSB INPUT PASS, 54 checks at 84 and 140 feedback taps (4 of 4 field-sync segments, at most 46 of 12,000 decisions wrong from 13 start phases and at most 32 after 7 phase steps, main tap and PILOT within their bands over 720,000 symbols); the step sweep, 152 of 152 | `make vsb_input`, ninth start and CI; the sweep at c79059e (run record "The equalizer restart and the ninth start") |
| hand-off views | each equal to its database | VIEW CHECK PASS | `make check_views`, ninth start |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 (pass); 29 of 30 in the CI of 0625108, before the restart case was extended | sign-off mutants, ninth start and CI |
| coverage | 90% lines and branches | 100% lines, 99.10% branches (pass) | sign-off coverage, ninth start and CI |

Release 1.0's figures (setup +0.063 ns and 100,070 synthesized cells
among them) are in its run record.

## Closed and open

Closed: specification, interface, review table, reference model, full RTL
at 84 feedback taps, frozen RTL, the proof of the netlist against the RTL,
self-checking bench, mutant and coverage bars, constraints for both modes,
floorplan, power grid, placement, scan stitching and the shift simulation
on the routed netlist, clock gate cloning, the designed clock tree,
global routing without overflow, repair on global routes, detailed routing
with no router violation, ECO rounds on the extracted design, SRAM pin
access, decap cells ahead of routing, padding, fill, GDS with the macros in
place, the hand-off views with their check, the integration manual, the
project's clock report, four-state simulation and carrier-loop check,
stage stamps on the content of each stage's inputs, the bench at 84, 126
and 140 feedback taps, one power-up reset in the bench, release 1.0
(one clean make of 7ce66c6 ending in SIGNOFF PASS with --release), the
signed-off layout of the present RTL (the ninth start: one clean make of
c79059e ending in SIGNOFF PASS with --record), the field-sync sequences of the standard, convergence from any start phase and
taps and PILOT that hold on a VSB transmitter's signal, and the
equalizer's restart after a step of the carrier phase or a loss of the
signal (VSB input simulations and bench `case=restart`), a congestion
trial on the flow's own routing-layer settings with a report of its own,
and a rule report that counts the SRAMs' met4 on reserved tracks.

Open (signoff/pending lists what the project's own checks still miss):
- No release has been cut from the present RTL: the ninth start's sign-off
  ran with --record, not --release. The integration manual still gives the
  figures of release 1.0's layout, the one handed over.
- The global route stage gives every clock net that its full route takes
  onto met1 or met2 the guides of its route without overflow passes, even
  where those cross an SRAM's met4 obstruction; in the seventh start that
  left the root clock net in a short across u_fit_engine.u_buf0, which the
  ECO round now reroutes on fresh guides (fcf4e67). The stage itself is not
  changed for it.
- Reserved met4 tracks: of the 944 reserved tracks, 671 are closed over the
  two SRAM rows by the macros' own met4 (their abstracts obstruct met4 over
  most of each macro), and only 273 cross the block. Any placement of the
  eight macros closes the tracks over their width; the present floorplan,
  which the data flow sets, closes 71% of them. A chip route planned on the
  reserved tracks must avoid a band about 2.5 mm wide.
- Rule report: 22,286 clock trunk shapes on met1 and met2 beyond pin
  access on 2,176 nets and 30 block met4 shapes closer than 0.30 um to
  reserved tracks (ninth start; 21,889, 2,085 and 37 in the release 1.0
  run), besides the 671 closed tracks. The detailed router takes no
  layer range by net, so it reaches clock pins over met1 and met2 runs,
  most of them 3 to 20 um long (make run of fcfe37d), that go beyond the
  pin-access stacks that the report allows, and the SRAMs' pin edges bring
  block met4 within spacing of some reserved tracks.
- Starting utilization: 47.28% of the core on the present RTL, whose
  outline is the one fixed at RTL freeze (46.39% on release 1.0's RTL); the
  floorplan check lists it as own:floorplan_utilization.
- The leak that holds the feedforward taps on a VSB signal costs accuracy
  where they carry a real response: on the bench channels it raises the
  main tap by 5.9 to 7.2% and the rms error by 1.1 to 1.6 LSB after 50,000
  symbols (specification, LMS).
- The placement stage repeats only as one of two results: from the same
  inputs its mirroring step turned 47,229 cells in two runs and 47,230 in
  two others (the release 1.0 run among them), and every later stage
  follows that placement. A rerun of 7ce66c6 can therefore give the earlier
  release run's layout, whose slack and other recorded figures are its own.
- Timing on global-route parasitics after the stage's repair is about
  0.5 ns worse than on the route's extraction (-1.269 against -0.753 ns in
  the release 1.0 run), against about 0.2 ns aimed at. Over the worst
  endpoints the median gap is 0.14 ns; the worst endpoint's path runs
  through a chain of 32 buf_1 cells that the placement stage's timing
  repair left, and only the first ECO round removed such chains (run
  record "Release 1.0 run"). The global route stage now takes them off
  before its repair: on a trial from the release 1.0 run's clock tree,
  global-route WNS after the repair went from -1.269 to -0.129 ns and the
  route's extraction from -0.753 to -0.516 ns
  (runs/2026-12-26-rebuffer-chains-trial.rst). The worst paths are then
  long wires that global routes estimate about 0.4 to 0.7 ns short. The
  placement stage now also takes its own chains off. The seventh start of
  the mended RTL run has both changes, and there global-route WNS after the
  stage's repair (-1.543 ns) and the route's extraction (-1.520 ns) agree
  within 0.03 ns; its worst paths are adders that synthesis builds as
  chains of maj3 cells, followed by long wires (run record "Mended RTL
  run"). In the eighth start the gap turned the other way: -0.695 ns after
  the global route stage's repair against -1.248 ns on the route's
  extraction, on the same path (run record "Placement trials and the
  eighth start"); in the ninth start -0.299 ns against -0.399 ns.
- A kept-wire ECO round can stop in pin access (DRT-1231) at a cell that it
  did not touch; the round then goes on in a new session. A macro pin that
  breaks the antenna rule after the first antenna round is left to the next
  ECO round (EST-0104 in the same session).
- Size: 100,070 synthesized cells (sign-off size, release 1.0) and 106,361
  on the present RTL against a plan of about 40,000 (the feedforward lanes,
  the fit engine and the derotator; runs/2026-12-22-first-synthesis.rst).
- The three mutant survivors of the seed-1 draw (numbered as in sign-off
  mutants on the present RTL; the numbers move with the RTL). Sign-off still counts them
  as survivors (17 of 20 control mutants caught), since its benches run the
  top with no path delay; `make units` catches two of them at unit level
  and `make proofs` proves the third equal.
  - Capture read address (108): no output and no enabled memory port
    differs, proved with no bound (abc pdr, about 10 s) from reset with the
    bridge's requests free. The same proof finds a copy whose address loads
    with the read enables, a cycle late, and reaches a read of each memory.
  - Bridge write data (110): the mutant reloads the held word from the pins
    in every `pclk` cycle. A master changes them during a transfer only when
    `presetn` cuts it, and new pins reach the word two `pclk` edges (40 ns)
    after `req` rises. With no path delay the core takes the word within
    three `clk` edges (37.5 ns). The proof runs the bridge and the register
    file, as written and with the mutant, on both clocks in 1.25 ns steps
    from power-up with a free `pclk` phase, and finds no difference in
    250 ns (bounded; abc pdr had no answer after 50 minutes). With a 17.5 ns
    `pclk` it finds the mutant at 181 ns, and `case=bus_reset` finds it with
    a 16 ns `pclk` (`+pclk_ns=16`) but passes at 20 ns. The crossing paths
    may take up to 12.5 ns, though: tests/bridge delays `req` on its way to
    the core's synchronizer and cuts writes 12 or 19 ns after `req` rises,
    from each `pclk` edge of the clocks' 100 ns pattern. With `req` 10 ns
    late the mutant writes the pins after the cut in 6 of 10 writes, where
    the RTL writes the word sent in all 10; with 4 ns it shows once, with
    0, 2 or 3 ns never. The proof's crossing task finds it with `req` 10 ns
    late as well.
  - Fit divider digit (105): q + 1 goes wrong only after +1 digits from the
    start of a converted group through the last digit, with a negative
    dividend and a positive remainder. tests/divider reaches it through the
    first digit: a start pair whose fractions below the estimate's bits add
    up to more than one unit, summing to -2 down to above -d 2^-16, gives
    -1 and then fifteen +1 digits, and the mutant returns 0xFF80 where the
    quotient is 0.
    Inside the fit engine the proof forms the compression divider's operands
    through the fit multipliers for every well-conditioned mix of the 256
    decision magnitudes and any 12-bit errors, and finds no block whose
    quotient differs where the engine uses it (not saturated, well
    conditioned), so no case of the top's bench can show it. A second task
    reaches, under the same bounds, negative quotients that end in eight
    zero bits and blocks whose q + 1 words differ inside the two dividers.
    The miter repeats the fit engine's difference of products, and
    `make proofs` fails if those lines of the engine change. The two tasks
    take about 2.5 and 1.5 minutes.
- The four-state simulation takes about 15 minutes and Icarus runs no
  concurrent assertion in it; it is not part of CI. It fails as it should
  with one or neither reset applied.
- The NCO loop's static phase error is -2.27 degrees at the reset gains and
  +2.77 degrees at KP 4, KI 5 (jitter 3.48 and 0.96 degrees rms, equal in
  the RTL and the model). The integral term rounds down, which accounts for
  +0.76 and +3.37 degrees of it. The cause of the rest is not traced.

## Hand-off views

`make views` builds them from a clean checkout (every stage from synthesis),
and `make check_views` compares each with the database it came from. None is
committed. The ninth start's make built them from the present RTL, and its
view check passed (VIEW CHECK PASS); the views of release 1.0 are of the RTL
before the field-sync, LMS and restart changes. All are in `build/dubhe_vma`:

| view | file |
|---|---|
| GDS with the SRAMs in place | dubhe_vma.gds |
| LEF abstract, met1 to met3 obstructed, met4 obstructed where the block or an SRAM has metal, so that the reserved met4 tracks are open only where neither reaches them (273 of the 944 cross the block; the SRAMs' met4 closes the other 671) | dubhe_vma.lef |
| Liberty models in func mode at ss, tt and ff, from the routed and extracted design, without port drivers | dubhe_vma__ss_100C_1v60.lib, dubhe_vma__tt_025C_1v80.lib, dubhe_vma__ff_n40C_1v95.lib |
| final netlist and the power-aware netlist that LVS compares | final.v, final_power.v |
| SPEF of the routed design | dubhe_vma.spef |
| SDC for each mode as the chip reads it | dubhe_vma_func.sdc, dubhe_vma_shift.sdc |
| routed database | final.odb, final.def |

## Building and testing

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Python 3 and the sky130A PDK with the
sky130 SRAM macros under `$PDK_ROOT`. `build/` holds everything that is made.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, flow through global placement, early sign-off, floorplan check, the rule report's own test, the bench at three tap counts, the mutant proofs, the unit benches, the VSB input simulations |
| `make taps` | the bench built at 84, 126 and 140 feedback taps, each on its own case (about 35 s a size) |
| `make proofs` | the proofs on the capture read-address, bridge write-data and fit divider digit mutants |
| `make units` | unit benches of the fit divider and the APB bridge, each passing on the RTL and failing on its mutant |
| `make place` | synthesis, scan replacement, floorplan, global placement, scan stitching and detailed placement |
| `make cts` / `make global_route` / `make route` / `make finish` | clock tree with hold repair in both modes; global routing; antenna repair and detailed routing; fill and the final database |
| `make views` | the hand-off views: GDS with the SRAMs, LEF abstract with the reserved met4 tracks open, Liberty models at ss, tt and ff, the netlists, SPEF and an SDC per mode |
| `make check_views` / `make views_test` | each view against the database it came from; the check's own test on bad copies of the views |
| `make eco` / `make eco2` / `make eco3` / `make eco4` | first ECO round: setup, hold and slew repair on the route's extraction with the kit's rules (changed nets on placement estimates, a buffer midway on routed wires that still miss the slew limit), then global and detailed routing of the whole design again (fresh guides for detoured nets) with antenna repair and buffers at SRAM inputs that break the antenna rule with diodes; second to fourth rounds: the same repair on the round before's own extraction, routing only the nets that they change and keeping every other wire; only each round's first antenna round buffers macro pins; `make finish` builds on the fourth |
| `scripts/guide_detours.tcl`, `scripts/guide_picture.py` | signal nets whose global-route guides reach far beyond their pins, with a picture of their guides (run with the flow's environment; see the scripts' heads) |
| `make clock_report` | insertion delay and skew over every sink at each corner, on the extracted design |
| `make rules` / `make scan_shift` / `make xcheck` | the rule report on the routed design; the scan shift simulation; the four-state simulation |
| `make nco_loop` | the carrier loop's jitter and static phase error in RTL simulation and in the model, against their bounds |
| `make vsb_input` | the block in RTL simulation at 84 and 140 feedback taps on inputs that the script makes itself: field-sync segments as the ATSC Digital Television Standard (Part 2, RF/Transmission System Characteristics, section 5.3.2) gives them, and a VSB transmitter's signal with its single-sideband quadrature, for convergence from start phases around the circle and again after a step of the carrier phase, alone or after a loss of the signal, and for the taps and PILOT over 720,000 symbols (about two minutes on 8 cores); `python3 scripts/vsb_input.py --case step_sweep` runs 152 more steps and losses |
| `make signoff` | everything to GDS and the hand-off views, then `signoff run` in full (8 jobs, output in `build/dubhe_vma/logs/signoff.log`, printed at the end) while the clock report, rule report, scan shift, four-state, carrier loop and VSB input simulations and the view check run one after another |
| `make check` | the floorplan and scan check on the placed database |
| `make adopt_stamps` | takes on a build folder made before the stage stamps, for use only when it was built from exactly the present inputs and settings |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the reference model |

`.ci/run` installs what is missing and runs `make ci`.

A stage is rebuilt when the content of what it reads changes, not because of
file dates. Its stamp in `build/dubhe_vma/stamps` hashes its scripts and the
scripts they source, the SDC, the RTL, the kit files behind the run-time
copies, the make settings that reach it (thread counts, `DFE_TAPS`), the tool
version and the stamp of the stage before. A new
checkout therefore reuses every stage whose inputs are unchanged, and a change
reruns its own stage and the stages after it. `make -n` shows what would run
and leaves the stamps as they are; a recipe that calls make itself (`make
signoff`) still runs under `-n`, as GNU make runs every line that names
`$(MAKE)`, so ask `make -n views` instead.
