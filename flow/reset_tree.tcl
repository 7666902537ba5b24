# core reset distribution
# u_core_reset sits by the north-east corner and its output reaches about 6,400 flops in every unit, so
# each unit (each feedforward and feedback lane alone) gets its own branch of local groups of at most
# 24 flops, merged level by level inside the unit to one unit buffer
proc reset_buffer {net_name pins name cell} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x 0
  set y 0
  set sta_pins {}
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y
    lappend sta_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  set location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
  # insert_buffer adds its own suffix to the names, so the new buffer is found by what it returns
  set buffer [insert_buffer -buffer_cell $cell -net $net_name -load_pins $sta_pins \
    -buffer_name ${name}_buffer -net_name $name -location $location]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  lassign [[$inst findITerm A] getAvgXY] found input_x input_y
  return [list [$inst findITerm A] $input_x $input_y]
}

proc reset_unit {iterm} {
  set name [[$iterm getInst] getName]
  if {[regexp {^u_equalizer\.g_(ffe|dfe)\\?\[([0-9]+)} $name all kind lane]} {
    return $kind$lane
  }
  regexp {^u_([a-z_]+)} $name all unit
  return $unit
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reset_net core_rst_n

# loads by unit
set units [dict create]
foreach iterm [[$block findNet $reset_net] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    dict lappend units [reset_unit $iterm] [list $iterm $x $y]
  }
}

# branches by unit
set trunk {}
dict for {unit loads} $units {
  set tile [expr {60 * $dbu}]
  set level 1
  while {[llength $loads] > 24} {
    set tiles [dict create]
    foreach load $loads {
      lassign $load iterm x y
      dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $load
    }
    set merged {}
    set index 0
    dict for {key group} $tiles {
      for {set first 0} {$first < [llength $group]} {incr first 24} {
        incr index
        lappend merged [reset_buffer $reset_net [lrange $group $first [expr {$first + 23}]] \
          ${reset_net}_${unit}_${level}_$index sky130_fd_sc_hd__buf_4]
      }
    }
    set loads $merged
    set tile [expr {$tile * 4}]
    incr level
  }
  lappend trunk [reset_buffer $reset_net $loads ${reset_net}_$unit sky130_fd_sc_hd__buf_8]
}

# trunk
# one buffer at the middle of the unit buffers, so the long wire from the north-east corner is driven once
reset_buffer $reset_net $trunk ${reset_net}_trunk sky130_fd_sc_hd__buf_16
puts "reset tree: [dict size $units] units, [llength $trunk] unit buffers on the trunk"
