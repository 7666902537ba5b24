SRAM pin access, routing trial
==============================

The converged-route pass ended detailed routing with all of its violations
at the SRAM pin edges. To find the cause without a full route, the
floorplan database was stripped to the SRAM signal pins. Every used pin was
joined to its neighbour along the same macro (378 two-pin nets), and only
those nets were routed, with the route stage's layer settings, 4 threads
and passes 0 to 20 (runs/trials/sram_pin_access/pin_nets.tcl, about 5 minutes).
runs/trials/sram_pin_access/marker_places.py sorts the router's markers
by macro edge. The script takes its inputs from the environment, as the
flow's stages do, plus ``SRC_DB`` (the floorplan database), ``OUT`` and
``ITERS`` (the last pass).

Run on the floorplan of commit 35e613f, every marker was at a macro's pin
edge, as in the full route:

.. list-table:: Markers left after 20 passes, floorplan of 35e613f
   :header-rows: 1

   * - kind
     - layer
     - against
     - count
   * - spacing
     - met3
     - the macro
     - 119
   * - spacing and short
     - met4
     - reserved-track blockage
     - 78
   * - spacing and short
     - met4
     - VGND or VPWR
     - 36
   * - spacing
     - met4
     - the same net
     - 9

Three causes were found in the layout.

* The SRAM LEFs obstruct a met3 strip 0.14 um high, 0.62 um inside every
  pin edge, between the pins and the supply ring. The macros' GDS has no
  met3 between the edge and the ring at 1.36 um (read with KLayout on all
  three macros). A via3 inside a met4 pin on a met3 track puts its pad
  within spacing of that strip (``u_capture.u_res0.u_macro/din0[0]``, met3
  pad up to 0.12 um from it).
* A reserved-track opening of 1.2 um let the router leave such a pin by a
  met4 stub and a via3 at the next met3 track down, whose pad then ended
  0.015 um from the end of the blockage.
* pdngen ends each met4 strap 0.6 um short of a macro, and it makes the
  block's supply pins from the same shapes. Where a used pin lies over a
  strap's end (``u_fit_engine.u_buf0.u_macro/dout1[13]`` over the VGND strap
  at x 1738.46 to 1740.06 um, ending at y 1264.20 um), the pin has no way
  out. Cutting the strap alone (``TRIM`` set) left 228 markers against 242, because
  the router read the strap's end from the block pin, which still reached
  1264.20 um. That run used a first version of flow/strap_ends.tcl that cut
  the strap only.

Changes, all in the floorplan stage (commit 8f68962): the flow's LEF
copies leave out the met3 strips between pin edge and ring, a reserved
track opens only 0.4 um past a pin so that the pin is reached by a via3
inside its own shape, as the design review asks, and strap ends at a
macro are cut back to 3 um from it in both the strap and the block pin
(flow/strap_ends.tcl, 242 shapes). The same trial on the new floorplan:

.. list-table:: Markers after each pass
   :header-rows: 1

   * - floorplan
     - 0
     - 1
     - 4
     - 6
     - 9
     - 11
     - 20
   * - 35e613f
     - 717
     - 258
     - 244
     - 243
     - 241
     - 237
     - 242
   * - 8f68962
     - 887
     - 108
     - 77
     - 22
     - 12
     - 0
     -

The router stopped after pass 11 with no marker. The floorplan check
passes on the new floorplan (944 tracks, every used pin near a reserved
track with its own opening), and it fails on the old blockages read
against the 0.4 um openings (185 open spans, 93 pins without an opening of
their own).

Not shown by this trial: the pins under the full design's congestion,
which the next full route tests, and the kit's DRC deck on these vias.
