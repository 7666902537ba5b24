kind = "block"
kit = "sky130hd"
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
max_delay_ns = 12.5

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# drivers and loads
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# west symbol input
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 4.4]

# east symbol and fit records
[[timing.port]]
name = ["sym_*", "fit_*"]
modes = ["func"]
output_ns = [0.0, 5.6]
load_ff = 30

# apb
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 9.0]

# throughput and latency from the workload run
[[goal]]
figure = "bench_cycles_per_symbol"
max = 7.0

[[goal]]
figure = "bench_symbol_latency_cycles"
max = 25

[[goal]]
figure = "bench_fit_latency_cycles"
max = 25

# outline, fixed at rtl freeze: 46% starting utilization on the frozen netlist gives a die of
# 3472.08 x 1736.04 um; the bounds admit that outline and no other step of the 0.92 um grid
[[goal]]
figure = "die_area_um2"
min = 6027000
max = 6028300
