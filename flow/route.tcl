source flow/setup.tcl
read_db $build/global_route.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/padding.tcl
source flow/dont_use.tcl
source flow/routing_layers.tcl

# antennas on the global routes
# the SRAM input pins carry a gate area from the flow's copy of their LEF, so nets into them are repaired too
# the diodes are legalised again with the padding, since the repair can put one against a padded cell;
# the few cells that this moves keep their global routes, whose guides the router extends to the pins
# with a margin of 30% the routed wires of 90 nets still broke the rule (converged-route pass), and each repair
# after detailed routing costs another detailed route, so the margin is 50%
repair_antennas -iterations 5 -ratio_margin 50
detailed_placement
check_placement

# decap
# decap cells take the gaps; they hold only the rails on met1, so they are placed ahead of routing
source flow/decap.tcl
insert_decap

# detailed route, met1 to met4, to the router's own end
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -output_maze $build/reports/route_maze.log \
  -verbose 1

# antennas that the routed wires still break are repaired in the ECO stage, whose detailed route takes
# the diodes together with the timing changes
check_antennas -report_file $build/reports/antenna.rpt

write_db $build/route.odb
