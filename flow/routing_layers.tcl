# routing layers and global-routing resources, the same in every stage that routes
# met1 to met4 only; the reserved met4 tracks are blocked since the floorplan; clock nets on met3 and met4,
# whose pin access drops to met1 at the sinks
set_routing_layers -signal met1-met4 -clock met3-met4
# met1 loses most of its tracks to the rails and pin access, and met2 much of its own to the pins;
# with 0.45 on met1 the detailed router put 2,270 of its 6,321 mm of wire on met1, and its first
# pass left 102,258 violations (51,586 met1 shorts) that two more passes cut only to 65,233.
# met3 and met4 keep all their tracks: global routes of the clock tree's database with 0.10 on both gave
# 303 signal nets guides more than 200 um beyond their pins' box (excess 145,625 um, 130 nets over 400 um,
# most of it on met1 and met2 round the macros and through two clusters of logic), 8.70 m of wire and 313
# slew and capacitance violators on global-route parasitics; with 0 they gave 189 nets (68,630 um, 64 over
# 400 um), 8.36 m and 69 violators, with no overflow left. no macro extension and a timing-critical share of
# 10% of the nets each left the 0.10 figures as they were
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00
# one GCell of blockage round each macro: with two, the GCells that hold the macros' edge pins had no
# capacity and 235 overflows were left there after 30 passes; with one there were none
set_macro_extension 1
