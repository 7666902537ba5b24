First placement at the slow corner
==================================

Run: ``make place`` on commit 2472b1d's RTL with ``DFE_TAPS`` = 84 and the
flow and constraints of the commit that adds them; 8 threads for placement,
4 otherwise. Timing is func mode at ss, 1.60 V, 100 C, with ideal clocks,
5% derates, 0.375 ns uncertainty and placement parasitics.

.. image:: img/place.png

Colours: feedforward lanes blue, feedback lanes green, the rest of the
equalizer light blue, front end orange, slicer and fit engine red, capture
and registers purple. Grey cells are the flat netlist's combinational cells,
which keep no unit name. Macros are the framed rectangles.

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - result
   * - synthesis
     - 189 s
     - 91,008 cells, 739,688 um2
   * - scan replacement
     - 15 s
     - 10,991 flip-flops, all scan flip-flops
   * - floorplan
     - 31 s
     - die 3429.76 x 1714.88 um, core 3407.68 x 1691.84 um
   * - global placement
     - 332 s
     - density 0.55, not timing-driven
   * - placement, repair
     - 1,205 s
     - 97,830 instances (8 macros, 12,616 buffers), 51,252 taps

Utilization is 46.03% at the floorplan (cells after scan replacement plus
macros over the core) and 47.14% with taps; after placement 47.93% and
49.04%.

Timing lines from build/dubhe_vma/reports/place_timing.txt::

   tns max -9158.730
   wns max -4.177
   u_equalizer.g_dfe[7].u_lane.g_tap[5].value[13]_reg/D   11.31   15.49   -4.18 (VIOLATED)

.. list-table:: Endpoints of the design review's R7
   :header-rows: 1

   * - endpoint group
     - worst setup slack (ns)
   * - derotator stage registers
     - +0.73
   * - derotator output ``x_i``
     - -0.23
   * - equalizer lane totals
     - +4.07
   * - equalizer 4:2 merge
     - +1.21
   * - equalizer output ``y_q``
     - -1.99

Diagnosis. About 4,050 endpoints fail. The worst path is the feedback tap
update, ``current + operand + carry_in`` in the feedback lane: Yosys gathers
the three-operand sum into one multiply-accumulate cell, whose map is a
ripple chain (nine ``maj3`` cells at about 0.93 ns each) that the
Kogge-Stone adder map never sees. The path starts at the LMS decision
register and runs through the gradient select (``mux4``, 1.3 ns) before the
adder. The feedforward tap updates fail the same way. Hold is +0.05 ns with
ideal clocks and is not yet meaningful.

Trial with the carry-save tree pass. The same RTL was synthesized with
``synth -arith_tree`` (91,075 cells) and placed with the same scripts::

   tns max -9746.833
   wns max -4.858
   u_fit_engine.u_residual.model_held[26]_reg/D   11.87   16.73   -4.86 (VIOLATED)

The tap updates no longer lead, but the pass leaves its final adders as
ripple chains (four ``maj3`` cells in a row on the residual former's model
term), and the total got worse, so the flow keeps the plain synthesis.

A second trial ran the same passes by hand with a prefix final adder
(``arith_tree -final prefix``; 91,189 cells)::

   tns max -9123.979
   wns max -4.494
   u_fit_engine.u_residual.model_held[26]_reg/D   11.65   16.14   -4.49 (VIOLATED)
   u_fit_engine.q1[22]_reg/D                      11.64   16.11   -4.47 (VIOLATED)
   u_fit_engine.p1[22]_reg/D                      11.65   16.01   -4.37 (VIOLATED)

The feedback tap updates leave the list of worst paths, and the fit
engine's block sums and residual former now lead; TNS is about the same as
the baseline and WNS 0.3 ns worse. The fix for the next run is in the RTL: fold each carry-in into a two-operand
add, split the residual former's ``a d + c d^3`` across two cycles (it has
two cycles per residual), and register the gradient select of the feedback
lanes ahead of the update adder. Then repeat placement and read the paths.

Not run: global routing (no overflow figure; a trial global route was
stopped after 12 minutes still removing overflow), clock tree, scan
stitching, shift-mode timing and the fast corner.
