source flow/setup.tcl
read_db $build/place.odb
source flow/parasitics.tcl
read_sdc $::env(SDC)
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/padding.tcl
source flow/dont_use.tcl

# clock gates and roots
source flow/clock_gates.tcl
clone_clock_gates sky130_fd_sc_hd__sdlclkp_4 12
set roots [list [root_buffer clk sky130_fd_sc_hd__clkbuf_16] [root_buffer pclk sky130_fd_sc_hd__clkbuf_16]]
global_connect
detailed_placement
foreach port {clk pclk} {
  [[ord::get_db_block] findInst ${port}_root_buffer] setPlacementStatus FIRM
}

# clock trees
# one tree from each root buffer; the cloned gates sit at the leaves, so the gated nets get no subtree,
# and the macros' insertion delay is not modelled since the SRAM clock pins are plain leaf sinks
clock_tree_synthesis \
  -clk_nets $roots \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 80 \
  -no_insertion_delay \
  -repair_clock_nets
detailed_placement
check_placement

# constraints with the tree in place
# the SDC turns propagated clocks on and moves the port budgets to the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)

# balance
source flow/clock_balance.tcl
balance_clock clk 0.45 sky130_fd_sc_hd__clkbuf_4 6
balance_clock pclk 0.45 sky130_fd_sc_hd__clkbuf_4 6
estimate_parasitics -placement
report_clock_latency -digits 3 -scenes slow
report_clock_latency -digits 3 -scenes fast

# setup, then hold in the functional mode
# delay cells are free from here on, for hold only
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf4s*}
repair_timing -setup -repair_tns 50 -max_passes 10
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
