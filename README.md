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

![placed layout](runs/img/place.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst and the design review is doc/design_review.rst.

## Status

Not signed off. The RTL, reference model and testbench are complete and the
bench passes; the design is placed but misses the clock by 4.18 ns and has
not been routed. Bench and mutant figures are from commit f423c63, size and
placement figures from the records in runs/ (RTL of commit 2472b1d).

| target | limit | measured | from |
|---|---|---|---|
| throughput | 7 cycles per symbol | 7 | bench `case=workload`, f423c63 |
| symbol latency | at most 25 cycles, fixed | 13, constant in every run | bench, f423c63 |
| fit latency | at most 25 cycles, fixed | 23, constant in every run | bench, f423c63 |
| core clock at ss with OCV | 12.5 ns | WNS -4.177 ns, TNS -9,159 ns after placement (ideal clocks) | runs/2026-12-22-first-placement.rst |
| hold at ff | 0 ns slack | not measured | |
| APB clock | 20 ns | +8.79 ns at placement (ss) | runs/2026-12-22-first-placement.rst |
| size | about 40,000 placed cells | 97,822 placed cells at 84 feedback taps | runs/2026-12-22-first-placement.rst |
| outline | 2:1, 46% starting utilization | 3429.76 x 1714.88 um, 46.03% (47.14% with taps) | runs/2026-12-22-first-placement.rst |
| clock insertion, skew | 3.5 ns, 0.6 ns | no clock tree yet | |
| static IR drop | 3% per rail | not run | |
| rule report (clock trunks, padding, reserved tracks) | zero | padding and reserved-track blockage held by the floorplan check at placement; no routing yet | `make check` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff `--only mutants`, f423c63 |
| coverage | 90% lines and branches | 100% lines, 99.2% branches | signoff `--only coverage`, f423c63 |

Closed: specification, interface, review table, reference model, full RTL at
84 feedback taps, self-checking bench (10 runs, all passing), mutants and
coverage bars, constraints for both modes, floorplan, power grid and
placement scripts, floorplan check, early sign-off.

Open:
- Timing: the tap-update adders map to ripple chains; see the placement
  record for the cause and the next fix. The placed design is 0.6 mm2 of
  cells, more than twice the planned size (runs/2026-12-22-first-synthesis.rst).
- Not yet built: scan stitching, clock tree, routing, fill, GDS, LEF, and the
  full `signoff run` with its DRC, LVS, power, IR and gate-level checks; the
  scan shift and four-state simulations and the clock and rule scripts of
  a full run.
- The NCO loop at its reset gains jitters by about 4.9 degrees rms in the
  model, and its integral term rounds down (doc/plan.rst, The NCO).
- The equalizer's tap registers are on gated clocks with an asynchronous
  reset. In RTL simulation they reset only on a falling edge of the
  synchronized reset, so the bench applies the power-up reset twice.
- The review's R3 case at 140 feedback taps is covered only by a development
  bench that is not kept; the sign-off bench cannot override parameters.
- Four mutant survivors of the first draw are argued equivalent or
  unreachable in legal use rather than caught (two rest on margins of one
  cycle and of 2.5 ns).

## Building and testing

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Python 3 and the sky130A PDK with the
sky130 SRAM macros under `$PDK_ROOT`. `build/` holds everything that is made.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through placement, early sign-off, floorplan check |
| `make place` | synthesis, scan replacement, floorplan, global and detailed placement |
| `make check` | the floorplan and scan check on the placed database |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the reference model |

`.ci/run` installs what is missing and runs `make ci`.
