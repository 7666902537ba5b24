{
  "top": "dubhe_vma",
  "files": [
    "rtl/vma_clock_gate.sv",
    "rtl/vma_sync.sv",
    "rtl/vma_reset_sync.sv",
    "rtl/vma_sram_32x512.sv",
    "rtl/vma_sram_8x1024.sv",
    "rtl/vma_sram_32x256.sv",
    "rtl/vma_input_stage.sv",
    "rtl/vma_nco.sv",
    "rtl/vma_derotator.sv",
    "rtl/vma_eq_booth.sv",
    "rtl/vma_eq_compressor.sv",
    "rtl/vma_ffe_lane.sv",
    "rtl/vma_dfe_lane.sv",
    "rtl/vma_equalizer.sv",
    "rtl/vma_sync_tracker.sv",
    "rtl/vma_slicer.sv",
    "rtl/vma_fit_multiplier.sv",
    "rtl/vma_fit_divider.sv",
    "rtl/vma_residual.sv",
    "rtl/vma_fit_engine.sv",
    "rtl/vma_capture.sv",
    "rtl/vma_regfile.sv",
    "rtl/vma_apb_bridge.sv",
    "rtl/vma_output_stage.sv",
    "rtl/dubhe_vma.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "pclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dubhe_vma_tb",
    "files": ["tb/dubhe_vma_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=spacing",
      "+case=spacing +gap=7",
      "+case=echo",
      "+case=fit",
      "+case=apb",
      "+case=reset",
      "+case=reset +pclk_phase_ns=11.1",
      "+case=reset_other +pclk_phase_ns=7.7",
      "+case=saturation",
   "+case=restart",
      "+case=bus_reset +pclk_phase_ns=6.35"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dubhe.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/dubhe_vma.sdc"]},
  "goal": {"figure": "bench_cycles_per_symbol", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
