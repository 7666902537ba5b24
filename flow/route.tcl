source flow/setup.tcl
read_db $build/cts.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/padding.tcl
source flow/dont_use.tcl

# routing resources
# met1 to met4 only; the reserved met4 tracks are blocked since the floorplan; clock nets on met3 and met4,
# whose pin access drops to met1 at the sinks
set_routing_layers -signal met1-met4 -clock met3-met4
# met1 loses most of its tracks to the rails and pin access, and met2 much of its own to the pins
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_macro_extension 2

# global route
# the overflow that is left after 30 passes is reported and left to the detailed router, whose own
# violations are counted at sign-off; more passes took minutes each for little gain
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
write_db $build/global_route.odb
write_guides $build/route.guide

# timing on global-route parasitics
estimate_parasitics -global_routing
set report $build/reports/global_route_timing.txt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -corner slow >> $report
report_checks -path_delay min -group_path_count 5 -format end -corner fast >> $report

# antennas
# the SRAM input pins carry a gate area from the flow's copy of their LEF, so nets into them are repaired too
repair_antennas -iterations 5 -ratio_margin 30
check_placement

# detailed route
set_thread_count $::env(THREADS)
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -output_maze $build/reports/route_maze.log \
  -bottom_routing_layer met1 \
  -top_routing_layer met4 \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $build/reports/antenna.rpt

write_db $build/route.odb
