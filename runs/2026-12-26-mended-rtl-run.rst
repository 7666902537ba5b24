Mended RTL run
==============

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of 16300bf with
an empty build folder (a link to a new folder under /var/cache), on the RTL
with the ATSC A/53 field-sync sequences, the carrier search, the rounded
feedforward update, the sign of the feedback update taken after its shift
and the feedforward leakage. It was stopped three times in the clock tree
stage, each time for a cause that the next commit mends, and the same make
went on in the same build folder: at 1c4a312, which changes only the
placement stage, so that the stage stamps kept synthesis to global
placement, and at 8d6f332 and 3b216e4, which change the RTL and reran every
stage. None of the four starts reached sign-off in that session (Fourth
start, below). The next session began three more makes, each from a fresh
clone with an empty build folder (Fifth to seventh start).

Synthesis and floorplan
-----------------------

At 16300bf synthesis gives 104,662 cells (100,070 on release 1.0's RTL),
and after scan replacement 928,875 um2 of cells against 897,816, 46.92% of
the core of the outline fixed at RTL freeze (46.39%). At 8d6f332 the
figures are 104,160 cells, 925,549 um2 and 46.86%. The floorplan check
lists that figure (own:floorplan_utilization). The rule report on the
floorplan DEF, which now counts the SRAMs' met4, reads::

    FAIL  reserved tracks: 944 tracks 0.30 um wide, 671 closed by macro met4
    (every pin and obstruction shape of 8 placed macros, pins that the block
    connects to included), 0 by block met4 alone, 273 cross the block free

Placement: rebuffer chains
--------------------------

The first attempt's placement took 2,621 s while other jobs shared the
machine. Its setup repair ended at -1.906 ns by its own table, but the
report after legalization and mirroring read -5.444 ns on the tap update of
feedforward lane 0 (``u_equalizer.g_ffe[0].u_lane.g_tap[3].value_q[1]_reg``),
a path of about 3 ns of logic that ran through a chain of 50
``sky130_fd_sc_hd__buf_1`` cells named rebuffer*, which the repair had left::

    0.832 ^ u_equalizer.g_ffe[0].u_lane.old_q[0]_reg/Q (sdfxtp_4)
    ...
    3.025 ^ rebuffer18144/X (buf_1)
    ...    (48 more buf_1, rebuffer18143 down to rebuffer18018)
   15.817 ^ rebuffer18018/X (buf_1)
   16.887   data arrival time, required 11.45

The clock tree stage's setup repair then started at -6.213 ns WNS (3,966
violating endpoints) and printed no pass in 30 minutes, so the run was
stopped. The global route stage and the ECO rounds already take such chains
off (flow/rebuffer_chains.tcl); 1c4a312 does it in the placement stage too,
after its repair and before legalization. The second attempt removed 665
rebuffer cells there, and the placement report read -1.834 ns WNS and
-1,985.7 ns TNS (worst ``u_fit_engine.det_normalized[35]_reg``) against
-5.444 and -2,286.3. Placement took 3,372 s, most of it in the electrical
repair (17,897 cells resized, 15,401 buffers) and the setup repair, both
single-threaded.

Feedforward tap update
----------------------

The placement of 1c4a312 (-1.834 ns) left 1,519 D pins failing in the
feedforward lanes, 1,287 in the feedback lanes, 356 in the fit engine and
15 in the NCO (a probe on place.odb with placement parasitics). The worst
feedforward path ran from ``leak_round_i_reg`` of lane 1 to tap 1's
``value_i[0]`` in 13.13 ns: the write cycle added the tap, the gradient,
the leak and both rounding bits, and synthesis carried that sum through a
chain of ``maj3`` cells (0.7 ns each)::

    0.645 v u_equalizer.g_ffe[1].u_lane.leak_round_i_reg/Q
    2.252 v _093865_/X (maj3_4)
    4.831 v _093885_/X (maj3_4)
    5.554 v _093886_/X (maj3_4)
    6.352 v _093887_/X (maj3_4)
   ...
   13.129 v u_equalizer.g_ffe[1].u_lane.g_tap[1].value_i[0]_reg/D

