# padding
# one site each side of every combinational cell with five or more inputs, and of the tie cell, which
# breaks npc.2 beside some cells
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs >= 5} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
