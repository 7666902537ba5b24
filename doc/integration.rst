Dubhe-VMA integration
=====================

Dubhe-VMA is a hard block that is placed once on the chip. It is handed over
as a routed database with its GDS, a LEF abstract, netlists and parasitics,
and it draws metal on met1 to met4 only. The chip owns met5, routes across the
block on one met4 track in four and feeds the block's supply through the
block's met4 straps. Symbols enter on the west edge from the timing-recovery
block, symbol and fit records leave on the east edge, and the registers and
memories are reached over APB4 on the south edge. What the ports and registers
do is specified in the interface document (Dubhe-VMA interface), and the
clocks, resets and floorplan in the specification (Dubhe-VMA specification).

The block is signed off (see Status). Every measured figure below comes from
the release 1.0 run, ``make signoff SIGNOFF_ARGS=--release`` at commit 7ce66c6
from a fresh clone with an empty build folder, recorded in the run record
"Release 1.0 run". The figures are read from that run's build folder
(build/dubhe_vma, with its sign-off under build/signoff/dubhe_vma). Each table
names the report that it was read from, and the last section gives the file
behind every figure. Earlier passes are recorded in runs/.

Outline
-------

The outline is a rectangle with its origin at the lower left corner (LEF
``FOREIGN dubhe_vma 0 0``, ``CLASS BLOCK``). The block must be placed
unrotated (N), because the pin edges, the supply straps and the reserved
tracks below are given for that orientation.

.. list-table:: Outline, release 1.0 run (final.def, floorplan log)
   :header-rows: 1

   * - item
     - value
   * - die
     - 3472.08 x 1736.04 um (6,027,670 um2)
   * - core
     - (11.04, 10.88) to (3461.04, 1724.48) um, 3450.00 x 1713.60 um
   * - utilization
     - 46.39% at the floorplan (cells after scan replacement and macros, over the core)
   * - rows
     - ``unithd``, 2.72 um
   * - layers drawn
     - met1 to met4, with no met5 and no via4

The x origin must put the block's reserved tracks on the chip's. With the
chip's reserved tracks at x = x0 + 3.68 j um, the origin lies at
x = x0 - 0.46 + 3.68 i um. The outline was fixed at RTL freeze and does not
change with a rebuild.

The eight SRAMs stand in two rows along the north and south edges. The north
row is mirrored so that every read port faces the logic band between the rows.

.. list-table:: SRAM placement, release 1.0 run (final.def, SRAM LEFs)
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - lower left (um)
     - size (um)
   * - ``u_capture.u_snap.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - FS
     - (775.99, 1245.76)
     - 683.10 x 416.54
   * - ``u_fit_engine.u_buf0.u_macro``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - FS
     - (1518.19, 1264.80)
     - 479.78 x 397.50
   * - ``u_fit_engine.u_buf1.u_macro``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - FS
     - (2117.99, 1264.80)
     - 479.78 x 397.50
   * - ``u_capture.u_soft0.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - FS
     - (2656.47, 1245.76)
     - 683.10 x 416.54
   * - ``u_capture.u_res0.u_macro``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - N
     - (1111.35, 73.44)
     - 455.30 x 446.46
   * - ``u_capture.u_res1.u_macro``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - N
     - (1626.55, 73.44)
     - 455.30 x 446.46
   * - ``u_capture.u_res2.u_macro``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - N
     - (2141.75, 73.44)
     - 455.30 x 446.46
   * - ``u_capture.u_soft1.u_macro``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - N
     - (2656.47, 73.44)
     - 683.10 x 416.54

Pins
----

Each interface group is assigned to one edge by the pin script
(flow/pins.tcl), and the pin placer chooses the order and spacing within that
edge, at least two tracks apart. Pins on the west and east edges are on met3,
those on the north and south edges on met2. The rules are:

* ``in_*`` may take any place on the west edge, and ``sym_*`` and ``fit_*``
  any place on the east edge.
