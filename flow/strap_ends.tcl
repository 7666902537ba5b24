# strap ends at the SRAMs
# pdngen stops a met4 strap 0.6 um short of a macro, which leaves no room for a wire out of an SRAM pin that lies
# over the strap's end, so such ends are cut back to 3 um from the macro, in the strap and in the block pin that
# pdngen made of it. the rows stop 5.44 um from the macro, so the cut part carries no rail via
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set met4 [[ord::get_db_tech] findLayer met4]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc cut_span {box} {
  set reach [expr {round(2.0 * $::dbu)}]
  set clearance [expr {round(3.0 * $::dbu)}]
  if {[$box isVia] || [$box getTechLayer] ne $::met4 || [$box getDX] > [$box getDY]} {
    return {}
  }
  foreach macro $::macro_boxes {
    if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} {
      continue
    }
    set below [expr {[$macro yMin] - [$box yMax]}]
    set above [expr {[$box yMin] - [$macro yMax]}]
    if {$below >= 0 && $below < $reach} {
      return [list [$box yMin] [expr {[$macro yMin] - $clearance}]]
    }
    if {$above >= 0 && $above < $reach} {
      return [list [expr {[$macro yMax] + $clearance}] [$box yMax]]
    }
  }
  return {}
}

set cut_ends 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set span [cut_span $box]
      if {$span eq {}} {
        continue
      }
      lassign $span y1 y2
      foreach via [$swire getWires] {
        if {[$via isVia] && [$via xMax] > [$box xMin] && [$via xMin] < [$box xMax]
            && [$via yMax] > [$box yMin] && [$via yMin] < [$box yMax] && ([$via yMin] < $y1 || [$via yMax] > $y2)} {
          error "strap ends: a via at [$via xMin] [$via yMin] lies on the part to be cut"
        }
      }
      set x1 [$box xMin]
      set x2 [$box xMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $met4 $x1 $y1 $x2 $y2 $shape
      incr cut_ends
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set span [cut_span $box]
        if {$span eq {}} {
          continue
        }
        lassign $span y1 y2
        set x1 [$box xMin]
        set x2 [$box xMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $met4 $x1 $y1 $x2 $y2
        incr cut_ends
      }
    }
  }
}
puts "strap ends cut back at macros: $cut_ends"
