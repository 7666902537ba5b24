Placement trials and the eighth start
=====================================

Trials made on the mended RTL to find the cause of the cross-die setup
misses of the seventh start (run record "Mended RTL run") and to remove it,
and the eighth start of ``make signoff SIGNOFF_ARGS=--record``, from a
fresh clone of dafa941 with an empty build folder. Each trial ran in a
clone of its own with a build folder of its own under /var/cache; a trial
that needed the floorplan of another copied that folder's synthesis, scan
and floorplan outputs and stamps, so that make began at global placement.
Thread counts are the Makefile's (8 for global placement, placement and
the clock tree stage). Several trials shared the 15 cores, so their times
are longer than a run alone would take.

The seventh start after its record
----------------------------------

The seventh start's make went on after its record was written. The first
ECO round ended (6,160 s; the antenna check after its second antenna round
found no violation), and
its extraction (131 s) read, in the second round's report before repair::

    tns max -13.198
    wns max -1.449
    u_equalizer.y_i[10]_reg/D  required 14.76  arrival 16.20  slack -1.45
    u_nco.theta[22]_reg/D      required 14.66  arrival 15.74  slack -1.09

15 endpoints failed (a probe of all failing paths on that extraction): 13
from ``merge_i`` into ``y_i`` and 2 from ``freq`` into ``theta``. The
second round's setup repair moved its own figure from -1.577 to -1.556 ns
(RSZ-0062), and the round was in its detailed route when the session
ended.

A probe of the two paths with cell positions showed the same shape: a deep
cone (about 9 to 10 ns of cells at ss), then one long wire to a flop that
sits by the flop's own loads:

* ``y_i[10]``: the merge adder sits at x = 1,062 to 1,143 um; the nor3 at
  its end drives nine wire buffers to x = 2,001 um, where the saturation's
  o22a and the flop sit beside the slicer. The flop's own path into the
  slicer (``u_slicer.err_i[1]``) had +2.05 ns.
* ``theta[22]``: the phase adder sits at x = 1,602 to 1,663 um, and ten wire
  buffers carry its sum to x = 289 um, by the flop beside the derotator
  (x = 132 um in the clock tree stage's database), which reads
  ``phi = theta[23:8]``. The flop's paths into the derotator
  had +1.38 to +2.29 ns.

In a chain of two-pin nets the wire length does not depend on where the
cells along it lie, so the placement had no reason to keep either flop by
its cone.

Timing-driven global placement
------------------------------

The flow's second global placement was run with ``-timing_driven`` (its
buffers not kept: ``-keep_resize_below_overflow 0``), in three clones:
HEAD (00421f8) alone, with the synthesis target of the period less
4,500 ps, and with a register of its own for ``phi``.

* First form: the virtual repair of the first net reweight printed no row
  after its first in over 40 minutes. Stack samples (gdb) showed it in the
  steiner trees and the parasitic reduction of very large nets. A probe on
  the seventh start's global placement ran ``repair_design`` alone: with
  ``core_rst_n`` (6,904 pins) and ``scan_en`` (13,456) set dont-touch it
  still had not ended after about 5 minutes (stopped at net 97,000 of
  106,411); with the flops also kept at their size (the _2 and _4 sizes of
  sdfrtp, sdfxtp, sdfstp and sdlclkp set dont-use) it ended in 44 s. The
  likely cause: each flop that is sized up makes it estimate those nets and
  the clock (8,729 pins) again.
* Second form, with both settings: global placement took 5,486, 5,497 and
  5,380 s. Each of the two reweights (at overflow 0.63 and 0.19) ran the
  repair and then a rebuffering pass over 99,637 pins, about 30 minutes in
  all. The registers stood where the placement without the mode had put
  them (means and x spans from a probe of each global placement):

  .. list-table::
     :header-rows: 1

     * - registers
       - seventh start (0475e9b)
       - timing-driven, HEAD
     * - ``u_equalizer.y_i``
       - x 1,125 to 2,012 um
       - x 1,122 to 2,005 um
     * - ``u_nco.theta``
       - x 131 to 1,627 um
       - x 128 to 1,645 um
     * - ``u_nco.theta_partial``
       - x 1,588 to 1,654 um
       - x 1,592 to 1,650 um

  The clone with the ``phi`` register went on to the placement stage,
  whose report read -4.375 ns WNS and -1,551.1 ns TNS (worst
  ``u_equalizer.snap_wdata[0]``), against -1.922 and -88.95 in the seventh
  start. Static timing of the synthesized netlist of a5000ce (below),
  whose reset is the same unbuffered net until the placement stage builds
  its tree, put the reset's recovery paths at -335 ns, far ahead of every
  other path, so those paths most likely took the net weights.
* Third form, the reset's driver held at 1 by case analysis during the
  placement and one reweight (at overflow 0.39), on the netlist of
  a5000ce (below): 2,514 s, and the
  ``y_i`` flops of bits 7 to 13 still stood at x = 1,988 to 2,031 um, those
  of bits 0 to 6 at 1,166 to 1,203 um. Stopped after global placement.

Not adopted: the mode adds 40 to 90 minutes to the stage and moved neither
register.

Placement region and net weights
--------------------------------

* Region: the cells of the fan-in cones of the slicer's registers and of
  ``y_i`` and ``y_q`` (1,547 cells, 12,931 um2 of cells) were put in an
  inclusive region of 200 by 200 um beside the merge registers for the
  second global placement. It stopped in GPL-0305 (divergence) at two box
  positions; the placer reported the region's fixed area as 448,706 um2 and
  its utilization as -3.489%. Not adopted.
