Routing resources and the antenna step
======================================

Two lines of work on the frozen RTL (a2aa170), on a machine of 15 cores
that the runs below shared:

* attempt C of the second ECO round (flow of 80265e5), on the clock guide
  pass's first round, as attempts A and B were
  (runs/2026-12-24-second-eco-round.rst);
* global routing with every met3 and met4 track (flow of f3df7b2), judged
  at global routing and then run from the clock tree's database through
  the route stage and the first ECO round in a second build folder (the
  "resources pass").

Neither reached sign-off on a complete database. What each showed is below.

Attempt C: second round with three antenna-step changes (80265e5)
-----------------------------------------------------------------

Attempt B (8f8ac74) had stalled on 13 nets in the incremental route after
its first antenna round's diodes. Attempt C kept B's options and added
three changes, each aimed at a possible cause:

* the antenna rounds' incremental global routes take the route stage's
  layer adjustments, not the round's own 0.30, 0.10, 0 and 0;
* a retry of a route that leaves violations also takes the wires off the
  nets of every cell within 3 um of each violation;
* the antenna rounds' legalisation keeps every routed cell in place
  (``ECO_LOCK_ROUTED``), so that only diodes and pin buffers move.

Results (``make views`` on the clock guide pass's build folder, the first
round's stamp adopted for the unchanged commands of its script):

* Repair as in B: 78 slew and 2 capacitance violations (24 resized, 19
  buffers), then 7 slew violations on estimates (3 resized, 5 buffers),
  setup repair on the extraction (50 endpoints; 3 buffers removed, 5
  inserted, 13 resized, 17 pin swaps), 15 hold buffers; 44 cells added,
  160 detoured nets given the round's own guides, 383 changed nets.
* Routing, violations after each pass (29 passes, none left)::

     73,758  36,870  33,204  7,568  2,190  1,239  708  513  473  378  201
     154  151  141  138  138  137  471  142  92  39  29  25  25  25  35  7
     7  0

* Antennas: 55 nets; pin buffers on 21 SRAM inputs (u_snap, u_soft0,
  u_soft1, u_res0, u_buf1); 13 nets lost 115 diodes and routed again with
  no violation; 46 nets then took 125 diodes. The route after them
  (20-pass cap) ended at 2, 3, 11 and 11 violations in four attempts
  (4,671 to 2; 548 to 3; 751 to 11; 972 to 11 violations), every one in
  the same place: shorts on met1 and met2 between signal nets at x 1,267
  to 1,298 um, y 845 to 872 um. That window, 26 by 24 um, holds 60
  antenna diodes kept from the earlier stages beside a group of a222oi
  multiplexer cells and their wire buffers. The second antenna round
  began to route the same 11 nets again; the run was stopped there
  (05:05) to leave time for this record. The layer adjustments and the
  locked legalisation did not remove the stall; the retry that frees the
  neighbours ended lower than B's (2 to 11 against 13) but did not clear it.
* The legalisation moved 225 cells by 13.7 um in all in B and the same in
  C with every routed cell locked, so the diodes alone moved: B's stall
  was not caused by routed cells moving.

Sign-off on the round's routed database. The database written after the
round's detailed route and before its antenna rounds (``eco2_routed.odb``,
no router violation, 46 antenna nets) was filled in a scratch folder with
flow/finish.tcl and given to ``signoff run --only slack,electrical,clocks``
with a copy of the configuration that names that folder:

.. list-table::
   :header-rows: 1

   * - check
     - attempt A (final database, sign-off)
     - attempt C (routed database before antennas)
   * - setup at ss
     - -0.154 ns, 5 endpoints (fail)
     - met in both modes at every corner (slack: 45 of 45 items)
   * - slew pins over at ss / tt
     - 188 / 26
     - 157 / 2 (worst 1.267 ns at u_snap ``din0[28]``, against 7.433 ns)
   * - capacitance pins over
     - 3 at ss
     - none
   * - hold
     - +0.064 ns
     - +0.054 ns (setup slack +0.003 ns, the run's figures line)
   * - clocks
     - pass
     - pass (16 of 16)

The slew misses left are on the nets into u_snap's data inputs and the
antenna diodes along them (158 pins over at ss: 13 u_snap inputs, the
rest diode pins and wire buffers on the same nets, worst 1.267 ns). The
round's pin buffers (21 SRAM inputs) were added after that database was
written, so the final database would differ on those nets; it was not
reached.

What C settles: sizing again on estimates and fresh guides for detoured
nets (B's options) close setup and the large slew misses (7.4 ns) on the
routed database; the antenna step's incremental route is what stops the
round.

The antenna step with no pass cap
---------------------------------

The antenna step's routes stop after 20 passes, and every full route that
converged cleared its last few violations in passes 17 to 29. To see
whether the cap is what stops the step, a scratch copy of the round's
script started from attempt C's routed database, skipped the repair and
the route, and ran the antenna rounds with no cap (scratch folder, 14
threads). It did not repeat C: in a fresh session the reroute of the 13
nets that lost their diodes stopped in pin access (DRT-1231 at
``u_equalizer.g_ffe[2].u_lane.segment_q[58]_reg/RESET_B``), which C's
own session had routed with no violation, and after the retry had taken
the wires off the clock and signal nets round that pin, the route ran to
the router's own end at 435 violations (1,171, 505, 497, 442, then 435 to
439 for 60 passes), in the met2 channel west of u_soft0 (x 2,620 to
2,660 um, y 1,240 to 1,662 um) where the pin buffers of u_soft0's inputs
stand. It was stopped in its third attempt. Two things follow: a session
that starts from a saved routed database does not route as the session
that wrote it did (the incremental global route and the router's pin
access start afresh), so a stage that resumes from one is not the same
run; and a route with no cap can sit level for 60 passes, as the
converged-route pass had found, so the cap stays. The project's script is
unchanged by this trial.

Global routing with every met3 and met4 track
---------------------------------------------

Global routes of the clock tree's database (cts.odb of the clock guide
pass), 30 congestion passes, no repair, in a scratch folder, one thread
each; detours measured as the half-perimeter of a signal net's guide box
beyond that of its pins:

.. list-table::
   :header-rows: 1

   * - met1, met2, met3, met4 adjustment; options
     - nets over 200 um / over 400 um
     - excess of those nets
     - wire
     - overflow
     - WNS, TNS on global-route parasitics
     - slew and capacitance violators
   * - 0.60, 0.35, 0.10, 0.10 (route stage until now)
     - 303 / 130
     - 145,625 um
     - 8.70 m
     - 0
     - -1.364, -67.1 ns
     - 313
   * - same, no macro extension
     - 300 / 131
     - 147,919 um
     - 8.69 m
     - 210
     - -1.451, -63.0 ns
     - 333
   * - same, 10% of nets timing-critical
     - 303 / 130
     - 145,625 um
     - 8.70 m
     - 0
     - -1.364, -67.1 ns
     - 313
   * - 0.60, 0.35, 0, 0
     - 189 / 64
     - 68,630 um
     - 8.36 m
     - 0
     - -1.367, -57.9 ns
     - 69
   * - 0.60, 0.25, 0, 0
     - 168 / 53
     - 59,473 um
     - 8.26 m
     - 0
     - -1.367, -57.4 ns
     - 54

The detours of the route stage's guides lie round the macros (met1 and
met2 along the macro edges and the channels between them, and along the
die edge above the north row) and through two dense groups of logic, west
of u_snap and east of the die's centre (pictures below). Without the
macro extension the detours stay and overflow appears; the timing-critical
share changes nothing. Taking the 10% off met3 and met4 halves the
detours, cuts wire by 4% and the violators from 313 to 69. met2 at 0.25
gains a little more; it was not taken, since met2 carries most pin access
and the detailed router's convergence is the risk (0.45 on met1 had left
102,258 violations in an earlier pass). flow/routing_layers.tcl now holds
the routing layers and adjustments for every stage that routes (0.60,
0.35, 0, 0).

Resources pass: from the clock tree's database (f3df7b2)
-------------------------------------------------------

A second build folder took the clock guide pass's stages to the clock
tree (stamps adopted for unchanged commands) and ran ``make views`` with
the flow of f3df7b2 at nice 10 beside attempt C: the new adjustments, and
the ECO options on in both rounds (pin buffers, fresh guides for nets
detoured by more than 200 um, sizing again on estimates, locked routed
cells).

.. list-table::
   :header-rows: 1

   * - figure
     - clock guide pass
     - resources pass
   * - global route stage, signal nets over 200 um beyond their pins' box
       (scripts/guide_detours.tcl on global_route.odb)
     - 295 (88 over 400 um), 117,506 um
     - 174 (38 over 400 um), 57,511 um
   * - global route stage, wire; overflow
     - 8.73 m; 0
     - 8.36 m; 0
   * - timing on global-route parasitics after the stage's repair: WNS,
       TNS, slew and capacitance violator lines
     - -1.255 ns, -52.6 ns, 287
     - -1.205 ns, -54.7 ns, 32
   * - detailed route passes to no violation
     - 15
     - 28 (4,011 s, shared)
   * - antenna nets after the route
     - 69
     - 67
   * - timing on the route's extraction (kit rules, first ECO round's
       report before repair): WNS, TNS, slew and capacitance violator lines
     - -0.511 ns, -25.9 ns, 219
     - -0.584 ns, -18.2 ns, 80

The worst path on global-route parasitics is the same in both, through a
chain of 32 single-fanout buf_1 ``rebuffer`` cells into
``u_fit_engine.p3[11]_reg`` that the placement's setup repair leaves and
the ECO round removes (167 such cells removed in the resources pass's
first round).

First ECO round of the resources pass: repair on the extraction found 65
slew violations (25 resized, 16 buffers), then 15 on estimates (2
resized, 14 buffers); setup on 7 endpoints (8 resized, 2 buffers in, 2
out, 13 pin swaps); 1 hold buffer; 33 cells added; 50 nets took fresh
guides (283 changed nets). Routing, violations after each pass (22
passes, none left)::

   74,284  36,035  32,667  7,762  2,548  1,407  805  439  295  222  174
   96  88  74  74  74  6  6  6  2  2  0

