source flow/setup.tcl
# a round of repair and routing on a routed database and its extraction. ECO_STAGE names the round's outputs
# ($build/ECO_STAGE.odb and its reports), ECO_FROM the stage whose database and parasitics
# ($build/ECO_FROM.odb, ECO_FROM_slow.spef and ECO_FROM_fast.spef) it starts from, and ECO_KEPT_DIODES the
# name under which the diodes that it finds are kept. the first round starts from the route stage, the second
# from the first round, so that the nets that the first round changed are repaired on their own extraction
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set kept_diodes [expr {[info exists ::env(ECO_KEPT_DIODES)] ? $::env(ECO_KEPT_DIODES) : "ROUTE_ANTENNA_"}]
# the options below are on in both rounds; each can be set to 0 to run a round without it
# ECO_PIN_BUFFERS: a net that still breaks the antenna rule at a macro's input pin gets a buffer beside the
# pin (see the antenna rounds below)
set pin_buffers [expr {[info exists ::env(ECO_PIN_BUFFERS)] ? $::env(ECO_PIN_BUFFERS) : 1}]
# ECO_REGUIDE_UM: a net whose kept guides span more than this many um beyond its pins' box (half-perimeters)
# takes the guides of the round's own global route where they are shorter; 0 keeps every unchanged net's
# guides. ECO_GR_ADJUST, if set: the round's own global-routing layer adjustments on met1 to met4 in place of
# the route stage's
set reguide_um [expr {[info exists ::env(ECO_REGUIDE_UM)] ? $::env(ECO_REGUIDE_UM) : 200}]
# ECO_LOCK_ROUTED: the legalisation of the antenna rounds moves only the cells that those rounds add (diodes
# and pin buffers); every routed cell, the round's own repairs among them, keeps its place
set lock_routed [expr {[info exists ::env(ECO_LOCK_ROUTED)] ? $::env(ECO_LOCK_ROUTED) : 1}]
# ECO_KEEP_ROUTES: the round keeps the wires of every net that it does not change and routes only the nets
# whose pins it changes or whose cells it adds, resizes or moves; without it the round routes the whole
# design again
set keep_routes [expr {[info exists ::env(ECO_KEEP_ROUTES)] ? $::env(ECO_KEEP_ROUTES) : 0}]
if {$keep_routes} {
  set reguide_um 0
}
# ECO_RESUME: set by the makefile when the round stopped in pin access (DRT-1231) and wrote its database as
# $build/ECO_STAGE_resume.odb; the round goes on from there in a new session, with the detailed route and the
# antenna rounds (see route_detail below)
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]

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
# the global router marks guides through GCells over capacity as congested, and the detailed router then
# refuses to start (DRT-0352). the new guides are few, so the marks are taken off, and the detailed router's
# violations are counted below and at sign-off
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
if {$resume} {
  read_db $build/${stage}_resume.odb
  set block [ord::get_db_block]
  source flow/padding.tcl
  source flow/dont_use.tcl
  source flow/routing_layers.tcl
  set placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  puts "eco: $stage resumed from ${stage}_resume.odb in a new session"
} else {
read_db $build/$from.odb

set block [ord::get_db_block]

source flow/parasitics.tcl
# the routed design's extraction with the kit's maximum rules at ss and minimum rules at ff, as sign-off
# extracts; nets that the repair changes are estimated
suppress_message STA 1648
suppress_message STA 1650
read_spef -corner slow $build/${from}_slow.spef
read_spef -corner fast $build/${from}_fast.spef
unsuppress_message STA 1648
unsuppress_message STA 1650
# the route stage's diodes stay with their nets; they are renamed after the extraction is read, since the repair numbers its diodes from
# the count that it finds and stopped (dbInst::getBBox) on a name that was still taken
set diodes_kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
    $inst rename $kept_diodes[incr diodes_kept]
  }
}
puts "eco: $diodes_kept diodes of the route stage kept"

