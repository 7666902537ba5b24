# the filler placer must close every gap, so one- and two-site fill goes in with the decap and out again at
# once, leaving those sites to the final fill. a decap against a padded cell is taken out again, since the
# padding asks for an empty site
proc insert_decap {} {
  filler_placement -prefix DECAP_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  set block [ord::get_db_block]
  set padded_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [concat $::padded sky130_fd_sc_hd__conb_1]} {
      set box [$inst getBBox]
      dict set padded_edges [list [$box yMin] [$box xMin]] 1
      dict set padded_edges [list [$box yMin] [$box xMax]] 1
    }
  }
  set decaps [dict create]
  set beside_padding 0
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[string match *__fill_* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[dict exists $padded_edges [list [$box yMin] [$box xMin]]] || [dict exists $padded_edges [list [$box yMin] [$box xMax]]]} {
      odb::dbInst_destroy $inst
      incr beside_padding
    } else {
      dict incr decaps $master
    }
  }
  puts "decap: [dict size $decaps] masters placed, $beside_padding taken out beside padded cells"
  global_connect
  check_placement
  set report [open $::build/reports/decap.txt w]
  dict for {master count} $decaps {
    puts $report "$master $count"
  }
  close $report
}

# decap leaves no room for the legaliser, so it comes out ahead of any legalisation after routing and goes in
# again after it. decap cells carry no signal pin, so no routed wire depends on where they stand
proc remove_decap {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "decap: $removed cells taken out"
}
