Pass with clock guides and the ECO in the chain
===============================================

Run: the frozen RTL (a2aa170). The build folder of the RTL proof pass
(runs/2026-12-24-rtl-proof-pass.rst) was copied, so the stage stamps kept
synthesis, scan, floorplan, placement and the clock tree, and make reran
global routing, routing and the route's extraction with the flow of
f2f2ce3, and the ECO, fill and the hand-off views with the flow of
dccfcf9. Thread counts are the Makefile's (8 for global routing, 14 for
routing and the ECO) on a machine of 15 cores that other runs shared.
This is the first pass in which ``make`` builds the final database through
the ECO stage.

Changes against the RTL proof pass
----------------------------------

* Global routing routes the clock nets first with no overflow pass and
  keeps their guides. After the full global route and its repair window,
  every clock net with a met1 or met2 guide longer than 20 um (2,294) gets
  those first guides back.
* The route's extraction for the ECO uses the kit's OpenRCX rules, maximum
  at ss and minimum at ff, with the kit's cut resistances (the extract
  section of its magic technology file). On the RTL proof pass's route it
  read setup -0.635 ns, TNS -3.057 ns and hold +0.037 ns, the figures of
  sign-off; the platform's single set of rules had read -0.405 ns.
* The ECO removes the placement's rebuffer chains (173 cells), repairs with
  margins (10% slew and capacitance, 0.05 ns setup and hold), gives the
  changed nets guides from a global route of the whole design and every
  other net the route stage's guides back, takes every wire off and routes
  the design again; antenna nets are then rerouted and given diodes in up
  to three rounds.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global route
     - 450 s
     - no overflow; before the repair window WNS -1.368 ns, TNS -61.5 ns,
       hold -0.145 ns; after it WNS -1.255 ns, TNS -52.6 ns, hold
       +0.050 ns (global-route parasitics, with the full route's clock
       wires); 2,294 clock nets given their first guides back
   * - route
     - 2,316 s
     - 6,292 diodes in the first antenna round on global routes, then no
       router violation after 15 passes; 69 antenna nets left
   * - extraction of the route (kit rules)
     - 85 s
     - WNS -0.511 ns, TNS -26.8 ns, hold -0.010 ns at ff
   * - ECO
     - 6,125 s
     - see below
   * - fill, extraction, GDS, LEF, models, mode SDCs
     - 18 s, 50 s, 23 s and under a minute each
     - all built; ``make check_views``: VIEW CHECK PASS

Routing, violations after each pass::

   72,512  35,763  32,423  6,636  1,691  850  421  314  179  173  92  58  52  52  0

Clock trunk after routing
-------------------------

Clock wire by layer on the routed database (odb wire paths of the 4,779
clock nets): met1 99.8 mm, met2 105.3 mm, met3 78.3 mm, met4 49.6 mm. The
longest trunk nets now run on met3 and met4 (``clk_root`` 1,291 um, 6 um
of it on met2; ``clk_root_level_1_78_net`` 1,156 um, 10 um on met2). In
the RTL proof pass ``clk_root_level_1_8_net`` had 2,322 um, 1,997 um of it
on met1 and met2.

The clock report script, in a scratch copy that reads route.odb and the
route's extraction with the kit's rules (max at ss, min at ff): clk insertion 3.360 ns and skew 0.545 ns at ss (pass),
1.222 ns and 0.172 ns at ff (pass); pclk 0.897 ns and 0.060 ns at ss. The
RTL proof pass read 3.745 ns and 1.016 ns at ss with the platform's rules.

ECO
---

Before the repair, on the route's extraction: WNS -0.511 ns, TNS -25.9 ns,
hold -0.010 ns. In order:

1. 173 rebuffer cells in chains removed. One chain of 32 buf_1 had put
   5.4 ns on the worst path, into ``u_fit_engine.p3[11]_reg``.
2. repair_design: 70 cells resized and 11 buffers for 122 slew and 3
   capacitance misses. repair_timing: 50 endpoints under the 0.05 ns
   margin, worst -0.311 ns, none after 13 resized cells and 12 pin swaps.
   Hold: 18 buffers in func, none needed in shift. 25 cells added.
3. 361 changed nets took guides from a global route of the design (30
   passes); 121,707 nets got the route stage's guides back. No guide was
   marked congested.
4. Every wire off and the design routed again, 29 passes::

      71,856  35,120  32,498  6,328  1,860  864  563  471  224  145  103  83
      59  35  29  25  25  36  31  30  29  29  2  2  2  3  2  2  0

