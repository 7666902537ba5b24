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

![routed layout](runs/img/final_2026-12-25-kept-wire.png)

Routed layout of the latest database with a full sign-off
(scripts/layout_picture.py on the final DEF of the make run of fcfe37d). Blue: feedforward
lanes, green: feedback lanes, light blue: the rest of the equalizer,
orange: input stage, NCO and derotator, red: slicer and fit engine,
purple: capture, registers, APB bridge and output stage. Grey cells carry
synthesized names that name no unit. The eight black outlines are the
SRAMs.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst and the design review is doc/design_review.rst.

## Status

Not signed off. The RTL is frozen (doc/plan.rst, RTL freeze) at commit
a2aa170. The latest complete database with a full sign-off is the make
run of fcfe37d in the clean run's build folder
(runs/2026-12-25-kept-wire-eco.rst): synthesis to the route stage's
extraction from the clean run of 6ffa629 and the first ECO round of
101a576, taken on by their stage stamps, then the second and third ECO
rounds, fill, views and `make signoff` of fcfe37d. `signoff run -j 8` on
it passed 27 checks; slack (setup +0.035 ns, hold +0.051 ns) and electrical
(no slew or capacitance miss) failed only on their pending rows, now
removed; record failed on three figures moved by more than 2% (no
--record given); four had nothing to judge. The project's rule report
fails (below). It is not a clean make of one commit from an empty build
folder, which release 1.0 needs. Figures in the table come from that run
(commit 20d5e5e and later hold its record) unless a row names another.

Since then (runs/2026-12-25-routing-resources.rst):

- Attempt C of the second round (flow of 80265e5, sizing again on estimates
  and fresh guides for detoured nets) meets setup and hold in both modes at
  every corner on its routed database before the antenna rounds (`signoff
  run --only slack,electrical,clocks` on that database, filled in a scratch
  folder: setup +0.003 ns, hold +0.054 ns; 157 slew pins over at ss, worst
  1.267 ns, on the nets into u_snap's data inputs, against 7.433 ns in A).
  Its antenna round then stopped: the route after the round's diodes left 2
  to 11 violations in four attempts, all in one 26 x 24 um window near x
  1,285 um, y 860 um that holds about 60 diodes from the earlier stages.
  It has no final database.
- Global routing now keeps every met3 and met4 track (flow/routing_layers.tcl,
  f3df7b2): on the global route stage's database the signal nets routed over
  200 um beyond their pins' box fall from 295 to 174 (excess 117,506 to
  57,511 um), wire from 8.73 to 8.36 m, and slew and capacitance violators
  on global-route parasitics after the stage's repair from 287 to 32 lines.
  A pass with it from the clock tree's database (the resources pass) routed
  with no violation in 28 passes and timed -0.584 ns, TNS -18.2 ns on its
  extraction (-0.511 and -25.9 ns before); its first ECO round routed with
  no violation in 22 passes, and its antenna step stopped in the same window
  as attempt C's.
- The window's diodes sit on long nets (300 to 600 um, many from buf_16
  wire buffers) into a group of a222oi multiplexer cells. The global route
  stage now cuts nets at 300 um before routing: judged at global routing,
  the route stage's antenna repair then places 5,281 diodes instead of
  10,269, 34 in the window instead of 118, and timing on global-route
  parasitics after the stage's repair is about as before (WNS -1.269 ns,
  TNS -47.3 ns).