* The APB ports with ``pclk`` and ``presetn`` stay on the south edge between
  x = 0 and a point 20 um west of residual 0 (``u_res0``).
* ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` may take
  any place on the north edge.
* ``clk`` is a met4 pin on the north edge. It is placed on the met4 track
  nearest the centre of the 120 um gap between the block buffers (``u_buf0``
  and ``u_buf1``) that is clear of the supply straps and of the reserved-track
  blockage.

Pin positions can move when the block is rebuilt, so the chip must take them
from the abstract of the build it receives. The spans below are those of the
release 1.0 run, given as pin centres.

.. list-table:: Pins by edge, release 1.0 run (final.def)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - pin shape (um)
     - span (um)
   * - west
     - ``in_valid``, ``in_i``, ``in_q``
     - 25
     - met3
     - 0.80 x 0.30
     - y 458.66 to 695.30
   * - east
     - ``sym_*``, ``fit_*``
     - 114
     - met3
     - 0.80 x 0.30
     - y 718.42 to 1428.34
   * - south
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``,
       ``pwdata``, ``pstrb``, ``pprot``, ``prdata``, ``pready``, ``pslverr``
     - 92
     - met2
     - 0.14 x 0.485
     - x 1.61 to 1090.89
   * - north
     - ``scan_in``, ``scan_out``
     - 34
     - met2
     - 0.14 x 0.49
     - x 56.81 to 3130.99
   * - north
     - ``rst_n``, ``test_mode``, ``scan_en``
     - 3
     - met2
     - 0.14 x 0.485
     - x 2652.13 to 3066.13
   * - north
     - ``clk``
     - 1
     - met4
     - 0.30 x 2.00
     - x 2058.50
   * - all
     - ``VPWR``, ``VGND``
     - 2
     - met4
     - straps (see Power)
     -

Boundary timing
~~~~~~~~~~~~~~~

The constraints (constraints/dubhe_vma.sdc) assume that every input is driven
by a ``sky130_fd_sc_hd__buf_2`` and that every output carries 10 fF, or 30 fF
on the east edge. The chip must meet the external delays below. They count
from the mean clock arrival at the block's port registers (see Clocks), and
every minimum is 0 ns.

.. list-table:: External delay budgets
   :header-rows: 1

   * - interface
     - ports
     - clock
     - maximum external delay
   * - west input
     - ``in_*``
     - ``clk``
     - 4.4 ns
   * - east output
     - ``sym_*``, ``fit_*``
     - ``clk``
     - 5.6 ns
   * - APB input
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``,
       ``pprot``
     - ``pclk``
     - 9.0 ns
   * - APB output
     - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 9.0 ns
   * - scan chains 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - a fifth of the period (10 ns in shift)
   * - scan chain 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``
     - a fifth of the period (10 ns in shift)

Clocks
------

On the release 1.0 run, ``clk`` enters on the north met4 pin at
x = 2058.50 um and ``pclk`` on the south met2 pin at x = 1080.77 um. A
``buf_16`` beside each pin drives the wire to its tree. The ``clk`` tree is
the designed tree of the specification (Dubhe-VMA specification, Clock
trees). Every sink is six stages from the pin: the root buffer, three levels
of ``buf_16`` trunk drivers that merge the core's regions two by two, a
``buf_16`` tap for each group of leaf drivers, and a leaf level of clock gates
(``sdlclkp_4``) and ``clkbuf_8`` buffers. A balancing step and the setup
repair put some early sinks behind a ``clkbuf_8`` of their own, and these
sinks have one stage more.

.. list-table:: Clock trees, release 1.0 run (cts log, clock reports)
   :header-rows: 1

   * - item
     - ``clk``
     - ``pclk``
   * - sinks
     - 12,586 (12,570 flops and 16 SRAM clock pins)
     - 95 flops
   * - leaf level
     - 1,381 clock gates and 1,299 ``clkbuf_8``
     - 9 ``clkbuf_8``
   * - taps
     - 463 in 27 regions
     - 2 in 1 region
   * - trunk drivers
     - 79, 12 and 2 ``buf_16``
     - none

The two clocks are asynchronous, and every path between them ends on a
synchronizer or starts from a register that is held while the handshake is
up. The ``clk`` pin is on met4, so the chip's clock route can reach it on met3
and met4 alone.

The limits are 3.5 ns of insertion delay and 0.6 ns of skew. The final
database of the release 1.0 run, which is the one handed over, meets both
at every corner.

.. list-table:: Insertion delay and skew over all sinks, release 1.0 run, final database (make clock_report on final.odb and dubhe_vma.spef, no derates)
   :header-rows: 1

   * - corner
     - ``clk`` latest
     - ``clk`` earliest
     - ``clk`` skew
     - ``pclk`` latest
     - ``pclk`` skew
   * - ss, 1.60 V, 100 C
     - 3.211 ns
     - 2.728 ns
     - 0.483 ns
     - 0.885 ns
     - 0.063 ns
   * - tt, 1.80 V, 25 C
     - 1.846 ns
     - 1.596 ns
     - 0.250 ns
     - 0.517 ns
     - 0.040 ns
   * - ff, 1.95 V, -40 C
     - 1.261 ns
     - 1.089 ns
     - 0.172 ns
     - 0.360 ns
     - 0.031 ns

The latency to plan for is the mean arrival at the port registers, because the
budgets above count from it. The chip's clock tree should treat the ``clk``
pin as a sink with that insertion delay and balance the neighbours' registers
to it, and likewise for ``pclk``. A rebuilt tree changes these figures.

.. list-table:: Clock latency at the port registers, release 1.0 run (sign-off clocks, per-corner extraction)
   :header-rows: 1

   * - corner
     - ``clk`` mean (170 registers)
     - ``clk`` largest distance from the mean
     - ``pclk`` mean (59 registers)
     - ``pclk`` largest distance from the mean
   * - ss, 1.60 V, 100 C
     - 3.049 ns
     - 0.205 ns
     - 0.883 ns
     - 0.049 ns
   * - tt, 1.80 V, 25 C
     - 1.713 ns
     - 0.104 ns
     - 0.510 ns
     - 0.029 ns
   * - ff, 1.95 V, -40 C
     - 1.121 ns
     - 0.064 ns
     - 0.349 ns
     - 0.021 ns

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - edge
     - assertion
     - release
     - minimum length
   * - ``rst_n``
     - core (``clk``)
     - north
     - asynchronous, active low
     - two-flop synchronizer on ``clk`` (``u_core_reset``)
     - 8 ``pclk`` cycles (160 ns at 50 MHz)
   * - ``presetn``
     - APB (``pclk``)
     - south
     - asynchronous, active low
     - two-flop synchronizer on ``pclk`` (``u_bus_reset``)
     - 8 ``pclk`` cycles (160 ns at 50 MHz)

The minimum length covers the other side's synchronizer, the handshake
returning to idle and the core's longest answer (Dubhe-VMA specification,
Clocks, resets, modes and test), so both clocks must run while a reset is
held. Either reset may be asserted and released alone. ``rst_n`` alone resets
the whole core, and the bridge completes a transfer that meets it with
PSLVERR. ``presetn`` alone resets the bridge while the core keeps processing
symbols. The outcome of every transfer that meets a reset is given in
Dubhe-VMA interface, Requests that meet.

Inside the block each reset pin reaches its synchronizer within 12.5 ns, and
the pins have no hold relation to either clock, so the chip can drive them
from any clock or none. With ``test_mode`` high the synchronizers pass the
reset pins straight through.

Test
----

.. list-table:: Modes
   :header-rows: 1

   * - port
     - func
     - shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``clk``
     - 80 MHz
     - 20 MHz
   * - ``pclk``
     - up to 50 MHz
     - 20 MHz

``scan_en`` and ``test_mode`` are static within a mode, and the constraints
time them as constants. ``scan_en`` is also the test enable of every clock
gate (``sky130_fd_sc_hd__sdlclkp``), so every flop takes the shift clock in
shift mode. Only these two modes are constrained. A capture cycle with
``scan_en`` low and ``test_mode`` high has not been timed.

Every flop is a scan flop. The chains are stitched by placement after global
placement, and none crosses a clock domain or ends on the first stage of a
synchronizer. The RTL ties the scan outputs low, so the chains exist only in
the netlist, and their order is listed in build/dubhe_vma/reports/scan_chains.txt
(written by the stitch stage).

.. list-table:: Scan chains, release 1.0 run (scan_chains.txt, make scan_shift on final.v)
   :header-rows: 1

   * - chains
     - shift clock
     - ports
     - flops per chain
   * - 0 to 9
     - ``clk``
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - 786
   * - 10 to 15
     - ``clk``
     - ``scan_in[15:10]``, ``scan_out[15:10]``
     - 785
   * - 16
     - ``pclk``
     - ``scan_in[16]``, ``scan_out[16]``
     - 95

On the release 1.0 run the 17 chains hold 12,665 flops. ``make scan_shift``
shifts a pattern through every chain of the final netlist and checks the
output and the order of every flop, and it gave SCAN SHIFT PASS on that run.

Power
-----

The block has two supply nets, ``VPWR`` and ``VGND``. met1 rails follow the
cell rows, and vertical met4 straps 1.60 um wide carry each net across the
block. The straps are the block's supply pins. The chip's met5 joins them
through via4 wherever a met5 stripe of the chip crosses a strap of its own
net, because the block draws neither met5 nor via4.

.. list-table:: Supply straps, release 1.0 run (dubhe_vma.lef)
   :header-rows: 1

   * - item
     - ``VPWR``
     - ``VGND``
   * - strap centre x
     - 17.02 + 29.44 n um
     - 31.74 + 29.44 n um
   * - n
     - 0 to 116
     - 0 to 116
   * - straps over the full height (y 0 to 1736.04 um)
     - 33
     - 33
   * - straps cut by the macro rows
     - 84
     - 84

The pitch of each net is eight reserved-track pitches, and each strap lies
midway between two reserved tracks (17.02 = 0.46 + 4.5 x 3.68), so no strap
comes near a reserved track. Straps run over the full height west of the north
row, east of both rows and in the gaps that both rows leave open (``VPWR`` at
x = 2107.26, 2607.74 and 2637.18 um, ``VGND`` at x = 2092.54, 2622.46 and
2651.90 um). The SRAMs obstruct met4, so every other strap stops at each macro
row and falls into up to three segments, each of them a pin shape of its net.
Every cut strap has metal over each of the y ranges below, so a met5 stripe
within each range reaches every segment:

* south band: y 0 to 70.44 um
* logic band: y 522.90 to 1242.76 um
* north band: y 1665.30 to 1736.04 um

The bands stop 3 um short of the macro rows. A strap end that lies under an
SRAM pin is cut back to 3 um from the macro, so that a wire can leave the
pin.

The SRAM supply rings join the nearest strap of their net on met3 at the
macros' side edges.

IR drop
~~~~~~~

The block's share of the static IR drop is 3% per rail (54 mV at 1.80 V),
with 4 mW in each SRAM. The drop of the chip's grid down to the straps adds to
it and must fit the chip's own share. The sign-off ir check holds every strap
segment at the supply, so the figures below assume that the chip's met5 joins
every segment. A chip grid that joins fewer segments must be analysed with its
own feed points.

.. list-table:: Static IR drop, release 1.0 run (sign-off ir)
   :header-rows: 1

   * - net
     - worst drop
     - share of 1.80 V
     - worst place
   * - ``VPWR``
     - 5.76 mV
     - 0.320%
     - ``u_capture.u_snap.u_macro`` at (1117.54, 1454.03) um
   * - ``VGND``
     - 5.53 mV
     - 0.307%
     - ``u_capture.u_snap.u_macro`` at (1117.54, 1454.03) um

The drop is taken at tt, 1.80 V, 25 C, with the power of the workload below
and the kit's layer resistances.

Workload power
~~~~~~~~~~~~~~

The workload is the testbench's sustained run (``case=workload``) on the final
netlist with extracted parasitics, in func mode at tt, 1.80 V, 25 C, with
``clk`` at 12.5 ns and ``pclk`` at 20 ns. On the release 1.0 run it lasts
1,101,175 ns and annotates the activity of 100% of 425,796 pins.

.. list-table:: Workload power, release 1.0 run (sign-off power)
   :header-rows: 1

   * - group
     - power
   * - clock network
     - 50.62 mW
   * - sequential cells
     - 31.70 mW
   * - combinational cells
     - 32.96 mW
   * - SRAMs
     - 32.51 mW
   * - total
     - 147.8 mW

The SRAM figure holds the 4 mW allowance for each of the eight macros
(32.0 mW) and 0.51 mW from their typical models. Without the allowance the
power is 71.97 mW internal, 43.71 mW switching and 0.10 mW leakage. The energy
over the run is 162,739 nJ.

Reserved met4 tracks
--------------------

Every fourth met4 track belongs to the chip. The reserved tracks lie at
x = 0.46 + 3.68 k um, with k = 0 to 943. The floorplan blocks each of them
0.30 um wide over the die height, so the block's own wires keep the 0.30 um
met4 spacing from it. The exceptions are SRAM met4 pins that lie on a reserved
track. There the blockage opens from the macro to 0.4 um past the pin, and the
pin is reached from met3 through a via3 inside the pin shape. The SRAMs
obstruct met4 over nearly their whole area with their pins, rings and
obstructions, so a track over a macro row is usable by the chip only outside
that row.

.. list-table:: Reserved tracks by x range, release 1.0 run (scripts/reserved_tracks.py on final.def)
   :header-rows: 1

   * - x (um)
     - k
     - tracks
     - met4 of the block within spacing of the track
   * - 0.46 to 773.26
     - 0 to 210
     - 211
     - none
   * - 776.94 to 1108.14
     - 211 to 301
     - 91
     - ``u_snap`` at y 1245.76 to 1662.30
   * - 1111.82 to 1457.74
     - 302 to 396
     - 95
     - ``u_res0`` at y 73.44 to 519.28, ``u_snap`` at y 1245.76 to 1662.30
   * - 1461.42 to 1516.62
     - 397 to 412
     - 16
     - ``u_res0`` at y 74.06 to 519.90
   * - 1520.30 to 1564.46
     - 413 to 425
     - 13
     - ``u_res0`` at y 74.06 to 519.28, ``u_buf0`` at y 1265.42 to 1661.68
   * - 1568.14 to 1623.34
     - 426 to 441
     - 16
     - ``u_buf0`` at y 1265.42 to 1661.68
   * - 1627.02 to 1995.02
     - 442 to 542
     - 101
     - ``u_res1`` at y 73.44 to 519.28, ``u_buf0`` at y 1264.80 to 1662.30
   * - 1998.70 to 2079.66
     - 543 to 565
     - 23
     - ``u_res1`` at y 74.06 to 519.90
   * - 2083.34 to 2116.46
     - 566 to 575
     - 10
     - none
   * - 2120.14 to 2138.54
     - 576 to 581
     - 6
     - ``u_buf1`` at y 1265.42 to 1661.68
   * - 2142.22 to 2594.86
     - 582 to 705
     - 124
     - ``u_res2`` at y 73.44 to 519.90, ``u_buf1`` at y 1264.80 to 1662.30
   * - 2598.54 to 2653.74
     - 706 to 721
     - 16
     - none
   * - 2657.42 to 3338.22
     - 722 to 907
     - 186
     - ``u_soft0`` at y 1245.76 to 1662.30, ``u_soft1`` at y 73.44 to 489.98
   * - 3341.90 to 3470.70
     - 908 to 943
     - 36
     - none

Of the 944 tracks, 273 are free of block metal over the full height and 671
are crossed by SRAM met4. The y ranges in the table span every macro shape
within spacing of any track of the range. On 20 of the crossed tracks the
block's own met4 also comes within spacing of the track, at the via3s and
short met4 wires that reach SRAM pins at the macros' pin edges, at most
0.125 um beyond the macro outline. The script lists each such track with its
nets and y ranges. No block wire lies on a free track.

.. list-table:: Tracks crossed by block wiring, release 1.0 run (scripts/reserved_tracks.py on final.def)
   :header-rows: 1

   * - macro row
     - tracks (k)
     - y (um)
   * - south, at ``u_res0``, ``u_res1`` and ``u_res2``
     - 406, 546, 686
     - 519.37 to 520.02
   * - south, at ``u_soft1``
     - 771, 774, 781, 798, 815, 825, 832
     - 489.45 to 490.06
   * - north, at ``u_buf0`` and ``u_buf1``
     - 443, 459, 470, 483, 486, 606, 622, 630, 633, 646
     - 1661.77 to 1662.42

The table is made by the command below, which reads the routed DEF, the
platform's LEFs and the run-time SRAM LEFs under the build folder, and runs
in under a minute. It stops with RESERVED TRACKS FAIL when an input is missing or
holds no placed macro.

::

    python3 scripts/reserved_tracks.py --build build/dubhe_vma

The rule report (``make rules``) fails its reserved-track check on every
track closed by macro met4 and on every block met4 shape within spacing of a
track. A track is closed when the met4 of a placed macro comes within spacing
of it anywhere along its length. The macro's met4 is every pin and
obstruction shape of its LEF, placed and oriented as in the DEF, so a used
SRAM pin on a reserved track closes that track. The via3 and met4 of the
pin's own net inside the pin shape are not counted as block shapes. The check
gives the number of reserved tracks, the number closed by macro met4, the
number closed by block met4 alone and the number that cross the block free,
followed by the block shapes. The rule report of the release 1.0 run was made
before the check read macro met4, and it gives the block shapes only (37
shapes, 20 vias and 17 wires).

The LEF abstract obstructs every layer up to met3 over the whole outline, and
met4 everywhere except along the reserved tracks. Each reserved track is left
open over a width of 0.90 um (the track and its spacing on both sides)
wherever the block has no met4 within spacing of it, and the abstract holds
nothing on met5. In the abstract of the release 1.0 run, 273 tracks are open
over the full height, and the other 671 are closed only over the SRAM rows and
the block shapes listed above (for example k = 406 up to y = 520.025 um).
The view check reads 944 of 944 reserved tracks open for 1,138,419 um of the
1,638,822 um of track length. A chip router that reads the abstract can
therefore use every reserved track outside the macro rows.

SRAM timing
-----------

The SRAM macros come with a typical Liberty view only (TT, 1.8 V, 25 C), so
every SRAM timing figure at ss or ff is an estimate. To stand in for the slow
corner, the constraints scale the macros' typical delays and timing checks by
a late derate of 2.6 and their delays by an early derate of 0.90. The factor
follows from the kit's standard cells, which are 2.4 to 2.8 times slower at ss
than at tt on average over their delay tables (2.58 for ``dfxtp_1``). It
replaces the 10% that sign-off asks for on instances with only a typical view,
and it is the larger of the two.

Each SRAM port's clock is gated to one pulse per access. Read data leave the
macro after the falling edge of that pulse, 6.25 ns after the access edge, and
are captured at the second rising edge, 25 ns after it (a two-cycle path in
the constraints). The macro's slow-corner access time therefore has 18.75 ns,
less the read register's setup and the clock uncertainty, where a capture at
the next rising edge would leave 6.25 ns. A wrapper never reads in two
consecutive cycles. The run-time copy of each SRAM Liberty file drops its
0.04 ns input slew limit, which no cell meets, and the constraints hold every
net, SRAM inputs included, to 0.75 ns.

The Liberty views of the block carry the macros' typical models at every
corner without this derate, and none of the sign-off's on-chip variation, so
every arc through an SRAM in them is an estimate.

Views
-----

``make views`` builds the hand-off views in the build folder (``BUILD``,
build/dubhe_vma by default) from a clean checkout, with ``PDK_ROOT`` and
``FLOW_HOME`` set for the installed kit and flow. It runs every stage from
synthesis. In the build folder of the release 1.0 run the stages behind the
views logged 12,194 s of run time in all, 7,547 s of it in the four ECO
rounds. This is a sum of stage times and not the length of the build.

.. list-table:: Hand-off views, release 1.0 run
   :header-rows: 1

   * - view
     - file in the build folder
     - release 1.0 run
   * - GDS
     - dubhe_vma.gds
     - built, with the SRAMs' own GDS from the kit (8 macros placed)
   * - LEF abstract
     - dubhe_vma.lef
     - built, with the reserved met4 tracks open where no SRAM or block met4
       reaches them: 273 of 944 over the full height, the other 671 closed
       over the SRAM rows (see Reserved met4 tracks)
   * - Liberty, func mode
     - dubhe_vma__ss_100C_1v60.lib, dubhe_vma__tt_025C_1v80.lib,
       dubhe_vma__ff_n40C_1v95.lib
     - built from the final database and its SPEF, with nominal delays and
       checks, and with no port driver (see below)
   * - final netlist
     - final.v
     - built
   * - power-aware netlist
     - final_power.v
     - built, with ``VPWR`` and ``VGND`` connections, for LVS
   * - SPEF
     - dubhe_vma.spef
     - built, one extraction with the platform's rules, which stands at every
       corner
   * - SDC, func and shift
     - dubhe_vma_func.sdc, dubhe_vma_shift.sdc
     - built

The SDC views are written from constraints/dubhe_vma.sdc, one for each mode.
Their input and output delays count from the clock as it reaches the block's
registers, as in Boundary timing. Sign-off extracts parasitics again for each
corner, under build/signoff/dubhe_vma/parasitics.

The Liberty models carry no port driver, and the chip's own drivers take its
place. flow/timing_model.tcl and the view check's references
(scripts/view_reference.tcl) read the SDC through flow/view_sdc.tcl, which
leaves out its ``set_driving_cell`` line, because write_timing_model counts a
port's driving cell into every arc from that port, the clock ports included,
and the models would then give a later clock-to-output and a later input hold
than the block has. The models and the view check of the release 1.0 run were
written this way. The SDC views keep the driving cell of the constraints.

``make check_views`` compares every view with the database it came from. On
the release 1.0 run it gave VIEW CHECK PASS.

.. list-table:: View check, views of the release 1.0 run, models with no port driver (reports/views.txt)
   :header-rows: 1

   * - view
     - result
   * - LEF
     - 271 pins, none moved, 3472.08 x 1736.04 um, each of the 944 reserved
       tracks open over part of its length (273 over all of it)
   * - Liberty at ss, tt and ff
     - 271 pins, 148 sampled arcs, largest difference 0.4, 0.3 and 0.2 ps
   * - final.v, final_power.v
     - 269 and 271 ports, 463,681 cells of 240 masters
   * - GDS
     - top cell ``dubhe_vma``, 8 of 8 SRAM instances
   * - SPEF
     - design ``dubhe_vma``, 269 ports
   * - SDC func
     - ``clk`` 12.5 ns, ``pclk`` 20.0 ns, ``scan_en`` and ``test_mode`` at 0
   * - SDC shift
     - ``clk`` and ``pclk`` 50.0 ns, ``scan_en`` and ``test_mode`` at 1

Status
------

The block is signed off on the release 1.0 run's database: ``signoff run
--release`` passed 30 checks and found nothing to judge in four (frozen,
rebuilt, levels and faults). Setup slack is +0.063 ns (ss, func) and hold
slack +0.051 ns (ff), with no violating endpoint in either mode at any
corner, and no pin misses its slew, capacitance or fanout limit at any
corner.

The project's own checks on that run:

.. list-table:: Own checks, release 1.0 run
   :header-rows: 1

   * - check
     - result
   * - clock report (``make clock_report``)
     - pass at every corner (see Clocks)
   * - scan shift (``make scan_shift``)
     - SCAN SHIFT PASS, 17 chains, 12,665 flops
   * - four-state simulation (``make xcheck``)
     - XCHECK PASS
   * - carrier loop (``make nco_loop``)
     - NCO LOOP PASS
   * - view check (``make check_views``)
     - VIEW CHECK PASS
   * - rule report (``make rules``)
     - RULE REPORT FAIL, with 21,889 clock trunk shapes on met1 and met2
       beyond pin access (30,856.64 um on 2,085 of the 4,780 clock nets) and
       37 met4 shapes within spacing of a reserved track at the SRAM pin
       edges (20 vias and 17 wires). Padding is clean (2,577 padded cells
       checked).

The rule report's misses stand as a pending row in signoff/pending.

Refreshing the figures
----------------------

Every measured figure above is read from one of the files below. After a new
full pass the same commands give the new figures.

.. list-table::
   :header-rows: 1

   * - figures
     - read from
     - made by
   * - outline, core, SRAM placement, pin spans
     - build/dubhe_vma/final.def
     - ``make views``
   * - SRAM sizes
     - the run-time SRAM LEFs, build/dubhe_vma/kit/sky130_sram_*.lef
     - ``make kit``
   * - strap positions and segments, reserved-track openings of the abstract
     - build/dubhe_vma/dubhe_vma.lef
     - ``make views``
   * - utilization
     - build/dubhe_vma/logs/floorplan.log
     - ``make floorplan``
   * - clock tree stages and cells
     - build/dubhe_vma/logs/cts.log
     - ``make cts``
   * - insertion delay and skew, final database
     - build/dubhe_vma/reports/clock_slow.txt, clock_typical.txt, clock_fast.txt
     - ``make clock_report``
   * - latency at the port registers
     - build/signoff/dubhe_vma/report.json, check clocks (figures
       ``clock_arrival_*`` and items ``port_skew/func/*``)
     - ``make signoff``
   * - scan chains
     - build/dubhe_vma/reports/scan_chains.txt and scan_shift.txt
     - ``make stitch``, ``make scan_shift``
   * - IR drop
     - build/signoff/dubhe_vma/report.json, check ir (items ``drop/VPWR``,
       ``drop/VGND``)
     - ``make signoff``
   * - workload power
     - build/signoff/dubhe_vma/report.json, check power (figures
       ``*_power_mw``, ``workload_ns``, ``workload_energy_nj`` and item
       ``annotated``)
     - ``make signoff``
   * - reserved tracks
     - output of scripts/reserved_tracks.py
     - the command in Reserved met4 tracks
   * - reserved-track and clock trunk shapes, padding (rule report)
     - build/dubhe_vma/reports/rules.txt
     - ``make rules``
   * - view check
     - build/dubhe_vma/reports/views.txt
     - ``make check_views``
   * - run time of the stages behind the views
     - build/dubhe_vma/logs/\*.time, every stage's file but the view
       references'
     - ``make views``
   * - checks of ``signoff run`` and their items (Status)
     - build/signoff/dubhe_vma/report.json (``checks``), printed in
       build/dubhe_vma/logs/signoff.log
     - ``make signoff``
   * - setup and hold at sign-off (Status)
     - build/signoff/dubhe_vma/timing/func/<corner>/sta.tsv
     - ``make signoff``
   * - four-state simulation, carrier loop (Status)
     - build/xcheck/xcheck.log, the output of ``make nco_loop``
     - ``make xcheck``, ``make nco_loop``
