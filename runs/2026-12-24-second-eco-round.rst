Second ECO round
================

Run: the frozen RTL (a2aa170), on the build folder of the clock guide pass
(runs/2026-12-24-clock-guide-pass.rst). The stage stamps kept every stage
through the first ECO round. flow/eco.tcl gained options whose defaults
leave the first round's commands as they were, so the first round was not
run again: its stamp was written for the new script by ``make
adopt_stamps`` (the clean rebuild for the release will run it). Thread
counts are the Makefile's (14 for the ECO rounds) on a machine of 15 cores.

The second round (stage ``eco2``) reads the first round's database and its
own extraction with the kit's OpenRCX rules (max at ss, min at ff, stage
``eco_extract``), repairs, and routes the whole design again as the first
round does. Two versions were run.

Attempt A: second round with pin buffers (commit 40a65a4)
---------------------------------------------------------

``make eco2`` on the clock guide pass's build folder: the stamps kept every
stage to the first ECO round; the first round's database was extracted
with the kit's rules (81 s) and the second round ran with
``ECO_PIN_BUFFERS=1`` (3,938 s at 14 threads), then fill and the views.

* Timing before the repair, on the first round's own extraction: setup
  -0.251 ns, TNS -1.051 ns, hold +0.050 ns, the figures that sign-off read
  on the clock guide pass.
* Repair: 78 slew and 2 capacitance violations found, 24 cells resized and
  19 buffers inserted on 66 nets; setup from -0.251 ns to +0.051 ns on
  estimates for the changed nets (6 cells resized, 13 pin swaps); 2 hold
  buffers; 21 cells added, 147 changed nets.
* Routing, violations after each pass::

     72,698  35,900  32,670  6,676  1,595  780  466  320  265  232  86  57  38  38  0

* Antennas: 42 nets in the first round's check. The pin buffers went on
  12 u_snap inputs (din0 0, 1, 5, 6, 9, 11, 14, 20, 25, 27, 28 and
  addr0[8]); after 13 nets lost their diodes and were routed again, 38
  nets, which took diodes; the second round's check found none.
* ``signoff run -j 8 --record``: SIGNOFF FAIL, 26 passed. antenna fails
  only on its pending row ("nothing fails under the pending row
  dubhe_vma:antenna"): no antenna violation is left. slack: setup
  -0.154 ns at ss in func, 5 of 26,951 endpoints, TNS -0.296 ns
  (``u_fit_engine.magnitude_held[0]_reg`` to ``u_fit_engine.p3[27]_reg``);
  hold +0.064 ns. electrical: 188 pins over the slew limit at ss (26 at
  tt, 8 at ff) and 3 over capacitance, worst u_snap ``din0[10]``
  7.433 ns and ``wire18494/X`` 302 fF. drc passes (no marker, 2,887 s),
  lvs, rtl, routing, clocks, gatesim, ir (0.320%) and power (147.3 mW)
  pass. Own checks on the same database: clock report PASS (clk 3.260 ns,
  skew 0.535 ns at ss; 1.873/0.278 at tt; 1.281/0.191 at ff), SCAN SHIFT
  PASS, XCHECK PASS, NCO LOOP PASS, rule report FAIL (22,448 trunk
  shapes, 48 reserved-track shapes, padding clean).

What the electrical misses were, read from the database and the reports:

* ``wire18494``, which drives ``din0[10]``, is a clkbuf_1 that the
  second round's repair put on a net with no parasitics (EST-0027: the
  tool uses wire load models when the parasitics come from a SPEF), so
  it was sized for no wire; its net has 697 um of met3 and 138 um of met2
  around u_snap to the pin.
* 41 nets hold the 188 pins. Most of the rest are nets whose guides from
  the route stage's global route detour far beyond their pins:
  ``u_fit_engine.na_sum[13]`` has 133 um of pins and 1,145 um of guide
  box (577 um of met1 and 222 um of met2 routed; 363 fF from an
  sdfxtp_4, the largest), ``net8976`` 433 and 1,959 um, ``net6796`` 100
  and 1,159 um. Over the design, 217 signal nets have guides more than
  200 um longer than their pins' box (half-perimeters), 75 by more than
  400 um. A repair on extracted parasitics finds them but sizes its fix
  on Steiner estimates, which do not see the detour, so it left them.
