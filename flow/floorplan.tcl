source flow/setup.tcl
read_db $build/scan.odb
source flow/parasitics.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# areas after scan replacement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# the die is the specification's 3472.08 x 1736.04 um, first sized for cells and macros at 46% of the core;
# the core is inset by the margin on every side
set margin 10.88
set die_width 3472.08
set die_height 1736.04
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_east - $core_west}] [expr {$core_north - $core_south}]]
puts [format "area: cells %.0f um2, macros %.0f um2, utilization %.2f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92

# reserved met4 tracks
# every fourth met4 track from the first belongs to the chip
set met4 [$tech findLayer met4]
set track_width [expr {[$met4 getWidth] / double($dbu)}]
set track_spacing [expr {[$met4 getSpacing] / double($dbu)}]
set reserved_pitch [expr {4 * 0.92}]
set reserved {}
for {set x 0.46} {$x < $die_width} {set x [expr {$x + $reserved_pitch}]} {
  lappend reserved $x
}

# macro pins on met4 that carry a signal, as x spans from the macro's origin; unread outputs are left out
proc used_met4_pins {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "met4"} {
          lappend pins [list [[$iterm getMTerm] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
      }
    }
  }
  return $pins
}

# pins on or within spacing of a reserved track
proc reserved_hits {pins x} {
  upvar reserved reserved track_width track_width track_spacing track_spacing reserved_pitch reserved_pitch
  set reach [expr {$track_width / 2 + $track_spacing - 0.001}]
  set hits {}
  foreach pin $pins {
    lassign $pin name west east
    set west [expr {$west + $x}]
    set east [expr {$east + $x}]
    set index [expr {int(floor(($west - 0.46 - $reach) / $reserved_pitch))}]
    foreach track [list [expr {0.46 + $index * $reserved_pitch}] [expr {0.46 + ($index + 1) * $reserved_pitch}] \
                        [expr {0.46 + ($index + 2) * $reserved_pitch}]] {
      if {$west < $track + $reach && $east > $track - $reach} {
        lappend hits $name
        break
      }
    }
  }
  return $hits
}

# macro rows
# both rows end 120 um inside the east core edge and run west with 60 um gaps, 120 um between the block
# buffers for the clock; the north row is mirrored so that every read port faces the logic band
set rows {
  north MX {u_soft0 60 u_buf1 120 u_buf0 60 u_snap}
  south R0 {u_soft1 60 u_res2 60 u_res1 60 u_res0}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(?:^|[./])(u_\w+)\.u_macro$} [$inst getName] -> wrapper]} {
    dict set macros $wrapper $inst
  }
}
set row_height 2.72
set report [open $build/reports/macros.txt w]
foreach {row orientation order} $rows {
  set east [expr {$core_east - 120.0}]
  foreach {wrapper gap} [concat $order 0] {
    set inst [dict get $macros $wrapper]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set nominal [expr {$east - $width}]
    if {$row eq "north"} {
      set y [expr {$core_south + $row_height * floor(($core_north - 60.0 - $height - $core_south) / $row_height)}]
    } else {
      set y [expr {$core_south + $row_height * ceil(60.0 / $row_height)}]
    }

    # x within one reserved pitch of the nominal place, with the fewest used met4 pins near a reserved track
    set pins [used_met4_pins $inst]
    set best {}
    for {set step 0} {$step < 736} {incr step} {
      set x [expr {round(($nominal - $reserved_pitch / 2 + $step * 0.005) * 200) / 200.0}]
      set count [llength [reserved_hits $pins $x]]
      if {$best eq {} || $count < [lindex $best 1] ||
          ($count == [lindex $best 1] && abs($x - $nominal) < abs([lindex $best 0] - $nominal))} {
        set best [list $x $count]
      }
    }
    lassign $best x count
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts $report [format "%s %s %s %.3f %.3f %d of %d: %s" $wrapper [$master getName] $orientation $x $y \
      $count [llength $pins] [join [reserved_hits $pins $x]]]
    set east [expr {$x - $gap}]
  }
}
close $report
puts [exec cat $build/reports/macros.txt]

