First synthesis and the choice of DFE_TAPS
==========================================

Run: ``make synth`` (flow/synth.tcl, Yosys 0.69, slow-corner Liberty, Booth
multipliers and Kogge-Stone adders, ABC with a 12.5 ns delay target) on the
RTL of commit b40393d (its logic is unchanged up to 2472b1d), once for each end of the accepted range and once at
the planned value.

.. list-table::
   :header-rows: 1

   * - DFE_TAPS
     - cells
     - of which buffers and ties
     - cell area (um2)
   * - 84
     - 91,008
     - 1,490
     - 739,688
   * - 126
     - 99,411
     - not recorded
     - 822,000
   * - 140
     - 102,339
     - 1,684
     - 848,809

Lines from the Yosys statistics at 84 taps::

   91008  7.4E+05 cells
    7604  1.9E+05   sky130_fd_sc_hd__dfrtp_1
    4070  8.15E+04  sky130_fd_sc_hd__dfxtp_1
     192  3.6E+03   sky130_fd_sc_hd__sdlclkp_1

The planned size was about 40,000 placed cells. Every value in the range
misses it by more than a factor of two, so ``DFE_TAPS`` is set to 84, the value
that comes nearest, and the function is kept. Each step of 7 feedback taps
moves the count by about 1,150 cells, as the plan expected; the excess is
elsewhere.

Diagnosis, from per-module synthesis of the same RTL (sky130hd cells):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - equalizer at 126 taps
     - 61,300
     - 30,000
   * - feedforward lane (4 of them)
     - 8,150 each
     - about 3,000
   * - feedback lane of 7 taps
     - 1,115 each
     - about 1,000
   * - fit engine
     - 15,100
     - 5,000
   * - derotator
     - 7,800
     - 2,500

Each feedforward lane makes one complex product and two LMS products per
cycle, six real multipliers, and holds 24-bit taps with their update adders
and barrel shifters; the plan counted a lane as one multiplier. The fit
engine's two shared multipliers (25 x 29 and 20 x 29 bits) and three exact
dividers are three times the plan's figure, and the carry-save CORDIC keeps
1,260 full adders at 21 bits. Full-adder extraction in synthesis lowered the
equalizer from 61,300 to 52,500 cells in a trial that is not yet in the flow.

Not checked: the count after scan replacement and placement repair, which
adds buffers; these are in the placement record.
