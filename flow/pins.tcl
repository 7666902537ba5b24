set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc macro_box {wrapper} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$wrapper\\.u_macro\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "no macro in $wrapper"
}

# clock over the gap between the block buffers, on the free met4 track nearest its centre
set buffer_a [macro_box u_buf0]
set buffer_b [macro_box u_buf1]
set gap_centre [expr {([lindex $buffer_a 2] + [lindex $buffer_b 0]) / 2.0}]
set met4 [[ord::get_db_tech] findLayer met4]
set clearance [expr {([$met4 getWidth] / 2 + [$met4 getSpacing]) / double($dbu)}]
set taken {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $met4} {
        lappend taken [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $met4} {
    lappend taken [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set grid [$block findTrackGrid $met4]
set clock_x {}
foreach track [$grid getGridX] {
  set x [expr {$track / double($dbu)}]
  set free 1
  foreach span $taken {
    if {$x + $clearance > [lindex $span 0] && $x - $clearance < [lindex $span 1]} {
      set free 0
      break
    }
  }
  if {$free && ($clock_x eq {} || abs($x - $gap_centre) < abs($clock_x - $gap_centre))} {
    set clock_x $x
  }
}
place_pin -pin_name clk -layer met4 -location [list $clock_x [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.3 2.0} -force_to_die_boundary

# edges by interface
set west_ports [port_names {in_valid in_i[*] in_q[*]}]
set east_ports [port_names {sym_* fit_*}]
set apb_ports [port_names {pclk presetn psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*] prdata[*] pready pslverr}]
set north_ports [port_names {rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set residual_0 [macro_box u_res0]
set apb_east [expr {int([lindex $residual_0 0] - 20.0)}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $apb_ports -region bottom:0-$apb_east
set_io_pin_constraint -pin_names $north_ports -region top:*
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks
