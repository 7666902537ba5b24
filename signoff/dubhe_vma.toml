include = "signoff/dubhe_vma.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/dubhe_vma.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dubhe_vma.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/dubhe_vma/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/dubhe_vma/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/dubhe_vma/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "build/dubhe_vma/kit/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/dubhe_vma/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/dubhe_vma/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*u_macro/*"]
reason = "the SRAM views limit every input to 0.04 ns of slew, which no cell drives; the SDC holds them to 0.75 ns"

[files]
synth = "build/dubhe_vma/synth.v"

# shift mode keeps the functional budgets on a 50 ns clock, so that no port is left unconstrained
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["sym_*", "fit_*"]
modes = ["shift"]
output_ns = [0.0, 5.6]
load_ff = 30

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*"]
modes = ["shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 9.0]

# the tester's share of each scan cycle, a fifth of the period at each end
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.5]
