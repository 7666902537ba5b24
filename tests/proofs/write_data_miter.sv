module write_data_miter #(
  parameter int PCLK_STEPS = 16,
  parameter int REQ_STEPS = 0
) (
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [13:2] paddr,
  input logic [31:0] pwdata,
  input logic [3:0]  pstrb,
  input logic        presetn,
  input logic        rst_n,
  input logic        seg_lock,
  input logic        mem_ack,
  input logic [31:0] mem_rdata,
  input logic [4:0]  phase
);

  logic       started = 1'b0;
  logic [3:0] clk_count = 4'd0;
  logic [4:0] pclk_count = 5'd0;
  logic       clk;
  logic       pclk;
  logic       pclk_before = 1'b0;
  logic       pclk_rise;
  logic       presetn_before = 1'b1;
  logic       rst_n_before = 1'b1;
  logic [7:0] presetn_low = 8'd0;
  logic [7:0] rst_n_low = 8'd0;

  // clocks
  // one solver step is 1.25 ns, so clk toggles every 5 steps and pclk every PCLK_STEPS / 2 steps from a free phase
  always @($global_clock) begin
    started <= 1'b1;
    clk_count <= clk_count == 4'd9 ? 4'd0 : clk_count + 4'd1;
    pclk_count <= pclk_count == 5'(PCLK_STEPS - 1) ? 5'd0 : pclk_count + 5'd1;
    pclk_before <= pclk;
    presetn_before <= presetn;
    rst_n_before <= rst_n;
    presetn_low <= presetn ? 8'd0 : presetn_low + {7'd0, presetn_low != 8'd255};
    rst_n_low <= rst_n ? 8'd0 : rst_n_low + {7'd0, rst_n_low != 8'd255};
  end

  assign clk = clk_count >= 4'd5;
  assign pclk = pclk_count >= 5'(PCLK_STEPS / 2);
  assign pclk_rise = pclk && !pclk_before;

  always @* begin
    if (!started) begin
      assume (pclk_count == phase);
      assume (phase < 5'(PCLK_STEPS));
    end
  end

  // resets of at least 8 pclk cycles
  always @* begin
    if (started && presetn && !presetn_before) begin
      assume (presetn_low >= 8'(8 * PCLK_STEPS));
    end
    if (started && rst_n && !rst_n_before) begin
      assume (rst_n_low >= 8'(8 * PCLK_STEPS));
    end
  end

  logic core_rst_n;
  logic bus_rst_n;

  vma_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  vma_reset_sync u_bus_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (bus_rst_n)
  );

  // apb master
  // the pins change only at a pclk edge, and hold from the setup phase until pready; a master in reset drops psel and
  // may change every other pin at once
  logic        in_transfer = 1'b0;
  logic        last_psel = 1'b0;
  logic        last_penable = 1'b0;
  logic        last_pwrite = 1'b0;
  logic [13:2] last_paddr = '0;
  logic [31:0] last_pwdata = '0;
  logic [3:0]  last_pstrb = '0;
  logic        pready [2];

  always @($global_clock) begin
    if (!presetn) begin
      in_transfer <= 1'b0;
    end else if (pclk_rise) begin
      in_transfer <= psel && !(penable && pready[0]);
    end
    if (pclk_rise || !presetn) begin
      last_psel <= psel;
      last_penable <= penable;
      last_pwrite <= pwrite;
      last_paddr <= paddr;
      last_pwdata <= pwdata;
      last_pstrb <= pstrb;
    end
  end

  always @* begin
    if (!presetn) begin
      assume (!psel);
    end
    if (started && !pclk_rise && presetn && presetn_before) begin
      assume (psel == last_psel && penable == last_penable && pwrite == last_pwrite && paddr == last_paddr
              && pwdata == last_pwdata && pstrb == last_pstrb);
    end
    if (pclk_rise && presetn && presetn_before && in_transfer) begin
      assume (psel && penable && pwrite == last_pwrite && paddr == last_paddr && pwdata == last_pwdata
              && pstrb == last_pstrb);
    end
    if (pclk_rise && presetn && presetn_before && !in_transfer && psel) begin
      assume (!penable);
    end
  end

  // the bridge and register file, once as written and once with the mutant bridge
  logic        req [2];
  logic        ack [2];
  logic [13:2] held_addr [2];
  logic        held_write [2];
  logic [3:0]  held_strobe [2];
  logic [31:0] held_wdata [2];
  logic [31:0] core_rdata [2];
  logic        core_error [2];
  logic [31:0] prdata [2];
  logic        pslverr [2];
  logic        adapt [2];
  logic        nco_loop [2];
  logic        snap_hold [2];
  logic [3:0]  mu_ffe [2];
  logic [3:0]  mu_dfe [2];
  logic [3:0]  nco_kp [2];
  logic [3:0]  nco_ki [2];
  logic        capture_start [2];
  logic        mem_req [2];
  logic [13:2] mem_addr [2];

  vma_apb_bridge original (
    .pclk        (pclk),
    .rst_n       (bus_rst_n),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .prdata      (prdata[0]),
    .pready      (pready[0]),
    .pslverr     (pslverr[0]),
    .core_rst_n  (core_rst_n),
    .req         (req[0]),
    .ack         (ack[0]),
    .held_addr   (held_addr[0]),
    .held_write  (held_write[0]),
    .held_strobe (held_strobe[0]),
    .held_wdata  (held_wdata[0]),
    .core_rdata  (core_rdata[0]),
    .core_error  (core_error[0])
  );

  vma_apb_bridge_mutant mutant (
    .pclk        (pclk),
    .rst_n       (bus_rst_n),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .prdata      (prdata[1]),
    .pready      (pready[1]),
    .pslverr     (pslverr[1]),
    .core_rst_n  (core_rst_n),
    .req         (req[1]),
    .ack         (ack[1]),
    .held_addr   (held_addr[1]),
    .held_write  (held_write[1]),
    .held_strobe (held_strobe[1]),
    .held_wdata  (held_wdata[1]),
    .core_rdata  (core_rdata[1]),
    .core_error  (core_error[1])
  );

  // req as the core's synchronizer sees it, REQ_STEPS steps late; the held words arrive at once
  logic [15:0] req_line [2];
  logic        req_core [2];

  always @($global_clock) begin
    req_line[0] <= {req_line[0][14:0], req[0]};
    req_line[1] <= {req_line[1][14:0], req[1]};
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_crossing
    if (REQ_STEPS == 0) begin : g_direct
      assign req_core[copy] = req[copy];
    end else begin : g_late
      assign req_core[copy] = req_line[copy][REQ_STEPS - 1];
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_core
    vma_regfile u_regfile (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .req            (req_core[copy]),
      .ack            (ack[copy]),
      .held_addr      (held_addr[copy]),
      .held_write     (held_write[copy]),
      .held_strobe    (held_strobe[copy]),
      .held_wdata     (held_wdata[copy]),
      .core_rdata     (core_rdata[copy]),
      .core_error     (core_error[copy]),
      .adapt          (adapt[copy]),
      .nco_loop       (nco_loop[copy]),
      .snap_hold      (snap_hold[copy]),
      .mu_ffe         (mu_ffe[copy]),
      .mu_dfe         (mu_dfe[copy]),
      .nco_kp         (nco_kp[copy]),
      .nco_ki         (nco_ki[copy]),
      .capture_start  (capture_start[copy]),
      .seg_lock       (seg_lock),
      .capture_busy   (1'b0),
      .capture_done   (1'b0),
      .snap_complete  (2'b00),
      .snap_held_slot (1'b0),
      .snap_last_slot (1'b0),
      .capture_block  (16'd0),
      .snap_block0    (16'd0),
      .snap_block1    (16'd0),
      .nco_freq       (24'd0),
      .pilot          (20'd0),
      .symbol_count   (32'd0),
      .fit_count      (16'd0),
      .mem_req        (mem_req[copy]),
      .mem_addr       (mem_addr[copy]),
      .mem_ack        (mem_ack),
      .mem_rdata      (mem_rdata)
    );
  end

  // apb outputs and every register-file output
  always @* begin
    assert (prdata[0] == prdata[1]);
    assert (pready[0] == pready[1]);
    assert (pslverr[0] == pslverr[1]);
    assert (adapt[0] == adapt[1]);
    assert (nco_loop[0] == nco_loop[1]);
    assert (snap_hold[0] == snap_hold[1]);
    assert (mu_ffe[0] == mu_ffe[1]);
    assert (mu_dfe[0] == mu_dfe[1]);
    assert (nco_kp[0] == nco_kp[1]);
    assert (nco_ki[0] == nco_ki[1]);
    assert (capture_start[0] == capture_start[1]);
    assert (mem_req[0] == mem_req[1]);
    assert (mem_addr[0] == mem_addr[1]);
  end

endmodule
