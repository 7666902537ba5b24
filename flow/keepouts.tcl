# keep-outs at the macros
# global placement keeps cells out of the channels between neighbouring macros, out of the strip between a
# macro and the core edge, and out of a strip along the edge that holds most of a macro's signal pins, so
# that the pins' wires can fan out and the channel mouths keep their tracks; the blockages are soft, so
# buffers from later repair may still be legalized there
proc macro_keepouts {pin_strip channel_limit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set strip [expr {int($pin_strip * $dbu)}]
  set boxes {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  foreach inst $macros {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]

    # pin edge, by the signal pins' centres
    set sides [dict create south 0 north 0 west 0 east 0]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      set distances [dict create south [expr {$y - $y1}] north [expr {$y2 - $y}] west [expr {$x - $x1}] east [expr {$x2 - $x}]]
      set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      dict incr sides $nearest
    }
    set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
    switch $side {
      south {lappend boxes [list $x1 [expr {$y1 - $strip}] $x2 $y1]}
      north {lappend boxes [list $x1 $y2 $x2 [expr {$y2 + $strip}]]}
      west {lappend boxes [list [expr {$x1 - $strip}] $y1 $x1 $y2]}
      east {lappend boxes [list $x2 $y1 [expr {$x2 + $strip}] $y2]}
    }

    # strip to the nearer core edge in y
    if {$y1 - [$core yMin] < [$core yMax] - $y2} {
      lappend boxes [list $x1 [$core yMin] $x2 $y1]
    } else {
      lappend boxes [list $x1 $y2 $x2 [$core yMax]]
    }
  }

  # channels between neighbours of a row
  foreach a $macros {
    foreach b $macros {
      set boxa [$a getBBox]
      set boxb [$b getBBox]
      set gap [expr {[$boxb xMin] - [$boxa xMax]}]
      set low [expr {max([$boxa yMin], [$boxb yMin])}]
      set high [expr {min([$boxa yMax], [$boxb yMax])}]
      if {$gap > 0 && $gap <= $channel_limit * $dbu && $high > $low} {
        lappend boxes [list [$boxa xMax] $low [$boxb xMax] $high]
        lset boxes end 2 [$boxb xMin]
      }
    }
  }

  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
      set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
      $blockage setSoft
    }
  }
  puts "macro keep-outs: [llength $boxes]"
}