# the route stage's guides
# every net keeps the guides of the global route stage, which its repair window had timed, unless the ECO
# changes its pins; a fresh global route of the whole design left nets that the repair had not seen with
# detours (u_snap din0[10] at 10 ns of slew on its global route, clock guide pass)
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set guides_before [dict create]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set guides_before [$net getName] $guides
  dict set pins_before [$net getName] [net_pins $net]
}
puts "eco: guides of [dict size $guides_before] nets kept"
# every wire and guide comes off before the repair; the round routes the whole design again below, and the
# guides it keeps are the ones just read. with them in place the repair estimates the nets it changes from the
# database's routes: on the first round's database of the clean run of 6ffa629 the second round's setup repair
# stopped with signal 11 in grt::GlobalRouter::addDirtyNet under dbInst::swapMaster (its first resize), and
# after a global route in the same session it stopped with RSZ-0074 on a net (_031351_) whose route from the
# kept guides reached 2 of its 3 pins. without wires and guides the same repair ran to its end; the nets it
# changes are estimated from placement, with the repair's margins. with ECO_KEEP_ROUTES only the guides come
# off, and the wires stay for the routing below
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    if {!$keep_routes && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/padding.tcl
source flow/dont_use.tcl
# delay cells are free for hold, as after the clock tree
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf4s*}
source flow/routing_layers.tcl
if {[info exists ::env(ECO_GR_ADJUST)]} {
  foreach layer {met1 met2 met3 met4} adjustment $::env(ECO_GR_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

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

timing_report ${stage}_timing_before.txt

# estimates for the nets that the repairs change
# every net keeps its extraction until a repair changes it; a changed or new net is then estimated from
# placement. the estimator had no source until estimate_parasitics, so the rebuffer removal and the first
# design repair left the nets that they changed with no parasitics (EST-0027) or with the extraction of one of
# the nets that they joined: after the route stage's 175 rebuffer cells came off, the setup repair started from
# -0.515 ns (77 endpoints), and with the source set here (a trial on the same database) from -0.538 ns on 155
# endpoints, TNS -14.6 ns, where the extraction had read -0.753 ns (clean run of 6ffa629). that round's repair
# had ended at +0.002 ns and its extraction read -0.075 ns
# repair_timing takes a design whose every net has wires as routed (design_is_routed) and then times the nets
# that it changes on the global router's routes (est::set_parasitics_src detailed_routing). on the first ECO
# round's database of the clean run of 6ffa629, where the design repair before had added no net, the setup
# repair so stopped with signal 11 in grt::GlobalRouter::addDirtyNet with the router not started, and with
# RSZ-0074 on a net (_031351_) whose global route reached 2 of its 3 pins with the router started, guides or
# none. with ECO_KEEP_ROUTES the check answers no for the repairs, so that the nets they change are timed
# on placement estimates, as in a round that adds a net, and every other net on the extraction
est::set_parasitics_src placement
if {$keep_routes} {
  rename design_is_routed eco_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
}

# rebuffer chains
# the placement's setup repair strings single-fanout buf_1 chains of its own (rebuffer*): 151 cells driven by
# another at the route stage; one chain of 32 put 5.4 ns on the worst path, u_fit_engine.p3[11]_reg
# (-0.511 ns on the route's extraction), where the repair below could not take them off. every rebuffer cell
# that a rebuffer drives or whose single load is a rebuffer is removed ahead of the repair, which buffers
# again where it needs to; the nets they join are estimated from placement until they are routed again
source flow/rebuffer_chains.tcl
set chained [rebuffer_chains]
puts "eco: [llength $chained] rebuffer cells in chains removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
}

# repair on the extracted parasitics
# with margins, since the changed nets are timed on estimates until they are routed and extracted again
repair_design -slew_margin 10 -cap_margin 10
# long routed wires
# the design repair sizes a driver against its extracted wire, but buffers only where its own estimate of the
# wire sees a miss, and it estimates a routed net from a steiner tree between its pins. a net routed round a
# macro so kept its slew miss: net20931, from wire20932 (buf_16) to u_snap din0[24], about 800 um round the
# SRAM's east side with 22 diodes, 0.91 ns at the pin on the first round's extraction and at sign-off (clean
# run of 6ffa629), after the design repair as before it; splitting every net over 300 um instead added 677
# buffers on 609 nets and took setup to -0.989 ns on estimates. so each input pin on a routed net that still
# misses its slew limit gets a buffer on the net's kept guides at the point nearest the middle between its
# driver and the pin; the buffer takes the loads that lie nearer the pin than the driver
proc slew_misses {} {
  set pins {}
  with_output_to_variable report {report_check_types -max_slew -violators}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc buffer_long_wires {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach pin_name [slew_misses] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq ""} {
      puts "eco: slew miss at $pin_name, a pin not found"
      continue
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || ![dict exists $::guides_before [$net getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found px py
    set mx [expr {($dx + $px) / 2}]
    set my [expr {($dy + $py) / 2}]
    # the nearest point of the net's guides to the middle
    set best ""
    foreach guide [dict get $::guides_before [$net getName]] {
      lassign $guide layer via x1 y1 x2 y2
      set cx [expr {min(max($mx, $x1), $x2)}]
      set cy [expr {min(max($my, $y1), $y2)}]
      set distance [expr {abs($cx - $mx) + abs($cy - $my)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best distance bx by
    set loads {}
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} {
        continue
      }
      lassign [$other getAvgXY] found ox oy
      if {abs($ox - $px) + abs($oy - $py) < abs($ox - $dx) + abs($oy - $dy)} {
        lappend loads [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]]
      }
    }
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
      -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] -buffer_name LONG_WIRE_BUFFER_ \
      -net_name long_wire_net_]
    puts "eco: $pin_name at the end of a long wire ([$net getName]) buffered by [get_full_name $buffer] at\
      [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}], [llength $loads] loads"
    incr buffered
  }
  return $buffered
}
puts "eco: [buffer_long_wires] long wires buffered"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.05
# hold on the scan paths under the shift mode's constraints, as after the clock tree
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC)
repair_timing -hold -hold_margin 0.05
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
if {$keep_routes} {
  rename design_is_routed {}
  rename eco_design_is_routed design_is_routed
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
# nets of new, resized or moved cells, and new nets, get guides from a global route of the whole design, so
# that they find room among the others; every other net gets its guides from the route stage back. then every
# wire is taken off and the design is routed again as in the route stage.
# an incremental route of the changed nets alone stalled: it left 390 shorts that 20 passes did not reduce (pin
# access pass), and 418 to 431 over four attempts that each took the wires off every net in a violation (RTL
# proof pass), where the incremental global route had put changed nets' guides into a channel that the routed
# wires fill (met3 along the north edge above u_snap). with the clock wires kept, the detailed router stopped in
# pin access (DRT-1231) on 62, 16, 3, 45 and 7 pins beside them in five attempts that each took the wires off
# the clock nets round the last ones (clock guide pass).
# with ECO_KEEP_ROUTES only the changed nets lose their wires, and the global route gives guides to them alone
# (it leaves a net with wires as it is); every other net keeps its wires and its guides. from the first round's
# database of the clean run of 6ffa629, 67 changed nets so routed with no violation in six passes; from the
# route stage's database, 269 changed nets stopped in pin access (DRT-1231) twice at flops beside resized
# cells and then stayed at 873 violations for 64 passes, so the first round routes the whole design
set changed [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    dict set changed [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match DECAP_* $name] || ([dict exists $placed_before $name] &&
      [dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
# nets that the stage before left in a detailed-route violation take the round's own guides as well: their
# kept guides can be what holds them there. in the route stage of 0475e9b the root clock net kept the guides of
# the clock route without overflow passes, which cross the SRAM u_fit_engine.u_buf0 on met4 where the macro
# obstructs it, and it stayed in a met2 short with the macro through the last 21 of 54 passes
set violating 0
foreach report [list $build/reports/${from}_drc.rpt $build/reports/${from}_antenna_drc.rpt] {
  if {![file exists $report]} {
    continue
  }
  set channel [open $report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed $name]} {
      dict set changed $name 1
      incr violating
    }
  }
  close $channel
}
puts "eco: $violating nets left in violations by the $from stage take new guides"
# every wire and guide has been off since before the repair, so this global route routes every net afresh (a
# global route over routed nets leaves their guides as they are). with ECO_KEEP_ROUTES only the changed nets
# lose their wires here
if {$keep_routes} {
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/congestion_$stage.rpt
set guided_changed 0
set guided_others 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]]} {
    if {[dict exists $changed [$net getName]]} {
      incr guided_changed
    } else {
      incr guided_others
    }
  }
}
puts "eco: after the global route $guided_changed changed nets and $guided_others others hold guides"
# detours: the route stage's global route gives some nets guides far longer than their pins need (217
# nets over 200 um, u_fit_engine.na_sum[13] 1,145 um of guide box for 133 um of pins, at 363 fF from an
# sdfxtp_4 at sign-off, clock guide pass's second ECO). global routes of that database with every wire and
# guide taken off cut the 217 nets' excess from 95,498 um to 50,814 um with the route stage's adjustments and
# to 27,512 um with 0.30, 0.10, 0 and 0
proc box_span {boxes} {
  if {![llength $boxes]} {
    return 0
  }
  set x1 [lindex $boxes 0 0]; set y1 [lindex $boxes 0 1]; set x2 [lindex $boxes 0 2]; set y2 [lindex $boxes 0 3]
  foreach box $boxes {
    lassign $box a b c d
    set x1 [expr {min($x1, $a)}]; set y1 [expr {min($y1, $b)}]; set x2 [expr {max($x2, $c)}]; set y2 [expr {max($y2, $d)}]
  }
  return [expr {$x2 - $x1 + $y2 - $y1}]
}
proc pin_span {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend boxes [list $x $y $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [box_span $boxes]
}
set reguided 0
if {$reguide_um > 0} {
  set limit [expr {$reguide_um * [$block getDbUnitsPerMicron]}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || ![dict exists $guides_before [$net getName]]} {
      continue
    }
    set kept [box_span [lmap guide [dict get $guides_before [$net getName]] {lrange $guide 2 5}]]
    set pins [pin_span $net]
    if {$kept - $pins <= $limit} {
      continue
    }
    set fresh [box_span [lmap guide [$net getGuides] {set box [$guide getBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
    if {$fresh > 0 && $fresh < $kept} {
      dict set changed [$net getName] 1
      incr reguided
    }
  }
}
puts "eco: $reguided nets whose kept guides detour take the round's own"
# the incremental global routes of the antenna rounds below route a few nets into the routed design, and take
# the route stage's layer adjustments whatever the round's own global route used: with 0.30, 0.10, 0 and 0 left
# in place, the route after the first antenna round's diodes stalled on 13 nets over four attempts (second ECO
# round, attempt B), where the same step with the route stage's adjustments had converged (attempt A)
source flow/routing_layers.tcl
set restored 0
set tech [ord::get_db_tech]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net clearGuides
  foreach guide [dict get $guides_before [$net getName]] {
    lassign $guide layer via_layer x1 y1 x2 y2 to_term jumper
    set box [odb::new_Rect $x1 $y1 $x2 $y2]
    set new [odb::dbGuide_create $net [$tech findLayer $layer] [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}] $box 0]
    odb::delete_Rect $box
    $new setIsConnectedToTerm $to_term
    $new setIsJumper $jumper
  }
  incr restored
}
puts "eco: [dict size $changed] changed nets take new guides, $restored nets the route stage's"

clear_congested_guides
set routed_kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    if {$keep_routes} {
      incr routed_kept
    } else {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $routed_kept nets keep their wires"
write_db $build/${stage}_pre_route.odb
}

# detailed route with retries
# where a pin has no access point (DRT-1231) the router stops, so the nets of its cell and the clock nets round
# it lose their wires and the router starts again, a few times at most
proc route_once {report end_iter} {
  set options [list -output_drc $::build/reports/$report -output_maze $::build/reports/${::stage}_maze.log -verbose 1]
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
proc drc_boxes {file} {
  set boxes {}
  set channel [open $file]
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]] {
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  close $channel
  if {![llength $boxes]} {
    error "eco: no violation box read from $file"
  }
  return $boxes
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
      # the nets of every cell within 3 um of a violation lose their wires too: with only the violating nets
      # taken off, the route after the first antenna round's diodes left the same 13 nets in three attempts
      # (second ECO round, attempt B)
      set around 0
      foreach box [drc_boxes $::build/reports/$report] {
        lassign $box bx1 by1 bx2 by2
        set x1 [expr {round($bx1 * [$block getDbUnitsPerMicron]) - $reach}]
        set y1 [expr {round($by1 * [$block getDbUnitsPerMicron]) - $reach}]
        set x2 [expr {round($bx2 * [$block getDbUnitsPerMicron]) + $reach}]
        set y2 [expr {round($by2 * [$block getDbUnitsPerMicron]) + $reach}]
        foreach other [$block getInsts] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x1 || [$other_box xMin] > $x2 || [$other_box yMax] < $y1 || [$other_box yMin] > $y2} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
              odb::dbWire_destroy [$net getWire]
              incr around
            }
          }
        }
      }
      puts "eco: $stage left violations on [llength $left] nets, routed again without their wires and those of $around nets beside them"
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
    # the router keeps state from the stopped run: in the same session the next detailed route of the second
    # round (flow of 101a576, clean run's folder) stopped at 185 violations for 62 passes, twice, where a new
    # session routed the same database with no violation in six passes. so the round writes its database and
    # ends with code 3, and the makefile starts it again from there (ECO_RESUME)
    write_db $::build/${::stage}_resume.odb
    puts "eco: ${::stage} written to ${::stage}_resume.odb, to go on in a new session"
    exit 3
  }
}
route_detail ${stage}_route ${stage}_drc.rpt

