source flow/setup.tcl
read_db $build/global_route.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/padding.tcl
source flow/dont_use.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_macro_extension 1

# antennas on the global routes
# the SRAM input pins carry a gate area from the flow's copy of their LEF, so nets into them are repaired too
# the diodes are legalised again with the padding, since the repair can put one against a padded cell;
# the few cells that this moves keep their global routes, whose guides the router extends to the pins
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
check_placement

# decap
# decap cells take the gaps; they hold only the rails on met1, so they are placed ahead of routing, and the
# legaliser may move them later for diodes and the ECO's cells
# the filler placer must close every gap, so one- and two-site fill goes in with them and out again at once,
# leaving those sites to the final fill
filler_placement -prefix DECAP_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# a decap against a padded cell is taken out again, since the padding asks for an empty site
set block [ord::get_db_block]
set padded_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [concat $padded sky130_fd_sc_hd__conb_1]} {
    set box [$inst getBBox]
    dict set padded_edges [list [$box yMin] [$box xMin]] 1
    dict set padded_edges [list [$box yMin] [$box xMax]] 1
  }
}
set decaps [dict create]
set beside_padding 0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match *__fill_* $master]} {
    odb::dbInst_destroy $inst
  } elseif {[dict exists $padded_edges [list [$box yMin] [$box xMin]]] || [dict exists $padded_edges [list [$box yMin] [$box xMax]]]} {
    odb::dbInst_destroy $inst
    incr beside_padding
  } else {
    dict incr decaps $master
  }
}
puts "decap: [dict size $decaps] masters placed, $beside_padding taken out beside padded cells"
global_connect
check_placement
set report [open $build/reports/decap.txt w]
dict for {master count} $decaps {
  puts $report "$master $count"
}
close $report

# detailed route, met1 to met4, to the router's own end
proc route_detail {} {
  detailed_route \
    -output_drc $::build/reports/route_drc.rpt \
    -output_maze $::build/reports/route_maze.log \
    -verbose 1
}
route_detail

# antennas that the routed wires still break get diodes and one more detailed route
if {[check_antennas -report_file $build/reports/antenna_first.rpt]} {
  if {[repair_antennas -iterations 1]} {
    route_detail
  }
}
check_antennas -report_file $build/reports/antenna.rpt

write_db $build/route.odb
