source flow/setup.tcl
read_db $build/global_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock sources
proc clock_source {net} {
  global sources
  set name [$net getName]
  if {[dict exists $sources $name]} {
    return [dict get $sources $name]
  }
  set source {}
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {__(clk)?buf_\d+$} $master]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    } else {
      error "clock net $name is driven by $master [$inst getName]"
    }
  }
  if {$source eq {}} {
    error "clock net $name has no driver"
  }
  dict set sources $name $source
  return $source
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# scan flops by domain
set sources {}
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "[$inst getName] is already stitched"
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $domain]} {
    error "[$inst getName] is clocked from $domain"
  }
  dict lappend domains $domain [list $inst {*}[centre $inst]]
}
dict for {domain flops} $domains {
  puts "$domain flops: [llength $flops]"
}

# synchronizer pairs
# each first stage is followed in its chain by its own second stage, so the first stage's output reaches
# no other flop and no chain ends on it
set second_stage {}
set paired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *stage1_reg $name]} {
    continue
  }
  set stage2 [$block findInst [regsub {stage1_reg$} $name stage2_reg]]
  if {$stage2 eq "NULL" || [[$inst findITerm Q] getNet] ne [[$stage2 findITerm D] getNet]} {
    error "$name has no second stage"
  }
  dict set second_stage $inst $stage2
  lappend paired $inst $stage2
}

# clk regions
# the clk flops are cut by x into 16 strips of equal count
set clk_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
set strips {}
set first 0
for {set k 0} {$k < 16} {incr k} {
  set size [expr {$count / 16 + ($k < $count % 16)}]
  lappend strips [lrange $clk_flops $first [expr {$first + $size - 1}]]
  set first [expr {$first + $size}]
}

# a second stage outside its first stage's strip trades places with the nearest free flop of that strip
proc strip_of {strips inst} {
  set k 0
  foreach strip $strips {
    if {[lsearch -index 0 $strip $inst] >= 0} {
      return $k
    }
    incr k
  }
  return -1
}

