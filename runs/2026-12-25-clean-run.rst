Clean run of the present flow
=============================

``make signoff SIGNOFF_ARGS="--record --release"`` from a fresh clone of
6ffa629 with an empty build folder (a link to a new folder under
/var/cache), started 07:05 on a machine of 15 cores with nothing else
running but one CI run (08:00 to 08:17, nice 10). It is the first run of
the flow of 608fe05 (wire-length bound before global routing, met3 and
met4 at full capacity, the ECO options of attempts B and C on in both
rounds) from synthesis. It went through the route stage and the first ECO
round with no router violation and no antenna violation left, and stopped
at 10:10 in the second ECO round, where OpenROAD crashed (signal 11) in
the setup repair. The cause and the change that removes it (6c7d162) are
below; the second round was then run by hand with that change in the same
build folder. There is no signed-off database from this run.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - threads
     - result
   * - synthesis, scan, floorplan, global placement, stitching
     - 64, 6, 77, 92, 4
     - 1 to 8
     - outputs equal, byte for byte, to those of the build folder that
       earlier commits made (md5 of synth.v, scan.v, floorplan.def,
       global_place.def, stitch.v)
   * - detailed placement
     - 908
     - 8
     - place.def differs from the earlier folder's in the orientation of
       three cells (one nand2b_1, two sdfxtp_1); everything else equal
   * - clock tree
     - 498
     - 8
     -
   * - global route
     - 456
     - 8
     - 2,702 wire buffers from the 300 um bound; 8,697,574 um of global
       route, no overflow; on global-route parasitics WNS -1.456 ns, TNS
       -353.0 ns before the stage's repair, -1.269 ns and -27.5 ns after
       (11 setup endpoints left; hold +0.054 ns)
   * - route
     - 2,370
     - 14
     - 22 passes to no violation; 4,295 antenna diodes, 35 of them in the
       window where attempt C and the resources pass stalled (118 without
       the bound, 10,269 diodes in all); 56 antenna nets left for the ECO
   * - route extraction
     - 105
     - 4
     - WNS -0.753 ns, TNS -9.345 ns at ss, hold +0.051 ns; 21 slew
       violator lines, no capacitance (flow's report, kit rules)
   * - first ECO round
     - 6,152
     - 14
     - routed with no violation, antennas clean (below)
   * - first round's extraction
     - 131
     - 4
     - WNS -0.075 ns, TNS -0.460 ns at ss, hold +0.051 ns; 2 slew
       violator lines (u_snap ``din0[24]`` 0.91 ns, wire19290/A 0.75 ns),
       no capacitance (second round's report before repair)
   * - second ECO round
     - 222 (crash)
     - 14
     - signal 11 in the setup repair

Route stage: violations after each pass::

   69,087  32,358  29,529  6,748  1,702  793  473  351  299  247  111  88
   74  70  70  70  6  6  5  5  5  0

Its antenna repair (5 iterations, 50% margin): 2,178 violations, 671
jumpers on 605 nets, 1,658, 4,060 diodes, 168, 191 jumpers on 135 nets,
44, 153 diodes, 16. Diodes by 25 um square (scratch script on route.odb):
densest 59, 56, 48 and 41 (108 in the same count without the bound).

First ECO round
---------------

* Repair on the route's extraction: 175 rebuffer cells removed; 47 slew
  violations (25 resized, 5 buffers); 5 on estimates (4 resized, 1
  buffer); setup from -0.515 ns on 77 endpoints to +0.002 ns on the
  round's mixed parasitics (3 buffers removed, 12 inserted, 33 resized,
  26 pin swaps); 18 cells added, 30 detoured nets given the round's own
  guides, 299 changed nets in all.
* Routing of the whole design, violations after each pass (17 passes, none
  left, first attempt)::

     69,582  33,619  30,209  6,759  2,022  798  475  294  242  187  128
     119  43  38  38  38  0

* Antennas: 70 nets, no SRAM input among them (no pin buffer). 4 nets lost
  9 diodes and routed again with no violation (120, 65, 97, 36, 14, 14,
  0). 67 nets then took 124 diodes; the route after them ended at no
  violation in 12 passes (3,762, 982, 792, 162, 40, 23, 20, 20, 1, 1, 1,
  0). 2 nets were left; they took 8 diodes and routed clean in 6 passes
  (246, 51, 13, 9, 9, 0). check_antennas: 0 nets. 4,418 diodes in all.

This is the first run in which the ECO round's antenna step converged on
the first attempt of every route: the window that stalled attempt C and
the resources pass holds 35 diodes here instead of about 120, and none of
the round's violations fell there.

Layout of the first round's database (scripts/layout_picture.py on a DEF
written from eco.odb; not filled):

.. image:: img/eco1_2026-12-25-clean-run.png

The second round's crash
------------------------

The round read eco.odb and the first round's extraction, removed 4
rebuffer cells, repaired 19 slew violations (5 resized), and stopped in
its first setup move::

   0* | ... | -0.026 | -307.7 | -0.1 | 23 | u_fit_engine.determinant\[38\]_reg/D
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

