Pass with SRAM pin access and the designed clock tree
=====================================================

Run: the frozen RTL (a2aa170) with the flow of 194100f for every stage to
the route, and of 6ac6fd5 for the ECO (see ECO below), from synthesis on in
build/dubhe_vma, at the Makefile's thread counts (4 for synthesis and scan,
8 for placement, the tree and global routing, 14 for routing and the ECO) on
a machine of 15 cores that other runs shared.

Changes against the converged-route pass
-----------------------------------------

* Wire RC fitted to the routed extraction, the reset tree built per unit
  and one repair window on global routes, as tried in
  runs/2026-12-23-global-route-repair.rst.
* The designed six-stage clock tree of the second round in
  runs/2026-12-23-clock-tree-trial.rst, without the trunk's non-default rule.
* SRAM pin access (runs/2026-12-24-sram-pin-access.rst). The met3 strips
  that the SRAM LEFs obstruct between pin edge and supply ring, which the
  GDS does not have, are left out of the flow's LEF copies. Reserved-track
  openings end 0.4 um past a pin, and strap ends at a macro are cut back to
  3 um from it.
* Antenna repair on global routes with a 50% margin. The repair after
  detailed routing moved into the ECO stage.
* The ECO takes decap out around each legalisation and puts it back.

Stages to the route
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, scan, floorplan
     - 71 s, 10 s, 77 s
     - 242 strap and block pin ends cut back at the macros
   * - global placement, stitching, placement
     - 160 s, 5 s, 1,290 s
     - WNS -0.338 ns, TNS -3.087 ns, 52% utilization
   * - clock tree
     - 678 s
     - WNS -0.324 ns, TNS -2.394 ns, hold +0.056 ns; 1,288 leaf buffers,
       1,371 clock gates, 492 taps, then 90, 9 and 2 trunk drivers
   * - global route
     - 569 s
     - no overflow, 8,485,537 um; before the repair window WNS -1.091 ns,
       TNS -45.2 ns, hold +0.025 ns; after it -0.583 ns, TNS -14.7 ns, hold
       +0.053 ns, 95 slew and 8 capacitance misses
   * - route
     - 1,900 s
     - 7,279 diodes on global routes, 223,478 decap cells, then no router
       violation after 12 passes (26 minutes); 73 antenna nets left
   * - extraction of the route
     - 50 s
     - WNS -0.269 ns, TNS -0.368 ns, hold -0.032 ns, 44 slew and 11
       capacitance misses (the flow's view of the routed extraction)

Detailed routing, violations after each pass::

   69,052  33,154  31,497  6,024  1,299  429  193  135  76  53  39  39  0

The converged-route pass ended its first round at 128 after 64 passes and
about two hours, all of them at the SRAM pin edges. None are left there now.

The project's clock report on the route's extraction, before any ECO
(make clock_report's script on route.odb and route.spef):

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion
     - clk skew
   * - ss
     - 3.368 ns
     - 0.525 ns
   * - tt
     - 1.984 ns
     - 0.301 ns
   * - ff
     - 1.373 ns
     - 0.214 ns

All three are within the limits of 3.5 ns and 0.6 ns. pclk is under
0.9 ns with 0.023 ns of skew.

ECO
---

The ECO stage repaired the route's extraction with 16 cells (5 resized, 1
buffer for 17 slew and 3 capacitance misses, 7 pin swaps, 15 hold
buffers), which left the flow's view of setup at +0.049 ns. Three ways of
routing the change were run:

1. An incremental route of the 60 changed nets (flow of 194100f).
   The router stopped twice in pin access (DRT-1231) on the RESET_B pins
   of two equalizer flops. The stage took the wires off their nets and
   started again, and the third attempt ended at 390 violations (362 of
   them shorts between signal nets) that did not move over 20 passes. It
   was stopped.
2. Every signal and clock wire taken off and the design routed again
   (04c7cd9, then 6ac6fd5 for the decap around the antenna repair, which
   had stopped in legalisation first). 4,971 diodes on global routes,
   then no router violation after 10 passes, and 247 diodes and an
   incremental route that also ended with none. 7 antenna nets are left.
   The stage took 2,910 s. This is the database in build/dubhe_vma.
   Three clock trunk nets came out far longer than in the route
   (``clk_root_level_1_60_net`` 4,394 um against 843 um, 2.1 mm of it on
   met1 and met2; ``_11_`` 1.8 mm and ``_9_`` 0.8 mm longer), and the clock
   report reads 4.702 ns and 1.900 ns of skew at ss (FAIL).
3. The same with the clock nets' wires kept (8bcdd94), in build/eco2.

The second way is what the flow does at this record's commit, and the
figures below are of its database. The third stopped in
the ECO's full detailed route with DRT-1231 on ``_136866_/Y`` and
``_087085_/X``, two signal pins beside kept clock wires, and was reverted.

Sign-off
--------

``signoff run -j 8 --record`` on the final database (record row in
runs/signoff.csv) took 3,411 s for drc and ended in SIGNOFF FAIL::

   PASS  lock, design, bench (15 of 15), size, coverage (100% lines, 99.05%
         branches), structure, equiv, crossings, placement, grid, corners,
         constrained, exceptions, sdc, power (149.3 mW), macros, gatesim
         (22 of 22), ir (0.320%), mutants (30 of 30, 17 of 20), goals
   FAIL  drc          236 rules of the kit's deck, no marker; the check
                      fails only because the pending row had become stale
   FAIL  parasitics   net9752 has partial parasitics at every corner
   OPEN  antenna      7 nets, worst net15527 on met4 at an SRAM address pin
   OPEN  electrical   slew 626 pins over at ss (worst clk_root_tap_450/A
                      2.772 ns), capacitance 4 pins over at ss
   OPEN  slack        setup func ss -1.839 ns (42 of 26,221 endpoints,
                      u_equalizer.merge_carry_q_reg to u_equalizer.y_q[11]_reg);
                      hold -1.514 ns at ss, -0.548 ns at ff, scan_in[6] to
                      u_equalizer.newest_q_sum[52]_reg/SCD
   OPEN  clocks       port register skew of clk 1.907 ns at ss (limit 0.5);
                      clock-pin slew 129.27 ps at tt, no pin over
   OPEN  routing      one open (net9752) and one VGND-VPWR short on met3 at
                      (767.74, 1251.20) um; no router violation
   OPEN  rtl          2 outputs, 3,236 register next states, 2 macro inputs
   OPEN  lvs          the same open and short

The drc row is out of signoff/pending, and a parasitics row is in. The DRC
deck ran flat on the whole layout with the SRAMs as black boxes. It did not
check density.

The worst setup and hold paths and the port skew run through the three
detoured trunk nets: ``clk_root_tap_450`` is fed through 0.899 pF at ff and
adds 0.914 ns there. The parasitics miss and the open are the same net,
which the antenna repairs of the route stage and the ECO gave 20 diodes.
The short comes from the floorplan: the VPWR ring joint on the west side
of ``u_snap`` runs on met3 over the VGND strap at x 766.94 to 768.54 um,
where pdngen put the via stack from a VGND rail to that strap, and the
stack's met3 pad lies inside the joint.

The project's own checks on the same database: the clock report gives clk
4.702 ns and 1.900 ns of skew at ss, 2.923 and 1.282 at tt, 2.096 and 0.980
at ff (FAIL), with pclk under 0.9 ns and 0.023 ns. The rule report gives
28,183 clock trunk shapes on met1 and met2 beyond pin access (on 2,881
trunk nets), no padding miss, and 28 met4 shapes beside reserved tracks,
all at via3s that stand up to 0.12 um outside a north-row pin edge or a
south-row top edge. SCAN SHIFT PASS on all 17 chains of the final netlist.
``make check_views`` gave VIEW CHECK PASS on the views of this database.

Sign-off on the route's database
--------------------------------

To separate the ECO's effect, the route stage's database was filled and
streamed in a scratch folder (finish.tcl on route.odb), and ``signoff run
--only routing,antenna,slack,clocks,electrical,parasitics,lvs`` ran on it
with the same limits (a copy of the configuration naming that folder, with
no pending list of its own, so misses read FAIL)::

   PASS  parasitics, clocks (16 of 16, clock-pin slew and port skew included)
   FAIL  slack        setup func ss -0.442 ns (11 of 26,221 endpoints, TNS
                      -1.4 ns, u_fit_engine.u_compression_divider.residual_sum);
                      hold met in both modes at every corner (+0.002 ns)
   FAIL  electrical   slew 84 pins over at ss (worst _125581_/A2 2.158 ns),
                      capacitance 4 pins over at ss
   FAIL  antenna      73 nets
   FAIL  routing      the same VGND-VPWR short; no open
   FAIL  lvs          the same short, every cell and port compared, no open

So the route stage leaves a small repair: 11 setup endpoints, 84 slew and 4
capacitance pins, 73 antenna nets and the short. The ECO's repair saw only 5
setup endpoints in the flow's own view of the same extraction, and its
reroute then broke the clock tree.

Trial: trunk drivers bounded by pins
------------------------------------

The level builder bounds each trunk driver to 8 places but not to 8 pins,
so level 2 drivers took up to 16 pins (0.444 pF at ss on placement
estimates). With a bound on pins as well (runs/trials/trunk_pins/
clock_tree.patch), level 2 had 14 drivers in place of 9. On placement
estimates the latest sink went from 3.844 to 3.761 ns (derated, as the
balance step reports it), and setup after the tree from -0.324 ns (TNS
-2.394 ns) to -0.074 ns (TNS -0.649 ns), with hold +0.063 ns. It was run
on this pass's placed database with 2 threads and is not in the flow.

Not run
-------

The four-state simulation and the carrier loop measurement were not run
again, since they read the RTL, which is unchanged. A routed database that
keeps the route stage's clock wires through the ECO has not been made.