The clock tree stage's setup repair started at -2.821 ns on 3,965
endpoints and had printed no pass after 25 minutes. 8d6f332 forms the tap
less its rounded leak in the fetch cycle and adds the gradient's rounding
bit with its shift, so the write cycle keeps the one two-operand add that
it had before the leak. The arithmetic is the same: the bench passes with
its cases unchanged and ``make vsb_input`` passes.

Third start
-----------

.. image:: img/mended_rtl_place_2026-12-26.png

Placement of 8d6f332 (scripts/layout_picture.py on place.def; colours as
in the README's picture).

At 8d6f332 every stage ran again: synthesis 104,160 cells, floorplan
46.86%, placement 1,702 s with 453 rebuffer cells in chains removed. The
placement report reads -3.680 ns WNS and -1,455.8 ns TNS. A probe on
place.odb with placement parasitics counts 704 failing D pins in the
feedforward lanes (against 1,519), 1,326 in the feedback lanes, 132 in the
fit engine and 5 in the NCO. The worst path now ends in the fetch cycle,
at ``u_equalizer.g_ffe[2].u_lane.kept_i[22]_reg`` (15.31 ns): the step
register of the slot (``ffe_step_shift``) fans out to the leak shifter's
selects of all four lanes through buffers (1.7 ns in one buf_1 that the
placement left at 2.17 ns of slew, 1.1 ns in the clkbuf_8 after it), and
the shift, its rounding bit and the subtraction from the tap follow in the
same cycle. The clock tree stage's setup repair started at -2.652 ns on
2,807 endpoints (worst in feedforward lane 3).

Fourth start
------------

3b216e4 fetches the tap and shifts its rounded leak two cycles before the
write, with the shift amount (``MU_FFE`` + 7) from a register of each lane
loaded with the slot's step, takes the leak off in the next cycle and adds
the gradient in the write cycle. The arithmetic is the same (bench 15 of 15
with the cases unchanged, ``make vsb_input`` passes). Synthesis gives
104,745 cells and the floorplan 937,628 um2 of cells, 47.07% of the core.
The placement's setup repair started at -6.068 ns on 3,129 endpoints (worst
in feedforward lane 2). That repair was still running when this record was
written, and the end of the session stops it, so the three-cycle update has
no timing past its placement estimate before repair.

Fifth start
-----------

A probe on the stitched placement of 3b216e4 (placement parasitics, before
any repair) read -8.429 ns at ``term_q[22]`` of feedforward lane 2: the
step register ``ffe_step_shift`` drove the term shifters and rounding
selects of all four lanes through a chain of 15 buffers of the synthesis,
each with a fan-out of 10 (``buf_6``, then ``clkbuf_1``, ``buf_2`` and
``buf_1``, 12.7 ns in all), ahead of 6 ns of shifter and increment.
79c3bbf gives each lane's in-phase and quadrature halves their own
registers of the fetch selects, the step and the leak's step
(``ffe_fetch_copy``, ``ffe_step_copy``, ``ffe_leak_copy``), loaded in the
same cycles; bench 15 of 15 and CI 10 of 10 (29 min 28 s).

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of 79c3bbf:
synthesis 104,758 cells, 940,483 um2 of cells and 47.11% at the floorplan.
On its stitched placement the term paths of lane 2 read -0.709 and -1.141
ns, and the worst feedforward path became the fetch cycle
(``ffe_fetch_copy[24]_reg`` to ``leak_q[23]`` of lane 1, -5.332 ns): the
select, the shifter and the rounding increment, which synthesis had built
as a chain of ``nor3``/``nand3`` cells. The placement (1,513 s, 119
rebuffer cells in chains removed) started its setup repair at -2.807 ns on
3,051 endpoints and ended at -2.290 ns; its report reads -2.576 ns WNS and
-144.1 ns TNS, worst ``u_equalizer.snap_wdata[4]_reg`` from
``drain_lane[2]_reg`` through more than 40 wire buffers, and the worst feedforward
path at -0.589 ns. The clock tree stage (964 s) ended at -1.727 ns
(``snap_wdata[4]`` again), hold +0.052 ns. The run was stopped as the
global route stage began, since the sixth start was ahead of it.

