module dubhe_vma #(
  parameter int DFE_TAPS = 84
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        sym_valid,
  output logic [13:0] sym_soft,
  output logic [11:0] sym_quad,
  output logic [11:0] sym_error,
  output logic [3:0]  sym_level,
  output logic        sym_known,
  output logic        sym_segment_sync,
  output logic        sym_field_sync,
  output logic        sym_locked,
  output logic        fit_valid,
  output logic [15:0] fit_block,
  output logic [15:0] fit_gain,
  output logic [15:0] fit_compression,
  output logic [15:0] fit_phase,
  output logic        fit_conditioned,
  output logic        fit_slot,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [13:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr
);

  logic        core_rst_n;
  logic        bus_rst_n;

  logic        s1_valid;
  logic [11:0] s1_i;
  logic [11:0] s1_q;
  logic        s1_last;
  logic [31:0] symbol_count;

  logic [15:0] phi;
  logic [23:0] nco_freq;

  logic        x_valid;
  logic        x_valid_next;
  logic [13:0] x_i;
  logic [13:0] x_q;
  logic        x_last;

  logic        y_valid;
  logic [13:0] y_i;
  logic [13:0] y_q;
  logic        y_last;
  logic        snap_we;
  logic [7:0]  snap_index;
  logic [31:0] snap_wdata;
  logic        snap_start;
  logic        snap_busy;
  logic        restart;

  logic        dec_valid;
  logic [3:0]  dec_level;
  logic [11:0] err_i;
  logic [11:0] err_q;
  logic [13:0] soft_symbol;
  logic        known;
  logic        segment_sync;
  logic        field_sync;
  logic        locked;
  logic        dec_last;
  logic [19:0] pilot;

  logic        fit_ready;
  logic [15:0] fit_block_value;
  logic [15:0] fit_gain_value;
  logic [15:0] fit_compression_value;
  logic [15:0] fit_phase_value;
  logic        fit_conditioned_value;
  logic        res_valid;
  logic [15:0] res_block;
  logic [7:0]  res_index;
  logic [7:0]  res_value;
  logic [15:0] fit_count;

  logic        adapt;
  logic        nco_loop;
  logic        snap_hold;
  logic [3:0]  mu_ffe;
  logic [3:0]  mu_dfe;
  logic [3:0]  nco_kp;
  logic [3:0]  nco_ki;
  logic        capture_start;

  logic        mem_req;
  logic [13:2] mem_addr;
  logic        mem_ack;
  logic [31:0] mem_rdata;
  logic        snap_slot;
  logic        capture_busy;
  logic        capture_done;
  logic [1:0]  snap_complete;
  logic        snap_held_slot;
  logic        snap_last_slot;
  logic [15:0] capture_block;
  logic [15:0] snap_block0;
  logic [15:0] snap_block1;

  logic        req;
  logic        ack;
  logic [13:2] held_addr;
  logic        held_write;
  logic [3:0]  held_strobe;
  logic [31:0] held_wdata;
  logic [31:0] core_rdata;
  logic        core_error;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  vma_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  vma_reset_sync u_bus_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (bus_rst_n)
  );

  // symbol path
  vma_input_stage u_input_stage (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .in_valid     (in_valid),
    .in_i         (in_i),
    .in_q         (in_q),
    .s1_valid     (s1_valid),
    .s1_i         (s1_i),
    .s1_q         (s1_q),
    .s1_last      (s1_last),
    .symbol_count (symbol_count)
  );

  vma_nco u_nco (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .s1_valid    (s1_valid),
    .u_valid     (x_valid),
    .u           (x_q),
    .loop_enable (nco_loop),
    .kp          (nco_kp),
    .ki          (nco_ki),
    .phi         (phi),
    .freq        (nco_freq)
  );

  vma_derotator u_derotator (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .s1_valid (s1_valid),
    .s1_i     (s1_i),
    .s1_q     (s1_q),
    .s1_last  (s1_last),
    .phi      (phi),
    .x_valid  (x_valid),
    .x_valid_next (x_valid_next),
    .x_i      (x_i),
    .x_q      (x_q),
    .x_last   (x_last)
  );

  vma_equalizer #(
    .DFE_TAPS (DFE_TAPS)
  ) u_equalizer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .x_valid    (x_valid),
    .x_valid_next (x_valid_next),
    .x_i        (x_i),
    .x_q        (x_q),
    .x_last     (x_last),
    .dec_valid  (dec_valid),
    .dec_level  (dec_level),
    .err_i      (err_i),
    .locked     (locked),
    .adapt      (adapt),
    .nco_loop   (nco_loop),
    .mu_ffe     (mu_ffe),
    .mu_dfe     (mu_dfe),
    .y_valid    (y_valid),
    .y_i        (y_i),
    .y_q        (y_q),
    .y_last     (y_last),
    .snap_we    (snap_we),
    .snap_index (snap_index),
    .snap_wdata (snap_wdata),
    .snap_start (snap_start),
    .snap_busy  (snap_busy),
    .restart    (restart)
  );

  vma_slicer u_slicer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .y_valid      (y_valid),
    .y_i          (y_i),
    .y_q          (y_q),
    .y_last       (y_last),
    .restart      (restart),
    .dec_valid    (dec_valid),
    .dec_level    (dec_level),
    .err_i        (err_i),
    .err_q        (err_q),
    .soft_symbol  (soft_symbol),
    .known        (known),
    .segment_sync (segment_sync),
    .field_sync   (field_sync),
    .locked       (locked),
    .dec_last     (dec_last),
    .pilot        (pilot)
  );

  vma_fit_engine u_fit_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_level       (dec_level),
    .err_i           (err_i),
    .err_q           (err_q),
    .dec_last        (dec_last),
    .fit_ready       (fit_ready),
    .fit_block       (fit_block_value),
    .fit_gain        (fit_gain_value),
    .fit_compression (fit_compression_value),
    .fit_phase       (fit_phase_value),
    .fit_conditioned (fit_conditioned_value),
    .res_valid       (res_valid),
    .res_block       (res_block),
    .res_index       (res_index),
    .res_value       (res_value),
    .fit_count       (fit_count)
  );

  // capture and memories
  vma_capture u_capture (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .dec_valid      (dec_valid),
    .soft_symbol    (soft_symbol),
    .dec_last       (dec_last),
    .res_valid      (res_valid),
    .res_block      (res_block),
    .res_index      (res_index),
    .res_value      (res_value),
    .snap_start     (snap_start),
    .snap_we        (snap_we),
    .snap_index     (snap_index),
    .snap_wdata     (snap_wdata),
    .snap_busy      (snap_busy),
    .snap_hold      (snap_hold),
    .capture_start  (capture_start),
    .mem_req        (mem_req),
    .mem_addr       (mem_addr),
    .mem_ack        (mem_ack),
    .mem_rdata      (mem_rdata),
    .fit_slot       (snap_slot),
    .capture_busy   (capture_busy),
    .capture_done   (capture_done),
    .snap_complete  (snap_complete),
    .snap_held_slot (snap_held_slot),
    .snap_last_slot (snap_last_slot),
    .capture_block  (capture_block),
    .snap_block0    (snap_block0),
    .snap_block1    (snap_block1)
  );

  // east edge
  vma_output_stage u_output_stage (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .dec_valid          (dec_valid),
    .soft_symbol        (soft_symbol),
    .err_q              (err_q),
    .err_i              (err_i),
    .dec_level          (dec_level),
    .known              (known),
    .segment_sync       (segment_sync),
    .field_sync         (field_sync),
    .locked             (locked),
    .fit_ready          (fit_ready),
    .fit_block_in       (fit_block_value),
    .fit_gain_in        (fit_gain_value),
    .fit_compression_in (fit_compression_value),
    .fit_phase_in       (fit_phase_value),
    .fit_conditioned_in (fit_conditioned_value),
    .fit_slot_in        (snap_slot),
    .sym_valid          (sym_valid),
    .sym_soft           (sym_soft),
    .sym_quad           (sym_quad),
    .sym_error          (sym_error),
    .sym_level          (sym_level),
    .sym_known          (sym_known),
    .sym_segment_sync   (sym_segment_sync),
    .sym_field_sync     (sym_field_sync),
    .sym_locked         (sym_locked),
    .fit_valid          (fit_valid),
    .fit_block          (fit_block),
    .fit_gain           (fit_gain),
    .fit_compression    (fit_compression),
    .fit_phase          (fit_phase),
    .fit_conditioned    (fit_conditioned),
    .fit_slot           (fit_slot)
  );

  // registers and bus
  vma_regfile #(
    .DFE_TAPS (DFE_TAPS)
  ) u_regfile (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req            (req),
    .ack            (ack),
    .held_addr      (held_addr),
    .held_write     (held_write),
    .held_strobe    (held_strobe),
    .held_wdata     (held_wdata),
    .core_rdata     (core_rdata),
    .core_error     (core_error),
    .adapt          (adapt),
    .nco_loop       (nco_loop),
    .snap_hold      (snap_hold),
    .mu_ffe         (mu_ffe),
    .mu_dfe         (mu_dfe),
    .nco_kp         (nco_kp),
    .nco_ki         (nco_ki),
    .capture_start  (capture_start),
    .seg_lock       (sym_locked),
    .capture_busy   (capture_busy),
    .capture_done   (capture_done),
    .snap_complete  (snap_complete),
    .snap_held_slot (snap_held_slot),
    .snap_last_slot (snap_last_slot),
    .capture_block  (capture_block),
    .snap_block0    (snap_block0),
    .snap_block1    (snap_block1),
    .nco_freq       (nco_freq),
    .pilot          (pilot),
    .symbol_count   (symbol_count),
    .fit_count      (fit_count),
    .mem_req        (mem_req),
    .mem_addr       (mem_addr),
    .mem_ack        (mem_ack),
    .mem_rdata      (mem_rdata)
  );

  vma_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .rst_n       (bus_rst_n),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr[13:2]),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .core_rst_n  (core_rst_n),
    .req         (req),
    .ack         (ack),
    .held_addr   (held_addr),
    .held_write  (held_write),
    .held_strobe (held_strobe),
    .held_wdata  (held_wdata),
    .core_rdata  (core_rdata),
    .core_error  (core_error)
  );

endmodule
