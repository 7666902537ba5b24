Release run
===========

``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of 631e5d0 with
an empty build folder (a link to a new folder under /var/cache), started
19:31 on a machine of 15 cores. Synthesis to the route stage's extraction
ran at 631e5d0. The first ECO round then stopped in its second antenna
round with EST-0104 (below). e13ffab changes only flow/eco.tcl, and make was
started again at e13ffab in the same clone and build folder: the stage
stamps of synthesis to the route stage's extraction matched, so those
stages were kept, and the three ECO rounds, fill, the views and the
sign-off ran at e13ffab. That sign-off failed electrical on 14 slew pins,
and 92db00b adds a fourth ECO round, which make ran in the same build
folder with fill and the views; the sign-off of that database, `make
signoff SIGNOFF_ARGS=--release` at e216897, ends in SIGNOFF PASS. The
record of 2267af8, written from the layout's own excepted endpoints, is the
one both sign-offs compared with.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - commit
     - time (s)
     - threads
     - result
   * - synthesis, scan, floorplan, global placement, stitching
     - 631e5d0
     - 61, 6, 75, 91, 4
     - 1 to 8
     - synth.v, scan.v, floorplan.def and global_place.def equal, byte for
       byte, to those of the make run of fcfe37d
   * - detailed placement
     - 631e5d0
     - 840
     - 8
     - the mirroring step turned 47,229 cells (47,230 in the make run of
       fcfe37d, HPWL 5,065,023 against 5,065,026 um), so place.def and
       every later stage differ from that run
   * - clock tree
     - 631e5d0
     - 411
     - 8
     -
   * - global route
     - 631e5d0
     - 406
     - 8
     - on global-route parasitics WNS -1.456 ns, TNS -336.1 ns before the
       stage's repair, -1.269 ns and -47.3 ns after
   * - route
     - 631e5d0
     - 2,362
     - 14
     - 20 passes to no violation
   * - route extraction
     - 631e5d0
     - 83
     - 4
     - WNS -0.742 ns, TNS -9.575 ns at ss, hold +0.049 ns
   * - first ECO round
     - 631e5d0
     - 3,560 (stopped)
     - 14
     - EST-0104 in the second antenna round
   * - first ECO round
     - e13ffab
     - 4,447
     - 14
     - 173 rebuffer cells off, 27 cells added, 365 changed nets with new
       guides; 29 passes to no violation; antennas 64, then 4, then none
   * - its extraction
     - e13ffab
     - 86
     - 4
     - WNS +0.007 ns, hold +0.055 ns, 7 slew violator lines (second
       round's report before repair)
   * - second ECO round
     - e13ffab
     - 447 + 1,419
     - 14
     - 3 long wires buffered, 48 changed nets routed with every other wire
       kept; DRT-1231 at u_equalizer.g_ffe[2].u_lane.total_q[65]_reg
       RESET_B, then a new session: 7 passes to no violation, u_snap
       ``din0[24]`` buffered for its antenna, antennas clean
   * - its extraction
     - e13ffab
     - 86
     - 4
     - WNS -0.018 ns, hold +0.055 ns, 11 slew violator lines
   * - third ECO round
     - e13ffab
     - 594
     - 14
     - 31 changed nets, 6 passes to no violation, antennas clean
   * - fill, extraction, GDS, abstract, models, SDC
     - e13ffab
     - 16, 43, 20, 40, 40 a corner for models and for references, 4 a mode
     - 4
     - sign-off failed electrical (below)
   * - third round's extraction
     - 92db00b
     - 86
     - 4
     - setup +0.045 ns, hold +0.055 ns; the same 14 slew pins as sign-off
   * - fourth ECO round
     - 92db00b
     - 1,124
     - 14
     - 2 cells resized, ``_159060_/B`` and ``_159061_/B`` behind a buf_8 on
       the long wire (LONG_WIRE_BUFFER_21090), 12 changed nets, 6 passes to
       no violation, antennas clean after one round
   * - fill, extraction, GDS, abstract, models, SDC
     - 92db00b
     - as above
     - 4
     - sign-off at e216897: SIGNOFF PASS

First ECO round: violations after each pass::

   69,599  33,140  29,657  6,597  1,905  722  394  332  228  197  148  143
   122  93  81  72  52  69  33  31  30  29  29  28  28  35  3  3  0

The stop at 631e5d0
-------------------

The second antenna round found 4 nets, one of them (net19851) ending at
u_fit_engine.u_buf0 ``addr0[2]``, and the round's first step, which puts a
buf_8 in front of such a macro pin, stopped the session::

   [INFO ANT-0002] Found 4 net violations.
   [INFO ANT-0001] Found 4 pin violations.
   [ERROR EST-0104] inconsistent parasitics state

The same step had run in the first antenna round of this session and in
earlier runs, and in a second antenna round that had no macro pin. It fails
only when insert_buffer runs after the first antenna round's repair and
routes in one session. e13ffab buffers macro pins in the first antenna
round of each ECO round only. A later round gives such a pin diodes (here
the net then met the rule), and the next ECO round's first antenna round
buffers a pin that still breaks it. In this run the second round buffered
u_snap ``din0[24]`` that way, in the session that followed its DRT-1231
stop.

Record
------

``signoff run --only exceptions --record`` on the database of e13ffab
read 14,410 excepted endpoints against the 14,402 of the make run of
fcfe37d. Sign-off holds that count exactly, and it moves with the ECO rounds on the same RTL and
constraints (14,398 on a hand-built chain of that run's placement).
2267af8 writes the release run's count (698 s), and changes nothing that
a stage reads.

Sign-off
--------

``signoff run --release`` on the build folder at e13ffab, with the record of
2267af8 (the checkout was brought to 92db00b, which holds that record,
before the sign-off reached its record check)::

   FAIL  electrical   15 of 19 items passed, 552 s
           fail slew/func/ss_100C_1v60: 14 pins over; worst _159060_/B 1.302 ns (at most 0.75), _159061_/B 1.302 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 3 pins over; worst _159060_/B 0.7768 ns (at most 0.75), _159061_/B 0.7768 ns (at most 0.75)
   PASS  slack        45 of 45 items passed, 557 s
   PASS  drc          3 of 3 items passed, 2573 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL dubhe_vma (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release run (e13ffab)
     - make run of fcfe37d
   * - setup slack, ss (ns)
     - +0.045
     - +0.035
   * - hold slack, ff (ns)
     - +0.055
     - +0.051
   * - slew pins over at ss
     - 14 (3 nets)
     - 0
   * - placed cells
     - 128,644
     - 128,509
   * - wire (m)
     - 6.339
     - 6.346
   * - power (mW)
     - 147.8
     - 147.8
   * - IR drop
     - 0.320%
     - 0.320%
   * - clock-pin slew at tt (ps)
     - 129
     - 130
   * - ``clk`` insertion and skew at ss (ns)
     - 3.221, 0.487
     - 3.211, 0.483
   * - rule report: trunk shapes, reserved-track shapes
     - 21,877, 35
     - 21,889, 37

The project's own checks on the same database: clock report, scan shift
(17 chains, 12,665 flops), four-state simulation, carrier loop and view
check pass; the rule report fails.

The worst miss is on a net that the third ECO round changed. Its design
repair read ``_159059_/Y`` at 0.82 ns on the second round's extraction and
sized the driver from xnor2_2 to xnor2_4 on placement estimates; the
legaliser then moved the larger cell from (468.28, 263.84) to
(474.26, 244.80) um, away from its loads near x = 421 to 426 um, and the
net, routed again, read 1.30 ns at sign-off. Repairs on estimates are judged only after the next extraction,
so 92db00b adds a fourth round from the third round's extraction.

Fourth round and sign-off
-------------------------

The third round's extraction read exactly the 14 pins that sign-off had
found (``_159060_/B`` 1.30 ns, ``_089890_/A1`` 0.84 ns and the rest), and the
fourth round's design repair and long-wire buffer took them off. Its
routing changed 12 nets and kept every other wire. ``make signoff
SIGNOFF_ARGS=--release`` at e216897 then reran only the sign-off and the
project's own checks, since every stage's stamp matched::

   PASS  electrical   19 of 19 items passed, 478 s
   PASS  slack        45 of 45 items passed, 485 s
   PASS  drc          3 of 3 items passed, 2663 s
   PASS  lvs          12 of 12 items passed, 1309 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dubhe_vma: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - fourth round (e216897)
     - third round (e13ffab)
   * - setup slack, ss (ns)
     - +0.051
     - +0.045
   * - hold slack, ff (ns)
     - +0.055
     - +0.055
   * - slew pins over at ss
     - 0
     - 14
   * - placed cells
     - 128,647
     - 128,644
   * - wire (m)
     - 6.339
     - 6.339
   * - power (mW)
     - 147.8
     - 147.8
   * - excepted endpoints
     - 14,410
     - 14,410
   * - rule report: trunk shapes, reserved-track shapes
     - 21,876, 35
     - 21,877, 35

The project's own checks on the final database: clock report pass (``clk``
3.221 ns and 0.487 ns at ss, 1.852 and 0.253 at tt, 1.270 and 0.180 at ff),
SCAN SHIFT PASS (17 chains, 12,665 flops), XCHECK PASS, NCO LOOP PASS, VIEW
CHECK PASS (463,799 cells of 240 masters in the netlists) and RULE REPORT
FAIL (21,876 trunk shapes on met1 and met2 beyond pin access on 2,084 nets,
35 reserved-track shapes, padding clean). make ends with an error because
of the rule report.

Layout of the final database, after the fourth round (scripts/layout_picture.py
on final.def):

.. image:: img/release_run_2026-12-25.png

Not done or not checked
-----------------------

* The run is not one make of one commit: its first stages ran at 631e5d0,
  the first three ECO rounds at e13ffab and the fourth round, fill and views
  at 92db00b, each later commit keeping the earlier stages by equal stamps,
  and the sign-off at e216897. Release 1.0 still needs that single make.
* The first sign-off (at e13ffab) had its record check read the record of
  2267af8: the checkout was brought to 92db00b while it ran.
* Detailed placement does not repeat exactly, so the next clean run of the
  same commit will give another layout and, most likely, another count of
  excepted endpoints.
