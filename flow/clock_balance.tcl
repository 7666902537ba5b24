# clock balancing after the tree
# sinks that the tree reaches early (ungated flops beside gated ones, sinks hung on a trunk level) are
# moved, a group at a time, behind a clock buffer on their own net until every sink of the clock lies
# within a band under the latest one; the latest sinks set the target, so insertion delay does not grow
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc balance_clock {clock band buffer_cell passes} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set arrivals {}
    set latest 0.0
    foreach pin [clock_sinks $clock] {
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals [list $pin $arrival]
      set latest [expr {max($latest, $arrival)}]
    }
    # early sinks, grouped by the net that clocks them
    set early [dict create]
    foreach entry $arrivals {
      lassign $entry pin arrival
      if {$latest - $arrival > $band} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    puts [format "balance %s pass %d: latest %.3f ns, %d nets with early sinks" $clock $pass $latest [dict size $early]]
    if {![dict size $early]} {
      return
    }
    set index 0
    dict for {net pins} $early {
      incr index
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins \
        -buffer_name clkbal_buffer_${clock}_${pass}_$index -net_name clkbal_net_${clock}_${pass}_$index
    }
    detailed_placement
  }
}
