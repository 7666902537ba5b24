Designed clock tree for clk, trial
==================================

Run: the clock tree stage on the frozen-RTL pass's placed database (a2aa170
RTL, flow of d10d5c2), 4 threads, in a build folder of its own, with the
scripts kept in runs/trials/clock_tree (cts.tcl with clock_tree.tcl and
changed copies of clock_gates.tcl and clock_balance.tcl, as of the second
round below, to be copied over flow/ to run). The flow's own
stage still uses the stock tree builder. Clock figures are at nominal
derates over the clock report's 12,178 clk sinks (16 SRAM clock pins among
them), one corner per session; slew is taken over the flop clock pins.

The stock tree is about ten stages of about 0.45 ns at ss from the north pin,
and the frozen pass's extracted design read 4.682 ns of insertion and 0.597
ns of skew at ss, with 10,488 of 12,257 clock pins over 150 ps at tt. The
designed tree puts every sink six stages from the port:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - count (first round)
     - rule
   * - root
     - buf_16
     - 1
     - beside the pin, about 1.2 mm to the core centre
   * - L3, L2, L1
     - buf_16
     - 2, 9, 60
     - regions merged two by two up to the root; at most 8 places per driver
   * - taps
     - buf_16
     - 280
     - 8 x 4 regions of 431 um, at most 12 leaf drivers each
   * - leaves
     - sdlclkp_4 clones and clkbuf_8
     - 2,459
     - at most 8 sinks within 80 um per gate, at most 16 within 100 um per buffer

The root and trunk nets get a non-default rule of twice the width and
spacing on met3 and met4. Every clock net is kept on met3 and met4. The
balance step (0.3 ns band, clkbuf_8) added 962 buffers, and pclk gets the
same rules (root, one tap, 8 leaf buffers).

.. list-table:: First round
   :header-rows: 1

   * - parasitics
     - corner
     - insertion (ns)
     - skew (ns)
     - worst flop clock-pin slew (ps)
   * - placement
     - ss
     - 3.263
     - 0.300
     - 195
   * - placement
     - tt
     - 1.891
     - 0.181
     - 120
   * - global route
     - ss
     - 3.125
     - 0.362
     - 204
   * - global route
     - tt
     - 1.822
     - 0.215
     - 131
   * - global route
     - ff
     - 1.252
     - 0.161
     - 101

Stage delays at ss on global routes, latest path (cell plus the wire to the
next stage): port 0.105, root 0.423 + 0.017, L3 0.538 + 0.019, L2 0.571 +
0.024, L1 0.619 + 0.022, tap 0.389 + 0.002, gate 0.395 + 0.001 ns. Global
routing left no overflow (16 min 10 s, 3,785 clock nets), and the longest
trunk net was 1,242 um. The router dropped the non-default rule on one
trunk net (GRT-0273).

Three misses remained. Setup after the tree was -0.245 ns (TNS -0.477)
against the stock tree's -0.124 ns. The clock gates' enables were left
unbuffered, so after global routing 1,133 SCE pins reached 4.60 ns of slew,
because cts.tcl ran its electrical repair with the test controls under case
analysis. The tt clock-pin slew was 131 ps on a clkbuf_8 leaf with 15
sinks.

The second round buffers each family of cloned gates on GATE and SCE (256
buf_8), lifts the case analysis around the repair as placement does,
bounds the leaves to 12 sinks and the taps to 8 leaf drivers within 300 um,
and adds a useful-skew step that puts a failing capture register behind a
clkbuf_8 of its own when its clock arrives at least 0.2 ns before the latest
sink and its outputs have 0.3 ns to spare. The worst setup path had lost
0.085 ns in repair, 0.029 ns of clock penalty and 0.049 ns of setup time to
the sharper capture edge.

.. list-table:: Second round, placement estimates
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
     - worst flop clock-pin slew (ps)
   * - ss
     - 3.418
     - 0.302
     - 195
   * - tt
     - 1.959
     - 0.170
     - 120
   * - ff
     - 1.337
     - 0.119
     - 90

Setup after the tree is -0.117 ns (TNS -0.192) with hold at +0.048 ns, and
the whole design has 9 slew misses at ss, none on a gate pin. Insertion grew
by 0.15 ns because the smaller tap groups gave 494 taps and 91 L1 drivers,
and the level builder bounds places but not pins, so L2 drivers took 16
pins. Its global route had not finished after 35 minutes (about 103
congestion passes, with 104 trunk nets under the wide rule) and was
stopped, so the second round has no global-route figures.

Not run: detailed routing, extraction, the rule report and sign-off on
either round. The tree is not in the flow. What is left before it can be
is a level builder that bounds pins per driver, a global route of the
second round, and a trunk that global routing cannot detour (this
OpenROAD has no option to route clock nets first).
