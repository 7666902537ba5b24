source flow/setup.tcl
read_db $build/place.odb
source flow/parasitics.tcl
read_sdc $::env(SDC)
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/padding.tcl
source flow/dont_use.tcl

# clock gates and roots
source flow/clock_tree.tcl
source flow/clock_gates.tcl
clone_clock_gates sky130_fd_sc_hd__sdlclkp_4 8 80
set roots [list [root_buffer clk sky130_fd_sc_hd__buf_16] [root_buffer pclk sky130_fd_sc_hd__buf_16]]

# clock trees
# leaves of at most 12 sinks within 100 um, taps of at most 8 leaf drivers within 300 um over 8 by 4 square
# regions of the core, and an H-tree that merges the regions two by two up to the root at the pin, so that every
# path has six stages. buf_16 is used above the leaves because at ss it took 0.15 ns off the latest sink
# against clkbuf_16 in the same tree.
set core [[ord::get_db_block] getCoreArea]
set region [expr {([$core xMax] - [$core xMin]) / 8 + 1}]
set ::clock_trunk_cells {}
set ::clock_trunk_nets {}
foreach root $roots {
  set loads [leaf_buffers $root sky130_fd_sc_hd__clkbuf_8 12 100]
  set taps [tap_buffers $root $loads $region sky130_fd_sc_hd__buf_16 8 300]
  trunk_levels $root $taps sky130_fd_sc_hd__buf_16 8 700
}
global_connect
detailed_placement
check_placement
foreach root $roots {
  [[[[ord::get_db_block] findNet $root] getFirstOutput] getInst] setPlacementStatus FIRM
}
foreach inst $::clock_trunk_cells {
  if {![string match *_leaf_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# constraints with the tree in place
# the SDC turns propagated clocks on and moves the port budgets to the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)

# balance
source flow/clock_balance.tcl
balance_clock clk 0.3 sky130_fd_sc_hd__clkbuf_8 4
balance_clock pclk 0.3 sky130_fd_sc_hd__clkbuf_8 4
estimate_parasitics -placement
report_clock_latency -digits 3 -scenes slow
report_clock_latency -digits 3 -scenes fast

# electrical repair
# repair_design skips every net under case analysis, so the case analysis of the test controls is lifted
# for this step, as in placement, to reach the test enable nets of the clock gates
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC)
estimate_parasitics -placement

# setup, then hold in the functional mode
# delay cells are free from here on, for hold only
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf4s*}
repair_timing -setup -repair_tns 50 -max_passes 10
delay_capture clk sky130_fd_sc_hd__clkbuf_8 0.2 0.3
repair_timing -hold -hold_margin 0.05
detailed_placement

# hold on the scan paths
# func holds scan_en at 0, so the shift mode's constraints are read for a second hold pass over Q to SCD
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)

write_db $build/cts.odb

# reports
estimate_parasitics -placement
set report $build/reports/cts_timing.txt
report_clock_skew -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -corner slow >> $report
report_checks -path_delay min -group_path_count 5 -format end -corner fast >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $report
report_design_area >> $report
