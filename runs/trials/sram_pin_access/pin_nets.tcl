# experiment: SRAM edge pins joined in pairs on the floorplan, routed alone
source flow/setup.tcl
read_db $::env(SRC_DB)
if {[info exists ::env(TRIM)]} { source flow/strap_ends.tcl }
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      lassign [$iterm getAvgXY] ok x y
      lappend pins [list $inst $iterm $x $y [[$iterm getMTerm] getName]]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} { odb::dbNet_destroy $net }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "NONE"} { odb::dbInst_destroy $inst }
}
set by_inst [dict create]
foreach p $pins { dict lappend by_inst [[lindex $p 0] getName] $p }
set count 0
dict for {name list} $by_inst {
  set list [lsort -integer -index 2 [lsort -integer -index 3 $list]]
  for {set i 0} {$i + 1 < [llength $list]} {incr i 2} {
    set net [odb::dbNet_create $block pair_$count]
    [lindex $list $i 1] connect $net
    [lindex $list [expr {$i+1}] 1] connect $net
    incr count
  }
}
puts "pair nets: $count"
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_macro_extension 1
global_route -congestion_iterations 30 -allow_congestion
detailed_route -output_drc $::env(OUT)/drc.rpt -droute_end_iter $::env(ITERS) -verbose 1
write_db $::env(OUT)/edge.odb