* A global route of that database with the wires in place gave all 41
  nets the same guides back. With every wire and guide taken off, fresh
  global routes cut the 217 nets' excess over their pins from 95,498 um
  to 50,814 um with the route stage's layer adjustments (0.60, 0.35,
  0.10, 0.10 on met1 to met4), to 31,328 um with 0.45, 0.20, 0.05, 0.05
  and to 27,512 um with 0.30, 0.10, 0, 0. Over every signal net, 95 nets
  were left more than 400 um over their pins' box at the route stage's
  adjustments, 10 at 0.45 and none at 0.30.

Attempt B: sizing on estimates and fresh guides for detoured nets (commit 8f8ac74)
----------------------------------------------------------------------------------

The same stage with ``ECO_SIZE_ON_ESTIMATES=1``, ``ECO_REGUIDE_UM=200``
and ``ECO_GR_ADJUST="0.30 0.10 0.00 0.00"``, on the same first-round
database (attempt A's build folder was kept as a copy).

* Repair on the extraction as in A (78 slew and 2 capacitance
  violations, 24 resized, 19 buffers); then on placement estimates 7 slew
  violations, 3 cells resized and 5 buffers; setup on the extraction read
  again: 3 buffers removed, 13 resized, 5 inserted, 17 pin swaps, WNS
  +0.039 ns with 2 endpoints under the 0.05 ns margin; 44 cells added.
* Guides: 160 nets whose kept guides detour by more than 200 um took the
  round's own (383 changed nets in all); the rest, 121,726 nets, kept the
  route stage's.
* Routing, violations after each pass (29 passes, no violation)::

     62,846  36,868  33,201  7,568  2,190  1,239  708  513  473  378  201
     154  151  141  138  138  137  471  142  92  39  29  25  25  25  35
     7  7  0

* Antennas: 55 nets in the first check; pin buffers on 13 u_snap inputs;
  after 13 nets lost 115 diodes and were routed again, 42 nets, which took
  diodes. The incremental route after those diodes began at 4,052
  violations (1,504, 1,261 after the next passes), where attempt A's had
  converged in a few minutes.

* The route of that incremental step stopped at its 20-pass cap with 156
  violations (4,052, 1,504, 1,261, 557, 401, 282, 260, 219, 216, 184, 170,
  117, 111, 103, 100, 80, 46, 156 over the passes read), and its 13 nets
  lost their wires for a second attempt, which read 179, 79, 84, 56, 55,
  55 in its first six passes; the third and fourth attempts again left
  13 nets. The run was stopped there, in its fourth attempt, to land in
  time: attempt B has no final database and no sign-off. Attempt A's incremental step after its diodes converged within
  its first attempt; the one difference in that step's global routing is
  the round's lower layer adjustments, and whether they cause the slower
  convergence is not traced.
* The incremental global route of the pin buffers wrote its congestion
  report into the working directory under an unreadable name again, even
  with ``-congestion_report_file`` given (attempt A's run wrote one named
  after a net pointer); both files were moved under build/.

What the two attempts show
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - clock guide pass (first round only)
     - attempt A (sign-off)
   * - setup at ss, func
     - -0.251 ns, 37 endpoints, TNS -1.051 ns
     - -0.154 ns, 5 endpoints, TNS -0.296 ns
   * - hold
     - +0.050 ns
     - +0.064 ns
   * - slew pins over at ss / tt / ff
     - 210 / 40 / 22
     - 188 / 26 / 8
   * - capacitance pins over at ss
     - 4
     - 3
   * - antenna nets
     - 2
     - 0
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - clock insertion and skew at ss (clock report)
     - 3.261 ns, 0.545 ns
     - 3.260 ns, 0.535 ns
   * - rule report: trunk shapes, reserved-track shapes
     - 22,411, 43
     - 22,448, 48

Open after this record:

* electrical: the detoured guides come from the route stage's global
  route; a second round can give them fresh guides (attempt B), but the
  cause is upstream, and the route stage's global route with lower layer
  adjustments is the fix to judge at global routing on the next full pass.
* slack: -0.154 ns on 5 endpoints of the fit engine's sum into ``p3``.
* The rule report's trunk shapes and reserved-track shapes are unchanged
  by the ECO rounds.

.. image:: img/final_2026-12-24-second-eco.png

Attempt A's final layout (scripts/layout_picture.py on final.def).
