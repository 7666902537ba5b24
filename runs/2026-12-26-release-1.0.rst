Release 1.0 run
===============

``make signoff SIGNOFF_ARGS=--release`` at 7ce66c6, from a fresh clone
with an empty build folder (a link to a new folder under /var/cache),
started 02:50 on a machine of 15 cores and ended 07:02 (4 h 11 min). Every stage, the
hand-off views, the project's own checks and the sign-off ran in this one
make. The sign-off ends in SIGNOFF PASS (30 checks passed, 4 with nothing to
judge). make itself ends with an error, because the project's rule report
fails (below).

Two commits before it prepared the record. The reset bounds in the SDC
(344010c) now end at the clocked checks of the two clocks. Without ``-to``
they had also ended on the antenna diodes that routing puts on the reset
nets (81 in shift mode on the earlier release run's database) and on two
gate inputs that case analysis blocks in func mode, so that the excepted
endpoints, which the record holds exactly, moved with each layout (14,402
and 14,410 in the two earlier full runs). The record then took the count
and the slack of the earlier release run's database with that SDC
(``signoff run --only exceptions --record`` and ``--only slack --record``,
14,244 excepted endpoints, setup +0.051 ns, hold +0.055 ns), so that a
rerun's slack has 0.25 ns of room on either side.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - threads
     - result
   * - synthesis, scan, floorplan, global placement, stitching
     - 58, 5, 73, 83, 3
     - 1 to 8
     - synth.v and the databases equal, byte for byte, to those of the two
       earlier full runs
   * - detailed placement
     - 811
     - 8
     - the mirroring step turned 47,230 cells, and place.odb equals that of
       the make run of fcfe37d (the earlier release run turned 47,229)
   * - clock tree, global route, route
     - 396, 386, 2,246
     - 8, 8, 14
     - each database equal to that of the make run of fcfe37d; no overflow;
       global-route WNS -1.456 ns before the stage's repair, -1.269 ns after;
       22 detailed-route passes to no violation
   * - route extraction
     - 84
     - 4
     - WNS -0.753 ns, TNS -9.345 ns at ss, hold +0.051 ns
   * - first ECO round
     - 5,170
     - 14
     - 175 rebuffer cells in chains removed, 25 cells added, 354 changed
       nets with new guides, 22 passes to no violation, two antenna rounds
       (79 and 4 diodes replaced), u_snap ``din0[26]`` buffered for its
       antenna
   * - its extraction
     - 90
     - 4
     - WNS -0.025 ns, hold +0.051 ns, two pins over the slew limit
       (u_snap ``din0[24]`` 0.83 ns, ``wire20404/A`` 0.76 ns)
   * - second ECO round
     - 471 + 945
     - 14
     - both long wires buffered, 62 changed nets routed with every other
       wire kept, DRT-1231 at ``u_equalizer.g_ffe[2].u_lane.segment_i[70]_reg``
       RESET_B and a new session, 6 passes to no violation, antennas clean
   * - its extraction
     - 86
     - 4
     - setup +0.037 ns, hold +0.051 ns
   * - third and fourth ECO rounds
     - 520, 440
     - 14
     - 15 and 2 changed nets, 4 and 1 passes to no violation; setup +0.035
       ns on the third round's extraction
   * - fill, extraction, GDS, abstract, models, SDC
     - 16, 42, 20, 40, 40 a corner, 4 a mode
     - 4
     -
   * - sign-off and own checks
     - 2,871 for the longest check (drc)
     - 8
     - SIGNOFF PASS

First ECO round, violations after each pass::

   68,978  32,721  29,523  6,460  2,000  831  570  347  238  224  138  109
   94  59  33  27  26  35  28  28  28  0

Determinism
-----------

From the same inputs, the placement stage has given two results in four
runs (two each). The two differ in the orientation of three cells after the
mirroring step (47,229 or 47,230 cells turned), and every later stage
follows from that. With the placement of the make run of fcfe37d, this
run's clock tree, global route and detailed route gave databases equal,
byte for byte, to that run's. The mirroring command run again on a written
database gave the same result in six sessions, with and without address
randomisation, so the difference arises inside the placement session
before that step. It is not traced further.

Sign-off
--------

``signoff run --release`` under make, on the final database (the fourth
ECO round's, filled)::

   PASS  electrical   19 of 19 items passed, 422 s
   PASS  slack        45 of 45 items passed, 425 s
   PASS  routing      6 of 6 items passed, 1057 s
   PASS  rtl          7 of 7 items passed, 1121 s
   PASS  lvs          12 of 12 items passed, 1543 s
   PASS  drc          3 of 3 items passed, 2871 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dubhe_vma: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks in the same make: clock report pass at every
corner, SCAN SHIFT PASS (17 chains, 12,665 flops), XCHECK PASS, NCO LOOP
PASS, VIEW CHECK PASS (463,681 cells of 240 masters in both netlists,
Liberty arcs within 0.4 ps of the block's own timing) and RULE REPORT FAIL::

   FAIL  clock trunks: 21889 met1/met2 shapes (30856.64 um) beyond pin access on 2085 trunk nets of 4780 clock nets, 11956 at pin access
   PASS  padding: 0 padded cells without a free site each side (2577 cells of 67 padded masters checked, fill and decap left out)
   FAIL  reserved tracks: 37 met4 shapes closer than 0.30 um to a reserved track 0.30 um wide (944 tracks, 85469 shapes checked, 144 inside their own macro pin, 20 via, 17 wire)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 run (7ce66c6)
     - earlier release run (e216897)
   * - setup slack, ss (ns)
     - +0.063
     - +0.051
   * - hold slack, ff (ns)
     - +0.051
     - +0.055
   * - excepted endpoints
     - 14,244
     - 14,410 (14,244 with the present SDC)
   * - placed cells
     - 128,509
     - 128,647
   * - wire (m)
     - 6.346
     - 6.339
   * - power (mW)
     - 147.8
     - 147.8
   * - IR drop
     - 0.320%
     - 0.320%
   * - clock-pin slew at tt (ps)
     - 130
     - 129
   * - port skew (ns)
     - 0.205
     - 0.214
   * - ``clk`` insertion and skew at ss (ns)
     - 3.211, 0.483
     - 3.221, 0.487
   * - rule report: trunk shapes, reserved-track shapes
     - 21,889, 37
     - 21,876, 35
   * - drc time (s)
     - 2,871
     - 2,663

Layout of the final database (scripts/layout_picture.py on final.def):

.. image:: img/release_1.0_2026-12-26.png

Not done or not checked
-----------------------

* The rule report fails on two of its three checks. The detailed router
  takes no layer range by net, so it reaches the clock pins of trunk nets
  over met1 and met2 runs beyond the pin-access stacks that the report
  allows, and the SRAMs' pin edges bring block met4 within spacing of 37
  places on reserved tracks. make ends with an error for that reason, and
  the row own:rule_report stays in signoff/pending.
* Placement repeats only as one of two results (Determinism), so a rerun of
  7ce66c6 can give the earlier release run's layout instead of this one.
  Its slack and other recorded figures would then be its own, and its
  excepted endpoints the same.
* The timing on global-route parasitics after the stage's repair is 0.52 ns
  worse than on the route's extraction (-1.269 against -0.753 ns), against
  about 0.2 ns aimed at. A probe outside the flow timed the 2,000 worst
  ``clk`` endpoints of this run's global_route.odb (global route run again
  with the flow's layers and slow-corner layer RC) and of route.odb with
  route_slow.spef, at ss in func mode. On the 1,405 endpoints in both
  lists the global-route slack is 0.140 ns worse in the median (0.148 ns
  in the mean). The 0.53 ns at the worst endpoint,
  ``u_fit_engine.p3[11]_reg/D``, comes from a chain of 32 buf_1 cells
  (rebuffer16438 to rebuffer16469) that the placement stage's timing repair
  left on its path: the worst path crosses the chain in 6.58 ns (rising)
  on global routes and in 5.74 ns (falling) extracted. The first ECO round removes such chains (175 cells in this
  run), the stages before it do not.
* The second ECO round stopped once in pin access (DRT-1231) at a register
  whose nets it had not changed, and went on in a new session, as the
  flow provides.