dict for {stage1 stage2} $second_stage {
  set home [strip_of $strips $stage1]
  set away [strip_of $strips $stage2]
  if {$home < 0 || $home == $away} {
    continue
  }
  set home_flops [lindex $strips $home]
  set away_flops [lindex $strips $away]
  set away_index [lsearch -index 0 $away_flops $stage2]
  set moved [lindex $away_flops $away_index]
  lassign [lrange $moved 1 2] x y
  set best -1
  set best_distance {}
  set index 0
  foreach flop $home_flops {
    lassign $flop inst flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$inst ni $paired && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lset strips $away [lreplace $away_flops $away_index $away_index [lindex $home_flops $best]]
  lset strips $home [lreplace $home_flops $best $best $moved]
}

# walk order
# a chain runs north to south down the west half of its region in 20 um bands, each band in
# alternate directions, and back north up the east half, so both ends lie under the north pin edge
proc serpentine {flops descending} {
  set band 20.0
  set ys [lsort -real [lmap flop $flops {lindex $flop 2}]]
  set bands {}
  foreach flop $flops {
    set y [lindex $flop 2]
    if {$descending} {
      set index [expr {int(([lindex $ys end] - $y) / $band)}]
    } else {
      set index [expr {int(($y - [lindex $ys 0]) / $band)}]
    }
    dict lappend bands $index $flop
  }
  set order {}
  set reverse 0
  foreach index [lsort -integer [dict keys $bands]] {
    set direction [expr {$reverse ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real $direction -index 1 [dict get $bands $index]]
    set reverse [expr {!$reverse}]
  }
  return $order
}

proc walk {flops} {
  global second_stage
  set glued [dict values $second_stage]
  set free {}
  foreach flop $flops {
    if {[lindex $flop 0] ni $glued} {
      lappend free $flop
    }
  }
  set free [lsort -real -index 1 $free]
  set half [expr {[llength $free] / 2}]
  set loop [concat [serpentine [lrange $free 0 [expr {$half - 1}]] 1] [serpentine [lrange $free $half end] 0]]

  set order {}
  foreach flop $loop {
    lappend order [lindex $flop 0]
    if {[dict exists $second_stage [lindex $flop 0]]} {
      lappend order [dict get $second_stage [lindex $flop 0]]
    }
  }
  return $order
}

# chain ends
# scan_out takes over the last flop's output net, so the last flop must be no synchronizer stage and
# drive no port, and a scan_in port feeds no first stage; the nearest fitting flop moves to each end
proc drives_port {inst} {
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc settle_ends {order} {
  global paired second_stage
  if {[dict exists $second_stage [lindex $order 0]]} {
    foreach inst $order {
      if {$inst ni $paired} {
        break
      }
    }
    set index [lsearch -exact $order $inst]
    set order [linsert [lreplace $order $index $index] 0 $inst]
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {$inst ni $paired && ![drives_port $inst]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "no flop can end the chain"
}

set chains {}
for {set k 0} {$k < 16} {incr k} {
  lappend chains [list $k clk [settle_ends [walk [lindex $strips $k]]]]
}
lappend chains [list 16 pclk [settle_ends [walk [dict get $domains pclk]]]]

# pin moves
# the pin placer put the scan pins before any chain existed, so each pair moves along the north edge
# over its own chain's ends
set die [$block getDieArea]
set north [expr {[$die yMax] / double($dbu)}]
set met2 [[ord::get_db_tech] findLayer met2]
set grid [$block findTrackGrid $met2]
set tracks [lmap track [$grid getGridX] {expr {$track / double($dbu)}}]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set taken {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}

proc free_track {x} {
  global tracks pitch taken
  set index [expr {max(0, min([llength $tracks] - 1, round(($x - [lindex $tracks 0]) / $pitch)))}]
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      set track [lindex $tracks $candidate]
      if {$track eq {}} {
        continue
      }
      set clear 1
      foreach other $taken {
        if {abs($other - $track) < 3 * $pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend taken $track
        return $track
      }
    }
  }
  error "no free north track near $x"
}

proc move_pin {name x} {
  global block dbu north
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set width [expr {[$box getDX] / double($dbu)}]
  set height [expr {[$box getDY] / double($dbu)}]
  place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list [free_track $x] $north] \
    -pin_size [list $width $height] -force_to_die_boundary
}

foreach chain $chains {
  lassign $chain k domain order
  move_pin scan_in\[$k\] [lindex [centre [lindex $order 0]] 0]
  move_pin scan_out\[$k\] [lindex [centre [lindex $order end]] 0]
}

# dead cells
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc remove_if_dead {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [has_loads $net]} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  puts "removed [[$inst getMaster] getName] [$inst getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    if {[has_loads $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_dead [$iterm getInst]
      }
    }
  }
}

# stitching
# chains mix gated and free branches of one clock, whose skew the tree and hold repair cover, so no
# chain needs a lockup latch
# the scan_out nets arrive tied low, so their tie cells go and each last flop's output net joins its port
set report [open $build/reports/scan_chains.txt w]
set total_length 0.0
foreach chain $chains {
  lassign $chain k domain order
  set previous [$block findNet scan_in\[$k\]]
  set previous_xy [centre [lindex $order 0]]
  set wire 0.0
  foreach inst $order {
    set xy [centre $inst]
    set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    set previous_xy $xy
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$q getNet]
  }

  set port_net [[$block findBTerm scan_out\[$k\]] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    remove_if_dead $tie
  }
  foreach iterm [$previous getITerms] {
    $iterm connect $port_net
  }
  odb::dbNet_destroy $previous

  set tail [[lindex $order end] getName]
  if {[string match *stage1_reg $tail]} {
    error "chain $k ends on $tail"
  }
  set total_length [expr {$total_length + $wire}]
  puts [format "chain %2d %-4s %4d flops, %6.0f um between flops" $k $domain [llength $order] $wire]
  puts $report "chain $k domain $domain length [llength $order] scan_in\[$k\] scan_out\[$k\]"
  foreach inst $order {
    puts $report [string map {\\ {}} [$inst getName]]
  }
  puts $report ""
}
close $report
puts [format "scan wire between flops: %.0f um" $total_length]

write_db $build/stitch.odb
write_verilog $build/stitch.v
