# the block's SDC for the timing models and the view check's references, without its driving cells
#
# write_timing_model counts a port's driving cell into every arc from that port, the clock ports' included
# (on the routed database at ff_n40C_1v95 the buf_2 on clk adds 0.042 ns before the root buffer), so a model
# written with it would give a later clock-to-output and a later input arrival than the block has, and the
# chip would read hold better than it is. The chip's own drivers take that place.
proc read_view_sdc {sdc build} {
  set source [open $sdc]
  set text [read $source]
  close $source
  set lines {}
  set removed 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr removed
      continue
    }
    lappend lines $line
  }
  if {$removed != 1} {
    error "read_view_sdc: expected one set_driving_cell line in $sdc, found $removed"
  }
  set copy $build/view_[file tail $sdc]
  set target [open $copy w]
  puts -nonewline $target [join $lines "\n"]
  close $target
  read_sdc $copy
}