write_db $build/${stage}_routed.odb
if {$lock_routed} {
  set placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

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
# a macro's input pin at the end of a long wire can break the rule with diodes beside it (u_snap din0[9]
# at 12,978 against 5,047 and addr0[8] at 7,610 against 4,513 after three rounds, clock guide pass): the
# SRAM's gate area is 0.06 um2. with ECO_PIN_BUFFERS, each such pin gets a buf_8 (0.7425 um2 of gate) just
# outside the macro's halo in front of the pin, so that the long wire ends at the buffer and only a short one
# reaches the pin; the two nets get guides from an incremental global route
proc macro_input_pins {net_names} {
  set count 0
  foreach net_name $net_names {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        incr count
      }
    }
  }
  return $count
}
proc buffer_macro_pins {net_names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {8 * $dbu}]
  set touched {}
  global_route -start_incremental
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "eco: no place for the pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set box [$inst getBBox]
      set distances [dict create south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
      switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
        south {set y [expr {[$box yMin] - $offset}]}
        north {set y [expr {[$box yMax] + $offset}]}
        west {set x [expr {[$box xMin] - $offset}]}
        east {set x [expr {[$box xMax] + $offset}]}
      }
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 \
        -load_pins [list [sta::find_pin $pin_name]] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ANTENNA_PIN_BUFFER_ -net_name antenna_pin_net_]]
      puts "eco: $pin_name buffered by [$buffer getName]"
      foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm getNet] ne "NULL" && ![[$buffer_iterm getNet] isSpecial]} {
          lappend touched [$buffer_iterm getNet]
        }
      }
    }
  }
  if {[llength $touched]} {
    legalise_new
    foreach net $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  # the incremental route writes a congestion report into the working directory under a name of its own,
  # whatever -congestion_report_file says (second ECO round), so it runs from the reports folder
  set here [pwd]
  set report [file normalize $::build/reports/${::stage}_pin_buffer_congestion.rpt]
  cd [file dirname $report]
  try {
    global_route -end_incremental -congestion_report_file $report
  } finally {
    cd $here
  }
  clear_congested_guides
  return [llength $touched]
}
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $build/reports/${stage}_antenna_$round.rpt]} {
    break
  }
  set buffered 0
  if {$pin_buffers} {
    set nets [antenna_nets $build/reports/${stage}_antenna_$round.rpt]
    # after the first round's antenna repair and routes, insert_buffer in the same session stopped with
    # EST-0104 (inconsistent parasitics state) on an SRAM's addr0[2] (first ECO round of the run of 631e5d0), so
    # only the first round buffers macro pins; a pin left for a later round gets diodes here, and the next ECO
    # round's first antenna round buffers it if it still breaks the rule
    if {$round == 1} {
      set buffered [buffer_macro_pins $nets]
    } elseif {[macro_input_pins $nets] > 0} {
      puts "eco: antenna round $round leaves [macro_input_pins $nets] macro pins unbuffered"
    }
  }
  set with_diodes 0
  set diodes 0
  foreach net_name [antenna_nets $build/reports/${stage}_antenna_$round.rpt] {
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
  if {$with_diodes || $buffered} {
    route_detail ${stage}_antenna_reroute_$round ${stage}_antenna_drc.rpt 20
    if {![check_antennas -report_file $build/reports/${stage}_antenna_${round}b.rpt]} {
      break
    }
  }
  remove_decap
  if {[repair_antennas -iterations 1 -ratio_margin 20]} {
    legalise_new
    route_detail ${stage}_antenna_route_$round ${stage}_antenna_drc.rpt 20
  } else {
    insert_decap
  }
}
check_antennas -report_file $build/reports/${stage}_antenna.rpt

write_db $build/$stage.odb