# rows and taps
# rows stop 5.44 um short of each macro so that its edge pins keep a free lane
cut_rows -halo_width_x 5.44 -halo_width_y 5.44
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# power grid
# the grid goes in ahead of the reserved track blockage, which pdngen would take as a keep-out for every strap;
# met1 rails and met4 straps midway between reserved tracks; the straps are the block's supply pins
# pdngen takes the offset to the strap's centre line
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND
define_pdn_grid -name core -starts_with POWER -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
set strap_pitch [expr {8 * $reserved_pitch}]
set first_strap [expr {0.46 + $reserved_pitch * ceil(($core_west + 2.0 - 0.46) / $reserved_pitch) + $reserved_pitch / 2}]
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - 1.6}] \
  -offset [expr {$first_strap - $core_west}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
pdngen
source flow/strap_ends.tcl

# sram ring joints
# the rings are sealed to the grid from above in the kit's LEF, and met5 is the chip's, so each horizontal
# met3 segment of a ring leaves both side edges on met3, through corridors opened in the run-time LEF,
# and drops onto the nearest strap of its net through rows of via3
set met3 [$tech findLayer met3]
set via3 [$tech findLayer via3]
set params [odb::dbViaParams]
$params setBottomLayer $met3
$params setCutLayer $via3
$params setTopLayer $met4
$params setXCutSize 200
$params setYCutSize 200
$params setXCutSpacing 200
$params setYCutSpacing 200
$params setXBottomEnclosure 90
$params setYBottomEnclosure 60
$params setXTopEnclosure 65
$params setYTopEnclosure 65
$params setNumCutRows 1
$params setNumCutCols 4
set joint_via [odb::dbVia_create $block sram_ring_via3]
$joint_via setViaGenerateRule [$tech findViaGenerateRule M3M4_PR]
$joint_via setViaParams $params
set joint_cuts {}
foreach box [$joint_via getBoxes] {
  if {[$box getTechLayer] eq $via3} {
    lappend joint_cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# straps and rail via cuts
set straps {}
set rail_cuts {}
set via_cuts {}
foreach net_name {VPWR VGND} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $met4} {
          dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set via_name [$via getName]
      if {![dict exists $via_cuts $via_name]} {
        set cuts {}
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $via3} {
            lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
        dict set via_cuts $via_name $cuts
      }
      lassign [$box getViaXY] x y
      foreach cut [dict get $via_cuts $via_name] {
        lassign $cut x1 y1 x2 y2
        dict lappend rail_cuts [list $net_name $x] [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
}

set joints 0
set joint_rows 0
set joint_shapes {}
foreach inst [dict values $macros] {
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer ring
      if {$layer ne $met3 || [$ring dx] < [$ring dy]} {
        continue
      }
      foreach side {west east} {
        set best {}
        foreach strap [dict get $straps [$net getName]] {
          lassign $strap x1 y1 x2 y2
          if {$y1 > [$ring yMin] || $y2 < [$ring yMax]} {
            continue
          }
          if {$side eq "west" && $x2 < [$outline xMin] && [$outline xMin] - $x2 < 40 * $dbu &&
              ($best eq {} || $x2 > [lindex $best 2])} {
            set best $strap
          }
          if {$side eq "east" && $x1 > [$outline xMax] && $x1 - [$outline xMax] < 40 * $dbu &&
              ($best eq {} || $x1 < [lindex $best 0])} {
            set best $strap
          }
        }
        if {$best eq {}} {
          error "no [$net getName] strap beside [$inst getName] to the $side"
        }
        lassign $best x1 y1 x2 y2
        if {$side eq "west"} {
          set joint [odb::dbSBox_create $swire $met3 $x1 [$ring yMin] [expr {[$ring xMin] + $dbu}] [$ring yMax] STRIPE]
        } else {
          set joint [odb::dbSBox_create $swire $met3 [expr {[$ring xMax] - $dbu}] [$ring yMin] $x2 [$ring yMax] STRIPE]
        }
        lappend joint_shapes [list [$net getName] [$joint xMin] [$joint yMin] [$joint xMax] [$joint yMax]]

        # via3 rows on the strap
        # a rail that crosses the strap beside the ring already has a row of via3 there, at any height against
        # the ring. the joint rows are put on that row's 0.4 um pitch, so each joint cut either falls on a rail
        # cut, which is kept, or clears it by the 0.2 um spacing
        set x [expr {($x1 + $x2) / 2}]
        set nearby {}
        dict for {key cuts} $rail_cuts {
          lassign $key net_name via_x
          if {$net_name ne [$net getName] || $via_x < $x1 - 1000 || $via_x > $x2 + 1000} {
            continue
          }
          foreach cut $cuts {
            lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
            if {$cut_x2 > $x1 && $cut_x1 < $x2 && $cut_y2 > [$ring yMin] - 600 && $cut_y1 < [$ring yMax] + 600} {
              lappend nearby $cut
            }
          }
        }
        set ring_y [expr {([$ring yMin] + [$ring yMax]) / 2}]
        set anchor [expr {$ring_y + 200}]
        set distance {}
        foreach cut $nearby {
          set cut_y [expr {([lindex $cut 1] + [lindex $cut 3]) / 2}]
          if {$distance eq {} || abs($cut_y - $ring_y) < $distance} {
            set distance [expr {abs($cut_y - $ring_y)}]
            set anchor $cut_y
          }
        }
        set lowest [expr {[$ring yMin] + 160}]
        set highest [expr {[$ring yMax] - 160}]
        set y [expr {$anchor - 400 * (($anchor - $lowest) / 400)}]
        set rows 0
        for {} {$y <= $highest} {incr y 400} {
          set taken 0
          foreach cut $nearby {
            lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
            foreach joint_cut $joint_cuts {
              lassign $joint_cut west south east north
              set west [expr {$x + $west}]
              set south [expr {$y + $south}]
              set east [expr {$x + $east}]
              set north [expr {$y + $north}]
              if {$cut eq [list $west $south $east $north]} {
                set taken 1
              } elseif {hypot(max(0, $cut_x1 - $east, $west - $cut_x2), max(0, $cut_y1 - $north, $south - $cut_y2)) < 200} {
                error "joint of [$inst getName] [$net getName] at ($x $y) within via3 spacing of a rail cut at ($cut)"
              }
            }
          }
          if {!$taken} {
            odb::dbSBox_create $swire $joint_via $x $y STRIPE
            incr rows
          }
        }
        if {$rows < 2} {
          error "only $rows via3 rows for [$inst getName] [$net getName] to the $side"
        }
        incr joints
        incr joint_rows $rows
      }
    }
  }
}
puts "sram ring joints: $joints, via3 rows: $joint_rows"

# rail via stacks under the joints
# a joint can cross a strap of the other supply, where pdngen has stacked vias from a rail up to the strap
# with a met3 pad that the joint would short. those stacks go, and the rail keeps its vias at the other straps
set met3_spacing 300
set stacks_removed 0
set crossings {}
foreach joint $joint_shapes {
  lassign $joint net_name x1 y1 x2 y2
  set other [expr {$net_name eq "VPWR" ? "VGND" : "VPWR"}]
  foreach wire [[$block findNet $other] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni {met2 met3}} {
        continue
      }
      if {[$box xMax] + $met3_spacing > $x1 && [$box xMin] - $met3_spacing < $x2 &&
          [$box yMax] + $met3_spacing > $y1 && [$box yMin] - $met3_spacing < $y2} {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getName] eq "sram_ring_via3" ||
            [lsearch -exact $joint_shapes [list $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0} {
          error "$net_name sram ring joint at ($x1 $y1 $x2 $y2) within met3 spacing of a $other joint"
        }
        odb::dbSBox_destroy $box
        incr stacks_removed
        dict set crossings "$net_name joint at ([expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}])" 1
      }
    }
  }
}
foreach crossing [dict keys $crossings] {
  puts "rail via stack removed under the $crossing"
}
puts "rail via shapes removed under sram ring joints: $stacks_removed"


