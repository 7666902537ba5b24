`timescale 1ns / 1ps

module bridge_tb #(
  parameter real REQ_DELAY_NS = 10.0
);

  localparam logic [13:2] MU = 12'h002;
  localparam logic [31:0] MU_RESET = 32'h0000_0E06;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [13:2] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        core_rst_n;
  logic        bus_rst_n;
  logic        req;
  logic        req_core = 1'b0;
  logic        ack;
  logic [13:2] held_addr;
  logic        held_write;
  logic [3:0]  held_strobe;
  logic [31:0] held_wdata;
  logic [31:0] core_rdata;
  logic        core_error;
  logic [3:0]  mu_ffe;
  logic [3:0]  mu_dfe;

  int          failures = 0;
  int          caught = 0;

  always #6.25 clk = !clk;

  initial begin
    #3.3;
    forever #10 pclk = !pclk;
  end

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

  vma_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .rst_n       (bus_rst_n),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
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

  // req reaches the core late, as the 12.5 ns bound on crossing paths allows; the held words arrive at once
  always @(req) begin
    req_core <= #(REQ_DELAY_NS) req;
  end

  vma_regfile #(
    .DFE_TAPS (84)
  ) u_regfile (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req            (req_core),
    .ack            (ack),
    .held_addr      (held_addr),
    .held_write     (held_write),
    .held_strobe    (held_strobe),
    .held_wdata     (held_wdata),
    .core_rdata     (core_rdata),
    .core_error     (core_error),
    .adapt          (),
    .nco_loop       (),
    .snap_hold      (),
    .mu_ffe         (mu_ffe),
    .mu_dfe         (mu_dfe),
    .nco_kp         (),
    .nco_ki         (),
    .capture_start  (),
    .seg_lock       (1'b0),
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
    .mem_req        (),
    .mem_addr       (),
    .mem_ack        (1'b0),
    .mem_rdata      (32'd0)
  );

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  // one transfer, pins driven 1 ns after the pclk edge
  task automatic transfer(input logic write, input logic [13:2] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waited;

    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (!pready && waited < 40);
    if (!pready) begin
      fail($sformatf("no pready for 0x%04h", {address, 2'b00}));
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read_mu(output logic [31:0] value);
    logic error;
    transfer(1'b0, MU, 32'd0, value, error);
    if (error) begin
      fail("MU read ends with PSLVERR");
    end
  endtask

  // a write whose transfer presetn cuts once req is up; in reset the master drops psel and drives other data
  // the register must then hold the word written or the word before it, never the pins after the cut
  task automatic cut_write(input logic [31:0] data, input logic [31:0] after_cut, input real cut_ns, input int slot);
    logic [31:0] previous;
    logic [31:0] result;
    realtime     request;

    read_mu(previous);

    // the clocks repeat their alignment every 100 ns, over five pclk edges; slot picks the edge the transfer starts on
    do begin
      @(posedge pclk);
    end while (longint'($realtime * 10.0) % 1000 / 200 != slot);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = MU;
    pwdata = data;
    pstrb = 4'hF;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge req);
    request = $realtime;
    #(cut_ns);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwdata = after_cut;
    repeat (10) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);

    read_mu(result);
    $display("cut write %h: req at %.1f ns, MU reads %h", data, request, result);
    if (result == {20'd0, after_cut[11:8], 4'd0, after_cut[3:0]}) begin
      caught++;
      fail($sformatf("MU reads %h after a write of %h cut at %.1f ns past req: the pins after the cut were taken",
                     result, data, cut_ns));
    end else if (result != {20'd0, data[11:8], 4'd0, data[3:0]} && result != previous) begin
      fail($sformatf("MU reads %h after a cut write of %h, before it %h", result, data, previous));
    end
  endtask

  initial begin
    logic [31:0] value;
    logic        error;

    // resets of ten pclk cycles, both domains
    repeat (10) @(posedge pclk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);

    read_mu(value);
    if (value != MU_RESET) begin
      fail($sformatf("MU reads %h after reset", value));
    end
    transfer(1'b1, MU, 32'h0000_0B05, value, error);
    read_mu(value);
    if (value != 32'h0000_0B05) begin
      fail($sformatf("MU reads %h after a write of 00000b05", value));
    end

    // cuts land before the next pclk edge, so the pin registers take the new data there
    for (int attempt = 0; attempt < 10; attempt++) begin
      cut_write({20'd0, 4'(attempt / 5 + 1), 4'd0, 4'(attempt + 1)}, 32'h0000_0F0F, attempt < 5 ? 19.0 : 12.0,
                attempt % 5);
    end

    if (failures == 0) begin
      $display("PASS: req delay %.1f ns, 10 cut writes", REQ_DELAY_NS);
      $finish;
    end else begin
      $display("FAIL: req delay %.1f ns, %0d failures, %0d cut writes took the pins after the cut", REQ_DELAY_NS,
               failures, caught);
      $fatal(1, "bridge test failed");
    end
  end

  initial begin
    #100us;
    $fatal(1, "watchdog");
  end

endmodule
