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
# the routed design's extraction with the kit's maximum rules at ss and minimum rules at ff, as sign-off
# extracts; nets that the repair changes are estimated
suppress_message STA 1648
suppress_message STA 1650
read_spef -corner slow $build/route_slow.spef
read_spef -corner fast $build/route_fast.spef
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
# with margins, since the changed nets are timed on estimates until they are routed and extracted again
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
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
# an incremental route of the changed nets stalls: it left 390 shorts that 20 passes did not reduce (pin access
# pass), and 418 to 431 over four attempts that each took the wires off every net in a violation (RTL proof
# pass), where the incremental global route, which does not see the routed wires, had put changed nets'
# guides into a channel that they fill (met3 along the north edge above u_snap). so every signal wire is taken
# off and the design is routed again as in the route stage. the clock nets keep their wires: routed again with the rest, three trunk nets took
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


# global routing leaves a few GCells over capacity in the densest region (x 310-460, y 227-338 um): with the
# clock wires kept, 66 after 30 passes and 3 after 100 (RTL proof pass); routing the clock nets again too
# left 57. the global router marks the guides through them as congested, and the detailed router then
# refuses to start (DRT-0352), so the marks are taken off and the detailed router, whose violations are
# counted below and at sign-off, settles those GCells
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt
set overflows 0
if {[file exists $build/reports/congestion_eco.rpt]} {
  set channel [open $build/reports/congestion_eco.rpt]
  set overflows [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "eco: $overflows GCells over capacity after global routing"
proc clear_congested_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set new [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $new setIsConnectedToTerm [$guide isConnectedToTerm]
        $new setIsJumper [$guide isJumper]
        odb::dbGuide_destroy $guide
        incr cleared
      }
    }
  }
  puts "eco: $cleared guides marked congested taken as they stand"
}
estimate_parasitics -global_routing
timing_report eco_timing.txt
# the antenna repair legalises its diodes itself, so decap comes out ahead of it
remove_decap
repair_antennas -iterations 5 -ratio_margin 50
legalise_new
clear_congested_guides
write_db $build/eco_pre_route.odb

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
proc drc_nets {file} {
  set nets [dict create]
  set channel [open $file]
  foreach {match net} [regexp -all -inline {net:(\S+)} [read $channel]] {
    dict set nets $net 1
  }
  close $channel
  return [dict keys $nets]
}
# a router that ends with violations left gets their nets again without wires, up to three more times
proc route_detail {stage report {end_iter ""}} {
  set block [ord::get_db_block]
  set reach [expr {3 * [$block getDbUnitsPerMicron]}]
  for {set attempt 1} {1} {incr attempt} {
    set log $::build/logs/${stage}_$attempt.log
    if {![catch {tee -file $log [list route_once $report $end_iter]} message]} {
      set left [drc_nets $::build/reports/$report]
      if {![llength $left]} {
        puts "eco: $stage routed with no violation on attempt $attempt"
        return
      }
      if {$attempt >= 4} {
        puts "eco: $stage left violations on [llength $left] nets after attempt $attempt"
        return
      }
      foreach net_name $left {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "eco: $stage left violations on [llength $left] nets, routed again without their wires"
      continue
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

write_db $build/eco_routed.odb

# antennas that the routed wires still break
# the repair adds diodes only to a net that has none (GRT-0243), so a net that still breaks the rule with
# diodes loses them and its wires and is routed again first; the nets left then get diodes and an
# incremental route, three rounds at most. each route stops after 20 passes, since an incremental round after
# full routing (converged-route pass) fell from 1,188 violations to about 260 in four passes and then stayed
# level for 60 more
proc antenna_nets {file} {
  set nets {}
  set channel [open $file]
  foreach {line net} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
    lappend nets $net
  }
  close $channel
  return $nets
}
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $build/reports/eco_antenna_$round.rpt]} {
    break
  }
  set with_diodes 0
  set diodes 0
  foreach net_name [antenna_nets $build/reports/eco_antenna_$round.rpt] {
    set net [$block findNet $net_name]
    set found 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        odb::dbInst_destroy [$iterm getInst]
        incr found
      }
    }
    if {$found} {
      incr with_diodes
      incr diodes $found
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: antenna round $round, $with_diodes nets with diodes lose $diodes diodes and their wires"
  if {$with_diodes} {
    route_detail eco_antenna_reroute_$round eco_antenna_drc.rpt 20
    if {![check_antennas -report_file $build/reports/eco_antenna_${round}b.rpt]} {
      break
    }
  }
  remove_decap
  if {[repair_antennas -iterations 1 -ratio_margin 20]} {
    legalise_new
    route_detail eco_antenna_route_$round eco_antenna_drc.rpt 20
  } else {
    insert_decap
  }
}
check_antennas -report_file $build/reports/eco_antenna.rpt

write_db $build/eco.odb