- A clean `make signoff` of 6ffa629 (the flow of 608fe05: wire-length
  bound, new adjustments, the ECO options on in both rounds), from a fresh
  clone with an empty build folder (runs/2026-12-25-clean-run.rst):
  synthesis to global placement equal byte for byte to the earlier build;
  route stage 22 passes to no violation with 4,295 diodes (35 in the
  window that had stalled C); its extraction -0.753 ns, TNS -9.3 ns. The
  first ECO round routed with no violation and its antenna step converged
  at the first attempt of every route, with no antenna left; on its
  extraction setup reads -0.075 ns (TNS -0.46 ns) and 2 slew lines, in the
  flow's report. The second round then crashed in OpenROAD (signal 11 in
  the global router's dirty-net callback under the setup repair's first
  resize). The round now takes every wire and guide off before its repair
  (6c7d162), which it did before its own routing anyway; with that the
  repair runs to its end. That run has no final database. Its second
  round, run by hand with the change, routed with no violation in 13
  passes, and on its routed database before the antenna
  rounds sign-off reads setup -0.129 ns on 11 endpoints at ss (fourth
  feedforward lane), hold +0.041 ns, 72 slew pins at ss (worst 1.607 ns,
  on long nets carrying the first round's diodes) and clocks passing.
  Each round's full reroute moves setup by about 0.1 ns against the
  round's own estimate, so the last misses need a step that keeps the
  routing it does not touch.
- ECO rounds that keep the wires they do not change
  (runs/2026-12-25-kept-wire-eco.rst). Most of the gap between a round's
  estimate and its extraction came from the repair itself: the estimator
  had no source until the repair on estimates, so the rebuffer removal left
  the nets it joined with the extraction of one part (the route stage's
  repair started at -0.515 ns on 77 endpoints; with the nets estimated,
  -0.538 ns on 155), and repair_timing times every changed net on global
  routes once every net has wires, which crashed the clean run's second
  round. 101a576 sets the source to placement before the first change,
  buffers routed wires that still miss the slew limit midway, and makes
  the second and a new third round route only the nets they change.
  Built by hand from the clean run's first round with that round script
  twice, a database passes every sign-off check but record (29 passed,
  4 with nothing to judge; setup +0.057 ns, hold +0.051 ns, no slew or
  capacitance miss, drc, lvs, rtl, antenna and routing clean); it is not a
  make build of one commit. Under make, the first round of 101a576 reads
  -0.025 ns (TNS -0.040 ns) on its extraction, and the second round stopped
  in pin access (DRT-1231) and then stalled in the same session; fcfe37d
  goes on in a new session instead, where the same database routed clean
  in six passes.

| target | limit | measured | from |
|---|---|---|---|
| throughput | 7 cycles per symbol | 7 | bench `case=workload`, 55d56b3 and a2aa170 |
| symbol latency | at most 25 cycles, fixed | 13, constant in every run | bench, 55d56b3 and a2aa170 |
| fit latency | at most 25 cycles, fixed | 23, constant in every run | bench, 55d56b3 and a2aa170 |
| core clock at ss with OCV | 12.5 ns | setup +0.035 ns, hold +0.051 ns, met in both modes at every corner (sign-off slack; it failed only on its pending row, now removed) | sign-off slack, make run of fcfe37d |
| size | about 40,000 placed cells | 100,070 synthesized cells (sign-off count); 128,509 placed cells besides fill, taps and decap, 1.33 mm2 of cells | sign-off size and placement, make run of fcfe37d |
| outline | 2:1, 46% starting utilization | die 3472.08 x 1736.04 um (6,027,670 um2), core 3450.00 x 1713.60 um, 46.39% | make run of fcfe37d |
| clock insertion, skew | 3.5 ns, 0.6 ns | clk 3.211 and 0.483 ns at ss, 1.846 and 0.250 at tt, 1.261 and 0.172 at ff (pass); pclk 0.885 ns at most | `make clock_report` on the final database, make run of fcfe37d |
| clock-pin slew, port skew | 150 ps at tt, 0.5 ns | met, clock-pin slew 130 ps (sign-off clocks, 16 of 16) | make run of fcfe37d |
| slew, capacitance | Liberty and 0.75 ns | no miss at any corner (sign-off electrical; it failed only on its pending row, now removed) | make run of fcfe37d |
| global route | no overflow | 0 in the global route stage; in the first ECO round the changed nets take guides from a global route of the design, the rest keep the route stage's; the kept-wire rounds give guides to their changed nets alone | make run of fcfe37d |
| detailed route | no violation | none after 22 passes in the route stage, at the first attempt of every route of the first ECO round, after a new session in the second (pin access) and at the first attempt in the third; routing check passes (no open, no short) | make run of fcfe37d |
| DRC | no violation | no marker in the kit's KLayout deck, SRAMs as black boxes, density not checked (pass, 2,488 s) | sign-off drc, make run of fcfe37d |
| LVS | clean | every cell and port compared, 12 of 12 items (pass) | sign-off lvs, make run of fcfe37d |
| rtl proof | netlist equal to the RTL | 7 of 7 items (pass) | sign-off rtl, make run of fcfe37d |
| antennas | none | none (pass) | sign-off antenna, make run of fcfe37d |
| decap | in the whitespace before routing | 222,447 cells, 8.16 nF at tt (7.30 nF at ss) | runs/2026-12-24-pin-access-pass.rst |
| static IR drop | 3% per rail | 0.320% (5.76 mV) at 147.8 mW (pass) | sign-off ir and power, make run of fcfe37d |
| rule report (clock trunks, padding, reserved tracks) | zero | 21,889 trunk shapes on met1/met2 beyond pin access on 2,085 nets, no padding miss, 37 reserved-track shapes at SRAM pin edges (fail) | `make rules`, make run of fcfe37d |
| scan chains | 16 on clk, 1 on pclk | SCAN SHIFT PASS, 17 chains, 12,665 flops | `make scan_shift` on the final netlist, make run of fcfe37d |
| four-state simulation | no control output unknown after reset | XCHECK PASS | `make xcheck` (RTL of a2aa170), make run of fcfe37d |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (pass); of the three control survivors, 103 and 107 fail unit benches (`make units`) and 105 is proved equal (`make proofs`) | sign-off, make run of fcfe37d |
| coverage | 90% lines and branches | 100% lines, 99.05% branches (pass) | sign-off, make run of fcfe37d |

Closed: specification, interface, review table, reference model, full RTL
at 84 feedback taps, frozen RTL, the proof of the netlist against the RTL,
self-checking bench, mutant and coverage bars, constraints for both modes,
floorplan, power grid, placement with no electrical miss, scan stitching
and the shift simulation on the routed netlist, clock gate cloning, the
designed clock tree, global routing without overflow, repair on global
routes, detailed routing with no router violation, routing and parasitics
checks, SRAM pin access, decap cells ahead of routing, padding, fill, GDS
with the macros in place, LEF, SPEF, the project's clock report, rule
report and four-state simulation, stage stamps on the content of each
stage's inputs, the hand-off views with their check (`make views`, `make
check_views`, on the pin access pass), the integration manual
(doc/integration.rst), the bench at 84, 126 and 140 feedback taps, the
carrier loop's jitter and static phase error (`make nco_loop`), and one
power-up reset in the bench.

Open (signoff/pending lists each sign-off miss):
- Release 1.0 waits for a clean `make signoff SIGNOFF_ARGS="--record
  --release"` of one commit from an empty build folder that ends in
  SIGNOFF PASS (about 4.5 hours before the sign-off, which runs about 50
  minutes beside the own checks). The make run of fcfe37d took on its
  stages to the first ECO round from earlier runs.
- A kept-wire round stopped in pin access (DRT-1231) at an untouched flop
  in 2 of 5 rounds tried; the round now goes on in a new session, which
  routed the second round clean in six passes (one case seen).
- Timing on global-route parasitics after the stage's repair is 0.52 ns
  worse than on the route's extraction (-1.269 against -0.753 ns in the
  clean run), against about 0.2 ns aimed at.
