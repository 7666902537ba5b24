source flow/setup.tcl
read_db $build/stitch.odb
source flow/parasitics.tcl
read_sdc $::env(SDC)
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/padding.tcl
source flow/dont_use.tcl

# high-fanout nets
# scan_en reaches 11,000 flops and repair_design made no progress on it in ten minutes, so it is first
# split into local groups of at most 24 loads, level by level
proc split_net {net_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tile [expr {60 * $dbu}]
  set net [$block findNet $net_name]
  set index 0
  while {1} {
    set tiles {}
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $iterm $x $y]
        incr count
      }
    }
    if {$count <= 24} {
      return
    }
    dict for {key loads} $tiles {
      for {set first 0} {$first < [llength $loads]} {incr first 24} {
        set group [lrange $loads $first [expr {$first + 23}]]
        set pins {}
        set x 0
        set y 0
        foreach load $group {
          lassign $load iterm load_x load_y
          set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          lappend pins [sta::find_pin $name]
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
        }
        set size [llength $group]
        incr index
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net_name -load_pins $pins \
          -buffer_name ${net_name}_split_buffer_$index -net_name ${net_name}_split_$index -location [list [expr {$x / $size / double($dbu)}] [expr {$y / $size / double($dbu)}]]
      }
    }
    set tile [expr {$tile * 4}]
  }
}
split_net scan_en
source flow/reset_tree.tcl

# electrical repair
# the test controls are constant in both modes, and neither buffer_ports nor repair_design touches a net
# under case analysis, which left the top of the scan enable's split tree at 6 ns of slew; their case
# analysis is lifted for this step
# the 20% margins cover the routed wires' load, which the placement estimate misses at the slow corner
unset_case_analysis [get_ports {scan_en test_mode}]
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement
read_sdc $::env(SDC)

# timing repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -max_passes 20

# the repair leaves single-fanout buf_1 chains of its own (rebuffer*); on the RTL with the carrier search one
# of 50 held the worst path, ffe lane 0's tap update, at -5.44 ns after the repair (a 3 ns path), and the clock
# tree stage's repair then ran for over 30 minutes at -6.2 ns without a pass; they come off before the cells
# are legalized
source flow/rebuffer_chains.tcl
set chained [rebuffer_chains]
puts "place: [llength $chained] rebuffer cells in chains removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/place.odb
write_def $build/place.def

# reports
estimate_parasitics -placement
set report $build/reports/place_timing.txt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -corner slow >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