Sixth start
-----------

00ddf69 registers the leak's rounding bit beside the shifted tap and takes
both off in the next cycle (the same arithmetic; bench 15 of 15, ``make
vsb_input`` passes), so that the fetch cycle holds no carry chain. Started
from a fresh clone while the fifth start ran: synthesis 105,574 cells,
942,590 um2 of cells, 47.15%. The placement (1,514 s, 14 rebuffer cells
removed) repaired from -2.597 ns on 2,017 endpoints to -0.437 ns, and its
report reads -0.512 ns WNS, -8.297 ns TNS. The clock tree stage (800 s)
ended at -0.207 ns, TNS -0.533 ns, hold +0.059 ns.

The global route stage left overflow for the first time on this design::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            431156        211224           48.99%             2 /  0 / 19
    met2            688942        335726           48.73%             1 /  5 / 36
    met3            820315        284400           34.67%             2 /  1 / 64
    met4            384412        108565           28.24%             1 /  3 / 148
    Total          2324825        939915           40.43%             6 /  9 / 267

Of the 129 units of overflow in its congestion report, 109 lie in one
window from (250, 500) to (500, 750) um. That window holds the error
register ``ffe_error`` that all four lanes share, 2,642 synthesized cells
(358 ``xnor2_1``, 351 ``nand2_1``, 321 ``a22oi_1``, most of them Booth
rows of the gradient products), 267 ``load_slew`` and 214 wire buffers.
Each error bit reaches the xnor gates of all eight gradient products
through the synthesis' buffer trees. Timing on the global routes before
the stage's repair read -4.640 ns, at a wire buffer that drove 0.708 pF
into an ``and2_1`` (3.25 ns), with 258 slew or capacitance misses. The
stage's electrical repair in its incremental window printed no pass in 49
minutes; a stack sample showed it in maze routing under
``updateDirtyRoutes`` from ``RepairDesign::makeRepeater``, and the stage
then stopped with::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: global_route.tcl, 103 GRT-0232

``global_route`` sets its options again at every call, and a bare
``-start_incremental`` takes 50 overflow passes and allows no congestion.
Two fixes followed: 0475e9b gives each lane's halves their own error
registers (``ffe_error_copy``, 96 flops in place of 12; bench 15 of 15), and
393c27a opens the repair window with ``-allow_congestion
-congestion_iterations 0``, the full route's rule of leaving overflow to
the detailed router.

Seventh start
-------------

.. image:: img/mended_rtl_place7_2026-12-27.png

