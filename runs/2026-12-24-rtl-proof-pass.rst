Pass with every RTL register kept
=================================

Run: the frozen RTL (a2aa170) with the flow of e26458f from synthesis to the
route's extraction, in a fresh build folder, at the Makefile's thread counts
(4 for synthesis and scan, 8 for placement, the tree and global routing, 14
for routing) on a machine of 15 cores that other runs shared. The ECO stage
did not finish (see ECO below), so sign-off ran on the route stage's
database, filled and streamed in a scratch folder as in
runs/2026-12-24-pin-access-pass.rst.

Changes against the pin access pass
-----------------------------------

* Synthesis keeps undefined power-up values undefined (``opt -keepdc``).
  The rtl proof had found 122 registers of the RTL without a partner,
  because synthesis had merged 38 groups of registers that load equal
  values and had tied the reset-less ``u_slicer.dec_level[0]`` to 1. None
  of this changed a function (doc/plan.rst, RTL freeze), but it left 3,236
  next states, 2 outputs and 2 macro inputs unproved. The netlist grows
  from 97,193 to 100,078 cells and from 12,257 to 12,665 flops.
* The floorplan sets the die to 3472.08 x 1736.04 um. Sized from the cell
  area at 46%, the larger netlist had given 3485.88 um, outside the
  outline's goal.
* The floorplan takes out the rail via stacks that an SRAM ring joint of
  the other supply crosses. Two were found, under the VPWR joints on the
  west sides of ``u_snap`` and ``u_buf0``; the first had shorted VGND to
  VPWR on met3.
* The ECO keeps the clock nets' wires, takes the route stage's diodes off
  the nets that it routes again, and retries the router where a kept wire
  blocks pin access.

Stages to the route
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, scan, floorplan
     - 98 s, 8 s, 89 s
     - 100,078 cells; 46.39% of the core; 10 rail via shapes (two stacks)
       taken out under ring joints
   * - global placement, stitching, placement
     - 98 s, 4 s, 897 s
     - WNS -3.937 ns, TNS -60.2 ns, 52% utilization
   * - clock tree
     - 406 s
     - WNS -0.830 ns, TNS -7.147 ns, hold +0.062 ns; 79, 12 and 2 trunk
       drivers, latest sink 3.726 ns (derated) after balancing
   * - global route
     - 543 s
     - no overflow; before the repair window WNS -1.364 ns, TNS -67.1 ns,
       hold -0.239 ns; after it -1.250 ns, TNS -15.5 ns, hold +0.014 ns
   * - route
     - 1,879 s
     - 7,842 diodes on global routes, then no router violation after 15
       passes; 70 antenna nets left
   * - extraction of the route
     - 58 s
     -

Detailed routing, violations after each pass::

   70,529  35,224  31,167  6,059  1,442  611  295  175  124  106  71  47  34  34  0

The worst setup path after the repair window ends at
``u_fit_engine.p3[11]_reg`` (-1.25 ns) through a chain of seven
``rebuffer`` buf_1 cells that the repair left on it. The pin access pass
had -0.362 ns at this point with the merged netlist.

The project's clock report on the route's extraction (make clock_report's
script on route.odb and route.spef):

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion
     - clk skew
     - pin access pass
   * - ss
     - 3.745 ns (FAIL)
     - 1.016 ns (FAIL)
     - 3.368 ns, 0.525 ns
   * - tt
     - 2.255 ns
     - 0.657 ns (FAIL)
     - 1.984 ns, 0.301 ns
   * - ff
     - 1.583 ns
     - 0.492 ns
     - 1.373 ns, 0.214 ns

The latest sink is the clock pin of ``u_capture.u_res0.u_macro``; the
earliest is ``u_fit_engine.u_compression_divider.lower_digits[1]_reg``.
pclk is under 0.9 ns with 0.054 ns of skew. The tree no longer meets its
limits after routing, and the routing of its trunk shows why: the tap net
``clk_root_level_1_8_net`` is 2,322 um long, with 774 um on met1 and 1,223
um on met2. Global routing had already given it a met2 guide 393 um long
in the GCell column at x 1593.9 um, beside ``u_res1``, and a met1 guide
593 um long along the south edge of the core, although the clock layer
range is met3 to met4. The same happens in a plain global route
with no repair window, run in a scratch folder on the tree's database of
the merged netlist with the floorplan of a79c442: 230 guides of trunk nets
on met1 or met2 are longer than 20 um, the longest 490 um on
``clk_root``. The overflow passes cause it: a global route of this pass's
tree with no overflow pass (``-congestion_iterations 0``, which leaves
overflow) has no trunk guide on met1 or met2 longer than 20 um, and with
30 passes 51 trunk nets have one. Routing the 51 trunk nets
that keep such guides again in an incremental window (``global_route
-start_incremental``, ``::grt::add_net_to_route`` on each, ``-end_incremental``)
left all 51 as they were. Both were scratch runs on this pass's cts.odb.

