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

![routed layout](runs/img/route_frozen.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst and the design review is doc/design_review.rst.

## Status

Not signed off. The RTL is frozen (doc/plan.rst, RTL freeze) at commit
a2aa170. Two full passes stand on it:

- The frozen-RTL pass (runs/2026-12-23-frozen-rtl-pass.rst, flow of
  e4fa031) ran every stage to GDS, and `signoff run -j 8 --record` then ran
  every check in both modes on its database (record row in
  runs/signoff.csv): SIGNOFF OPEN, 21 checks passed and rtl, routing,
  antenna, drc, lvs, slack, clocks and electrical open.
- The converged-route pass (runs/2026-12-23-converged-route.rst, flow of
  e2c8f97) routes to the router's own end with decap cells in place, the
  SRAM ring joints redrawn and wider reserved-track openings at the SRAM
  pins. Its first routing round ended at 128 router violations where the
  frozen-RTL pass was stopped at 11,628, all of them on met3 and met4 at the
  SRAMs' south edges. After the antenna round (202 diodes) the second round ended at 256.
  On that routed database, before any ECO, sign-off found 110 routing rule
  violations and 10 shorts (all at the SRAM edges), 9 antenna nets, setup
  -1.550 ns at ss (1,883 endpoints), hold +0.043 ns, 2,174 slew pins at ss and
  clock-pin slew 325.94 ps at tt. Its ECO stage stopped in legalisation
  (DPL-0036), since the decap cells fill the rows.

Figures below come from the frozen-RTL pass unless a row names another run.
The misses are in signoff/pending.

| target | limit | measured | from |
|---|---|---|---|
| throughput | 7 cycles per symbol | 7 | bench `case=workload`, 55d56b3 and a2aa170 |
| symbol latency | at most 25 cycles, fixed | 13, constant in every run | bench, 55d56b3 and a2aa170 |
| fit latency | at most 25 cycles, fixed | 23, constant in every run | bench, 55d56b3 and a2aa170 |
| core clock at ss with OCV | 12.5 ns | setup -1.723 ns, 1,841 of 25,266 endpoints (sign-off, extracted); an ECO trial on a copy of the routed database repaired the flow's view to -0.248 ns, 2 endpoints, before its reroute | frozen-RTL pass |
| hold at ff | 0 ns slack | met in both modes at every corner (sign-off) | frozen-RTL pass |
| size | about 40,000 placed cells | 97,193 synthesized cells; 110,088 placed standard cells besides fill, taps and 6,856 diodes | frozen-RTL pass |
| outline | 2:1, 46% starting utilization | die 3472.08 x 1736.04 um (6,027,670 um2), core 3450.00 x 1713.60 um, 46.01% | frozen-RTL pass |
| clock insertion, skew | 3.5 ns, 0.6 ns | clk at ss 4.682 ns (fail) and 0.597 ns; typical 2.723 and 0.366, fast 1.890 and 0.266 (pass); pclk under 1 ns everywhere | `make clock_report`, frozen-RTL pass |
| clock insertion, skew (designed tree, trial) | 3.5 ns, 0.6 ns | clk at ss 3.125 ns and 0.362 ns, tt 1.822 and 0.215, ff 1.252 and 0.161 on global routes; not in the flow | runs/2026-12-23-clock-tree-trial.rst |
| clock-pin slew | 150 ps at tt | 336.83 ps, 10,488 of 12,257 pins (fail, sign-off clocks) | frozen-RTL pass |
| slew, capacitance | Liberty and 0.75 ns | 2,313 pins over the slew limit at ss, 13 over capacitance (fail, sign-off electrical) | frozen-RTL pass |
| global route | no overflow | 0 | frozen-RTL pass |
| global-route timing | within about 0.2 ns of the routed design | -1.866 ns (TNS -1,919.5) with no repair; -0.588 ns (TNS -17.1, hold +0.045) with the RC fitted to the extraction and one repair window, trial | converged-route pass; runs/2026-12-23-global-route-repair.rst |
| detailed route | no violation | 256 router violations after both rounds run to the router's end (128 after the first), all on met3 and met4 at the SRAM edges; sign-off routing 110 rule violations and 10 shorts (fail) | converged-route pass |
| DRC | no violation | 1,623 markers in 12 rules of the kit's deck (fail), 460 of them via3.1_b and via3.2 at the ring joints; the redrawn joints leave none of those on the floorplan layout (metal and via rules of the deck only) | frozen-RTL pass; floorplan of e2c8f97 |
| LVS | clean | every cell and port compared, no opens, 355 shorts (fail) | frozen-RTL pass |
| antennas | none | 9 nets, worst 531.45 against 400 (fail, sign-off antenna) | converged-route pass |
| decap | in the whitespace before routing | 236,329 cells, 8.81 nF at tt (7.88 nF at ss) | converged-route pass, scripts/decap_capacitance.py |
| static IR drop | 3% per rail | 0.319% on VPWR, 0.307% on VGND (pass) | frozen-RTL pass, sign-off ir |
| rule report (clock trunks, padding, reserved tracks) | zero | 12,334 trunk shapes on met1/met2, 14 padding misses, 149 reserved-track shapes (fail); its test passes | `make rules`, frozen-RTL pass |
| scan chains | 16 on clk, 1 on pclk | SCAN SHIFT PASS, 17 chains, 12,257 flops, on the routed netlist | `make scan_shift`, frozen-RTL pass |
| four-state simulation | no control output unknown after reset | XCHECK PASS | `make xcheck`, a2aa170 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (pass) | sign-off, frozen-RTL pass |
| coverage | 90% lines and branches | 100% lines, 99.05% branches (pass) | sign-off, frozen-RTL pass |

Closed: specification, interface, review table, reference model, full RTL
at 84 feedback taps, frozen RTL, self-checking bench, mutant and coverage
bars, constraints for both modes, floorplan, power grid, placement with no
electrical miss, scan stitching and the shift simulation on the routed
netlist, clock gate cloning, clock tree, global routing without overflow,
fill, GDS with the macros in place, LEF, SPEF, the project's clock report,
rule report and four-state simulation, `make signoff`, a complete
sign-off run, stage stamps on the content of each stage's inputs, decap
cells ahead of routing, detailed routing to the router's end, the hand-off
views with their check (`make views`, `make check_views`), the integration
manual (doc/integration.rst), the bench at 84, 126 and 140 feedback taps,
the carrier loop's jitter and static phase error (`make nco_loop`), and one
power-up reset in the bench.

Open (signoff/pending lists each sign-off miss):
- Detailed routing: 256 router violations are left at the SRAMs' south-edge pins
  (met3 spacing to the macro's own met3 under its met4 pins, met4 spacing and
  shorts with the macros' supply met4). The ECO stage stopped in
  legalisation (DPL-0036) because the decap cells fill the rows, so the
  final database is not built by make at present.
- Timing: the ECO stage is in the chain from routing to the final
  database, but the converged-route pass had not ended its ECO when these
  figures were taken, and nothing repairs timing between the clock tree
  and detailed routing in the flow (global routes -1.866 ns). The RC fitted
  to the routed extraction, with one repair window after global routing,
  read -0.588 ns on global routes in a trial, not yet routed
  (runs/2026-12-23-global-route-repair.rst).
- Clock: the flow's tree is still the stock builder's (4.682 ns at ss in
  the frozen-RTL pass, clock-pin slew 336.83 ps at tt). A designed
  six-stage tree met 3.125 ns and 0.362 ns of skew at ss on global routes,
  and its second round meets setup after the tree, but its global route of
  the second round did not finish and it has not been routed
  (runs/2026-12-23-clock-tree-trial.rst).
- DRC, LVS and the rtl check have not run on the converged-route pass.
- The rule report's reserved-track count: the router reaches an SRAM met4
  pin on a reserved track by a met4 stub out of the pin, now legal inside
  a 1.2 um opening, but still block wire on the track.
- Size: 97,193 synthesized cells against a plan of about 40,000 (the
  feedforward lanes, the fit engine and the derotator;
  runs/2026-12-22-first-synthesis.rst).
- The three mutant survivors of the seed-1 draw have no catching test, and
  `make proofs` compares each with its mutant instead. Sign-off still counts
  them as survivors (17 of 20 control mutants caught).
  - Capture read address (105): no output and no memory port differs within
    24 cycles of reset, with the bridge's requests left free. The proof is
    bounded, and an unbounded induction returned unknown.
  - Bridge write data (107): the mutant reloads the held word from the pins
    in every `pclk` cycle. A master changes them during a transfer only when
    `presetn` cuts it, and the core takes the word within three `clk` edges
    (37.5 ns) of `req` rising, while new pins reach the word no sooner
    than two `pclk` edges (40 ns) after it. The proof runs the bridge and
    the register file, as written and with the mutant, on both clocks in
    1.25 ns steps from power-up with a free `pclk` phase, and finds no
    output difference in 250 ns. It is bounded. With a 17.5 ns `pclk` the same miter finds the
    mutant at 181 ns, and `case=bus_reset` finds it with a 16 ns `pclk`
    (`+pclk_ns=16`) but passes at 20 ns.
  - Fit divider digit (103): q + 1 goes wrong only after +1 digits from the
    start of the last group through the last digit, with a negative
    dividend and a positive remainder. The proof forms the compression
    divider's operands through the fit multipliers for every
    well-conditioned mix of the 256 decision magnitudes and any 12-bit
    errors, and finds no block whose quotient differs where the fit engine
    uses it (not saturated, well conditioned). A second task reaches, under
    the same bounds, negative quotients that end in eight zero bits and
    blocks whose q + 1 words differ inside the two dividers. The miter
    repeats the fit engine's difference of products, and `make proofs` fails
    if those lines of the engine change. The two tasks take about 3.5 and
    2 minutes.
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
| `make ci` | the test command: bench, coverage, mutants, flow through global placement, early sign-off, floorplan check, the rule report's own test, the bench at three tap counts, the mutant proofs |
| `make taps` | the bench built at 84, 126 and 140 feedback taps, each on its own case (about 35 s a size) |
| `make proofs` | the proofs that the capture read-address, bridge write-data and fit divider digit mutants change no output |
| `make place` | synthesis, scan replacement, floorplan, global placement, scan stitching and detailed placement |
| `make cts` / `make global_route` / `make route` / `make finish` | clock tree with hold repair in both modes; global routing; antenna repair and detailed routing; fill and the final database |
| `make views` | the hand-off views: GDS with the SRAMs, LEF abstract with the reserved met4 tracks open, Liberty models at ss, tt and ff, the netlists, SPEF and an SDC per mode |
| `make check_views` / `make views_test` | each view against the database it came from; the check's own test on bad copies of the views |
| `make eco` | setup, hold and slew repair on the routed extraction with the changed nets routed again; `make finish` builds on it |
| `make clock_report` | insertion delay and skew over every sink at each corner, on the extracted design |
| `make rules` / `make scan_shift` / `make xcheck` | the rule report on the routed design; the scan shift simulation; the four-state simulation |
| `make nco_loop` | the carrier loop's jitter and static phase error in RTL simulation and in the model, against their bounds |
| `make signoff` | everything to GDS and the hand-off views, the clock report, rule report, scan shift, four-state and carrier loop simulations, the view check, then `signoff run` in full |
| `make check` | the floorplan and scan check on the placed database |
| `make adopt_stamps` | takes on a build folder made before the stage stamps, for use only when it was built from exactly the present inputs and settings |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the reference model |

`.ci/run` installs what is missing and runs `make ci`.

A stage is rebuilt when the content of what it reads changes, not because of
file dates. Its stamp in `build/dubhe_vma/stamps` hashes its scripts and the
scripts they source, the SDC, the RTL, the kit files behind the run-time
copies, the make settings that reach it (thread counts, `DFE_TAPS`,
`ROUTE_PASSES`), the tool version and the stamp of the stage before. A new
checkout therefore reuses every stage whose inputs are unchanged, and a change
reruns its own stage and the stages after it. `make -n` shows what would run
and leaves the stamps as they are.
