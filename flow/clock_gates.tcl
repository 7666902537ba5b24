# clock gates at the leaves
# each gate is sized up and copied until every copy drives one group of nearby sinks, at the group's
# centroid; the gates then stand at the same level as the leaf buffers, and no gate drives a subtree
proc clone_clock_gates {gate_master limit span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $gate_master]
  set clones 0
  set buffers 0
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      continue
    }
    $inst swapMaster $master
    set out [$inst findITerm GCLK]
    set net [$out getNet]
    $net setSigType CLOCK
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $out} {
        lappend sinks $iterm
      }
    }
    set index 0
    set family {}
    foreach group [split_points [load_points $sinks] $limit [expr {int($span * $dbu)}]] {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_clone_$index"]
        set group_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
        $group_net setSigType CLOCK
        foreach pin {GATE SCE CLK} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$gate findITerm GCLK] connect $group_net
        foreach point $group {
          [lindex $point 0] disconnect
          [lindex $point 0] connect $group_net
        }
        incr clones
      }
      place_centred $gate {*}[centroid $group]
      lappend family $gate
      incr index
    }
    if {[llength $family] > 1} {
      foreach pin {GATE SCE} {
        buffer_family_pin $family $pin sky130_fd_sc_hd__buf_8
        incr buffers
      }
    }
  }
  puts "clock gate clones: $clones, enable buffers: $buffers"
}

# enable buffers
# the copies of a gate share its enable and test enable nets, so each of these pins gets one buffer for
# the whole family at its centroid, and the net above keeps a single load. repair_design alone is not
# enough: it never touches the test enable, which is constant under case analysis.
proc buffer_family_pin {gates pin master_name} {
  set block [ord::get_db_block]
  set first [lindex $gates 0]
  set source [[$first findITerm $pin] getNet]
  if {$source eq "NULL"} {
    return
  }
  set name "[$first getName]_[string tolower $pin]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  set iterms {}
  foreach gate $gates {
    set iterm [$gate findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend iterms $iterm
  }
  place_centred $buffer {*}[centroid [load_points $iterms]]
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
