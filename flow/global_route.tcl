source flow/setup.tcl
read_db $build/cts.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/padding.tcl
source flow/dont_use.tcl

# rebuffer chains
# the placement's setup repair leaves single-fanout buf_1 chains of its own (rebuffer*), and the repair below
# works around them: on the clock tree's database of the release 1.0 run a chain of 32 held the worst path,
# u_fit_engine.p3[11]_reg, at -1.269 ns after this stage's repair. with the chains taken off first (166 cells)
# the repair ended at -0.129 ns, TNS -1.44 ns against -27.5
source flow/rebuffer_chains.tcl
set chained [rebuffer_chains]
puts "global route: [llength $chained] rebuffer cells in chains removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
}

# routing resources
source flow/routing_layers.tcl

# wire length
# long nets into small gates fill small windows with antenna diodes: after the route stage's repair, 60
# diodes stood in a 26 by 24 um window beside a group of a222oi multiplexer cells, on about 40 nets of 300 to
# 600 um from buf_16 wire buffers (up to 14 diodes on one net), and the ECO rounds' antenna routes stopped
# there (routing resources record). global routes of the clock tree's database with the route stage's
# antenna repair gave 10,269 diodes, 118 in that window and up to 108 in a 25 um square; with the nets cut
# at 300 um first (2,647 buffers) they gave 5,281, 34 and 77
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 300 -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC)
detailed_placement
check_placement

proc timing_report {file} {
  set report $::build/reports/$file
  report_tns -digits 3 > $report
  report_wns -digits 3 >> $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 5 -format end -corner slow >> $report
  report_checks -path_delay min -group_path_count 5 -format end -corner fast >> $report
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $report
}

# clock routes
# the overflow passes of global routing move clock nets off met3 and met4 and do not keep them to the
# clock layers: with 30 passes 51 trunk nets had guides on met1 or met2 longer than 20 um (one of 2,322 um,
# 1,997 um of it on met1 and met2), and none had after a route without overflow passes. the clock nets are
# routed first without those passes, their guides are kept, and every clock net that the full route takes
# onto met1 or met2 beyond a GCell gets its first guides back
global_route -congestion_iterations 0 -allow_congestion
set clock_guides [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set clock_guides [$net getName] $guides
}
proc low_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] in {met1 met2} && max([$box dx], [$box dy]) > 20 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
set low [low_clock_nets]
puts "global route: [dict size $clock_guides] clock nets routed without overflow passes, [llength $low] of them with met1 or met2 guides over 20 um"

# global route
# the overflow that is left after 30 passes is reported and left to the detailed router, whose own
# violations are counted at sign-off; more passes took minutes each for little gain
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose

# timing on global-route parasitics, before repair
estimate_parasitics -global_routing
timing_report global_route_timing_before.txt

# repair on global-route parasitics
# inside the incremental window the resizer routes every net that it changes again, so its estimates
# stay those of global routes. the case analysis on the test controls is lifted for the electrical
# repair, as in placement. one window only: a second one, opened after the first had closed, lost more
# slack to the closing reroute than it had won
# global_route sets its options again at every call, and a bare -start_incremental takes 50 overflow passes
# and allows no congestion: where the full route above leaves overflow, every update of the nets that the
# repair changes runs rip-up passes over the congested GCells (maze routing under updateDirtyRoutes in a
# stack sample), and the window ends in GRT-0232. on the clock tree database of 00ddf69, with 267 overflow
# left, the electrical repair printed no pass in 49 minutes and the stage then stopped so. the window takes
# the full route's own rule: overflow is left to the detailed router
global_route -start_incremental -allow_congestion -congestion_iterations 0
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC)
repair_timing -setup -repair_tns 100 -max_passes 10
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf4s*}
repair_timing -hold -hold_margin 0.05
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC)
repair_timing -hold -hold_margin 0.05
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
check_placement

# timing on global-route parasitics, after repair
estimate_parasitics -global_routing
timing_report global_route_timing.txt
report_design_area >> $build/reports/global_route_timing.txt

# the clock nets that the overflow passes took onto met1 or met2 get their first guides back. the repair
# window above does not change clock nets, and the detailed router follows these guides; the timing report
# above still reads the full route's clock wires
set low [low_clock_nets]
foreach net $low {
  $net clearGuides
  foreach guide [dict get $clock_guides [$net getName]] {
    lassign $guide layer via_layer box to_term jumper
    set new [odb::dbGuide_create $net $layer $via_layer $box 0]
    $new setIsConnectedToTerm $to_term
    $new setIsJumper $jumper
  }
}
set left [llength [low_clock_nets]]
puts "global route: [llength $low] clock nets given their guides without overflow passes, $left left with met1 or met2 guides over 20 um"
set report [open $build/reports/clock_guides.txt w]
puts $report "clock nets with met1 or met2 guides over 20 um after the full global route: [llength $low]"
foreach net $low {
  puts $report "  [$net getName]"
}
puts $report "left after their guides without overflow passes were put back: $left"
close $report

write_db $build/global_route.odb
write_guides $build/route.guide
