ECO rounds that keep the wires they do not change
=================================================

Trials on the databases of the clean run of 6ffa629
(runs/2026-12-25-clean-run.rst), in scratch folders under /var/cache, with
copies of its inputs; then the flow of 101a576 from the first ECO round on,
under make, in the clean run's own build folder. Each scratch round ran
flow/eco.tcl by hand with the flow's environment at 8 threads (the flow
runs the rounds at 14); each sign-off was `signoff run --only
slack,electrical,clocks -j 4` on the round's database filled by
flow/finish.tcl in a scratch folder.

What sign-off reads on the first round
--------------------------------------

Sign-off on the first round's database (eco.odb, filled): setup -0.075 ns
at ss in func (u_derotator.x_valid_reg to
u_equalizer.g_ffe[3].u_lane.newest_q[72]_reg, 14 of 26,951 endpoints,
0.46 ns in all), hold +0.051 ns, clocks 16 of 16, and 2 slew pins at ss:
u_snap ``din0[24]`` at 0.913 ns and wire19290/A at 0.752 ns. The flow's own
extraction of the same database had read -0.075 ns, TNS -0.460 ns and the
same two pins: its OpenRCX rules and cut resistances are the ones that
sign-off's parasitics step uses (read from its scripts), so the two agree
to the picosecond here.

Why the rounds missed their own estimate
----------------------------------------

Two causes in the repair, found with gdb on scratch runs and with timing
reports between its steps:

