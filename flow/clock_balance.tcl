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

# useful skew
# a register that still fails setup after repair is moved behind a clock buffer of its own, which delays
# its capture edge by one buffer, provided that the paths from its outputs have spare slack and that its
# clock arrives at least headroom before the latest sink, so that insertion delay does not grow
proc delay_capture {clock buffer_cell headroom spare} {
  estimate_parasitics -placement
  set sinks [clock_sinks $clock]
  set latest 0.0
  foreach pin $sinks {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set index 0
  foreach clock_pin $sinks {
    if {$latest - [get_property $clock_pin arrival_max_rise] < $headroom} {
      continue
    }
    set cell [get_cells -of_objects $clock_pin]
    if {[string match *sky130_sram* [get_property $cell ref_name]]} {
      continue
    }
    set inputs_slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {$pin ne $clock_pin} {
        set inputs_slack [expr {min($inputs_slack, [get_property $pin slack_max])}]
      }
    }
    if {$inputs_slack >= 0.0} {
      continue
    }
    set outputs_slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set outputs_slack [expr {min($outputs_slack, [get_property $pin slack_max])}]
    }
    if {$outputs_slack < $spare} {
      continue
    }
    incr index
    insert_buffer -buffer_cell $buffer_cell -net [get_full_name [get_nets -of_objects $clock_pin]] -load_pins $clock_pin \
      -buffer_name clkskew_buffer_${clock}_$index -net_name clkskew_net_${clock}_$index
    puts [format "useful skew %s: %s, setup slack %.3f, output slack %.3f" $clock [get_full_name $cell] $inputs_slack $outputs_slack]
  }
  puts "useful skew $clock: $index registers delayed"
  estimate_parasitics -placement
}
