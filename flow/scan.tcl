read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
source flow/setup.tcl
read_verilog $build/synth.v
link_design $::env(TOP)

# scan flops
# every flop takes the scan twin of its own kind and drive, with the enable on scan_en; the scan data
# inputs stay open until the chains are stitched by placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[rsx]tp_\d)$} $master -> kind]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr flops
}

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(df|edf|dl[rx])} $master]} {
    lappend plain "[$inst getName] $master"
  }
}
if {[llength $plain]} {
  error "flops left without a scan twin:\n[join $plain \n]"
}
puts "scan flops: $flops"

write_db $build/scan.odb
write_verilog $build/scan.v