* repair_timing sets the estimator's source to detailed routing whenever
  every net has wires (``design_is_routed``; its Tcl body reads
  ``est::set_parasitics_src "detailed_routing"``). The estimator then hands
  each changed net to the global router: with the router not started it
  stopped with signal 11 in grt::GlobalRouter::addDirtyNet (the second
  round's crash of the clean run); with it started it stopped with RSZ-0074
  on a net whose global route reached 2 of its 3 pins, with the kept
  guides or with none. A round whose design repair had added a net (so
  that one net had no wire) passed that check and ran.
* Until ``estimate_parasitics`` the estimator had no source, so the
  rebuffer removal and the first design repair left the nets that they
  joined or changed with the extraction of one part, or with none. On the
  route stage's database, with the 175 rebuffer cells taken off, timing
  read -0.538 ns with those nets estimated, where the round's repair had
  started from -0.515 ns (77 endpoints, now 155). On the first round's
  database the 4 rebuffer cells taken off hid the worst path: the repair
  started at -0.026 ns, and sign-off after a kept-wire round read the same
  -0.075 ns on the same, untouched path.

101a576 sets the source to placement before the first change
(``est::set_parasitics_src placement``), so that every changed or new net is
estimated and every other net keeps its extraction, and in a kept-wire
round answers no to ``design_is_routed`` for the repairs.

Long routed wires
-----------------

net20931 runs about 800 um round u_snap's east side from wire20932
(buf_16) to ``din0[24]``, with 22 diodes. The design repair sizes its driver
against the extraction, but it buffers only where its own steiner estimate
of the wire misses, and that estimate sees no miss. Splitting every net
over 300 um (``repair_design -max_wire_length 300``) added 677 buffers on
609 nets and took setup to -0.989 ns on estimates. The round now puts a
buf_8 on the net's kept guides at the point nearest the middle between the
driver and each input pin that still misses the slew limit after the
design repair; the buffer takes the loads nearer that pin than the driver.

Kept-wire rounds from the first round's database
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - routing
     - sign-off
   * - trial 1 (before the source change)
     - 4 rebuffer cells off, 5 resized for slew; setup repair from -0.026
       ns to +0.041 ns; 3 cells added
     - 67 changed nets lose their wires and take guides from a global
       route (which leaves a net with wires alone); 124,315 nets keep
       theirs. Violations by pass: 224, 57, 44, 13, 13, 0. No antenna.
       791 s in all
     - not run; its repair had not seen the worst path
   * - trial 2 (flow of 101a576)
     - 4 rebuffer cells off; 5 resized for slew; 2 long wires buffered
       (``din0[24]``, 23 loads; wire19290/A); setup repair from -0.075 ns on
       44 endpoints (margin 0.05 ns) to +0.050 ns: 3 buffers removed, 5
       inserted, 17 resized, 6 pin swaps; 7 cells added
     - 83 changed nets; passes 410, 108, 72, 9, 9, 0. Antennas: 2 nets; one
       lost 4 diodes and routed again (16, 0); 2 nets then took diodes
       (80, 9, 6, 0); none left. 1,826 s in all
     - on the routed database before the antenna step: setup +0.035 ns,
       hold +0.051 ns, clocks pass; slew: 7 pins over at ss, all on the
       net of _086932_/Y (a changed net, estimated in the repair), worst
       0.7596 ns
   * - trial 3: a further kept-wire round from trial 2's database and its
       own extraction (flow of 101a576)
     - 12 slew lines, 1 resized; setup repair on 3 endpoints within the
       margin: 2 resized, 1 pin swap; no cell added
     - 10 changed nets; passes 31, 10, 6, 0; no antenna. 886 s in all
     - **slack pass** (setup +0.057 ns, hold +0.051 ns, 45 of 45 items),
       **electrical pass** (19 of 19), clocks pass (16 of 16)

Full sign-off of trial 3
------------------------

Trial 3's database, filled, streamed to GDS with scripts/stream_gds.py as
the flow does, and `signoff run -j 4` on it in full with a copy of
signoff/dubhe_vma.toml whose build paths name the scratch folder: **29
checks passed**, among them slack, electrical, clocks, routing, antenna,
drc (3,657 s), lvs, rtl, gatesim, mutants, ir, power and placement; 4 had
nothing to judge (frozen, rebuilt, levels, faults); **record failed**,
since the figures differ from runs/signoff.csv (no --record was given).
Verdict SIGNOFF FAIL on record alone. This database was built by hand
from the clean run's first round with the round script of 101a576 twice;
it is not a make build of one commit, so it does not stand for release.

Layout of trial 3's database (scripts/layout_picture.py on its final.def):

.. image:: img/kept_wire_2026-12-25.png

From the route stage's database a kept-wire round (269 changed nets)
stopped twice in pin access (DRT-1231, at RESET_B of flops beside resized
cells; the retry took the wires off the nets round them, clock and reset
nets among them) and then stayed at 873 violations for 64 passes. The
first round therefore still routes the whole design again; the second and
third keep every wire that they do not change (101a576: a third round,
eco3, from the second round's extraction, and `make finish` builds on it).

The flow of 101a576 under make
------------------------------

In the clean run's clone, with its build folder: the stages to the route
stage's extraction taken on by `make adopt_stamps` (their stamps equal:
101a576 changes none of their inputs), the first round's outputs moved
aside, and `make signoff` from 15:07.

* First round (whole design routed again, the source set to placement):
  175 rebuffer cells off; 26 slew nets (25 resized, 5 buffers); setup
  repair on 155 endpoints to +0.018 ns on the round's mixed parasitics
  (5 buffers removed, 47 resized, 20 inserted, 40 pin swaps); 25 cells
  added, 354 changed nets; routed with no violation at the first attempt;
  antennas: 68 nets; one SRAM input (``din0[26]``) buffered, 8 nets lost
  79 diodes and routed again, 63 nets took diodes; then 4 nets, one lost 4
  diodes, 4 took diodes; none left, every route clean at its first
  attempt. 5,246 s. On its extraction: setup -0.025
  ns, TNS -0.040 ns, hold +0.051 ns, 2 slew lines (u_snap ``din0[24]``
  0.83 ns, wire20404/A 0.76 ns), against -0.075 ns, TNS -0.460 ns for the
  same round of the clean run.
* Second round (kept wires): 6 rebuffer cells off, 15 slew nets, both long
  wires buffered, setup on 18 endpoints to +0.053 ns; 3 cells added, 62
  changed nets. Its detailed route stopped in pin access (DRT-1231) at
  RESET_B of u_equalizer.g_ffe[2].u_lane.segment_i[70]_reg, a flop with
  none of its nets changed and no cell within 10 um moved (compared by
  script between the first round's database and the round's database
  before routing). The retry took the wires off the flop's nets and the
  clock nets beside it, and the route in the same session then stayed at
  185 violations for 62 passes; with the wires of the 126 nets in them and
  960 nets beside them taken off it ended at 185 again, the same
  violations, spread over the die, on the changed nets against kept wires.
  The make run was stopped there (17:07).
* The round's database before routing, read in a new session, with the
  same 7 nets' wires taken off: detailed route 494, 79, 53, 4, 4, 0 (14
  threads, about 6 minutes). The router carries state over from the run
  that stopped. fcfe37d makes such a round write its database and end with
  code 3, and make starts it again from there in a new session
  (ECO_RESUME, six sessions at most).