ECO
---

The ECO stage did not produce a database. In order:

1. On the pin access pass's route, the antenna repair stopped twice with a
   segmentation fault in ``dbInst::getBBox`` once the route stage's diodes
   had been taken off. The repair names its diodes from the count that it
   finds, and the diodes kept on clock nets still held some of those
   names. The kept diodes are now renamed first, and the repair then ran
   through (7,798 diodes off, 44 kept on clock nets).
2. On this pass's route, with the clock wires kept, global routing ended
   with 66 GCells one track over after 30 passes, and the detailed router
   stopped at once: ``[ERROR DRT-0352] Input route guides are
   congested.`` The route stage's global route had none over.
3. With 100 passes, 3 GCells were left over. Routed again with the clock
   nets taken off as well, 57 were over after 30 passes. The run was
   stopped ahead of the detailed router.
4. A trial with every layer adjustment 0.05 lower left 45 GCells over
   after 100 passes, and was stopped.
5. A trial that kept the route stage's diodes left 4 GCells over after 100
   passes, and 31 after 30 passes with the clock nets routed again too, so
   taking the diodes off is not the cause. It was stopped ahead of the
   detailed router.

The overflow lies in one region at x 310 to 460 um and y 227 to 338 um,
in the input stage and the first feedforward lanes, where placement is
densest. The route stage's global route saw the same region without the
ECO's cells, with the route stage's diodes, and before decap.

Sign-off on the route's database
--------------------------------

``signoff run build/lead/pre3.toml -j 8`` (a copy of the configuration
that names the scratch folder, with no pending list, so misses read FAIL)
ended in SIGNOFF FAIL with 26 checks passed::

   PASS  lock, design, bench (15 of 15), size (100,070 cells), coverage
         (100% lines, 99.05% branches), structure, equiv, rtl (7 of 7),
         crossings, placement (129,582 cells, 54.32%), grid, parasitics,
         corners, power (147.4 mW), macros, gatesim (22 of 22), ir (0.320%,
         5.76 mV), routing (6 of 6), mutants (30 of 30, 17 of 20), lvs (12
         of 12), drc (236 rules, no marker), clocks (16 of 16), sdc,
         constrained, exceptions, goals
   FAIL  slack        setup func ss -0.635 ns, 20 of 26,951 endpoints, TNS
                      -3.057 ns (u_equalizer.ffe_error[8]_reg to
                      u_equalizer.g_ffe[2].u_lane.gradient_q_rows[37]_reg);
                      hold met everywhere, +0.037 ns at ff the least
   FAIL  electrical   slew 210 pins over at ss (worst _112829_/A0 3.12 ns),
                      capacitance 3 pins over at ss
   FAIL  antenna      70 nets, worst _019569_ on met3 (934.79 against 400)
   FAIL  record       the scratch configuration has no row in
                      runs/signoff.csv

Against the pin access pass, rtl, routing, lvs, parasitics and clocks now
pass: the rtl proof pairs every register, the ring-joint short and the
diode open are gone, and the tree meets sign-off's clock-pin slew and port
skew on the route. The misses left are the ones that the ECO exists to
repair. drc took 2,765 s of the run.

Own checks on the same database
-------------------------------

* Rule report: 23,022 met1 and met2 shapes (40,563 um) beyond pin access
  on 2,084 of 4,779 clock nets (FAIL), no padding miss, 42 met4 shapes
  beside reserved tracks (22 vias, 20 wires, all at SRAM pin edges)
  (FAIL).
* Scan shift: SCAN SHIFT PASS, 17 chains, 12,665 flops.
* Clock report: as above, on the route's extraction.

Not run on this database: ``make check_views`` and the hand-off views,
since the flow's final database was not built.

.. image:: img/route_2026-12-24-rtl-proof.png

Final layout of the route stage's database, filled (scripts/layout_picture.py).
