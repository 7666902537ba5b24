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

![routed layout](runs/img/route_first.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst and the design review is doc/design_review.rst.

## Status

Not signed off. The RTL is frozen (doc/plan.rst, RTL freeze) at commit
a2aa170, which gives each equalizer lane its own slot registers. The first
full pass went from an emptied build folder to GDS and through every check
of `signoff run` in both modes but drc, which had not finished, on the RTL
before that change (commit 55d56b3),
with the flow of commit 24c7dc1: runs/2026-12-23-first-full-pass.rst. Its
misses are in signoff/pending. Function figures for the frozen RTL are from
signoff `--only lock,design,bench,coverage,mutants` on a2aa170's RTL;
layout figures are from the first full pass unless a row says otherwise.

| target | limit | measured | from |
|---|---|---|---|
| throughput | 7 cycles per symbol | 7 | bench `case=workload`, 55d56b3 and a2aa170 |
| symbol latency | at most 25 cycles, fixed | 13, constant in every run | bench, 55d56b3 and a2aa170 |
| fit latency | at most 25 cycles, fixed | 23, constant in every run | bench, 55d56b3 and a2aa170 |
| core clock at ss with OCV | 12.5 ns | setup -2.838 ns, 5,039 of 25,000 endpoints (sign-off, extracted); -2.320 ns on global-route parasitics | first full pass |
| hold at ff | 0 ns slack | -0.039 ns at one scan input, every other endpoint met (sign-off) | first full pass |
| size | about 40,000 placed cells | 96,573 synthesized cells (97,193 on the frozen RTL) at 84 feedback taps | first full pass; build folder `freeze` |
| outline | 2:1, 46% starting utilization | frozen netlist: die 3472.08 x 1736.04 um (6,027,670 um2), core 3450.00 x 1713.60 um; first pass 3466.56 x 1733.28 um | runs/2026-12-23-first-full-pass.rst |
| clock insertion, skew | 3.5 ns, 0.6 ns | clk at ss 4.756 ns and 0.644 ns (fail); typical 2.778 and 0.414, fast 1.932 and 0.302 (pass); pclk under 1 ns everywhere | `make clock_report`, first full pass |
| clock-pin slew | 150 ps at tt | 394 ps (fail, sign-off clocks) | first full pass |
| global route | no overflow | 0 | first full pass |
| detailed route, DRC | no violation | 16,106 router violations after two bounded rounds of four passes; DRC did not finish | first full pass |
| LVS | clean | not compared: the mirrored SRAMs are misplaced in the GDS by the stream script | first full pass |
| antennas | none | 13 nets | first full pass |
| static IR drop | 3% per rail | 0.31% on VPWR (pass) | first full pass |
| rule report (clock trunks, padding, reserved tracks) | zero | 12,361 trunk shapes on met1/met2, 15 padding misses, 162 reserved-track shapes (fail); its test passes | `make rules`, first full pass |
| scan chains | 16 on clk, 1 on pclk | SCAN SHIFT PASS, 17 chains, 12,124 flops, on the routed netlist | `make scan_shift`, first full pass |
| four-state simulation | no control output unknown after reset | XCHECK PASS | `make xcheck`, 55d56b3 and a2aa170 |
| mutants | 26 of 30, 14 of 20 | pass (30 of 30, 17 of 20 on 55d56b3) | signoff `--only mutants` |
| coverage | 90% lines and branches | pass (100% lines, 99.0% branches on 55d56b3) | signoff `--only coverage` |

Sign-off of the first full pass (`signoff run -j 8 --record`, started at
10:07 UTC): passed lock,
design, bench, size, coverage, structure, equiv, crossings, placement,
grid, gatesim, parasitics, corners, power, mutants, exceptions,
constrained, sdc, macros and ir; failed lvs, antenna, electrical, slack,
clocks, rtl and routing. Its drc check (KLayout, the kit's deck) was still
running after 73 minutes when this commit was made, so the run did not end:
drc has no verdict, and the run's record row (runs/signoff.csv) was not
written. The run is therefore not complete.

Closed: specification, interface, review table, reference model, full RTL
at 84 feedback taps, frozen RTL, self-checking bench, mutant and coverage
bars, constraints for both modes, floorplan, power grid (IR 0.31%),
placement, scan stitching and the shift simulation on the routed netlist,
clock gate cloning, clock tree, global routing without overflow, fill,
GDS, LEF, SPEF, the project's clock report, rule report and four-state
simulation, `make signoff`.

Open (signoff/pending lists each sign-off miss):
- Detailed routing: two rounds of four passes leave 16,106 violations; the
  router was still converging. More passes are needed, and the router must
  be kept off met1 and met2 for clock trunks.
- Timing: no repair pass has run on routed parasitics. A pass on
  global-route parasitics did not progress at this size; flow/eco.tcl
  (repair on the routed extraction, changed nets routed again) is written
  but has not run. The merged slot register behind the worst path is fixed
  in the frozen RTL, which has not been laid out yet.
- Clock: insertion 4.756 ns at ss (limit 3.5) with ten buffer stages; clock
  pin slew 394 ps at tt (limit 150). A trunk with fewer, stronger stages
  and lighter leaves is needed.
- GDS stream: mirrored macros land one macro height low, so LVS compared
  nothing.
- Antennas (13 nets) and the slew limit (17,418 pins at ss).
- Size: 96,573 synthesized cells against a plan of about 40,000 (the
  feedforward lanes, the fit engine and the derotator;
  runs/2026-12-22-first-synthesis.rst).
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
| `make cts` / `make global_route` / `make route` / `make finish` | clock tree with hold repair in both modes; global routing; antenna repair and detailed routing; fill and the final database |
| `make views` | GDS, LEF abstract, netlist and SPEF |
| `make clock_report` | insertion delay and skew over every sink at each corner, on the extracted design |
| `make rules` / `make scan_shift` / `make xcheck` | the rule report on the routed design; the scan shift simulation; the four-state simulation |
| `make signoff` | everything to GDS, the clock report, rule report, scan shift and four-state simulations, then `signoff run` in full |
| `make check` | the floorplan and scan check on the placed database |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the reference model |

`.ci/run` installs what is missing and runs `make ci`.