The flow of fcfe37d under make
------------------------------

The same folder, `make adopt_stamps` again (the first round's outputs of
101a576 taken on: fcfe37d changes only what a round does after DRT-1231,
which that round never met), the second round's outputs removed, and
`make signoff` from 17:19.

* Second round: the same repair as under 101a576 (22 slew lines, 7
  resized, 1 buffer in 15 nets; both long wires buffered; setup on 18
  endpoints to +0.053 ns, 9 resized, 4 pin swaps; 3 cells added, 62
  changed nets). Its route stopped in pin access at the same flop (450 s),
  wrote eco2_resume.odb and ended with code 3; make started it again, and
  the new session routed 494, 79, 53, 4, 4, 0. Antennas: 1 net, which took
  diodes (123, 66, 59, 20, 10, 1, 1, 0); none left. 893 s. On its
  extraction: setup +0.037 ns, TNS 0, hold +0.051 ns, 6 slew lines on two
  nets that the round had changed (0.79 and 0.77 ns).
* Third round: 14 slew lines, 2 resized; setup on 1 endpoint within the
  margin, 2 resized, 1 pin swap; no cell added; 15 changed nets, routed
  75, 9, 6, 0 at the first attempt; no antenna. 512 s.
* `signoff run --only slack,electrical,clocks -j 4` on the third round's
  database, filled in a scratch folder: **slack pass** (setup +0.035 ns,
  hold +0.051 ns, 45 of 45 items), **electrical pass** (19 of 19),
  **clocks pass** (16 of 16).
* The project's clock report on the final database: clk insertion 3.211
  ns at ss with skew 0.483 ns, pass at every corner. The rule report fails:
  21,889 trunk shapes on met1 and met2 beyond pin access (30,857 um, 2,085
  trunk nets) and 37 met4 shapes beside reserved tracks; padding clean.
* `make signoff` went on to fill, views and the full sign-off (`signoff
  run -j 8`, 17:58 to 18:50): **27 checks passed** (drc 2,488 s, lvs,
  rtl, routing, antenna, clocks, ir at 0.320%, gatesim, mutants and the
  rest); slack and electrical **failed only on their pending rows**
  ("nothing fails under the pending row: remove the row"; removed with
  this record); record failed on cell area (1.327 against 1.300 mm2), wire
  length (6.35 against 6.54 m) and excepted endpoints (14,402 against
  14,626), since no --record was given; 4 had nothing to judge. The own
  checks beside it: clock report, scan shift (17 chains, 12,665 flops),
  four-state simulation, carrier loop and view check passed; the rule
  report failed as above. Figures: setup +0.035 ns, hold +0.051 ns,
  clock-pin slew 130 ps, 128,509 placed cells, 147.8 mW.

This make run took on its stages to the first ECO round from earlier
runs, so it is not the clean run of one commit that release 1.0 needs.

Layout of its final database (scripts/layout_picture.py on final.def):

.. image:: img/final_2026-12-25-kept-wire.png
