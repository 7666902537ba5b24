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
odb = "build/dubhe_vma/final.odb"
gds = "build/dubhe_vma/dubhe_vma.gds"

# scan flops and their chains come in after synthesis; the ports stand in the RTL
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains by placement"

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

# inputs that no register reads
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "the address is a word address and the protection type is ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]",
  "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
  "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]",
  "pstrb[2]", "pstrb[3]"]
reason = "no writable register field lies in these bits, so synthesis keeps no held copy of them"

# crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_reg", "u_regfile.ack_reg"]
reason = "the four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write_reg", "u_apb_bridge.held_wdata[*]_reg", "u_apb_bridge.held_strobe[*]_reg", "u_apb_bridge.held_addr[*]_reg"]
reason = "held stable while the request is up; the core takes them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_error_reg", "u_regfile.core_rdata[*]_reg"]
reason = "held stable while the acknowledge is up; the bridge takes them only after its acknowledge synchronizer"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg"]
reason = "asserted asynchronously, released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_bus_reset.stage1_reg", "u_bus_reset.stage2_reg"]
reason = "asserted asynchronously, released through the bus's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_reg"]
reason = "the core's reset state reaches the bridge only through its own synchronizer"
