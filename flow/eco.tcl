source flow/setup.tcl
read_db $build/route.odb

# diodes of the rerouted nets
# the route stage's diodes were placed for wires that are gone, and the repair only adds diodes to a net that
# has some (GRT-0243), which had put 20 on one net, one of them out of its wires' reach. they are taken off
# ahead of the repair, which places them again, and the routed extraction then reads their pins as unknown
# the clock nets keep theirs under new names, since the repair numbers its diodes from the count that it finds
# and stopped (dbInst::getBBox) on a name that was still taken
set diodes_removed 0
set diodes_kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
    continue
  }
  set net [[$inst findITerm DIODE] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    odb::dbInst_destroy $inst
    incr diodes_removed
  } else {
    $inst rename CLOCK_ANTENNA_[incr diodes_kept]
  }
}
puts "eco: $diodes_removed diodes of rerouted nets taken off, $diodes_kept on clock nets kept"

source flow/parasitics.tcl
# the routed design's own extraction stands at both corners; nets that the repair changes are estimated
suppress_message STA 1648
suppress_message STA 1650
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
unsuppress_message STA 1648
unsuppress_message STA 1650
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/padding.tcl
source flow/dont_use.tcl
# delay cells are free for hold, as after the clock tree
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf4s*}
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_macro_extension 1

set block [ord::get_db_block]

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

# the routed state: each cell's master and place
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

timing_report eco_timing_before.txt

# repair on the extracted parasitics
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.05
# hold on the scan paths under the shift mode's constraints, as after the clock tree
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC)
repair_timing -hold -hold_margin 0.05
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)

# legalise only new and resized cells: the others are locked over the legaliser, and decap comes out around it
source flow/decap.tcl
proc legalise_new {} {
  remove_decap
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::placed_before $name] && [lindex [dict get $::placed_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  insert_decap
}
legalise_new
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]] && ![string match DECAP_* [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added"

# routing again
# an incremental route of the changed nets left 390 shorts that 20 passes did not reduce, where legalised cells
# had come to lie under other nets' wires, so every signal wire is taken off and the design is routed again as
# in the route stage. the clock nets keep their wires: routed again with the rest, three trunk nets took
# detours of up to 3.5 mm, and clk skew at ss went from 0.525 to 1.900 ns
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# clock nets of new, resized or moved cells
set clock_nets_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] &&
      [dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr clock_nets_changed
    }
  }
}
puts "eco: $clock_nets_changed clock nets of changed cells to be routed again"


# the detailed router refuses congested guides (DRT-0352). with the clock wires kept, 30 passes had left six
# GCells one track over, so the global router gets more passes, and if some overflow is still left the clock
# nets are routed again with the rest
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt
set overflows 0
if {[file exists $build/reports/congestion_eco.rpt]} {
  set channel [open $build/reports/congestion_eco.rpt]
  set overflows [regexp -all {violation type} [read $channel]]
  close $channel
}
if {$overflows} {
  puts "eco: $overflows GCells over capacity, clock nets routed again with the rest"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/congestion_eco_all.rpt
}
estimate_parasitics -global_routing
timing_report eco_timing.txt
# the antenna repair legalises its diodes itself, so decap comes out ahead of it
remove_decap
repair_antennas -iterations 5 -ratio_margin 50
legalise_new

# detailed route with retries
# a kept clock wire can leave a pin beside it without an access point (DRT-1231). the router then stops, so
# the clock nets of the cells round that pin lose their wires too and the router starts again, a few times
# at most
proc route_once {report end_iter} {
  set options [list -output_drc $::build/reports/$report -output_maze $::build/reports/eco_maze.log -verbose 1]
  if {$end_iter ne ""} {
    lappend options -droute_end_iter $end_iter
  }
  detailed_route {*}$options
}
proc route_detail {name report {end_iter ""}} {
  set block [ord::get_db_block]
  set reach [expr {3 * [$block getDbUnitsPerMicron]}]
  for {set attempt 1} {1} {incr attempt} {
    set log $::build/logs/${name}_$attempt.log
    if {![catch {tee -file $log [list route_once $report $end_iter]} message]} {
      return
    }
    set channel [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $pins] || $attempt >= 6} {
      error "eco: detailed route failed on attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set name_inst [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name_inst]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name_inst]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for $pin"
      }
      set box [$inst getBBox]
      set x1 [expr {[$box xMin] - $reach}]
      set y1 [expr {[$box yMin] - $reach}]
      set x2 [expr {[$box xMax] + $reach}]
      set y2 [expr {[$box yMax] + $reach}]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x1 || [$other_box xMin] > $x2 || [$other_box yMax] < $y1 || [$other_box yMin] > $y2} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
          }
          if {$other eq $inst || [$net getSigType] eq "CLOCK"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco: pin access failed at $pin, [$net getName] to be routed again"
          }
        }
      }
    }
  }
}
route_detail eco_route eco_drc.rpt

# antennas that the routed wires still break get diodes and an incremental route
# the round stops after 24 passes, since an incremental round after full routing (converged-route pass) fell
# from 1,188 violations to about 260 in four passes and then stayed level for 60 more
if {[check_antennas -report_file $build/reports/eco_antenna_first.rpt]} {
  remove_decap
  if {[repair_antennas -iterations 1]} {
    legalise_new
    route_detail eco_antenna_route eco_antenna_drc.rpt 24
  } else {
    insert_decap
  }
}
check_antennas -report_file $build/reports/eco_antenna.rpt

write_db $build/eco.odb
