First full pass: routing, GDS and sign-off
==========================================

Run: ``make`` from an emptied build folder, RTL and synthesis script of
commit 55d56b3, flow of commit 24c7dc1 (the scripts of synthesis to the
clock tree are unchanged from commit 953c474, on which those stages ran;
the route stages were started again twice, see below). ``DFE_TAPS`` = 84; 8 threads
for global placement, placement, the clock tree and global routing, 14 for
detailed routing, 4 otherwise. The global-route database of this record
was made by the stage's script of 24c7dc1 (the same commands, comments
aside) with 8 threads in a build folder of its own, and copied into the
run's folder; the stages before it are byte-identical to those of the
keep-out trial in the previous record (``cmp`` on the clock-tree
database).

Timing in the flow's own reports is func mode at ss, 1.60 V, 100 C, with
5% derates, 0.375 ns uncertainty and propagated clocks; hold is read at
ff, -40 C, 1.95 V.

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - result
   * - synthesis
     - 180 s
     - 96,573 cells, 789,914 um2
   * - scan replacement
     - 12 s
     - every flop a scan flop
   * - floorplan
     - 32 s
     - die 3466.56 x 1733.28 um (6,008,519 um2), core 3444.48 x 1710.88 um, 46.00%
   * - global placement
     - 225 s
     - density 0.40, soft keep-outs at the macros
   * - scan stitching
     - 8 s
     - 16 chains on ``clk`` (751 or 752 flops), one of 95 on ``pclk``
   * - placement, repair
     - 992 s
     - WNS -0.194 ns, TNS -0.442 ns (placement parasitics)
   * - clock tree, balance, repair
     - 519 s
     - WNS -0.388 ns, TNS -21.96 ns, hold +0.048 ns (placement parasitics)
   * - global route
     - about 16 minutes (router 14:52)
     - overflow 0; WNS -2.320 ns, TNS -4,387.6 ns, hold +0.037 ns (global-route parasitics)
   * - detailed route, antennas
     - 4,961 s
     - 16,106 router violations left after two rounds of four passes; 8,630 diodes and 800 jumpers
   * - fill, views
     - 58 s, extract 93 s, GDS 25 s
     - final database, netlists, LEF abstract, SPEF, GDS

.. image:: img/route_first.png

Colours as in the first placement record; black boxes are the SRAMs.

Global routing. With one GCell of macro blockage in place of two the
overflow fell from 235 to 0: the 235 lay in GCells of zero capacity at the
macros' pin edges. The -6.28 ns path of the previous record was a 270 um
two-pin net whose global route detoured over 2 mm round those GCells; with
the blockage at one GCell it is gone. On global-route parasitics (flow
report build/dubhe_vma/reports/global_route_timing.txt)::

   tns max -4387.621
   wns max -2.320
   worst slack min 0.037

The worst path starts at ``u_equalizer.visit_lms[1]_reg``, which synthesis
had merged with the equal slot registers, and reaches the slot selects and
tap write enables of every feedback lane through 21 buffers (10.5 ns from
its Q to the last buffer). A repair pass on global-route parasitics was
tried: the resizer re-routes its nets globally after every change, and
``repair_design`` printed no progress line in 25 minutes (a stack sample
showed it inside FastRoute's overflow count), so it was stopped and is not
in the flow. flow/eco.tcl (repair on the routed design's extraction, then
the changed nets routed again) is written but has not run.

Detailed routing. With met1 at 0.45 the router's first pass left 102,258
violations (51,586 met1 shorts) and its next two 67,275 and 65,233 after 70
minutes, so that run was stopped. With met1 at 0.60 (global route 14:52,
overflow 0) and 14 threads the passes gave 85,002, 46,463, 43,329 and
10,356 (``-droute_end_iter 3`` ends after the fourth pass). The antenna
check then found 141 nets; 381 diodes and a second round of four passes
ended at 16,106::

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing         74      0      5      0      4      0      1      0
   Metal Spacing        0   4557      0    874      0    640      0    191
   Short                0   7483      1   1676      0    413      8    144

The bounded passes were chosen so that a full pass fits the session; the
router was still converging (each round cut the count by a third to three
quarters) and a full run needs more passes.

The project's own checks on this run::

   clock report (make clock_report, extracted SPEF, no derates)
   slow    clk  insertion 4.756 ns, skew 0.644 ns: FAIL   pclk 0.972 ns, 0.008 ns: pass
   typical clk  insertion 2.778 ns, skew 0.414 ns: pass   pclk 0.562 ns, 0.006 ns: pass
   fast    clk  insertion 1.932 ns, skew 0.302 ns: pass   pclk 0.391 ns, 0.005 ns: pass

   rule report (make rules, final DEF)
   FAIL  clock trunks: 12361 met1/met2 shapes (17162.69 um) beyond pin access on 1210 trunk nets of 2202 clock nets
   FAIL  padding: 15 padded cells without a free site each side (2818 cells of 67 padded masters checked)
   FAIL  reserved tracks: 162 met4 shapes closer than 0.30 um to a reserved track (942 tracks, 73172 shapes checked)

   scan shift (make scan_shift, final netlist)
   SCAN SHIFT PASS: 17 chains, 12124 flops   (iverilog 50 s, vvp 183 s)

   four-state simulation (make xcheck, RTL of 55d56b3): XCHECK PASS, 15 min 30 s

Causes, as far as read: the clock insertion at ss is the tree's depth (the
latest sink's path has ten stages of about 0.45 ns each; trials with larger
clusters and a longer buffer distance gave 5.29 and 5.04 ns with derates,
against 5.34); the detailed router takes clock nets onto met1 and met2,
although global routing keeps them on met3 and met4; the 15 padding misses
are cells beside antenna diodes that repair placed after the padding was
applied (``_090504_ a222oi_1 ... west gap 0.000 um to ANTENNA_8338``); the
reserved-track shapes lie at y 1659 um along the north macro row's pins.