* Net weights: a probe set ``dbNet setWeight 8`` on the 345 nets of the
  ``y_i`` and ``y_q`` cones before the second global placement. The
  register positions came out equal to the micron to those with weight 1,
  so this placer does not read the weight.

Placement of ``y_i`` by bit
---------------------------

In the global placements of a5000ce's netlist, with and without the
timing-driven mode (a probe of each flop's position and loads),
``y_i[0]`` to ``y_i[6]`` stand by the merge registers and ``y_i[7]`` to
``y_i[13]`` by the slicer: the low bits have a load beside the merge
registers as well as in the slicer, and the high bits only in the slicer. The ``y_q`` flops all stand by the merge
registers.

RTL and synthesis changes
-------------------------

* 0881de2: ``phi`` is a register of its own that loads from ``theta`` in
  every cycle. On the global placement of the next commit's netlist the
  ``theta`` flops lie at x = 1,765 to 1,832 um, beside ``theta_partial``
  (1,790 to 1,850 um), and the ``phi`` flops spread from 205 to 1,827 um.
* a5000ce: synthesis target of the period less 4,500 ps. Its mapping
  reports 8,747 ps (9,193 ps in the synthesis delay target trial on the RTL
  before 0881de2); static timing of its netlist without wires leaves
  ``merge_i`` to ``y_i`` more than 2.6 ns and ``y_i`` to the slicer's error
  2.23 ns (worst path of the netlist +1.64 ns, ``s1_i`` into the
  derotator).
* The placement of a5000ce's netlist (a clone of a5000ce and one whose RTL
  differed from it only in a comment gave the same synthesized netlist and
  global placement DEF) read -2.358 ns WNS and -868.25 ns TNS; its worst
  path ran from ``drain_lane[4]`` through the lane-select decode and 51
  wire buffers to ``snap_wdata[0]`` (-2.36 ns), and the clock tree stage
  read -2.128 ns and -43.50 ns, again at ``snap_wdata[0]``. Its global
  route had no overflow (40.32% usage) and read -5.706 ns before repair.
* dafa941: the snapshot drain's lane selects are registers of their own.
  Its mapping reports 8,453 ps.

Eighth start (dafa941)
----------------------

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of dafa941 with
an empty build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis (95 s)
     - 106,070 cells
   * - floorplan
     - 948,199 um2 of cells after scan replacement, 47.24% (listed,
       own:floorplan_utilization)
   * - placement (1,157 s)
     - setup repair from -1.783 to -0.374 ns by its own table; report
       -0.408 ns WNS, -60.67 ns TNS (worst
       ``u_equalizer.g_ffe[2].u_lane.g_tap[5].value_q[9]``, a tap update
       within its lane)
   * - clock tree stage (561 s)
     - -0.071 ns WNS, -0.089 ns TNS (worst
       ``u_equalizer.g_ffe[0].u_lane.newest_i[21]``), hold +0.052 ns
   * - global route stage (652 s)
     - no overflow, 37.95% usage; -4.215 ns WNS and -1,526.6 ns TNS before
       its repair, -0.695 ns and -4.751 ns after it, hold +0.051 ns
   * - route stage (1,901 s)
     - no violation after 25 passes (64,397, 30,261, 27,302, 4,882, 854,
       307, 167, 130, 100, 71, 31, 31, 5, 5, 5, 5, 5, 7, 7, 3, 3, 3, 3, 3, 0)
   * - route extraction (124 s), read by the first ECO round before repair
     - -1.248 ns WNS, -29.40 ns TNS, hold +0.034 ns; worst
       ``u_equalizer.g_dfe[5].u_lane.current[21]`` (-1.25 ns), then the
       same register of feedback lanes 8, 4, 9 and 7
   * - first ECO round
     - setup repair from -1.307 to -0.241 ns WNS and from -39.6 to
       -0.4 ns TNS by its own table (6 endpoints left, worst
       ``u_fit_engine.q1_held[10]``), hold repair ending at +0.060 ns; its
       detailed route was running when the session ended

The worst path after the global route stage's repair starts at
``u_derotator.x_valid_reg``, the symbol valid, and runs through 36 buffers
of its tree across the die to a feedback lane's select into
``u_equalizer.g_dfe[5].u_lane.current[21]`` (report excerpt, cell types
along the path)::

    u_derotator.x_valid_reg/Q (sdfrtp_4)
    rebuffer20862/X (buf_12), wire15195/X (buf_12), ...   36 buffers
    _181976_/Y (a222oi_1), wire3896/X (buf_2), _181978_/Y (nand3_2)
    u_equalizer.g_dfe[5].u_lane.current[21]_reg/D (sdfxtp_1)
    data required time 14.648, data arrival time 15.343, slack -0.695

After the global route stage's repair, WNS read 0.52 ns worse than on the
route's extraction in the release 1.0 run (-1.269 against -0.753 ns) and
0.02 ns worse in the seventh start (-1.543 against -1.520 ns); here it
reads 0.55 ns better (-0.695 against -1.248 ns), on the same path. The ECO
rounds repair on the extraction, and the first round's repair took that
path off the list of failing endpoints.

.. image:: img/mended_rtl_place8_2026-12-27.png

Placement of the eighth start (place.def; ``scripts/layout_picture.py``).

Not run or not checked
----------------------

* The eighth start had not reached sign-off when this record was written.
* The trials' register positions are from probes of the global placement
  databases; the probes and the timing-driven, region and weight trials'
  changes lie outside the repository.
