`timescale 1ns/1ps

module dubhe_vma_xcheck_tb;

  localparam real CLK_PERIOD_NS = 12.5;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real RESET_NS = 8 * PCLK_PERIOD_NS;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int SYMBOL_SPACING = 7;
  localparam int TRANSFER_LIMIT = 100;
  localparam int FIRST_FIT_CYCLES = 1850;
  localparam logic [31:0] ID_VALUE = 32'h564D4101;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic test_mode;
  logic scan_en;
  logic [16:0] scan_in;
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
  logic [2:0] pprot;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  dubhe_vma dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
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
    .pprot            (pprot),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  // resets
  // +reset=core or +reset=bus pulses one reset only and +reset=none neither, to show that the check fails
  string reset_choice;
  int check_cycles;
  logic checking;

  initial begin
    if (!$value$plusargs("reset=%s", reset_choice)) begin
      reset_choice = "both";
    end

    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = 2000;
    end
    checking = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    rst_n = !(reset_choice == "both" || reset_choice == "core");
    presetn = !(reset_choice == "both" || reset_choice == "bus");
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("reset %s released at %0t", reset_choice, $time);
  end

  // control outputs known every cycle, data outputs while their valid is high
  int core_cycle;
  int bus_cycle;
  int symbols;
  int fits;

  task automatic known(input string name, input logic [31:0] value, input int cycle);
    if ($isunknown(value)) begin
      $fatal(1, "XCHECK FAIL: %s is %b in cycle %0d after reset", name, value, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_cycle <= core_cycle + 1;
      known("sym_valid", sym_valid, core_cycle);
      known("fit_valid", fit_valid, core_cycle);
      known("sym_known", sym_known, core_cycle);
      known("sym_segment_sync", sym_segment_sync, core_cycle);
      known("sym_field_sync", sym_field_sync, core_cycle);
      known("sym_locked", sym_locked, core_cycle);
      known("fit_conditioned", fit_conditioned, core_cycle);
      known("fit_slot", fit_slot, core_cycle);
      known("scan_out", scan_out, core_cycle);
      if (sym_valid) begin
        symbols <= symbols + 1;
        known("sym_soft", sym_soft, core_cycle);
        known("sym_quad", sym_quad, core_cycle);
        known("sym_error", sym_error, core_cycle);
        known("sym_level", sym_level, core_cycle);
      end
      if (fit_valid) begin
        fits <= fits + 1;
        known("fit_block", fit_block, core_cycle);
        known("fit_gain", fit_gain, core_cycle);
        known("fit_compression", fit_compression, core_cycle);
        known("fit_phase", fit_phase, core_cycle);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      bus_cycle <= bus_cycle + 1;
      known("pready", pready, bus_cycle);
      known("pslverr", pslverr, bus_cycle);
      if (pready) begin
        known("prdata", prdata, bus_cycle);
      end
    end
  end

  initial begin
    core_cycle = 0;
    bus_cycle = 0;
    symbols = 0;
    fits = 0;
  end

  // symbols
  // eight-level symbols at 128 LSB per level with a small known offset, one every seven cycles
  initial begin
    int level;
    wait (checking);
    repeat (4) @(posedge clk);
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      level = 2 * int'($urandom_range(7)) - 7;
      in_valid = 1'b1;
      in_i = 12'(level * 128 + 160 + int'($urandom_range(15)) - 7);
      in_q = 12'(int'($urandom_range(63)) - 32);
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      in_valid = 1'b0;
      repeat (SYMBOL_SPACING - 2) @(posedge clk);
    end
  end

  // apb
  task automatic transfer(input logic write, input logic [13:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > TRANSFER_LIMIT) begin
        $fatal(1, "XCHECK FAIL: no pready within %0d pclk cycles for address %h", TRANSFER_LIMIT, address);
      end
    end while (pready !== 1'b1);
    read_data = prdata;
    error = pslverr;
    #(DRIVE_DELAY_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  initial begin
    logic [31:0] read_data;
    logic error;
    wait (checking);
    repeat (20) @(posedge pclk);
    transfer(1'b0, 14'h0000, '0, read_data, error);
    if (error || read_data !== ID_VALUE) begin
      $fatal(1, "XCHECK FAIL: ID read gave %h, error %b", read_data, error);
    end
    transfer(1'b1, 14'h0004, 32'h7, read_data, error);
    repeat (400) @(posedge pclk);
    transfer(1'b0, 14'h002C, '0, read_data, error);
    $display("SYMBOL_COUNT %0d, error %b", read_data, error);
    transfer(1'b0, 14'h0004, '0, read_data, error);
    $display("CONTROL %h, error %b", read_data, error);
    transfer(1'b0, 14'h0014, '0, read_data, error);
    $display("STATUS %h, error %b", read_data, error);
  end

  // end
  initial begin
    wait (checking);
    wait (core_cycle == check_cycles);
    if (symbols == 0 || (fits == 0 && check_cycles >= FIRST_FIT_CYCLES)) begin
      $fatal(1, "XCHECK FAIL: %0d symbol and %0d fit records in %0d cycles", symbols, fits, check_cycles);
    end
    $display("%0d core and %0d pclk cycles checked, %0d symbol and %0d fit records", core_cycle, bus_cycle, symbols,
             fits);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