Placement of the seventh start (scripts/layout_picture.py on its
place.def; colours as in the README's picture).

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of 0475e9b with
an empty build folder. Its checkout was fast-forwarded to 393c27a (220ef82,
a specification text, and 393c27a, the global route stage's window) while
the placement ran; the stage stamps were rewritten then for the global
route stage and those after it, which had not yet run. Synthesis
gives 105,945 cells, the floorplan 945,287 um2 of cells, 47.20% (listed as
own:floorplan_utilization). The placement (1,408 s, 258 rebuffer cells
removed) repaired from -3.693 ns on 3,095 endpoints to -1.999 ns (worst
``u_nco.theta[22]_reg``), and its report reads -1.922 ns WNS, -88.95 ns TNS.

The clock tree stage (780 s) ended at -1.901 ns WNS and -11.35 ns TNS,
worst ``u_nco.theta[22]_reg``, hold +0.053 ns. That path runs from
``u_nco.freq[1]_reg`` through the phase adder, which synthesis built as a
chain of ``maj3`` cells (about 5 ns), and then through ten wire buffers
(2.7 ns) to the register: a probe of cts.odb puts the NCO's phase adder and
``freq`` registers near x = 1,600 to 1,700 um and ``theta[22]_reg`` at
(131.6, 563.0) um, beside the derotator's ``angle[0][22]_reg`` at (230.0,
424.3) um that it loads.

The global route stage (745 s, 41 rebuffer cells in chains removed) left no
overflow (38.11% usage, against 40.43% at 00ddf69). Timing on global
routes read -2.912 ns WNS and -361.1 ns TNS before the stage's repair and -1.543 ns, -12.34 ns after it (worst
``u_equalizer.y_i[10]_reg``, then ``u_nco.theta[22]_reg`` at -1.44 ns),
hold +0.053 ns. The repair window took about 7 minutes.

The route stage (2,949 s) ended after 54 passes with one violation, which
stood through its last 21 passes::

    violation type: Short
        srcs: inst:u_fit_engine.u_buf0.u_macro net:clk_root
        bbox = (1723.3200, 1265.4200) - (1723.4600, 1661.6800) on Layer met2

The root clock net runs from ``clk_root_buffer`` at the north edge (x =
2,063 um) to the two level-3 buffers at x = 1,727 um, y = 877 um. Its
guides are those of the global route stage's clock route without overflow
passes (the stage's report lists ``clk_root`` among the 2,311 clock nets
given those guides back), a met4 column at x = 1,725 to 1,732 um over the
SRAM ``u_fit_engine.u_buf0`` (x = 1,518 to 1,998 um, y = 1,265 to 1,662
um), whose met4 obstruction covers it. The first ECO round routes the nets
that it does not change on the route stage's guides, so it would have kept
the short; fcf4e67 gives the nets of the stage before's violations the
round's own guides, and the make went on from the first ECO round with it
(its log: "1 nets left in violations by the route stage take new guides").

On the route's extraction (155 s) the first ECO round reads -1.520 ns WNS,
-12.49 ns TNS and hold +0.050 ns. The worst path, into
``u_equalizer.y_i[10]_reg``, starts at ``merge_i[22]_reg``, runs through
the merge adder as a chain of seven ``maj3_4`` cells (5 ns) and the
saturation's select, then through nine wire buffers (1.9 ns), and its
capture clock arrives 0.35 ns before its launch clock. The round's setup
repair moved it to -1.508 ns (16 endpoints left failing by its own table).

The round's detailed route of the whole design ended with no violation
after 14 passes (64,331, 28,919, 26,654, 5,006, 1,260, 460, 212, 111, 89,
52, 44, 42, 42, 0). Four SRAM address pins that broke the antenna rule got
pin buffers, and the first two antenna rounds (24 and 4 diodes replaced)
each routed again with no violation on the first attempt. The round was in
its antenna rounds when this record was written. The make went on to the
round's end, its extraction and the second round's detailed route, where
the session's end stopped it; those figures are in the run record
"Placement trials and the eighth start". No sign-off exists for the
seventh start.

Not run or not checked
----------------------

* No start reached sign-off, so the present RTL has no rule report on a
  routed layout, no power or IR figure and no DRC or LVS. Only the seventh
  start reached detailed routing (route stage and the first ECO round's route).
* The record (runs/signoff.csv) still holds release 1.0's figures, which
  this RTL moves (synthesized cells, power, excepted endpoints); the run was
  started with ``SIGNOFF_ARGS=--record`` to renew it.
* The probes are scripts outside the flow (reports of single paths, counts
  of failing D pins by unit, cell positions, a net's guides); they read the
  databases and changed none. The stack sample of the sixth start's global
  route stage was taken with gdb on the running process.
