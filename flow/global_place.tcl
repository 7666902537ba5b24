source flow/setup.tcl
read_db $build/floorplan.odb
source flow/parasitics.tcl
read_sdc $::env(SDC)
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

source flow/padding.tcl
source flow/dont_use.tcl
source flow/keepouts.tcl
macro_keepouts 20.0 150.0

# global placement
# a rough first pass without pins gives the pin placer the cells' positions
# the cells fill about a fifth of the room outside the macros; at 0.55 they stood in clumps whose global
# route overflowed by 4,714 over the feedforward lanes at 37% mean usage, so they are spread further
set density 0.40
global_placement -skip_io -density $density -overflow 0.3
source flow/pins.tcl
# timing-driven mode is left off: its buffering passes took over 20 minutes each at 90,000 cells, and
# repair after placement does that work once
global_placement -density $density

# legal positions, so that the floorplan check and the early sign-off see padding and keep-outs
detailed_placement
check_placement

write_db $build/global_place.odb
write_def $build/global_place.def