Sign-off. ``signoff run signoff/dubhe_vma.toml -j 8 --record`` from a
checkout of commit 24c7dc1 (RTL of 55d56b3) on this run's build folder.
Results as printed; its drc check (KLayout with the kit's deck, 888,885
polygons in one layer read after 334 s) had not finished 73 minutes after
the run started, when this record was committed, so the run has no drc
verdict and wrote no record row::

   PASS  lock, design, bench, size, coverage, structure, equiv, crossings, placement, grid,
         gatesim (20 of 20), parasitics, corners, power, mutants, exceptions, constrained, sdc,
         macros, ir (0.31% on VPWR)
   FAIL  lvs          1 of 3: 8 cells differ between the GDS and the database (the mirrored north
                      macros lie one macro height low in the GDS)
   FAIL  antenna      13 nets, worst mem_rdata[8] on met3, ratio 4429.96 (at most 400)
   FAIL  electrical   7 of 19: slew 17,418 pins over at ss (worst a scan_en split buffer, 8.669 ns),
                      capacitance 48 pins over
   FAIL  slack        40 of 45: setup func ss -2.838 ns, 5,039 of 25,000 endpoints, TNS -3,083 ns
                      (u_equalizer.visit_lms[1]_reg/Q to a feedback tap's clock gate); hold func tt,
                      ff and shift tt one endpoint each, scan_in[0] to a scan input, worst -0.039 ns
   FAIL  clocks       14 of 16: clock-pin slew 394.16 ps at tt (at most 150), 10,478 of 12,124 pins
   FAIL  rtl          3 of 6: 5 of 148 outputs, 5,335 of 12,500 register next states and 10 of 393
                      macro inputs differ from the RTL (compared with scan_en = 0, test_mode = 0)

Diagnosis. The GDS stream places each mirrored (MX) SRAM one macro height
below its database place, so LVS compared no connections; the stream
script must place macros from the database's boxes. The router's 16,106
violations include 9,725 shorts; the rtl check's differences are
consistent with shorted nets, but that was not traced. The slew misses sit
on nets whose buffering was planned on placement estimates and on the
scan enable's split tree; setup is the merged slot register (fixed in the
RTL since, see below) and the paths on global-route parasitics that no
repair pass saw. The clock-pin slew of 394 ps at tt comes from the gated
leaf nets (12 sinks on each ``sdlclkp_4``) and the leaf buffers' clusters.

Frozen RTL. After this run each equalizer lane was given its own copy of
the slot registers (124 flops, kept apart in synthesis). On that RTL:
signoff ``--only lock,design,bench,coverage,mutants`` passed (bench 14 of
14, coverage, mutants; 1,054 s with -j 2), and ``make xcheck`` gave XCHECK
PASS (15 min 57 s). ``make BUILD=build/freeze floorplan`` gave 97,193
synthesized cells (798,262 um2) and::

   outline: die 3472.08 x 1736.04 um, core 3450.00 x 1713.60 um
   area: cells 875218 um2, macros 1844860 um2, utilization 46.01%

that is a die of 6,027,670 um2. The frozen RTL has not been placed or
routed.

Not run in this record: the ECO stage, and any route with more than two
rounds of four passes.
