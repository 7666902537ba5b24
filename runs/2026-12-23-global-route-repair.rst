Wire RC from the routed design, and repair after global routing
===============================================================

Run: the global-route stage on the frozen-RTL pass's clock-tree database
(a2aa170 RTL, flow of d10d5c2 with the changes below, kept as
runs/trials/wire_rc/flow.patch with its one-window form of the repair), 4 threads, in its own
build folder, and the placement stage on the same pass's stitched database
with the new reset distribution. Timing is func mode at ss with 5% derates,
0.375 ns uncertainty and propagated clocks; hold is read at ff.

Wire RC
-------

The frozen-RTL pass read -0.124 ns after the clock tree on placement
estimates, -1.988 ns on global routes and -1.723 ns at sign-off, so neither
estimate told the repair what the routed design would need. Its routed
wires (final DEF) and its extractions were compared net by net with the
estimates that the flow had made from them. The signal wire is 5,656 mm,
spread over the layers as follows:

.. list-table::
   :header-rows: 1

   * - layer
     - routed (mm)
     - global routes (mm)
     - C at ss (fF/um)
     - R at ss (ohm/um)
     - platform C (fF/um)
     - platform R (ohm/um)
   * - met1
     - 1,742 (31%)
     - 1,381 (23%)
     - 0.171
     - 1.670
     - 0.172
     - 0.893
   * - met2
     - 2,279 (40%)
     - 2,186 (37%)
     - 0.162
     - 1.668
     - 0.136
     - 0.893
   * - met3
     - 1,290 (23%)
     - 1,707 (29%)
     - 0.198
     - 0.231
     - 0.215
     - 0.157
   * - met4
     - 344 (6%)
     - 591 (10%)
     - 0.167
     - 0.230
     - 0.148
     - 0.157

The per-layer figures are a least-squares fit of each net's extracted
capacitance and resistance to its routed length on each layer and its via
count, over the 44,099 signal nets of 20 um or more (the global-route
column counts clock nets too). The fit at ff gives 0.94 ohm/um on met1 and
met2 and 0.13 ohm/um on met3 and met4, and the flow's own nominal
extraction 1.21 and 0.17 ohm/um. The platform's values, which the flow used
at both corners, are those of the nominal extraction for capacitance but
under it by a quarter for the resistance of met1 and met2.

Against the extraction at ss, signal nets by routed length (mean wire
capacitance per net, old settings and new):

.. list-table::
   :header-rows: 1

   * - routed length
     - nets
     - extracted (fF)
     - placement, old
     - placement, new
     - global route, old
     - global route, new
   * - under 50 um
     - 71,286
     - 2.24
     - 1.52
     - 2.43
     - 3.30
     - 3.08
   * - 50 to 200 um
     - 15,167
     - 21.06
     - 13.79
     - 22.07
     - 20.31
     - 19.00
   * - 200 to 500 um
     - 4,700
     - 56.02
     - 36.42
     - 58.28
     - 54.98
     - 50.58
   * - 500 um and over
     - 1,445
     - 134.19
     - 80.94
     - 129.52
     - 139.06
     - 126.13
   * - all
     - 92,598
     - 10.11
     - 6.54
     - 10.46
     - 10.83
     - 10.02

The placement estimate took met2's RC over the Steiner length, but the
routed wire is 1.29 times the Steiner length and a third of it is on met1,
so it read two thirds of the extracted capacitance. It now takes 0.218 fF/um
and 1.22 ohm/um at ss (0.180 and 0.76 at ff), the fit of extracted
capacitance and resistance against Steiner length. Global routes go from
GCell to GCell, which gives nets under 50 um about 1.5 times their extracted
capacitance; the layer capacitances are set at 0.9 of the fit, so that the
whole design's wire capacitance matches (10.02 against 10.11 fF a net). The
resistances are the fit's. Clock nets carry much of their capacitance in
the pin access, and their placement RC is 0.247 fF/um and 0.25 ohm/um at
ss, so that the capacitance is spread over the length and the resistance
is the trunk's.

On the frozen pass's own databases the new settings read:

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - placement estimate, old RC (after the tree)
     - -0.124
     - -0.3
     - not counted
   * - placement estimate, new RC (after the tree)
     - -1.534
     - -1,233.9
     - 2,660
   * - global routes, old RC
     - -1.988
     - -1,875.9
     - not counted
   * - global routes, new RC
     - -1.694
     - -1,271.2
     - 2,854
   * - flow's nominal extraction (final database)
     - -1.468
     - -299.1
     - not counted
   * - sign-off, extracted at ss
     - -1.723
     - -652.5
     - 1,841 of 25,266

The worst slack on global routes is now within 0.03 ns of sign-off's, but
the total is about twice sign-off's, which follows from the short nets'
excess. With the layer capacitances at 0.8 of the fit the routes read
-1.255 ns and -566.2 ns, so the worst slack would be 0.47 ns optimistic.

Repair after global routing
---------------------------

The global-route stage now repairs slew, capacitance, setup and hold on
global-route parasitics inside incremental global routing, with the test
controls' case analysis lifted for the electrical repair as in placement.
The first window ended with a worst slack of -0.822 ns in the resizer's own
count, but the routes after the window closed read -1.019 ns (TNS
-35.8 ns). A second window repairs setup again and then hold in both modes.
Opening a third window after a close that had left overflow failed::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

