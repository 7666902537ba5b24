Frozen RTL: full pass, sign-off in full
=======================================

Run: ``make route`` and ``make views`` in build/dubhe_vma from synthesis on,
RTL of commit a2aa170 (frozen), flow of commit e4fa031 (synthesis to the
route stage; finish and views are unchanged since commit 24c7dc1). The kit
copies under build/dubhe_vma/kit were kept, every stage from synthesis on
was run again. ``DFE_TAPS`` = 84; 8 threads for global placement,
placement, the clock tree and global routing, 14 for detailed routing, 4
otherwise. Timing in the flow's reports is func mode at ss with 5%
derates, 0.375 ns uncertainty and propagated clocks; hold is read at ff.

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - result
   * - synthesis
     - 135 s
     - 97,193 cells, 798,262 um2
   * - scan replacement
     - 9 s
     - every flop a scan flop
   * - floorplan
     - 25 s
     - die 3472.08 x 1736.04 um (6,027,670 um2), core 3450.00 x 1713.60 um, 46.01%
   * - global placement
     - 229 s
     - density 0.40, soft keep-outs at the macros
   * - scan stitching
     - 7 s
     - 16 chains on ``clk``, one of 95 on ``pclk``, 12,257 flops
   * - placement, repair
     - 1,177 s
     - WNS -0.270 ns, TNS -0.590 ns, no slew, capacitance or fanout miss (placement parasitics)
   * - clock tree, balance, repair
     - 739 s
     - 272 gate clones; WNS -0.124 ns, TNS -0.316 ns, hold +0.048 ns (placement parasitics)
   * - global route
     - 384 s (router 5:11)
     - overflow 0; WNS -1.988 ns, TNS -1,875.9 ns, hold +0.009 ns (global-route parasitics)
   * - detailed route, antennas
     - 4,545 s
     - 11,628 router violations after two rounds of four passes; 6,856 diodes; 8 antenna nets
   * - fill, views
     - 55 s, extract 83 s, GDS 35 s
     - final database, netlists, LEF abstract, SPEF, GDS

.. image:: img/route_frozen.png

Colours as in the first placement record; black boxes are the SRAMs.

Placement. In the first full pass the top of the scan enable's split tree
kept 5.9 ns of slew after repair, because neither ``buffer_ports`` nor
``repair_design`` touches a net under case analysis and both test controls
are constant in each mode. The electrical repair now runs with that case
analysis lifted and with 20% slew and capacitance margins, and placement
ends with no electrical miss on placement estimates (commit bdbc197). The
margins are also applied after the clock tree.

Routing. Global routing took 5 minutes against 15 in the first pass, with
no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            435736        200211           45.95%             0 /  0 /  0
   met2            688181        316759           46.03%             0 /  0 /  0
   met3            726723        247951           34.12%             0 /  0 /  0
   met4            299387         85720           28.63%             0 /  0 /  0

The worst path on global-route parasitics is the core reset's recovery
path from ``u_core_reset.stage2_reg`` through its split tree. Antenna
repair on the global routes inserted 6,662 diodes in five rounds; the first
attempt of the route stage then stopped in ``check_placement`` on one
diode against a padded cell, and the stage now legalises again before the
router (commit e4fa031; 47.1 um of moves in total, at most 3.2 um). The
detailed router's passes gave 71,155, 37,853, 35,797 and 7,610 violations
(first pass: 85,002, 46,463, 43,329, 10,356). The antenna check found 86
nets, 194 diodes went in, and the second round's four passes gave 18,192,
15,791, 15,655 and 11,628::

   7022 violation type: Short
   4526 violation type: Metal Spacing
     65 violation type: Cut Spacing
      6 violation type: Min Hole
      4 violation type: Recheck

Eight antenna nets are left (worst ratio 768.22 against 400, net1811 on
met1 at ``output1812/A``).

The project's own checks on this run::

   clock report (make clock_report, extracted SPEF, no derates)
   slow    clk  insertion 4.682 ns, skew 0.597 ns: FAIL   pclk 0.948 ns, 0.012 ns: pass
   typical clk  insertion 2.723 ns, skew 0.366 ns: pass   pclk 0.549 ns, 0.009 ns: pass
   fast    clk  insertion 1.890 ns, skew 0.266 ns: pass   pclk 0.381 ns, 0.007 ns: pass

   rule report (make rules, final DEF)
   FAIL  clock trunks: 12334 met1/met2 shapes (17428.79 um) beyond pin access on 1333 trunk nets of 2346 clock nets
   FAIL  padding: 14 padded cells without a free site each side (2539 cells of 67 padded masters checked)
   FAIL  reserved tracks: 149 met4 shapes closer than 0.30 um to a reserved track (944 tracks, 70888 shapes checked)

   scan shift (make scan_shift, final netlist)
   SCAN SHIFT PASS: 17 chains, 12257 flops