What was run to find the cause (scratch folder, copies of the round's
script cut after the repair, the same inputs):

* the round's script as it stands: the same crash (the run itself at 14
  threads, a scratch copy at 7);
* global-routing layers set after the repair (7 threads), the rebuffer
  removal left out, or the repair on estimates left out (4 threads each):
  the same crash;
* every guide taken off before the repair (wires kept): the same crash;
  every net of two or more pins had guides;
* under gdb: a block callback is added by
  ``est::IncrementalParasiticsGuard`` when ``repair_timing`` starts (the
  only other owners were added when the database was read and by the
  guards of ``remove_buffers`` and ``repair_design``), and the crash comes
  on the first net that the callback marks dirty, ``_037184_`` (six pins,
  routed, ten guides); no global route had run in that session;
* a global route in the same session before the repair, or
  ``global_route -start_incremental`` before it: the repair then stops
  with RSZ-0074 ("found route to 2 pins, expected 3") on ``_031351_``,
  whose kept guides do not reach two of its four pins;
* every wire and guide taken off before the repair: the repair runs to
  its end (WNS -0.026 to +0.041 ns, 10 resized, 3 buffers in, 2 out, 6
  pin swaps; no hold violation).

So the repair estimates the nets it changes from the database's routes
whenever the database has them, and that fails on the first round's
database. The round takes every wire off before its detailed route and
every guide off before its global route anyway, and keeps the guides it
read at the start, so flow/eco.tcl now takes both off before the repair
(6c7d162); the nets the repair changes are then estimated from
placement, as the round's margins assume.

The first round of this run was made with the script before that change,
whose repair estimated changed nets from the route stage's routes there
without a fault.

Second round with the change
----------------------------

Run by hand from 11:03 in the same build folder with flow/eco.tcl of
6c7d162 (the make settings of the round: 14 threads, ECO_STAGE=eco2,
ECO_FROM=eco, ECO_KEPT_DIODES=ECO_ANTENNA_). Repair: 4 rebuffer cells
removed, 19 slew violations (5 resized), setup from -0.026 ns on 23
endpoints to +0.041 ns on the round's mixed parasitics, 3 cells added.

Routing of the whole design, violations after each pass (13 passes,
none left, first attempt)::

   60,289  22,903  20,968  3,156  710  231  134  92  51  43  40  40  0

Its routed database before the antenna rounds (eco2_routed.odb, written
11:48) was filled in a scratch folder with flow/finish.tcl and given to
``signoff run --only slack,electrical,clocks`` with a copy of the
configuration that names that folder:

.. list-table::
   :header-rows: 1

   * - check
     - first round's extraction (flow's report)
     - second round's routed database (sign-off)
   * - setup at ss
     - -0.075 ns, TNS -0.460 ns
     - -0.129 ns on 11 of 26,951 endpoints, TNS -0.527 ns (fail);
       ``u_equalizer.ffe_lms_copy[22]_reg`` to
       ``u_equalizer.g_ffe[3].u_lane.gradient_q_rows[8]_reg``
   * - hold
     - +0.051 ns
     - +0.041 ns (met)
   * - slew pins over
     - 2 violator lines at ss
     - 72 at ss, 9 at tt, 2 at ff (fail); worst wire20392/A and
       ``ECO_ANTENNA_2005/DIODE``, 1.607 ns at ss
   * - clocks
     - not read
     - pass (16 of 16)

Its antenna step: 270 nets; pin buffers on 20 SRAM inputs (u_soft0,
u_snap and others); 17 nets lost 56 diodes and routed again with no
violation in 6 passes (797, 242, 260, 1, 1, 0); 239 nets then took 466
diodes, and the route after them ended at no violation in 9 passes
(11,590, 3,095, 2,492, 364, 83, 31, 24, 24, 0). The second antenna round
was routing at 12:34, when the run was stopped to land this record, so
the round has no final database.

Each round routes the whole design again, and its timing after routing
moved by about 0.1 ns against the round's own estimate in both rounds
(first round +0.002 ns on its mixed parasitics, -0.075 ns on its
extraction; second round +0.041 and -0.129 ns). The slew misses sit on
long nets that carry the first round's diodes, at the inputs of wire
buffers. So a third round of the same kind is not expected to close
either; the last setup and slew misses need a step that keeps the
routing of the nets it does not touch, or margin that the repair can
reach before the rerouting.

What is open after this run
---------------------------

* No database of the present flow has been signed off; the clean
  ``make signoff`` for release 1.0 has to be run again from 6c7d162 or
  later, from the start, and needs about five hours before its own checks
  and sign-off.
* Timing on global-route parasitics after the stage's repair (-1.269 ns)
  is 0.52 ns worse than on the route's extraction (-0.753 ns), against
  the 0.2 ns aimed at.
* The rule report, clock report, scan shift, view check and the rest of
  sign-off were not run (no final database).
