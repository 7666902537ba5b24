Synthesis delay target trial
============================

A trial of a tighter delay target for the gate mapping, made beside the
seventh start of the mended RTL run: a fresh clone of fcf4e67 with one line
of flow/synth.tcl changed in the clone only (``target_ps`` the period less
4,500 ps, 8,000 ps, in place of the period less 2,500 ps), built with ``make
place`` and then ``make global_route`` into a build folder of its own. The
change was not committed.

Why: the worst paths of the seventh start on the route's extraction are
adders that the mapping builds as chains of ``maj3`` cells (seven in a row,
about 5 ns, on the merge adder into ``u_equalizer.y_i``; the NCO's phase
adder the same), followed by long wires. The mapping relaxes every path up
to its delay target, so a target that leaves 2.5 ns for wires, clock skew
and derating lets it build ripple adders wherever they fit.

.. list-table::
   :header-rows: 1

   * - figure
     - target 10,000 ps (seventh start, 0475e9b)
     - target 8,000 ps (trial)
   * - delay that the mapping reports (``ABC: ... Delay =``)
     - 9,922.70 ps
     - 9,192.61 ps
   * - mapped area that it reports
     - 557,374.56
     - 557,798.69
   * - synthesized cells
     - 105,945
     - 105,945
   * - cells after scan replacement, utilization
     - 945,287 um2, 47.20%
     - 945,711 um2, 47.20%
   * - placement report WNS, TNS (ns)
     - -1.922, -88.95
     - -1.396, -40.32
   * - clock tree stage WNS, TNS (ns)
     - -1.901, -11.35
     - -1.444, -16.44
   * - global route stage: overflow; WNS, TNS after its repair (ns)
     - 0; -1.543, -12.34
     - 0; -1.288, -11.15
   * - worst endpoint after the global route stage's repair
     - ``u_equalizer.y_i[10]_reg``
     - ``u_equalizer.y_i[10]_reg``

The target was missed (9.19 ns against 8.00), so the mapping relaxed every
path to its worst one, 0.73 ns below the present figure. The worst path of
the trial's clock tree stage, into ``y_i[9]``, still runs through the same
chain of seven ``maj3_4`` cells and a long wire after the saturation's
select, since that adder fits within 9.19 ns. The trial's timing is better
at every stage but by less than the two placements of the sixth and seventh
starts differ from each other (clock tree stage -0.207 against -1.901 ns
with nearly the same netlist), so one trial does not show that the target
helps, and the flow keeps its target. The worst endpoints of both, the merge
adder into ``y_i`` and the NCO's phase into ``theta``, are paths that cross
much of the die (``theta[22]_reg`` sits beside the derotator at x = 132 um
and its adder at x = 1,630 um in the seventh start), which neither target
changes.

Not run: the trial stopped after the global route stage; no detailed route,
extraction or sign-off.

Later: a5000ce adopted this target together with the derotator's own phase
register (0881de2), after the trials of the run record "Placement trials
and the eighth start" showed that the placement does not keep those
registers by their cones. With the phase register the mapping reports
8,747 ps at this target (9,193 ps without it); which path set either
figure was not traced.