# reserved track blockage
# each reserved track is blocked over the whole die height, except at a macro pin that lies on it or within
# spacing. such a pin is reached by a via3 inside its own shape, whose met4 pad can sit as close as 0.18 um to
# the macro edge, so the opening runs 0.4 um past the pin's ends: one spacing from that pad, and too short for a
# wire out of the pin with a via3 beyond it
set pin_reach 0.4
set pin_windows {}
foreach inst [dict values $macros] {
  foreach iterm [$inst getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {$layer eq $met4} {
        lappend pin_windows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - $pin_reach}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu) + $pin_reach}]]
      }
    }
  }
}
set reach [expr {$track_width / 2 + $track_spacing - 0.001}]
set blockages 0
foreach track $reserved {
  set cuts {}
  foreach window $pin_windows {
    lassign $window west south east north
    if {$west < $track + $reach && $east > $track - $reach} {
      lappend cuts [list $south $north]
    }
  }
  set from 0.0
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut south north
    if {$south > $from} {
      odb::dbObstruction_create $block $met4 [expr {round(($track - $track_width / 2) * $dbu)}] [expr {round($from * $dbu)}] \
        [expr {round(($track + $track_width / 2) * $dbu)}] [expr {round($south * $dbu)}]
      incr blockages
    }
    set from [expr {max($from, $north)}]
  }
  odb::dbObstruction_create $block $met4 [expr {round(($track - $track_width / 2) * $dbu)}] [expr {round($from * $dbu)}] \
    [expr {round(($track + $track_width / 2) * $dbu)}] [expr {round($die_height * $dbu)}]
  incr blockages
}
puts "reserved tracks: [llength $reserved], blockages: $blockages"

source flow/pins.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
