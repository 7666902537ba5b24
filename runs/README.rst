Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area
   * - `first synthesis <2026-12-22-first-synthesis.rst>`_
     - b40393d
     - synthesis at 84, 126 and 140 taps
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 739,688 um2 of cells at 84 taps
   * - `first placement <2026-12-22-first-placement.rst>`_
     - 2472b1d RTL, flow of the commit that adds it
     - detailed placement and repair
     - -4.177
     - -9,158.7
     - +0.05 (ideal clocks)
     - not run
     - not run
     - die 5.882 mm2, 47.93% utilization
   * - `synthesis with -arith_tree <2026-12-22-first-placement.rst>`_ (trial)
     - 3ab6a90, synthesis script changed in the build folder only
     - detailed placement and repair
     - -4.858
     - -9,746.8
     - not read
     - not run
     - not run
     - 91,075 synthesized cells
   * - `carry-save trees with prefix adders <2026-12-22-first-placement.rst>`_ (trial)
     - b913bd3, synthesis script changed in the build folder only
     - detailed placement and repair
     - -4.494
     - -9,124.0
     - not read
     - not run
     - not run
     - 91,189 synthesized cells
   * - `pipelined RTL <2026-12-23-pipelined-placement.rst>`_
     - 55d56b3 RTL, flow of db5bdbe
     - clock tree; global route stopped, then run on its own with congestion allowed
     - -0.138 placed, -0.078 after the tree
     - -6.45 placed, -0.25 after the tree
     - +0.056 after the tree (estimated wires)
     - 4,714 (density 0.55)
     - not run
     - die 6.009 mm2, 48.56% utilization after the tree
   * - `density 0.40 <2026-12-23-pipelined-placement.rst>`_ (trial)
     - 55d56b3 RTL, flow of d92cb24 with density 0.40
     - clock tree; global route on its own
     - -0.166 placed, -0.392 after the tree
     - -9.11 placed, -21.96 after the tree
     - +0.037 after the tree (estimated wires)
     - 849
     - not run
     - 104,415 placed cells, 48.25%
   * - `keep-outs at the macros <2026-12-23-pipelined-placement.rst>`_ (trial)
     - 55d56b3 RTL, flow of the commit that adds the keep-outs
     - clock tree; global route on its own
     - -0.194 placed, -0.388 after the tree
     - -0.44 placed, -21.96 after the tree
     - +0.048 after the tree (estimated wires)
     - 235
     - not run
     - 104,503 placed cells, 48.29%
   * - `first full pass <2026-12-23-first-full-pass.rst>`_
     - 55d56b3 RTL, flow of 24c7dc1
     - GDS and every sign-off check in both modes but drc, which had not finished
     - -2.838 (sign-off, ss, extracted)
     - -3,083 (sign-off)
     - -0.039 (sign-off, ff, one scan input)
     - 0
     - 16,106 router violations
     - die 6.009 mm2; frozen RTL's outline 6.028 mm2
   * - `frozen RTL <2026-12-23-frozen-rtl-pass.rst>`_
     - a2aa170 RTL, flow of e4fa031; sign-off from 889912f
     - GDS and a complete sign-off run in both modes (SIGNOFF OPEN)
     - -1.723 (sign-off, ss, extracted)
     - -652.5 (sign-off)
     - +0.045 (sign-off, ff)
     - 0
     - 1,623 DRC markers; 11,628 router violations
     - die 6.028 mm2, 50.93% utilization placed
   * - `power-up reset <2026-12-23-power-up-reset.rst>`_
     - a2aa170 RTL and netlists of the frozen RTL pass
     - bench and gate simulation with one power-up reset
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - `converged route <2026-12-23-converged-route.rst>`_
     - a2aa170 RTL, flow of e2c8f97
     - detailed routing to the router's end; ECO stopped (DPL-0036); sign-off routing, antenna, slack, clocks and electrical on the routed database
     - -1.866 (global routes, ss)
     - -1,919.5 (global routes)
     - +0.048 (global routes, ff)
     - 0
     - drc not run; 256 router violations, 110 sign-off routing violations and 10 shorts
     - 236,329 decap cells added (2.69 mm2)
   * - `global-route repair <2026-12-23-global-route-repair.rst>`_ (trial)
     - a2aa170 RTL, flow of e2c8f97 with runs/trials/wire_rc/flow.patch
     - global routing with one repair window
     - -0.588 (global routes, ss)
     - -17.1 (global routes)
     - +0.045 (global routes, ff)
     - 0
     - not run
     - 53% utilization after repair
   * - `designed clock tree <2026-12-23-clock-tree-trial.rst>`_ (trial)
     - a2aa170 RTL, flow of d10d5c2 with runs/trials/clock_tree
     - clock tree (first round also global routing)
     - -0.117 (after the tree, second round)
     - -0.192
     - +0.048
     - 0 (first round)
     - not run
     - not read
   * - `SRAM pin access <2026-12-24-sram-pin-access.rst>`_ (trial)
     - floorplans of 35e613f and 8f68962, SRAM pin nets alone
     - detailed routing of 378 pin nets
     - not timed
     - not timed
     - not timed
     - not read
     - 242 router markers on the old floorplan, none on the new one
     - not read
   * - `pin access pass <2026-12-24-pin-access-pass.rst>`_
     - a2aa170 RTL, flow of 194100f to the route and 6ac6fd5 for the ECO
     - every stage to GDS, `signoff run --record`
     - -1.839 (sign-off, ss); -0.269 on the route's extraction (flow)
     - -25.43 (sign-off, ss, 42 endpoints)
     - -0.548 (sign-off, ff); -1.514 (sign-off, ss)
     - 0
     - 0 DRC markers; no router violation
     - 52% utilization placed; 222,447 decap cells
   * - `RTL proof pass <2026-12-24-rtl-proof-pass.rst>`_
     - a2aa170 RTL, flow of e26458f to the route's extraction; ECO of c082acb and after, stopped
     - route (ECO stopped on congested guides); `signoff run` on the route stage's database in a scratch folder
     - -0.635 (sign-off, ss, route stage's database)
     - -3.057 (sign-off, ss, 20 endpoints)
     - met (sign-off, every corner)
     - 0 in the global route stage; 3 to 66 GCells in the ECO's global route
     - 0 DRC markers; no router violation
     - 52% utilization placed; 100,078 synthesized cells
   * - `clock guide pass <2026-12-24-clock-guide-pass.rst>`_
     - a2aa170 RTL, RTL proof pass to the clock tree, flow of f2f2ce3 to the route's extraction and dccfcf9 for the ECO and views
     - every stage to GDS through the ECO, `signoff run --record`: SIGNOFF OPEN
     - -0.251 (sign-off, ss)
     - -1.051 (sign-off, ss, 37 endpoints)
     - met (sign-off, every corner)
     - 0 in the global route stage; none marked in the ECO
     - 0 DRC markers; no router violation
     - 100,070 synthesized cells
   * - `second ECO round <2026-12-24-second-eco-round.rst>`_
     - a2aa170 RTL, clock guide pass to the first ECO round, flow of 40a65a4 for the second round and views (attempt A); 8f8ac74 for attempt B
     - attempt A: every stage to GDS through two ECO rounds, `signoff run --record`: slack and electrical open, antenna clean; attempt B: see the record
     - -0.154 (sign-off, ss)
     - -0.296 (sign-off, ss, 5 endpoints)
     - +0.064 (sign-off, ff)
     - 0 in the global route stage; none marked in either ECO round
     - 0 DRC markers; no router violation
     - 100,070 synthesized cells; 129,243 placed
   * - `routing resources <2026-12-25-routing-resources.rst>`_
     - a2aa170 RTL; attempt C: clock guide pass to the first ECO round, 80265e5 for the second; resources pass: clock guide pass to the clock tree, f3df7b2 from global routing
     - attempt C: second ECO round routed, stopped in its antenna step; `signoff run --only slack,electrical,clocks` on its routed database; resources pass: first ECO round routed, in its antenna step
     - +0.003 (sign-off, attempt C's routed database); -0.584 (resources pass, route's extraction, before the ECO)
     - met (attempt C); -18.2 (resources pass, route's extraction)
     - +0.054 (sign-off, attempt C's routed database)
     - 0 in the global route stage (resources pass)
     - not run; router violations left in the antenna step (2 to 33, one window)
     - 100,070 synthesized cells
   * - `clean run <2026-12-25-clean-run.rst>`_
     - a2aa170 RTL; `make signoff` of 6ffa629 from an empty build folder to the first ECO round; second round by hand with the flow of 6c7d162
     - first ECO round routed, antennas clean; the second round crashed in OpenROAD under make, then routed by hand with the change (antenna step unfinished); `signoff run --only slack,electrical,clocks` on its routed database
     - -0.753 (route's extraction); -0.075 (first round's extraction); -0.129 (sign-off, second round's routed database)
     - -9.345 (route's extraction); -0.460 (first round's extraction); -0.527 (sign-off, 11 endpoints)
     - +0.041 (sign-off, second round's routed database)
     - 0 in the global route stage
     - not run; no router violation left in the route stage or the first ECO round
     - 100,070 synthesized cells
   * - `kept-wire ECO <2026-12-25-kept-wire-eco.rst>`_
     - a2aa170 RTL; the clean run's first round, then two kept-wire rounds by hand with the round script of 101a576; `make signoff` of 101a576 and then fcfe37d from the first round on in the clean run's folder
     - hand-built database: full `signoff run`, 29 checks passed, record failed (no --record); make run of fcfe37d: full `signoff run`, 27 passed, slack and electrical failed only on their pending rows (removed), record failed (no --record)
     - +0.057 (sign-off, hand-built database); +0.035 (sign-off, make run of fcfe37d)
     - 0 (sign-off, both)
     - +0.051 (sign-off, both)
     - 0 in the global route stage
     - sign-off drc, routing and antenna pass on both; the second round under 101a576 stalled at 185 router violations after DRT-1231 in the same session
     - 100,070 synthesized cells
   * - `release run <2026-12-25-release-run.rst>`_
     - a2aa170 RTL; fresh clone and empty build folder, stages to the route stage's extraction at 631e5d0, three ECO rounds at e13ffab, the fourth round, fill and views at 92db00b, sign-off at e216897
     - full `signoff run --release`: SIGNOFF PASS, 30 checks passed, 4 with nothing to judge (after the third round: 29 passed, electrical failed on 14 slew pins)
     - +0.051 (sign-off)
     - 0 (sign-off)
     - +0.055 (sign-off)
     - 0 in the global route stage
     - sign-off drc, lvs, routing and antenna pass
     - 100,070 synthesized cells, 128,647 placed, 1.327 mm2 of cells
   * - `release 1.0 run <2026-12-26-release-1.0.rst>`_
     - 7ce66c6; one make from a fresh clone with an empty build folder
     - full `signoff run --release`: SIGNOFF PASS, 30 checks passed, 4 with nothing to judge; rule report fails
     - +0.063 (sign-off)
     - 0 (sign-off)
     - +0.051 (sign-off)
     - 0 in the global route stage
     - sign-off drc, lvs, routing and antenna pass
     - 100,070 synthesized cells, 128,509 placed, 1.327 mm2 of cells
   * - `rebuffer chains before the global-route repair <2026-12-26-rebuffer-chains-trial.rst>`_ (trial)
     - the commit that adds it, from the clock tree database of the release 1.0 run
     - route stage's extraction
     - -0.516 (route extraction), -0.129 (global route after repair)
     - -6.035 (route extraction)
     - not read
     - 0 in the global route stage
     - not run; 20 detailed-route passes to no violation
     - 100,070 synthesized cells
   * - `mended RTL run <2026-12-26-mended-rtl-run.rst>`_
     - 16300bf, then 1c4a312, 8d6f332 and 3b216e4 in the same build folder
     - clock tree stage at most (three starts stopped there, the fourth still placing; no sign-off)
     - -3.680 (placement of 8d6f332)
     - -1,455.8 (placement of 8d6f332)
     - not read
     - not run
     - not run
     - 104,745 synthesized cells, 47.07% starting utilization (3b216e4)
   * - `mended RTL run, fifth start <2026-12-26-mended-rtl-run.rst>`_
     - 79c3bbf
     - clock tree stage (stopped at the global route stage's start)
     - -1.727 (clock tree stage)
     - -7.166 (clock tree stage)
     - +0.052
     - not run
     - not run
     - 104,758 synthesized cells, 47.11% starting utilization
   * - `mended RTL run, sixth start <2026-12-26-mended-rtl-run.rst>`_
     - 00ddf69
     - global route stage, stopped in its repair window (GRT-0232)
     - -0.207 (clock tree stage); -4.640 on global routes before repair
     - -0.533 (clock tree stage)
     - +0.059
     - 267 (full global route)
     - not run
     - 105,574 synthesized cells, 47.15% starting utilization
   * - `mended RTL run, seventh start <2026-12-26-mended-rtl-run.rst>`_
     - 0475e9b, with 393c27a and fcf4e67 before their stages
     - second ECO round's detailed route (no sign-off)
     - -1.449 (first ECO round's extraction); -1.520 (route extraction); -1.543 (global route after repair)
     - -13.20 (first ECO round's extraction); -12.49 (route extraction)
     - +0.050
     - 0
     - 1 short after the route stage (root clock net across an SRAM); none after the first ECO round's route (14 passes)
     - 105,945 synthesized cells, 47.20% starting utilization
   * - `synthesis delay target trial <2026-12-27-abc-target-trial.rst>`_ (trial)
     - fcf4e67, synthesis target changed in the clone only
     - global route stage
     - -1.288 (global route after repair)
     - -11.15 (global route after repair)
     - +0.054 (global routes)
     - 0
     - not run
     - 105,945 synthesized cells, 47.20% starting utilization
   * - `timing-driven global placement <2026-12-27-placement-trials.rst>`_ (trial)
     - 00421f8 alone, with a5000ce's synthesis target or with 0881de2's phi register, and a5000ce's netlist; global placement changed in the clones only
     - placement stage (clone with the phi register); global placement (others)
     - -4.375 (placement, clone with the phi register)
     - -1,551.1 (placement, clone with the phi register)
     - not read
     - not run
     - not run
     - global placement 2,514 to 5,497 s; register positions unchanged
   * - `placement region <2026-12-27-placement-trials.rst>`_ (trial)
     - a5000ce netlist, region in the clone only
     - global placement, stopped in GPL-0305
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 1,547 cells in a 200 x 200 um region
   * - `netlist of a5000ce <2026-12-27-placement-trials.rst>`_
     - a5000ce (one clone differing in an RTL comment, same netlist and global placement)
     - global route stage's repair (stopped)
     - -2.128 (clock tree stage); -5.706 (global routes before repair)
     - -43.50 (clock tree stage)
     - +0.051 (clock tree stage)
     - 0
     - not run
     - 105,931 synthesized cells, 47.27% starting utilization
   * - `eighth start <2026-12-27-placement-trials.rst>`_
     - dafa941
     - first ECO round, stopped in its detailed route when the restart changed the RTL
     - -0.241 (first ECO round's repair, its own table); -1.248 (route extraction); -0.695 (global route after repair); -0.071 (clock tree stage); -0.408 (placement)
     - -0.4 (first ECO round's repair, its own table); -29.40 (route extraction); -4.751 (global route after repair); -0.089 (clock tree stage); -60.67 (placement)
     - +0.034 (route extraction)
     - 0 (37.95% usage)
     - none after the route stage (25 passes)
     - 106,070 synthesized cells, 47.24% starting utilization
   * - `ninth start <2026-12-27-restart.rst>`_
     - c79059e
     - sign-off (SIGNOFF PASS with --record)
     - +0.050 (sign-off, ss); +0.006 (third ECO round's extraction); -0.059 (first ECO round's extraction); -0.399 (route extraction); -0.299 (global route after repair); -0.345 (clock tree stage); -0.851 (placement)
     - 0 (third ECO round's extraction); -0.059 (first ECO round's extraction); -1.953 (route extraction); -0.855 (global route after repair); -0.376 (clock tree stage); -10.106 (placement)
     - +0.051 (sign-off, ff); +0.037 (route extraction)
     - 0 (38.06% usage)
     - none (sign-off drc, 3,515 s)
     - 106,361 synthesized cells (sign-off size), 134,142 placed cells, 47.28% starting utilization
