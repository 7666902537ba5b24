# clock gates at the leaves
# each gate is sized up and cloned so that every copy drives one leaf group of nearby sinks; the tree then
# reaches gated and free sinks at the same depth, and no gate drives a subtree of its own
proc clone_clock_gates {gate_master limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_master]
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      continue
    }
    $inst swapMaster $master
    set out [$inst findITerm GCLK]
    set net [$out getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $out} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set count [llength $sinks]
    if {$count <= $limit} {
      continue
    }

    # groups along the longer side of the sinks' spread
    set groups [expr {int(ceil($count / double($limit)))}]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set size [expr {int(ceil($count / double($groups)))}]

    set enable [[$inst findITerm GATE] getNet]
    set test [[$inst findITerm SCE] getNet]
    set clock [[$inst findITerm CLK] getNet]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {![llength $group]} {
        break
      }
      if {$g == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_clone_$g"]
        set group_net [odb::dbNet_create $block "[$net getName]_clone_$g"]
        [$gate findITerm GATE] connect $enable
        [$gate findITerm SCE] connect $test
        [$gate findITerm CLK] connect $clock
        [$gate findITerm GCLK] connect $group_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $group_net
        }
        incr clones
      }
      set x 0
      set y 0
      foreach sink $group {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $gate setPlacementStatus PLACED
    }
  }
  puts "clock gate clones: $clones"
}

# root buffers
# a strong buffer beside each clock pin drives the long wire to the tree's root, which the port's own
# driver would take slowly; once legal it is held in place while the tree is built
proc root_buffer {port_name buffer_master} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 10 * $dbu))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 10 * $dbu))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${port_name}_root_buffer]
  set root [odb::dbNet_create $block ${port_name}_root]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $root
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$root getName]
}