5. Antenna rounds on the routed wires: 80 nets; 20 with diodes lost 189
   diodes and their wires and were routed again (76 left); 313 diodes and
   an incremental route. Then 6 (64 diodes off, 6 left, 59 diodes), then 3
   (33 diodes off, 3 left, 34 diodes). Every route of these rounds ended
   with no violation. 2 nets are left, both into ``u_snap`` (``addr0[8]``
   and ``din0[9]``).

Three other ways of routing the ECO were tried on this pass and stopped:

* an incremental route of the changed nets alone (on the RTL proof pass's
  route): 418 to 431 violations left over four attempts, each of which
  took the wires off every net in a violation. The incremental global
  route had put changed nets' guides into the met3 channel along the
  north edge above ``u_snap``, which the routed wires fill;
* every signal wire off, clock wires kept: the detailed router stopped in
  pin access (DRT-1231) on 62, 16, 3, 45 and 7 pins beside clock wires in
  five attempts;
* every wire off and a fresh global route of the whole design: it left
  nets with detours that no repair had seen (``u_snap`` din0[10] at 10 ns
  of slew on its global route) and was stopped.

Sign-off
--------

``signoff run signoff/dubhe_vma.toml -j 8 --record`` on the final database
(record row in runs/signoff.csv)::

   PASS  lock, design, size, bench (15 of 15), coverage, structure, equiv,
         crossings, grid, placement, parasitics, corners, power,
         constrained, exceptions, clocks (16 of 16), sdc, macros, gatesim
         (22 of 22), ir, routing (6 of 6), rtl (7 of 7), mutants, lvs
         (12 of 12), drc (no marker, 3,184 s), goals
   OPEN  antenna      2 nets: net18218 on met3 at u_snap addr0[8] (7,610.13,
                      at most 4,512.68), net18471 on met4 at u_snap din0[9]
                      (12,977.73, at most 5,047.28)
   OPEN  electrical   slew 210 pins over at ss (worst u_snap din0[10]
                      5.928 ns), 40 at tt, 22 at ff; capacitance 4 pins at
                      ss (wire18474/X 241 fF against 81.49), 2 at tt and ff
   OPEN  slack        setup func ss -0.251 ns, 37 of 26,951 endpoints,
                      1.051 ns in all (u_fit_engine.magnitude_held[2]_reg to
                      u_fit_engine.p3[27]_reg); hold met everywhere

Against the RTL proof pass (route stage's database): setup -0.635 to
-0.251 ns, antenna 70 to 2 nets, slew 210 to 210 pins (other pins: the
worst is now u_snap's write data), and the clock report passes.

Why the misses are left:

* slack: the worst path (20 logic levels through the fit engine's sum into
  ``p3``) lost its rebuffer chain in the ECO, and the merged nets were
  repaired with no parasitics (the repair estimates only nets that it
  changes when parasitics come from placement or global routing; with the
  extraction read it falls back to wire load models, EST-0027), so the
  repair saw them as met. A second ECO round on the ECO's own extraction,
  or the chains removed in placement, is what it needs.
* electrical: the u_snap write-data nets that the ECO's repair changed
  took their guides from the ECO's global route of the whole design, which
  detours them; the route stage's guides are kept only for unchanged nets.
* antenna: both nets are long met3/met4 runs into SRAM input pins. Three
  rounds put diodes on them (the check's limit rises with them to about
  4,500 and 5,000) but not enough; a buffer beside the SRAM pin is the
  next step.

Own checks on the final database
--------------------------------

* ``make clock_report`` (the hand-off SPEF: the platform's rules with the
  kit's cut resistances, one extraction for every corner): clk 3.261 ns
  and 0.545 ns of skew at ss, 1.874 ns and 0.284 ns at tt, 1.279 ns and
  0.190 ns at ff, all pass; pclk 0.881 ns and 0.064 ns at ss.
* ``make rules``: 22,411 met1 and met2 shapes (32,267 um) beyond pin
  access on 2,084 trunk nets of 4,779 clock nets (FAIL); no padding miss;
  43 met4 shapes beside reserved tracks, all at SRAM pin edges (FAIL). The
  trunk shapes are the detailed router's pin-access stacks and jogs, which
  it routes on met1 and met2 for every net; the 51 long trunk detours of
  the RTL proof pass are gone.
* ``make scan_shift``: SCAN SHIFT PASS, 17 chains, 12,665 flops.
* ``make xcheck`` (RTL): XCHECK PASS. ``make nco_loop``: NCO LOOP PASS.
  ``make check_views``: VIEW CHECK PASS.

``make signoff`` itself was not the command of this record: its own
checks were run one by one as above and ``signoff run`` directly with
``-j 8``, since the Makefile's run uses 4 jobs.

.. image:: img/final_2026-12-24-clock-guide.png

Final layout (scripts/layout_picture.py on final.def).
