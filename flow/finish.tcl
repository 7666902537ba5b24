source flow/setup.tcl
read_db $build/$::env(FINISH_FROM).odb

# fill
# the decap cells went in ahead of routing; plain fill takes the gaps that are left
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
