source flow/setup.tcl
read_db $build/place.odb
source flow/parasitics.tcl
read_sdc $::env(SDC)
source flow/routing_layers.tcl

# trial global route on the stage's own layer settings
# the placed database is not changed, and the report is the trial's own, so the global route stage's stays as it ran
global_route -allow_congestion -congestion_report_file $build/reports/congestion_trial.rpt -verbose
