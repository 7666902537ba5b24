module read_address_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic [13:2] held_addr,
  input  logic        held_write,
  input  logic [3:0]  held_strobe,
  input  logic [31:0] held_wdata,
  input  logic        dec_valid,
  input  logic [13:0] soft_symbol,
  input  logic        dec_last,
  input  logic        res_valid,
  input  logic [15:0] res_block,
  input  logic [7:0]  res_index,
  input  logic [7:0]  res_value,
  input  logic        snap_start,
  input  logic        snap_we,
  input  logic [7:0]  snap_index,
  input  logic [31:0] snap_wdata,
  input  logic        snap_busy,
  input  logic        seg_lock,
  input  logic [23:0] nco_freq,
  input  logic [19:0] pilot,
  input  logic [31:0] symbol_count,
  input  logic [15:0] fit_count
);

  logic        started = 1'b0;
  logic        mem_req;
  logic [13:2] mem_addr;
  logic        snap_hold;
  logic        capture_start;

  logic        mem_ack [2];
  logic [31:0] mem_rdata [2];
  logic        fit_slot [2];
  logic        capture_busy [2];
  logic        capture_done [2];
  logic [1:0]  snap_complete [2];
  logic        snap_held_slot [2];
  logic        snap_last_slot [2];
  logic [15:0] capture_block [2];
  logic [15:0] snap_block0 [2];
  logic [15:0] snap_block1 [2];

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // the bus side answers from the original copy
  vma_regfile #(.DFE_TAPS(84)) u_regfile (
    .clk            (clk),
    .rst_n          (rst_n),
    .req            (req),
    .ack            (),
    .held_addr      (held_addr),
    .held_write     (held_write),
    .held_strobe    (held_strobe),
    .held_wdata     (held_wdata),
    .core_rdata     (),
    .core_error     (),
    .adapt          (),
    .nco_loop       (),
    .snap_hold      (snap_hold),
    .mu_ffe         (),
    .mu_dfe         (),
    .nco_kp         (),
    .nco_ki         (),
    .capture_start  (capture_start),
    .seg_lock       (seg_lock),
    .capture_busy   (capture_busy[0]),
    .capture_done   (capture_done[0]),
    .snap_complete  (snap_complete[0]),
    .snap_held_slot (snap_held_slot[0]),
    .snap_last_slot (snap_last_slot[0]),
    .capture_block  (capture_block[0]),
    .snap_block0    (snap_block0[0]),
    .snap_block1    (snap_block1[0]),
    .nco_freq       (nco_freq),
    .pilot          (pilot),
    .symbol_count   (symbol_count),
    .fit_count      (fit_count),
    .mem_req        (mem_req),
    .mem_addr       (mem_addr),
    .mem_ack        (mem_ack[0]),
    .mem_rdata      (mem_rdata[0])
  );

  vma_capture original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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
    .mem_ack        (mem_ack[0]),
    .mem_rdata      (mem_rdata[0]),
    .fit_slot       (fit_slot[0]),
    .capture_busy   (capture_busy[0]),
    .capture_done   (capture_done[0]),
    .snap_complete  (snap_complete[0]),
    .snap_held_slot (snap_held_slot[0]),
    .snap_last_slot (snap_last_slot[0]),
    .capture_block  (capture_block[0]),
    .snap_block0    (snap_block0[0]),
    .snap_block1    (snap_block1[0])
  );

  vma_capture_mutant mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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
    .mem_ack        (mem_ack[1]),
    .mem_rdata      (mem_rdata[1]),
    .fit_slot       (fit_slot[1]),
    .capture_busy   (capture_busy[1]),
    .capture_done   (capture_done[1]),
    .snap_complete  (snap_complete[1]),
    .snap_held_slot (snap_held_slot[1]),
    .snap_last_slot (snap_last_slot[1]),
    .capture_block  (capture_block[1]),
    .snap_block0    (snap_block0[1]),
    .snap_block1    (snap_block1[1])
  );

  // the run starts in reset; every flop, with or without reset, starts at zero in both copies
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // outputs
  always_comb begin
    assert (mem_ack[0] == mem_ack[1]);
    assert (mem_rdata[0] == mem_rdata[1]);
    assert (fit_slot[0] == fit_slot[1]);
    assert (capture_busy[0] == capture_busy[1]);
    assert (capture_done[0] == capture_done[1]);
    assert (snap_complete[0] == snap_complete[1]);
    assert (snap_held_slot[0] == snap_held_slot[1]);
    assert (snap_last_slot[0] == snap_last_slot[1]);
    assert (capture_block[0] == capture_block[1]);
    assert (snap_block0[0] == snap_block0[1]);
    assert (snap_block1[0] == snap_block1[1]);
  end

  // memory ports: enables always, addresses and data whenever the port is enabled
  `define PORTS_MATCH(memory) \
    assert (original.memory.rd_en == mutant.memory.rd_en); \
    assert (!original.memory.rd_en || original.memory.rd_addr == mutant.memory.rd_addr); \
    assert (original.memory.wr_en == mutant.memory.wr_en); \
    assert (!original.memory.wr_en || original.memory.wr_addr == mutant.memory.wr_addr); \
    assert (!original.memory.wr_en || original.memory.wr_data == mutant.memory.wr_data); \
    assert (!original.memory.wr_en || original.memory.wr_mask == mutant.memory.wr_mask);

  always_comb begin
    `PORTS_MATCH(u_soft0)
    `PORTS_MATCH(u_soft1)
    `PORTS_MATCH(u_res0)
    `PORTS_MATCH(u_res1)
    `PORTS_MATCH(u_res2)
    `PORTS_MATCH(u_snap)
  end

  // reads answered from each memory
  always_comb begin
    cover (original.soft0_valid);
    cover (original.soft1_valid);
    cover (original.residual0_valid);
    cover (original.snap_valid);
  end

endmodule
