# boundary timing, pins and cells of the database at one corner, for the view check
# one corner per session, as for the models
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_liberty $::env(LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $build/final.odb
read_spef $build/$::env(TOP).spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source flow/view_sdc.tcl
read_view_sdc $::env(SDC) $build

# nominal delays
# the timing model is written without derates, so they are taken off here as well
set_timing_derate -early -cell_delay -net_delay -cell_check 1.0
set_timing_derate -late -cell_delay -net_delay -cell_check 1.0
foreach lib_cell [get_lib_cells */sky130_sram_*] {
  set_timing_derate -early -cell_delay 1.0 $lib_cell
  set_timing_derate -late -cell_delay 1.0 $lib_cell
  set_timing_derate -late -cell_check 1.0 $lib_cell
}

# outputs without the budget loads, as in the models, whose tables take the chip's load
set_load 0 [all_outputs]

set report [open $::env(REFERENCE) w]
puts $report "corner $corner"

# outline, pins and cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
puts $report [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $report [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMax] / double($dbu)}]]
  }
}
dict for {master count} $masters {
  puts $report "cells $master $count"
}

# sampled ports: the first, middle and last bit of every bus and every single-bit port
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} {
    continue
  }
  regexp {^([^\[]+)} $name -> bus
  dict lappend buses $bus $name
}
set sample {}
dict for {bus names} $buses {
  set names [lsort -dictionary $names]
  foreach index [lsort -unique -integer [list 0 [expr {[llength $names] / 2}] [expr {[llength $names] - 1}]]] {
    lappend sample [lindex $names $index]
  }
}

# margins as the model states them: setup is data delay less capture latency plus the setup time, hold is
# capture latency plus the hold time less data delay, both from the port; outputs give the arrival from the clock pin
foreach name $sample {
  set port [get_ports $name]
  set direction [get_property $port direction]
  foreach transition {rise fall} {
    if {$direction eq "input"} {
      foreach {delay check} {max setup min hold} {
        set worst {}
        foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1000 \
                            -endpoint_path_count 1] {
          if {![$path_end is_check] || [$path_end target_clk] eq "NULL"} {
            continue
          }
          set clock [get_name [$path_end target_clk]]
          set start [[[$path_end path] start_path] arrival]
          set data [expr {[$path_end data_arrival_time] - $start}]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          if {$check eq "setup"} {
            set value [expr {$data - $latency + $margin}]
          } else {
            set value [expr {$latency - $data + $margin}]
          }
          if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
            dict set worst $clock $value
          }
        }
        dict for {clock value} $worst {
          puts $report [format "arc %s %s %s %s %.5f" $name $check $clock $transition [expr {$value * 1e9}]]
        }
      }
    } else {
      foreach {delay check} {max clock_to_output_max min clock_to_output_min} {
        set worst {}
        foreach path_end [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 1000 \
                            -endpoint_path_count 1] {
          if {![$path_end is_output_delay] || [$path_end target_clk] eq "NULL"} {
            continue
          }
          set clock [get_name [$path_end target_clk]]
          set value [$path_end data_arrival_time]
          if {![dict exists $worst $clock] ||
              ($delay eq "max" && $value > [dict get $worst $clock]) || ($delay eq "min" && $value < [dict get $worst $clock])} {
            dict set worst $clock $value
          }
        }
        dict for {clock value} $worst {
          puts $report [format "arc %s %s %s %s %.5f" $name $check $clock $transition [expr {$value * 1e9}]]
        }
      }
    }
  }
}
close $report