Sign-off. ``signoff run signoff/dubhe_vma.toml -j 8 --record`` on this
run's build folder, started at 14:59 UTC from commit 889912f (the flow
files that made the run are unchanged there); every check ran, the last
(drc) after 5,069 s, and the run wrote its row to runs/signoff.csv. The
verdict was SIGNOFF OPEN: every failing check stands in signoff/pending::

   PASS  lock, design, bench (14 of 14), size, coverage (lines 100%, branches 99.05%),
         structure, equiv, crossings, grid, placement, macros, gatesim (20 of 20),
         power (124.6 mW on the workload at tt), parasitics, corners,
         mutants (30 of 30, 17 of 20), exceptions, constrained, sdc,
         ir (0.319% on VPWR, 0.307% on VGND)
   OPEN  antenna      8 nets, worst net1811 on met1, ratio 768.22 (at most 400)
   OPEN  electrical   slew 2,313 pins over at ss (worst 3.315 ns), 99 at tt, 22 at ff;
                      capacitance 13 pins over at ss
   OPEN  slack        44 of 45: setup func ss -1.7231 ns, 1,841 of 25,266 endpoints
                      (u_fit_engine.s2[12]_reg to the gain divider); hold met everywhere
                      (worst +0.045 ns at ff)
   OPEN  clocks       clock-pin slew 336.83 ps at tt, 10,488 of 12,257 pins (at most 150)
   OPEN  rtl          2 of 148 outputs, 3,236 of 12,660 register next states and 2 of 393
                      macro inputs differ from the RTL
   OPEN  routing      4 of 18: 3,761 violations by the sign-off checker, 1,715 met1 shorts
                      (many with VGND) the most
   OPEN  lvs          11 of 12: same cells and ports, no opens, 355 shorts (VPWR with VGND
                      among them)
   OPEN  drc          1,623 markers in 12 rules: m1.2 864, via3.1_b 272, via3.2 189,
                      m2.2 154, m4.2 41, m3.2 35, ct.2 23, m1.7 20, m1.1 15, m2.7 6,
                      m2.1 2, via.2 2

Against the first full pass, setup went from -2.838 ns (5,039 endpoints)
to -1.723 ns (1,841), the hold miss at scan_in[0] is gone, slew misses at
ss fell from 17,418 to 2,313 and clock-pin slew from 394 to 337 ps; the
LVS now compares every cell. The rtl and lvs differences follow the
router's shorts, whose own count fell from 16,106 to 11,628 but which still
join signal nets to the ground rails on met1; that was not traced further.
The clock tree is built as before (about ten stages of about 0.45 ns at
ss), so the insertion delay is still over its limit.

GDS stream. In the first full pass the stream script passed the SRAM
LEFs by relative path; KLayout takes such paths from the DEF's folder,
found no file there, and made an empty dummy of each SRAM with only a
warning, so each mirrored SRAM was placed one macro height low. The paths
are now absolute, a missing LEF stops the stream, and every macro's
outline is checked against its DEF place (commit 3825c32). On the first
pass's layout streamed again, ``signoff run --only drc,lvs`` found the
same cells in the same places (gds/cells and top/dubhe_vma pass: 582,820
instances, 107,662 nets and 271 ports compared), no opens and 451 shorts;
drc ran all 236 rules in 4,419 s with 1,925 markers in 15 rules, the most
m1.2 (1,153) and m2.2 (218), and via3.1_b (176) and via3.2 (104) at the
SRAM supply ring's via3 joints beside the north macros' lower corners (cause not traced).
The slow drc of the first pass came from the dummy macros: the li layer's
first operation took 2,531 s there and under a second here.

ECO trial. flow/eco.tcl on a copy of this run's routed database
(build/pass2eco, 6 threads): the routed extraction reads WNS -1.468 ns,
TNS -299.1 ns and hold +0.031 ns; ``repair_design`` fixed 431 slew and 10
capacitance misses, ``repair_timing`` took setup from 1,347 endpoints to
2 (WNS -0.248 ns) and hold to +0.051 ns with 7 buffers, and 2,551 nets
were set to be routed again. The router then ran
on the whole design with up to 64 passes: 13,572, 6,274, 5,852, 3,050,
878, 446, 290, 262, 258, 258 and 252 violations, and then stopped in pin
access (DRT-1231) on three output pins of ``u_capture.u_soft1.u_macro``.
The stage took the wires off that macro's 90 nets and started the router
again, which went from 9,585 to 470 in fifteen passes and then stayed
between 470 and 565 for 22 more; it was stopped at 16:48 UTC and wrote no
database. The repair part of the stage works at this size; its routing
part needs the macro pins' access fixed (not traced) before the stage can
go into the chain.

Not run in this record: the ECO stage in the chain to the final database,
and any route with more than two rounds of four passes.
