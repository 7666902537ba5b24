set build $::env(BUILD)
set mode $::env(MODE)
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $build/final.odb

# without the clock tree flag the port budgets are set on the clocks alone, with no reference register
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC)
set sdc $build/$::env(TOP)_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc.raw

# the chip's copy keeps what is stated on ports and clocks; derates, the slew limit and the SRAM read
# multicycles are the block's own
set source [open $sdc.raw]
set written [string map [list "\\\n" ""] [read $source]]
close $source
set kept {current_design create_clock set_clock_uncertainty set_input_delay set_output_delay set_case_analysis
  set_driving_cell set_load set_max_delay set_false_path}
set target [open $sdc w]
puts $target "# $::env(TOP) in $mode mode, as the chip reads it"
puts $target "# input and output delays are budgets from the clock as it reaches the block's registers, not its clock pins"
set counts {}
foreach line [split $written "\n"] {
  set command [lindex [split [string trim $line]] 0]
  if {$command ni $kept || [string match {*get_pins*} $line] || [string match {*get_cells*} $line]} {
    continue
  }
  puts $target [regsub -all {\s+} $line " "]
  dict incr counts $command
}
close $target
file delete $sdc.raw
puts "$mode: $counts"
