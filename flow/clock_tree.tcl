# points and groups
proc load_points {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $iterm $x $y]
  }
  return $points
}

proc point_box {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# groups are cut at the median of the longer side until each holds at most limit points within a half
# perimeter of span
proc split_points {points limit span} {
  if {[llength $points] < 2} {
    return [list $points]
  }
  lassign [point_box $points] x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  if {[llength $points] <= $limit && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 $half-1] $limit $span] [split_points [lrange $sorted $half end] $limit $span]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# a driver that falls on a macro or its halo is moved to the nearest side of the halo, since the legalizer
# would otherwise push it far along the rows
proc clear_of_macros {x y width height} {
  set block [ord::get_db_block]
  set halo [expr {10 * [$block getDbUnitsPerMicron]}]
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend ::macro_boxes [$inst getBBox]
      }
    }
  }
  foreach box $::macro_boxes {
    set left [expr {[$box xMin] - $halo - $width}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo - $height}]
    set top [expr {[$box yMax] + $halo}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  return [list $x $y]
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  set left [expr {$x - [$master getWidth] / 2}]
  set bottom [expr {$y - [$master getHeight] / 2}]
  $inst setLocation {*}[clear_of_macros $left $bottom [$master getWidth] [$master getHeight]]
  $inst setPlacementStatus PLACED
}

# one driver cell for a group of load points, on a new clock net; returns its input pin and position
proc drive_points {master_name name points x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$inst getITerm $mterm] connect $net
    } else {
      set input [$inst getITerm $mterm]
    }
  }
  foreach point $points {
    foreach iterm [lindex $point 0] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  place_centred $inst $x $y
  lappend ::clock_trunk_cells $inst
  return [list $input $x $y]
}

# leaf buffers
# the ungated sinks of a root net are grouped and each group gets its own buffer at its centroid; the
# clock gates already drive groups of their own, so gates and buffers form one leaf level
proc leaf_buffers {root_net master limit span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $root_net]
  set driver [$net getFirstOutput]
  set sinks {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set loads [load_points $gates]
  set index 0
  foreach group [split_points [load_points $sinks] $limit [expr {int($span * $dbu)}]] {
    lappend loads [drive_points $master ${root_net}_leaf_$index $group {*}[centroid $group]]
    incr index
  }
  puts "$root_net: $index leaf buffers, [llength $gates] clock gates"
  return $loads
}

# taps
# the core is cut into square regions; the leaf drivers of each region are split into groups of at most
# limit within a half perimeter of span, and each group is driven by a tap at its centroid
proc tap_buffers {root_net loads region master limit span} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set regions [dict create]
  foreach load $loads {
    lassign $load iterm x y
    set column [expr {($x - [$core xMin]) / $region}]
    set row [expr {($y - [$core yMin]) / $region}]
    dict lappend regions "$column $row" $load
  }
  set taps {}
  set index 0
  dict for {cell points} $regions {
    foreach group [split_points $points $limit [expr {int($span * [$block getDbUnitsPerMicron])}]] {
      lappend taps [concat [drive_points $master ${root_net}_tap_$index $group {*}[centroid $group]] $cell]
      lappend ::clock_trunk_nets ${root_net}_tap_${index}_net
      incr index
    }
  }
  puts "$root_net: $index taps in [dict size $regions] regions"
  return $taps
}

# trunk
# regions are merged two by two in each direction, level by level, as in an H-tree. The children of each
# merged block are split into parts of at most fanout places within split_span, and each part gets its own
# driver. The drivers of a block stand side by side at the centre of its children's bounding box, so that
# the net above reaches one place for each block, and one driver takes up to fanout pins at a place: a
# driver for every pin there gave bundles of parallel trunk wires that global routing could not fit with
# the wide rule. A block with a single child still gets its driver, so that every sink sees the same
# stages.
proc trunk_levels {root_net taps master fanout split_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {int($split_span * $dbu)}]

  # levels until every tap falls in one block
  set levels 0
  while {1} {
    set cells [lsort -unique [lmap tap $taps {list [expr {[lindex $tap 3] >> $levels}] [expr {[lindex $tap 4] >> $levels}]}]]
    if {[llength $cells] <= 1} {
      break
    }
    incr levels
  }

  set nodes $taps
  for {set level 1} {$level <= $levels} {incr level} {
    set blocks [dict create]
    foreach node $nodes {
      lassign $node iterm x y column row
      dict lappend blocks "[expr {$column / 2}] [expr {$row / 2}]" [list $iterm $x $y]
    }
    set nodes {}
    set drivers 0
    dict for {cell pins} $blocks {
      set places [dict create]
      foreach pin $pins {
        lassign $pin iterm x y
        dict lappend places "$x $y" $iterm
      }
      set children {}
      dict for {place iterms} $places {
        for {set first 0} {$first < [llength $iterms]} {incr first $fanout} {
          lappend children [concat [list [lrange $iterms $first [expr {$first + $fanout - 1}]]] $place]
        }
      }
      lassign [point_box $children] x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      foreach group [split_points $children $fanout $span] {
        lappend nodes [concat [drive_points $master ${root_net}_level_${level}_$drivers $group $x $y] $cell]
        lappend ::clock_trunk_nets ${root_net}_level_${level}_${drivers}_net
        incr drivers
      }
    }
    puts "$root_net level $level: $drivers $master at [dict size $blocks] places"
  }
  set net [$block findNet $root_net]
  foreach node $nodes {
    [lindex $node 0] connect $net
  }
  $net setSigType CLOCK
  return $levels
}
