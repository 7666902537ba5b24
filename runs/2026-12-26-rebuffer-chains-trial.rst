Rebuffer chains before the global-route repair (trial)
======================================================

The placement stage's setup repair leaves single-fanout chains of buf_1
cells of its own (rebuffer*). On the release 1.0 run one chain of 32 such
cells held the worst path, ``u_fit_engine.p3[11]_reg/D``, through global
routing and detailed routing, and only the first ECO round took the chains
off (175 cells). A probe on that run's global_route.odb and route.odb put
the global-route slack of this endpoint 0.53 ns below its extracted slack,
where the median over the worst endpoints was 0.14 ns (run record
"Release 1.0 run").

The trial takes the chains off at the start of the global route stage, with
the procedure that the ECO rounds use (now flow/rebuffer_chains.tcl, sourced
by both), so that the stage's repair starts without them. It ran in a scratch
checkout with the release 1.0 run's databases up to the clock tree (equal
stamps), global route and route at the commit's settings (8 and 14 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 run
     - trial
   * - rebuffer cells removed at global route
     - none
     - 166
   * - global-route WNS, TNS before the stage's repair (ns)
     - -1.456, -353.0
     - -1.318, -378.1
   * - global-route WNS, TNS after the stage's repair (ns)
     - -1.269, -27.5
     - -0.129, -1.44
   * - worst endpoint after the stage's repair
     - ``u_fit_engine.p3[11]_reg/D``
     - ``u_nco.theta[22]_reg/D``
   * - slew violator lines after the stage's repair
     - 29
     - 25
   * - global-route overflow
     - 0
     - 0
   * - detailed-route passes to no violation
     - 22 (2,246 s)
     - 20 (2,173 s)
   * - WNS, TNS on the route's extraction, ss (ns)
     - -0.753, -9.345
     - -0.516, -6.035
   * - worst endpoint on the route's extraction
     - ``u_fit_engine.p3[11]_reg/D``
     - ``u_equalizer.g_ffe[0].u_lane.gradient_q_rows[37]_reg/D``

The extracted timing was read with the kit's maximum rules at ss in func
mode (route_slow.spef, as the first ECO round reads it; the trial's figure
by a probe outside the flow with the same SDC).

With the chains gone the global-route timing is now optimistic at the
worst endpoints: -0.129 ns against -0.516 ns extracted. The worst extracted
path runs from ``u_equalizer.ffe_error[8]_reg`` across the core to the
first feedforward lane through wire buffers, and on the release 1.0 run
the same endpoint read +0.152 ns on global routes and -0.538 ns extracted.
Long wires are therefore estimated short by about 0.7 ns on such paths, while the
median over the worst endpoints stays about 0.14 ns pessimistic. The cause
of the long-wire difference (layer assignment, detours of the detailed
router, or the layer RC of met3 and met4) is not traced.

Not done or not checked
-----------------------

* The ECO rounds, fill, views and sign-off were not run on the trial, so
  the change is judged at global routing and on the route's extraction. The next full run of the
  flow is the first with it.
