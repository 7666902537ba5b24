source flow/setup.tcl
read_db $build/place.odb
source flow/parasitics.tcl
read_sdc $::env(SDC)
set_routing_layers -signal met1-met4 -clock met3-met4

# trial global route
# the placed database is not changed; this gives the overflow that routing starts from
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