Antennas: 75 nets; pin buffers on 20 SRAM inputs (7 of u_snap, 4 of
u_soft0, 3 each of u_res0, u_soft1 and u_buf0); 17
nets lost 266 diodes and routed again with no violation; 58 nets then took
201 diodes. The route after them (20-pass cap) read 5,060, 1,182, 1,001,
376, 268, 214, 175, then 173 to 148, and left 33 violations on 11 nets:
21 shorts and 12 spacing violations on met1 and met2 at x 1,266 to
1,304 um, y 847 to 874 um, the same window where attempt C stopped, and
two on met4 at the top edge of u_snap (y 1,662 um). Its second attempt,
with the wires of 164 neighbouring nets also taken off, left 15 nets; the
third was running when this record was written, so the resources pass
has no first-round database.

What the two runs show together
-------------------------------

The antenna step stops in one place in two different routings (attempt C
on the clock guide pass's route; the resources pass on its own): a 26 by
24 um window round x 1,285 um, y 860 um where the earlier stages' diodes
stand about 60 deep beside a group of a222oi multiplexer cells and the
clkbuf_1 wire buffers of the long nets into them. The diodes that the
antenna round adds for the nets that still break the rule land in the
same window, and the router cannot fit their connections. The cause is
upstream of the ECO rounds: long nets converge on that group, so the
route stage's antenna repair fills the window with diodes. The fixes to
judge next, at placement and global routing, are to buffer those nets
near the group (a wire-length bound for the repair) so that no wire into
it breaks the antenna rule, or to spread the group; neither was run.

Pictures
--------

Guides of the signal nets routed more than 200 um beyond their pins' box
(scripts/guide_detours.tcl and scripts/guide_picture.py; met1 blue, met2
red, met3 green, met4 ochre, pins black, macros grey, north up), on the
global route stage's database of the clock guide pass (295 nets):

.. image:: img/guide_detours_2026-12-25-before.png

and of the resources pass (174 nets):

.. image:: img/guide_detours_2026-12-25-after.png

The window of diodes: its cause, judged at global routing
----------------------------------------------------------

Read from attempt C's routed database (scratch folder): the window x 1,262
to 1,306 um, y 843 to 876 um holds 122 diodes on 41 nets. They are the
inputs of a group of a222oi (and a few a22oi, a221oi) multiplexer cells:
nets of 300 to 600 um between their pins, most driven by buf_16 wire
buffers from the equalizer lanes, many with one load (``net10266``:
575 um, one a222oi input, 14 diodes; ``net7342``: 11 diodes). Each long
net into a small gate takes several diodes at its sink, and the sinks
stand together.

Global routes of the clock tree's database with the route stage's
antenna repair (5 iterations, 50% margin; scratch folder, one thread,
the new adjustments, no timing repair):

.. list-table::
   :header-rows: 1

   * - before global routing
     - diodes inserted
     - in the window
     - densest 25 um squares
     - violations left after the 5 iterations
   * - nothing (present flow)
     - 10,269
     - 118
     - 108, 100, 95, 90, 89
     - 44
   * - ``repair_design -max_wire_length 300`` (2,647 buffers)
     - 5,281
     - 34
     - 77, 70, 56, 49, 48
     - 13

flow/global_route.tcl now cuts nets at 300 um before global routing. The
global route stage with that change (scratch folder, 4 threads): 2,702
buffers on 2,430 nets; no overflow; 8.70 m of wire (8.36 m without); 121
signal nets over 200 um beyond their pins' box (50 over 400 um, excess
48,505 um; 174 and 57,511 um without); timing on global-route parasitics
after the stage's repair WNS -1.269 ns, TNS -47.3 ns, 38 slew and
capacitance violator lines (-1.205 ns, -54.7 ns and 32 without; before
the repair TNS -336.1 ns against -59.0 ns, as the tool warns that lengths
under 2,203 um add wire delay). Its detailed route and the ECO rounds
have not run with it.

Other changes
-------------

* The incremental global route of the pin buffers runs from the reports
  folder (f3df7b2): attempt C (80265e5) again left its congestion report in
  the working directory under an unreadable name (moved under build/); the
  resources pass's first round, which buffered 20 pins, left nothing there.
* scripts/guide_detours.tcl and scripts/guide_picture.py measure and draw
  the detoured guides above. The first stops with an error on a database
  with no guides (seen on cts.odb), the second on a line it cannot read
  (seen on a detour file with a stray line).

Open after this record
----------------------

* The antenna step of the ECO rounds: the wire-length bound above halves
  the diodes and leaves 34 in the window; whether the ECO rounds' antenna
  routes then converge is shown only by a run through them.
* Electrical: the nets into u_snap's data inputs (157 slew pins at ss on
  attempt C's routed database).
* A run of the present flow end to end, then a clean `make signoff`.