- Rule report: 21,889 clock trunk shapes on met1 and met2 beyond pin
  access (the detailed router's pin-access stacks and jogs; it takes no
  layer range by net) and 37 met4 shapes beside reserved tracks at SRAM pin
  edges (make run of fcfe37d).
- Size: 100,070 synthesized cells (sign-off size, make run of fcfe37d) against a plan
  of about 40,000 (the feedforward lanes, the fit engine and the derotator;
  runs/2026-12-22-first-synthesis.rst).
- The three mutant survivors of the seed-1 draw. Sign-off still counts them
  as survivors (17 of 20 control mutants caught), since its benches run the
  top with no path delay; `make units` catches two of them at unit level
  and `make proofs` proves the third equal.
  - Capture read address (105): no output and no enabled memory port
    differs, proved with no bound (abc pdr, about 10 s) from reset with the
    bridge's requests free. The same proof finds a copy whose address loads
    with the read enables, a cycle late, and reaches a read of each memory.
  - Bridge write data (107): the mutant reloads the held word from the pins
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
  - Fit divider digit (103): q + 1 goes wrong only after +1 digits from the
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

## Building and testing

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Python 3 and the sky130A PDK with the
sky130 SRAM macros under `$PDK_ROOT`. `build/` holds everything that is made.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, flow through global placement, early sign-off, floorplan check, the rule report's own test, the bench at three tap counts, the mutant proofs, the unit benches |
| `make taps` | the bench built at 84, 126 and 140 feedback taps, each on its own case (about 35 s a size) |
| `make proofs` | the proofs on the capture read-address, bridge write-data and fit divider digit mutants |
| `make units` | unit benches of the fit divider and the APB bridge, each passing on the RTL and failing on its mutant |
| `make place` | synthesis, scan replacement, floorplan, global placement, scan stitching and detailed placement |
| `make cts` / `make global_route` / `make route` / `make finish` | clock tree with hold repair in both modes; global routing; antenna repair and detailed routing; fill and the final database |
| `make views` | the hand-off views: GDS with the SRAMs, LEF abstract with the reserved met4 tracks open, Liberty models at ss, tt and ff, the netlists, SPEF and an SDC per mode |
| `make check_views` / `make views_test` | each view against the database it came from; the check's own test on bad copies of the views |
| `make eco` / `make eco2` / `make eco3` | first ECO round: setup, hold and slew repair on the route's extraction with the kit's rules (changed nets on placement estimates, a buffer midway on routed wires that still miss the slew limit), then global and detailed routing of the whole design again (fresh guides for detoured nets) with antenna repair and buffers at SRAM inputs that break the antenna rule with diodes; second and third rounds: the same repair on the round before's own extraction, routing only the nets that they change and keeping every other wire; `make finish` builds on the third |
| `scripts/guide_detours.tcl`, `scripts/guide_picture.py` | signal nets whose global-route guides reach far beyond their pins, with a picture of their guides (run with the flow's environment; see the scripts' heads) |
| `make clock_report` | insertion delay and skew over every sink at each corner, on the extracted design |
| `make rules` / `make scan_shift` / `make xcheck` | the rule report on the routed design; the scan shift simulation; the four-state simulation |
| `make nco_loop` | the carrier loop's jitter and static phase error in RTL simulation and in the model, against their bounds |
| `make signoff` | everything to GDS and the hand-off views, then `signoff run` in full (8 jobs, output in `build/dubhe_vma/logs/signoff.log`, printed at the end) while the clock report, rule report, scan shift, four-state and carrier loop simulations and the view check run one after another |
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
