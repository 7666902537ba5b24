Pipelined RTL: placement, scan chains and clock tree
====================================================

Run: ``make views`` on commit 55d56b3's RTL and synthesis script with the
flow of commit db5bdbe (stitch, placement and clock tree stages; the run was
stopped in global routing, see below). ``DFE_TAPS`` = 84; 8 threads for
global placement, placement, clock tree and routing, 4 otherwise. Timing is
func mode at ss, 1.60 V, 100 C, with 5% derates, 0.375 ns uncertainty and
placement parasitics; after the clock tree the clocks are propagated and the
fast corner (ff, -40 C, 1.95 V) is loaded for hold.

.. image:: img/place_2.png

Colours as in the first placement record.

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - result
   * - synthesis
     - 162 s
     - 96,573 cells, 789,914 um2
   * - scan replacement
     - 12 s
     - every flop a scan flop
   * - floorplan
     - 29 s
     - die 3466.56 x 1733.28 um, core 3444.48 x 1710.88 um, 46.00%
   * - global placement
     - 324 s
     - density 0.55, not timing-driven
   * - scan stitching
     - 7 s
     - 16 chains of 751 or 752 flops on ``clk``, one of 95 on ``pclk``
   * - placement, repair
     - 1,022 s
     - 103,505 cells (12,124 flops, 13,119 buffers), 52,988 taps, 47.95%
   * - clock tree, balance, repair
     - 481 s
     - 105,632 cells, 416 clock gates after cloning, 48.56%

Utilization counts cells and macros over the core, without taps.

What changed since the first placement. The feedback and feedforward tap
updates, the equalizer output, the slicer error, the NCO phase and the fit
engine's block sums, conditioning, dividers and residual former were
pipelined or rewritten without carry-propagate adds on their long paths
(doc/plan.rst gives the new cycle tables). The synthesis script now maps
multi-operand sums to carry-save trees with a prefix final adder and gives
abc a delay target of the period less 2.5 ns. With the target at the full
period abc missed it on the fit engine (13.8 to 14.3 ns by its own count)
and then relaxed every other path up to that delay, which turned several
adders back into ripple chains; the same RTL at the lower target gave a
different netlist in which quick timing of the unplaced netlist had every
endpoint group above +0.5 ns but one (+0.42 ns). The bench passes on this
RTL (signoff ``--only lock,design,bench,coverage,mutants``: bench 14 of 14,
coverage 100% of 1,310 lines and 99.0% of 525 branches, mutants 30 of 30
and 17 of 20 in control logic).

Placement timing, from build/dubhe_vma/reports/place_timing.txt::

   tns max -6.453
   wns max -0.138
   u_equalizer.g_dfe[10].u_lane.g_tap[4].value[14]_reg/D   11.30   11.44   -0.14 (VIOLATED)

The worst slack is 1.1% of the period, inside the 5% bar (-0.63 ns).
After the clock tree, with propagated clocks and the tree's skew, the flow's
own report (build/dubhe_vma/reports/cts_timing.txt) reads::

   tns max -0.246
   wns max -0.078
   worst slack min 0.056

.. list-table:: Endpoint groups at placement (worst setup slack, ns)
   :header-rows: 1

   * - group
     - slack
   * - derotator stage registers
     - -0.004
   * - derotator output ``x_i``, ``x_q``
     - +0.394, +1.678
   * - derotator angle
     - +0.452
   * - feedback lane totals
     - +0.688
   * - feedforward lane totals (i, q)
     - +1.069, +1.459
   * - equalizer 4:2 merge (i, q)
     - +0.718, +0.728
   * - equalizer output ``y_i``, ``y_q``
     - +0.160, -0.053
   * - feedback tap values
     - -0.138
   * - feedforward tap values (i, q)
     - +0.016, +0.063
   * - fit engine, worst group (``p1_held``)
     - +0.030

Clock tree. The stock tree builder put each clock gate high in the tree with
a subtree of its own and balanced gated against free sinks poorly: trial
trees on the first placement spread from 3.0 to 5.3 ns at ss, with delay
buffers of up to 1.5 ns on free branches. The flow now sizes every gate to
``sdlclkp_4`` and clones it so that each copy drives at most 12 nearby sinks
(144 gates became 416), builds the tree from a ``clkbuf_16`` root buffer
beside each clock pin, and then moves early sinks behind extra clock buffers
until every sink lies within 0.45 ns of the latest. The tree builder's
latency report after balancing, with the 5% derates on both ends::

   clk   ss   3.745 to 4.588 ns     ff   1.491 to 1.850 ns
   pclk  ss   0.986 to 1.144 ns     ff   0.397 to 0.470 ns

The latest sink at ss is 4.59 ns from the pin, over the 3.5 ns limit: the
binary tree has six to seven buffer levels over a 3.4 mm die, and the pin to
the tree's root alone takes about 1.1 ns. A trunk with fewer, stronger
levels is the next step; the limit is not met by this run.

