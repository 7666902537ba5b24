# insertion delay and skew of both clocks over every sink, at one corner
# a session reads one corner only, so that no corner's delays leak into another's
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_liberty [dict get [list slow $::env(LIB_SLOW) typical $::env(LIB_TYPICAL) fast $::env(LIB_FAST)] $corner]
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $build/$::env(TOP).spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# nominal delays
# the limits are on the tree as built, so the on-chip variation derates are taken off for the measurement
set_timing_derate -early -cell_delay -net_delay -cell_check 1.0
set_timing_derate -late -cell_delay -net_delay -cell_check 1.0
foreach lib_cell [get_lib_cells */sky130_sram_*] {
  set_timing_derate -early -cell_delay 1.0 $lib_cell
  set_timing_derate -late -cell_delay 1.0 $lib_cell
  set_timing_derate -late -cell_check 1.0 $lib_cell
}

set insertion_limit 3.5
set skew_limit 0.6
set report [open $build/reports/clock_$corner.txt w]
set failed 0
foreach clock {clk pclk} {
  # sinks: flop and SRAM clock pins; the clock gates are part of the tree
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *sdlclkp* $cell]} {
      continue
    }
    lappend sinks $pin
  }
  if {![llength $sinks]} {
    puts $report "$clock: no sinks found"
    incr failed
    continue
  }
  set latest -1.0
  set earliest 1e9
  set latest_pin ""
  set earliest_pin ""
  set macros 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts $report "$clock: no arrival at [get_full_name $pin]"
      incr failed
      continue
    }
    if {[string match *sky130_sram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macros
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failed
  }
  puts $report [format "%s %s: sinks %d (SRAM clock pins %d), insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns: %s" \
    $corner $clock [llength $sinks] $macros $latest $latest_pin $earliest $earliest_pin $skew $verdict]
}
close $report
puts [read [open $build/reports/clock_$corner.txt]]
if {$failed} {
  puts "clock report: $failed failures at $corner"
  exit 1
}
