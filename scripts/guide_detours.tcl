# global-route detours: for each signal net of a database, the half-perimeter of its guides' bounding box
# beyond that of its pins, and the guides of every net over a limit, for scripts/guide_picture.py
# env: DB (database with guides), OUT (text file), DETOUR_UM (limit, default 200)
# run with the flow's environment: openroad -no_init -no_splash -exit scripts/guide_detours.tcl
source flow/setup.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {[info exists ::env(DETOUR_UM)] ? $::env(DETOUR_UM) : 200}]
proc box_span {boxes} {
  if {![llength $boxes]} {
    return 0
  }
  lassign [lindex $boxes 0] x1 y1 x2 y2
  foreach box $boxes {
    lassign $box a b c d
    set x1 [expr {min($x1, $a)}]; set y1 [expr {min($y1, $b)}]; set x2 [expr {max($x2, $c)}]; set y2 [expr {max($y2, $d)}]
  }
  return [expr {$x2 - $x1 + $y2 - $y1}]
}
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set over 0
set over2 0
set excess 0.0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pins [list $x $y $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set guides [lmap guide [$net getGuides] {list [[$guide getLayer] getName] [$guide getBox]}]
  if {![llength $guides]} {
    continue
  }
  incr routed
  set span [box_span [lmap guide $guides {set box [lindex $guide 1]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
  set detour [expr {double($span - [box_span $pins]) / $dbu}]
  if {$detour <= $limit} {
    continue
  }
  incr over
  if {$detour > 2 * $limit} {
    incr over2
  }
  set excess [expr {$excess + $detour}]
  puts $out [list net [$net getName] [format %.1f $detour]]
  foreach guide $guides {
    set box [lindex $guide 1]
    puts $out "guide [lindex $guide 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach pin $pins {
    puts $out "pin [lindex $pin 0] [lindex $pin 1]"
  }
}
close $out
if {!$routed} {
  error "guide detours: no signal net of $::env(DB) has guides"
}
puts "guide detours: $routed signal nets with guides, $over over $limit um beyond their pins' box ($over2 over [expr {2 * $limit}] um), [format %.0f $excess] um in all"
