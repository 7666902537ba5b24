if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# core clock
set core_period [dict get {func 12.5 shift 50.0} $mode]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb clock
set apb_period [dict get {func 20.0 shift 50.0} $mode]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
set test_level [dict get {func 0 shift 1} $mode]
# scan enable is static within a mode, 0 in func and 1 in shift
set_case_analysis $test_level [get_ports scan_en]
# the reset synchronizer bypass follows scan enable
set_case_analysis $test_level [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set east_outputs [get_ports {sym_* fit_*}]
set_load 0.030 $east_outputs

# slew limit
# the SRAM views limit their inputs to 0.04 ns, which no cell meets, and the timer takes no limit on a pin,
# so a design-wide 0.75 ns holds the macro inputs together with every other net
set_max_transition 0.75 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAMs have a typical view only; the kit's cells are 2.4 to 2.8 times slower at ss than at tt on
# average over their delay tables (dfxtp_1 2.58), so the late derate scales the macro's typical delays and
# checks by 2.6 in place of the usual 10%
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 2.60 $sram_cells
set_timing_derate -late -cell_check 2.60 $sram_cells

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# west symbol input
set west_inputs [get_ports {in_valid in_i[*] in_q[*]}]
set_input_delay {*}$core_outside -max 4.4 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs

# east symbol and fit records
set_output_delay {*}$core_outside -max 5.6 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# apb
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# scan chains
# chains 0 to 15 shift on clk and chain 16 on pclk; the tester gets a fifth of the shift period at each end
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set scan_budget [expr {$core_period / 5.0}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set scan_budget [expr {$apb_period / 5.0}]
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[16]}]

# clock crossings
# clk and pclk are asynchronous, and every path between them ends on a request or acknowledge synchronizer
# or starts from a held register that is stable while the request is up, so it is bounded at one core period
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks clk] -to [get_clocks pclk]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from the apb side
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks pclk] -to [get_clocks clk]
# no hold check from the apb side either
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
set reset_inputs [get_ports {rst_n presetn}]
# both bounds end at the clocked checks of the registers that the resets reach (recovery and removal, and the
# one data pin of the bridge's reset synchronizer in shift mode). without -to they also ended on unclocked pins:
# the antenna diodes that routing puts on the reset nets (81 in shift mode on the release run's database) and
# two gate inputs that case analysis blocks in func mode, so that what they covered moved with each layout
# rst_n and presetn assert at any time and release through two-flop synchronizers, so they are bounded at one core period
set_max_delay -ignore_clock_latency 12.5 -from $reset_inputs -to [get_clocks {clk pclk}]
# the reset pins have no hold relation to either clock
set_false_path -hold -from $reset_inputs -to [get_clocks {clk pclk}]

# sram read ports
foreach macro [get_cells -hierarchical *u_macro] {
  set macro_name [get_full_name $macro]
  set wrapper [string range $macro_name 0 end-[string length .u_macro]]
  set read_register [get_cells "$wrapper.rd_data*"]

  # the wrapper gates the read clock to one pulse per read, the data leave the macro after that pulse's
  # falling edge, and the read register loads them at the second rising edge; an assertion in the wrapper
  # forbids reads in consecutive cycles, so the next read edge never falls inside this window
  set_multicycle_path -setup 2 -from [get_pins $macro_name/clk1] -to $read_register
  # hold stays on the access edge
  set_multicycle_path -hold 1 -from [get_pins $macro_name/clk1] -to $read_register
}
