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

![placed layout](runs/img/place_2.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst and the design review is doc/design_review.rst.

## Status

Not signed off. The RTL, reference model and testbench are complete and the
bench passes; the pipelined RTL is placed within 1.1% of the clock at ss,
its scan chains are stitched and its clock trees built, and it has not yet
been routed to the end. Function figures are from commit 55d56b3 (signoff
`--only lock,design,bench,coverage,mutants`); placement and clock-tree
figures from runs/2026-12-23-pipelined-placement.rst (RTL of 55d56b3, flow of
db5bdbe).

| target | limit | measured | from |
|---|---|---|---|
| throughput | 7 cycles per symbol | 7 | bench `case=workload`, 55d56b3 |
| symbol latency | at most 25 cycles, fixed | 13, constant in every run | bench, 55d56b3 |
| fit latency | at most 25 cycles, fixed | 23, constant in every run | bench, 55d56b3 |
| core clock at ss with OCV | 12.5 ns | WNS -0.138 ns, TNS -6.45 ns after placement; -0.078 ns after the clock tree (estimated wires) | runs/2026-12-23-pipelined-placement.rst |
| hold at ff | 0 ns slack | +0.056 ns after the clock tree (estimated wires) | runs/2026-12-23-pipelined-placement.rst |
| size | about 40,000 placed cells | 103,505 placed cells at 84 feedback taps | runs/2026-12-23-pipelined-placement.rst |
| outline | 2:1, 46% starting utilization | 3466.56 x 1733.28 um, 46.00% at the floorplan | runs/2026-12-23-pipelined-placement.rst |
| clock insertion, skew | 3.5 ns, 0.6 ns | clk 4.59 ns latest sink at ss, sinks within 0.45 ns after balancing (tree builder's report, estimated wires); not yet measured on the routed design | runs/2026-12-23-pipelined-placement.rst |
| global route | no overflow | 4,714 at density 0.55; 849 at 0.40; 235 at 0.40 with keep-outs at the macros (trials), now the flow's setting | runs/2026-12-23-pipelined-placement.rst |
| static IR drop | 3% per rail | not run | |
| rule report (clock trunks, padding, reserved tracks) | zero | not yet run on routed wires; its test passes (each check fails alone on its bad input) | `make rules_test` |
| scan chains | 16 on clk, 1 on pclk | 16 of 751 or 752 flops, 1 of 95; SCAN SHIFT PASS, 12,124 flops, on the keep-out trial's netlist after the clock tree (not yet routed) | runs/2026-12-23-pipelined-placement.rst |
| four-state simulation | no control output unknown after reset | XCHECK PASS (2,000 core cycles, 14 minutes in Icarus) | `make xcheck`, 55d56b3 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (seed 1) | signoff `--only mutants`, 55d56b3 |
| coverage | 90% lines and branches | 100% lines (1,310 of 1,310), 99.0% branches (520 of 525) | signoff `--only coverage`, 55d56b3 |

Closed: specification, interface, review table, reference model, full RTL at
84 feedback taps, self-checking bench, mutants and coverage bars, constraints
for both modes, floorplan, power grid, placement with timing inside 5% of the
clock, scan stitching by placement, clock gate cloning, clock tree and
balancing scripts, routing, fill, stream and view scripts, the project's
clock report, rule report and four-state simulation, floorplan check, early
sign-off.

Open:
- Routing: global routing still overflows (235 in the last trial), and on
  global-route parasitics setup reads -6.28 ns (a long wire to the fourth
  feedforward lane), so the route stage needs a repair pass; detailed
  routing, fill, GDS, LEF, SPEF and the full `signoff run`
  in both modes (DRC, LVS, power, IR, gate-level simulation) have not run on
  this design; the clock report, rule report and scan shift simulation have
  not run on a routed netlist.
- Clock insertion: the tree reaches its latest sink 4.59 ns after the pin at
  ss, over the 3.5 ns limit (six to seven binary levels over a 3.4 mm die),
  and 5.34 ns with the spread placement that the flow now uses (both with
  derates, from the tree builder's report). A trunk with fewer, stronger
  levels is needed.
- Size: 103,505 placed cells against a plan of about 40,000 (the feedforward
  lanes, the fit engine and the derotator; runs/2026-12-22-first-synthesis.rst).
- Three mutant survivors of the seed-1 draw have no catching test. The
  capture read-address one loads the same address a cycle early (only idle
  SRAM pins change); the bridge write-data one changes the held word only
  after the core has taken it, a margin of 2.5 ns at the 80 and 50 MHz
  clocks; the fit divider digit one needs a run of eight +1 digits, which
  0 of about 480,000 sampled quotients reached. The first two rest on
  reasoning, the third on sampling; none is proved.
- The four-state simulation takes about 15 minutes and Icarus runs no
  concurrent assertion in it; it is not part of CI. It fails as it should
  with one or neither reset applied.
- The NCO loop at its reset gains jitters by about 4.9 degrees rms in the
  model, and its integral term rounds down (doc/plan.rst, The NCO).
- The equalizer's tap registers are on gated clocks with an asynchronous
  reset. In RTL simulation they reset only on a falling edge of the
  synchronized reset, so the bench applies the power-up reset twice.
- The review's R3 case at 140 feedback taps is covered only by a development
  bench that is not kept; the sign-off bench cannot override parameters.

## Building and testing

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Python 3 and the sky130A PDK with the
sky130 SRAM macros under `$PDK_ROOT`. `build/` holds everything that is made.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, flow through global placement, early sign-off, floorplan check, the rule report's own test |
| `make place` | synthesis, scan replacement, floorplan, global placement, scan stitching and detailed placement |
| `make cts` / `make route` / `make finish` | clock tree with hold repair in both modes; global and detailed routing with antenna repair; fill and the final database |
| `make views` | GDS, LEF abstract, netlist and SPEF |
| `make clock_report` | insertion delay and skew over every sink at each corner, on the extracted design |
| `make rules` / `make scan_shift` / `make xcheck` | the rule report on the routed design; the scan shift simulation; the four-state simulation |
| `make signoff` | everything to GDS, the clock report, rule report, scan shift and four-state simulations, then `signoff run` in full |
| `make check` | the floorplan and scan check on the placed database |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the reference model |

`.ci/run` installs what is missing and runs `make ci`.
