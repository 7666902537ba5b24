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
stage. None of the four starts reached sign-off in the session (Fourth
start, below).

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

Not run or not checked
----------------------

* No start reached global routing, routing, the ECO rounds or sign-off, so
  the present RTL has no timing on routed parasitics, no rule report on a
  routed layout, no power or IR figure and no DRC or LVS.
* The record (runs/signoff.csv) still holds release 1.0's figures, which
  this RTL moves (synthesized cells, power, excepted endpoints); the run was
  started with ``SIGNOFF_ARGS=--record`` to renew it.
* The probes on place.odb are scripts outside the flow (a report of one
  path and a count of failing D pins by unit); they changed no database.
