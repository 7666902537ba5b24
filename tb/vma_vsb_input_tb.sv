`timescale 1ns/1ps

module vma_vsb_input_tb;

  parameter int DFE_TAPS = 84;

  localparam int DEPTH = 1048576;
  localparam int SYMBOL_CYCLES = 7;
  localparam int SYMBOL_LATENCY = 13;
  localparam int TRANSFER_LIMIT = 500;
  localparam real CLK_PERIOD_NS = 12.5;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real RESET_NS = 160.0;
  localparam real EDGE_MARGIN_NS = 0.3;

  // inputs change 1 ns after the rising edge and outputs are sampled on the falling edge, as in the main bench
  localparam real DRIVE_DELAY_NS = 1.0;

  // registers
  localparam logic [13:0] STATUS = 14'h0014;
  localparam logic [13:0] SNAP_BLOCK0 = 14'h001C;
  localparam logic [13:0] PILOT = 14'h0028;
  localparam logic [13:0] SYMBOL_COUNT = 14'h002C;
  localparam logic [13:0] DFE_TAPS_REGISTER = 14'h0030;
  localparam logic [13:0] SNAP_BASE = 14'h3000;
  localparam int MAIN_TAP = 4;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [16:0] scan_out;

  logic in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;

  logic sym_valid;
  logic [13:0] sym_soft;
  logic [11:0] sym_quad;
  logic [11:0] sym_error;
  logic [3:0] sym_level;
  logic sym_known;
  logic sym_segment_sync;
  logic sym_field_sync;
  logic sym_locked;

  logic fit_valid;
  logic [15:0] fit_block;
  logic [15:0] fit_gain;
  logic [15:0] fit_compression;
  logic [15:0] fit_phase;
  logic fit_conditioned;
  logic fit_slot;

  logic psel;
  logic penable;
  logic pwrite;
  logic [13:0] paddr;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  dubhe_vma #(
    .DFE_TAPS (DFE_TAPS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (17'd0),
    .scan_out         (scan_out),
    .in_valid         (in_valid),
    .in_i             (in_i),
    .in_q             (in_q),
    .sym_valid        (sym_valid),
    .sym_soft         (sym_soft),
    .sym_quad         (sym_quad),
    .sym_error        (sym_error),
    .sym_level        (sym_level),
    .sym_known        (sym_known),
    .sym_segment_sync (sym_segment_sync),
    .sym_field_sync   (sym_field_sync),
    .sym_locked       (sym_locked),
    .fit_valid        (fit_valid),
    .fit_block        (fit_block),
    .fit_gain         (fit_gain),
    .fit_compression  (fit_compression),
    .fit_phase        (fit_phase),
    .fit_conditioned  (fit_conditioned),
    .fit_slot         (fit_slot),
    .pclk             (pclk),
    .presetn          (presetn),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .pstrb            (pstrb),
    .pprot            (3'd0),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr)
  );

  logic [23:0] symbols [DEPTH];
  string symbol_path;
  string record_path;
  int count;
  int read_every;
  int records_file;
  int sent = 0;
  int records = 0;
  int late_records = 0;
  int reads_pending = 0;
  int apb_errors = 0;
  logic [31:0] taps_register;
  longint cycle = 0;
  longint arrivals[$];
  realtime last_clk_rise = 0;
  realtime last_pclk_rise = 0;

  // clocks
  initial begin
    clk = 1'b0;
    #(CLK_PERIOD_NS / 2.0);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    cycle++;
  end

  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
  end

  // symbol records, one line each in the main bench's record layout
  always @(negedge clk) begin
    if (rst_n && in_valid) begin
      arrivals.push_back(cycle);
    end
    if (rst_n && sym_valid) begin
      if (arrivals.size() == 0 || cycle - arrivals[0] != SYMBOL_LATENCY) begin
        late_records++;
      end
      if (arrivals.size() > 0) begin
        void'(arrivals.pop_front());
      end
      $fdisplay(records_file, "%h", {2'b0, sym_soft, sym_quad, sym_error, sym_level, sym_known, sym_segment_sync,
                                     sym_field_sync, sym_locked});
      records++;
    end
  end

  // apb reads
  task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
    int waited;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (pready) begin
        break;
      end
      waited++;
      if (waited > TRANSFER_LIMIT) begin
        $display("VSB BENCH FAIL: read of 0x%04h has no pready", address);
        $finish;
      end
    end
    data = prdata;
    if (pslverr) begin
      apb_errors++;
    end
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // the slot whose drain completed last is not written again for a whole block, so its words hold still while
  // they are read
  task automatic read_state();
    logic [31:0] symbol_count;
    logic [31:0] pilot;
    logic [31:0] status;
    logic [31:0] snap_block;
    logic [31:0] main_tap;
    logic slot;
    apb_read(SYMBOL_COUNT, symbol_count);
    apb_read(PILOT, pilot);
    apb_read(STATUS, status);
    slot = status[7];
    apb_read(SNAP_BLOCK0 + 14'(4 * slot), snap_block);
    apb_read(SNAP_BASE + 14'(4 * (256 * slot + MAIN_TAP)), main_tap);
    $display("READ %0d %0d %0d %0d %0d", symbol_count, $signed(pilot), status[4 + slot], snap_block,
             $signed(main_tap[15:0]));
  endtask

  function automatic bit near_edge();
    real clk_phase;
    real pclk_phase;
    clk_phase = $realtime - last_clk_rise;
    pclk_phase = $realtime - last_pclk_rise;
    for (int k = 0; k <= 2; k++) begin
      real clk_distance;
      real pclk_distance;
      clk_distance = clk_phase - k * CLK_PERIOD_NS / 2.0;
      pclk_distance = pclk_phase - k * PCLK_PERIOD_NS / 2.0;
      if ((clk_distance < EDGE_MARGIN_NS && clk_distance > -EDGE_MARGIN_NS) ||
          (pclk_distance < EDGE_MARGIN_NS && pclk_distance > -EDGE_MARGIN_NS)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("symbols=%s", symbol_path) || !$value$plusargs("count=%d", count) ||
        !$value$plusargs("records=%s", record_path)) begin
      $display("VSB BENCH FAIL: +symbols, +count and +records are required");
      $finish;
    end
    if (count > DEPTH) begin
      $display("VSB BENCH FAIL: %0d symbols, at most %0d", count, DEPTH);
      $finish;
    end
    if (!$value$plusargs("read_every=%d", read_every)) begin
      read_every = 0;
    end
    $readmemh(symbol_path, symbols, 0, count - 1);
    records_file = $fopen(record_path, "w");

    rst_n = 1'b1;
    presetn = 1'b1;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;

    // the asynchronous clears of the gated registers act only on a falling reset edge in two-state simulation
    repeat (3) @(posedge pclk);
    while (near_edge()) begin
      #(2.0 * EDGE_MARGIN_NS);
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    while (near_edge()) begin
      #(2.0 * EDGE_MARGIN_NS);
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (16) @(posedge clk);
    apb_read(DFE_TAPS_REGISTER, taps_register);

    while (sent < count) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      in_valid = 1'b1;
      in_i = symbols[sent][23:12];
      in_q = symbols[sent][11:0];
      sent++;
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      in_valid = 1'b0;
      in_i = 12'($urandom);
      in_q = 12'($urandom);
      if (read_every > 0 && sent % read_every == 0) begin
        wait (reads_pending == 0);
        reads_pending = 1;
        fork
          begin
            read_state();
            reads_pending = 0;
          end
        join_none
      end
      repeat (SYMBOL_CYCLES - 2) @(posedge clk);
    end

    wait (reads_pending == 0);
    repeat (4 * SYMBOL_LATENCY) @(posedge clk);
    $fclose(records_file);
    $display("VSB BENCH DONE %0d symbols, %0d records, %0d not 13 cycles after their symbol, %0d read errors, %0d taps",
             sent, records, late_records, apb_errors, taps_register[7:0]);
    $finish;
  end

endmodule
