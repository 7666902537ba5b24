include = "signoff/dubhe_vma.limits.toml"
design = "design.json"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