so both hold repairs share the second window. The second window's repair
reached -0.514 ns with 8 endpoints left, but its close left overflow in four
GCells and routed some nets again with long detours, and the final routes
read -1.606 ns on ``u_equalizer.g_ffe[0].u_lane.newest_q[48]_reg``, whose
path has an ``xnor2_2`` driving 0.109 pF at 2.08 ns of slew. The repair does
not yet converge: whatever the last close routes again is not repaired.

.. list-table::
   :header-rows: 1

   * - global-route stage
     - runtime
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - slew / cap misses
     - overflow
   * - frozen pass, no repair (8 threads)
     - 384 s
     - -1.988
     - -1,875.9
     - +0.009
     - 1,890 / 32
     - 0
   * - new RC, before repair
     - router 5:02
     - -2.254
     - -1,297.1
     - +0.028
     - 831 / 21
     - 0
   * - new RC, one repair window
     - 1,296 s
     - -1.019
     - -35.8
     - +0.051
     - 328 / 1
     - 0
   * - new RC, two windows
     - 1,515 s
     - -1.606
     - -9.1
     - +0.051
     - 207 / 2
     - 4 GCells of 1
   * - new placement and tree, before repair
     - router 7:31
     - -0.552
     - -45.9
     - +0.049
     - 326 / 6
     - 0

Slew and capacitance misses are pins in the report. Before repair the worst
path ran from ``u_equalizer.g_ffe[3].u_lane.total_i[7]_reg`` through an
``or2_2`` that drove 0.66 pF with 5.2 ns of slew on a long global route to
the fourth feedforward lane; the electrical repair buffered it. After
repair the worst paths are the fit engine's (``u_fit_engine.p3[28]_reg``
from ``terms_clear_reg`` through 25 cells of short nets, and the dividers'
``residual_sum`` registers), which sizing alone does not close.

Core reset
----------

The core reset leaves ``u_core_reset`` near the north-east corner and
reaches 6,400 flops. It is now distributed by unit: each feedforward and
feedback lane and each other unit has its own branch of groups of at most
24 flops, merged level by level to one unit buffer, and one trunk buffer at
the middle of the 26 unit buffers drives them (939 buffers against 631 for
the earlier split tree). The recovery path was never short of slack (+5.43
ns at sign-off). After placement on the new RC the reset's worst recovery
slack is +5.10 ns with ideal clocks.

.. list-table::
   :header-rows: 1

   * - placement stage (placement estimates)
     - runtime
     - WNS (ns)
     - TNS (ns)
     - slew misses
     - area
   * - frozen pass, old RC, split reset tree (8 threads)
     - 1,177 s
     - -0.270
     - -0.590
     - 0
     - 2,950,872 um2, 50%
   * - new RC, reset by unit (4 threads)
     - 1,924 s
     - -0.338
     - -3.087
     - 14
     - 3,065,654 um2, 52%

The electrical repair in placement inserted 13,436 buffers on the new RC
against 8,156 on the old.

The clock tree stage on this placement (852 s, 4 threads) read -0.461 ns,
TNS -2.603 ns and hold +0.052 ns on the new placement RC, 53% utilization,
with the worst recovery slack at +4.79 ns. Global routes of that tree read
-0.552 ns before repair, against -2.254 ns for the frozen pass's tree, so
an earlier stage that sees the routed wire's load leaves much less to
repair after global routing.

One repair window on the new placement
--------------------------------------

The form kept in runs/trials/wire_rc/flow.patch has one window only (slew
and capacitance, setup, then hold in both modes, legalisation, close). It
was run from global placement on, 8 threads, on the frozen RTL with the flow
of e2c8f97 and the patch, and with the stock tree (its clock tree stage read
-0.461 ns, TNS -2.603 ns, as above). The global-route stage took 1,176 s.

.. list-table::
   :header-rows: 1

   * - global-route stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - slew / cap misses
     - overflow
   * - flow of e2c8f97 (no repair, old RC)
     - -1.866
     - -1,919.5
     - +0.048
     - not counted
     - 0
   * - patch, before repair
     - -0.527
     - -43.8
     - +0.050
     - not counted
     - 0
   * - patch, after the window
     - -0.588
     - -17.1
     - +0.045
     - 39 / 7
     - 0

The resizer ended at -0.413 ns with 13 endpoints left (``RSZ-0062``), on
``u_fit_engine.u_phase_divider``, and the close read -0.588 ns. The slew
misses that remain are mostly on the tap snapshot's address and data pins
(1.73 ns on ``u_capture.u_snap.u_macro/addr0[7]``). Nothing after global
routing was run on this database.

Not run
-------

The global-route stage on the new placement and tree was stopped in its
second window. Its first window had reached -0.412 ns, and the routes after
that window closed read -1.111 ns, the same loss at the close as on the
frozen pass's tree. Detailed routing, extraction and sign-off were not run on any
of these databases, so the 0.2 ns agreement between global routes and the
routed design is shown for the frozen pass's routes only and not for a
repaired design. The clock tree stage reads the changed clock wire RC and
builds a different tree with it (insertion 4.87 to 5.83 ns at ss on
placement estimates).
