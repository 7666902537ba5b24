Routing to the router's end, with decap and the new ring joints
================================================================

Run: the frozen RTL (a2aa170) with the flow of e2c8f97, from scan
replacement on (synthesis taken over from the frozen-RTL pass, whose inputs
are unchanged), in build/runA, at the Makefile's thread counts (8 for
placement, 14 for routing). The stages before global routing are those of
the frozen-RTL pass except for the floorplan's ring joints and reserved-track
openings, and they gave the same timing: placement -0.270 ns (TNS -0.590),
clock tree -0.124 ns (TNS -0.316, hold +0.048), global routes -1.866 ns
(TNS -1,919.5, hold +0.048, no overflow, 7,987,812 um).

Changes against the frozen-RTL pass
-----------------------------------

* The router runs to its own end (64 passes) in both rounds, where
  ``ROUTE_PASSES`` had stopped each round after four.
* Decap cells of the kit go into every gap before detailed routing, with
  one- and two-site fill placed alongside and taken out again so that the
  filler placer can close each gap, and any decap against a padded cell
  taken out. 236,329 decap cells went in (131,430 decap_12, 39,861 decap_8,
  14,651 decap_6, 17,837 decap_4, 32,550 decap_3; 2.69 mm2), and 2,099 were
  taken out beside padded cells. With the per-cell capacitance that
  scripts/decap_capacitance.py measures from the kit's models (decap_12
  51.70 fF at tt and 46.13 fF at ss), they add 8.81 nF between the rails at
  tt and 7.88 nF at ss.
* The SRAM ring joints are rows of four via3 cuts on the pitch of the rail
  vias beside them. The kit's deck, run for its metal and via rules on the
  floorplan layout, found 272 via3.1_b and 188 via3.2 markers with the old
  4 x 4 array and none with the rows. pdngen's rail via stacks, where a
  met1 rail crosses a strap, put a row of four via3 cuts on the same
  columns, and 48 of the 64 joints had such a row within 1 um of the ring
  segment's centre, beside both macro rows.
* A reserved track now opens 1.2 um past the ends of a used SRAM met4 pin
  that lies on it or within spacing, where the opening was one spacing.
  The router leaves such a pin by a met4 wire out of the pin's edge and a
  via3 just outside the macro (net9105 at ``u_fit_engine.u_buf1.u_macro``
  in the frozen-RTL pass: met4 from y 1661.77 to 1662.94, via3 at
  1662.94), and that via sat over the blockage.
* The ECO stage is in the chain: finish.tcl reads eco.odb.

Detailed routing
----------------

The first round went from 70,230 violations to 7,383 in four passes, to 293
in eight and 150 by the 43rd, and ended at 128 after the 64th, about two hours
after its start (pin access about 11 minutes, the first three passes about
12 minutes each, the later ones from half a minute to five minutes), with
the machine shared with other runs.

.. list-table:: First round, violations after each pass
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 7
     - 15
     - 43
     - 63
   * - this run
     - 70,230
     - 36,474
     - 34,984
     - 7,383
     - 1,593
     - 293
     - 156
     - 150
     - 128
   * - frozen-RTL pass
     - 71,155
     - 37,853
     - 35,797
     - 7,610
     - stopped
     -
     -
     -
     -

All 128 that were left sit on met3 and met4 at the SRAMs' south edges (the
south row's bottom edge at y 73.4 um and the north row's mirrored port edge
at y 1245 to 1265 um), none on met1 or met2 and none at the pins that the
wider reserved-track openings serve:

::

   Viol/Layer        met3   met4
   Metal Spacing       41     72
   Short                0     15

.. list-table::
   :header-rows: 1

   * - place
     - kind
     - against
     - count
   * - north row, south edge
     - met4 spacing
     - another net
     - 30
   * - north row, south edge
     - met3 spacing
     - another net or the macro
     - 24
   * - south row, south edge
     - met3 and met4 spacing
     - another net
     - 34
   * - both rows
     - met4 short and spacing
     - VPWR or VGND
     - 36
   * - both rows
     - met4 spacing
     - an obstruction
     - 4

The met3 markers against the macro sit about 0.5 um inside its edge, under
met4 pins such as ``u_capture.u_res0.u_macro/wmask0[0]``, and the met4
markers against the supplies sit beside the macros' own vccd1 and vssd1 met4,
which runs along the edge 0.62 um inside it, next to the signal pins. Neither was
traced further in this run.

GRT-0015 then put 202 diodes on 90 nets whose routed wires broke the
antenna rule, and the second round went from 1,188 to about 260 in four
passes and stayed between 258 and 326 to its end.
The route stage ended at 256 violations after 12,455 s, with 9 antenna nets
left in its last check.

Sign-off on the routed database
-------------------------------

The ECO stage stopped in legalisation::

   [ERROR DPL-0036] Detailed placement failed.

The decap cells fill every gap of three sites or more, and freeing them
around the new cells was not enough for the legaliser. So no final
database came from make. The route stage's database was filled and
streamed in a scratch folder (finish.tcl on route.odb), and `signoff run`
ran routing, antenna, slack, clocks and electrical on it with the same
limits (a copy of the configuration naming that folder):

.. list-table::
   :header-rows: 1

   * - check
     - frozen-RTL pass
     - this run, before any ECO
   * - routing
     - 3,761 violations, 1,715 met1 shorts
     - 110 rule violations (71 met4 spacing, 21 met3 spacing, 17 met4 shorts, 1 via3 cut short) and 10 shorts, all at SRAM edges
   * - antenna
     - 8 nets
     - 9 nets, worst 531.45 against 400
   * - setup at ss, func
     - -1.723 ns, 1,841 endpoints
     - -1.550 ns, 1,883 endpoints, TNS -696.9 ns
   * - hold
     - +0.045 ns
     - +0.043 ns
   * - slew at ss
     - 2,313 pins
     - 2,174 pins, worst 4.01 ns on a scan input
   * - clock-pin slew at tt
     - 336.83 ps, 10,488 pins
     - 325.94 ps, 10,532 pins

The project's own checks on the same database: the clock report gives clk
4.699 ns and 0.618 ns of skew at ss (FAIL), 2.735 and 0.382 at tt and
1.899 and 0.278 at ff. The rule report gives 12,405 trunk shapes on
met1/met2, 8 padding misses and 180 met4 shapes beside reserved tracks.

Not run: drc, lvs, rtl and the other sign-off checks, the scan shift and
four-state simulations on this netlist, and the hand-off views. What is next:
the ECO's room for new cells (leave decap out of a margin round the worst
paths, or take decap cells out where the legaliser needs them), the met3
openings under the SRAMs' met4 pins, and the repair after global routing
and designed tree of the trial records.