Global routing. With density 0.55 the cells stand in dense clumps over a
core whose cells fill only a fifth of the room outside the macros. The flow's
route stage was stopped after about 17 minutes in its overflow passes; a
global route of the same database with the stage's settings, run on its own
with congestion allowed, ended after 27 minutes with::

   met1   620647  238186  38.38%   4 /  2 /  696
   met2   670383  291587  43.50%   1 /  6 / 2482
   met3   710915  230760  32.46%   4 /  1 /  760
   met4   290772   87371  30.05%   1 /  3 /  776
   Total 2292717  847904  36.98%  10 / 12 / 4714

Most of the overflow lies over the feedforward lanes (x 750 to 1750 um,
y 0 to 1000 um) and at the mouths of the channels of the south macro row.
Overall usage is 37%, so the cause is the local density, not the die.

Trial at density 0.40. The same flow from the floorplan, with the global
placement density at 0.40 and 6 threads for every stage (build folder of
its own), placed at WNS -0.166 ns, TNS -9.11 ns, and after the clock tree
read WNS -0.392 ns, TNS -21.96 ns, hold +0.037 ns (estimated wires). Its
global route, run on its own with congestion allowed, took 12 minutes::

   met1   621057  286297  46.10%   3 /  1 /  269
   met2   670383  331725  49.48%   2 /  2 /  304
   met3   710915  242026  34.04%   1 /  1 /  139
   met4   290772   90146  31.00%   0 /  2 /  137
   Total 2293127  950194  41.44%   6 /  6 /  849

The overflow fell from 4,714 to 849. What is left lies in the channels of
the south macro row (y under 250 um) and along the pin edge of the north
row (y 1,000 to 1,500 um), with a smaller patch at the boundary between
the feedforward and feedback lanes. Trial with keep-outs at the macros. The same flow at density 0.40 with
soft placement blockages (flow/keepouts.tcl) over a 20 um strip along each
macro's pin edge, the strip between each macro and the core edge, and the
channels between neighbouring macros of a row (22 blockages); 4 threads
for every stage, build folder of its own.

.. image:: img/place_keepout.png

Placed WNS -0.194 ns, TNS -0.44 ns (104,503 cells, 48.29%); after the
clock tree WNS -0.388 ns, TNS -21.96 ns, hold +0.048 ns (107,145 cells,
48.98%). The global route, run on its own, took 8 minutes::

   met1   620863  264190  42.55%   2 /  0 /  67
   met2   670383  317647  47.38%   1 /  2 /  54
   met3   710915  238570  33.56%   1 /  1 /  54
   met4   290772   88434  30.41%   1 /  2 /  60
   Total 2292933  908841  39.64%   5 /  5 / 235

The overflow fell to 235, scattered in patches of a few tracks. The
keep-outs are now part of the flow's global placement, and the route stage
leaves what is left after 30 passes to the detailed router. The spread
placement lengthens the clock tree: the tree builder's report reads 4.43 to
5.34 ns at ss with the derates (against 3.75 to 4.59 ns at density 0.55),
so the insertion miss grows.

Scan. The stitch stage cut the ``clk`` flops by x into 16 strips of equal
count and walked each as a serpentine that starts and ends near the north
edge, where the scan pins are moved over the chain ends. The shift
simulation (``scripts/scan_shift.py``) was run during development on a
stitched and placed netlist of the previous RTL: ``SCAN SHIFT PASS: 17
chains, 10991 flops`` in 145 s, and ``SCAN SHIFT FAIL: chains 5`` with one
link swapped (``--break 5:300``) and ``chains 11`` with one cut. On the
keep-out trial's netlist after the clock tree (this RTL, 416 cloned clock
gates) it gave::

   iverilog 15 s, vvp 129 s, clk 816 cycles, pclk 159 cycles
   chain 13 clk  length  751: pass, output equals input delayed by 751 over 65 cycles, every flop in order over 32 snapshots
   chain 16 pclk length   95: pass, output equals input delayed by 95 over 64 cycles, every flop in order over 32 snapshots
   SCAN SHIFT PASS: 17 chains, 12124 flops

and with ``--break 3:400``, exit status 1::

   chain  3 clk  length  752: FAIL, output wrong in 0 of 64 cycles (first []), 2 flops out of order (positions [400, 401] ...
   SCAN SHIFT FAIL: chains 3

It has not run on a routed netlist.

Timing on global-route parasitics. The route stage then ran on the
keep-out trial (global route, timing report, antenna repair, detailed
route). Its report on global-route parasitics reads::

   tns max -4349.368
   wns max -6.284
   u_equalizer.g_ffe[3].u_lane.gradient_q_rows[6]_reg/D   16.71   22.99   -6.28 (VIOLATED)

against -0.388 ns on placement estimates of the same database. The worst
path carries the error select of the equalizer to the fourth feedforward
lane: one ``o21ai_4`` drives 0.552 pF (4.04 ns, 5.78 ns slew) into the
buffer that placement repair had put on the long wire, which then takes
2.13 ns. The routed wire is far longer or more resistive than placement
estimated it, so the stage needs a repair pass on global-route parasitics
before antenna repair and detailed routing. Antenna repair found 1,753
violations and 1,316 after its first pass. The detailed route was stopped
at its start, since with this timing and the overflow above it was not
worth running.

Not run in this record: detailed routing, fill, GDS, the full sign-off, the
clock report on extracted parasitics and the rule report on routed wires.
