`timescale 1ns/1ps

module vma_nco_loop_tb;

  localparam int DEPTH = 262144;
  localparam int SYMBOL_CYCLES = 7;
  localparam real PERIOD_NS = 12.5;
  localparam real DRIVE_DELAY_NS = 1.0;

  logic        clk;
  logic        rst_n;
  logic        s1_valid;
  logic [11:0] s1_i;
  logic [11:0] s1_q;
  logic        loop_enable;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [15:0] phi;
  logic [23:0] freq;
  logic        x_valid;
  logic [13:0] x_i;
  logic [13:0] x_q;
  logic        x_last;

  vma_nco u_nco (
    .clk         (clk),
    .rst_n       (rst_n),
    .s1_valid    (s1_valid),
    .u_valid     (x_valid),
    .u           (x_q),
    .loop_enable (loop_enable),
    .kp          (kp),
    .ki          (ki),
    .phi         (phi),
    .freq        (freq)
  );

  vma_derotator u_derotator (
    .clk      (clk),
    .rst_n    (rst_n),
    .s1_valid (s1_valid),
    .s1_i     (s1_i),
    .s1_q     (s1_q),
    .s1_last  (1'b0),
    .phi      (phi),
    .x_valid  (x_valid),
    .x_i      (x_i),
    .x_q      (x_q),
    .x_last   (x_last)
  );

  logic [23:0] symbols [DEPTH];
  string path;
  int count;
  int narrow_at;
  int kp_reset;
  int ki_reset;
  int kp_narrow;
  int ki_narrow;
  int sent = 0;
  int shown = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // the phase that the derotator takes in cycle 1 of each symbol
  always @(negedge clk) begin
    if (rst_n && s1_valid) begin
      $display("PHI %0d %0d %0d", shown, phi, $signed(freq));
      shown++;
    end
  end

  initial begin
    if (!$value$plusargs("symbols=%s", path) || !$value$plusargs("count=%d", count)) begin
      $display("NCO LOOP FAIL: +symbols and +count are required");
      $finish;
    end
    if (count > DEPTH) begin
      $display("NCO LOOP FAIL: %0d symbols, at most %0d", count, DEPTH);
      $finish;
    end
    if (!$value$plusargs("narrow_at=%d", narrow_at)) begin
      narrow_at = count;
    end
    if (!$value$plusargs("kp=%d", kp_reset)) begin
      kp_reset = 2;
    end
    if (!$value$plusargs("ki=%d", ki_reset)) begin
      ki_reset = 3;
    end
    if (!$value$plusargs("kp_narrow=%d", kp_narrow)) begin
      kp_narrow = 4;
    end
    if (!$value$plusargs("ki_narrow=%d", ki_narrow)) begin
      ki_narrow = 5;
    end
    $readmemh(path, symbols, 0, count - 1);

    rst_n = 1'b0;
    s1_valid = 1'b0;
    s1_i = '0;
    s1_q = '0;
    loop_enable = 1'b1;
    kp = 4'(kp_reset);
    ki = 4'(ki_reset);
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // one symbol every seven cycles, the gains changing with the symbol that starts the narrow loop
    while (sent < count) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      if (sent == narrow_at) begin
        kp = 4'(kp_narrow);
        ki = 4'(ki_narrow);
      end
      s1_valid = 1'b1;
      s1_i = symbols[sent][23:12];
      s1_q = symbols[sent][11:0];
      sent++;
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      s1_valid = 1'b0;
      repeat (SYMBOL_CYCLES - 2) @(posedge clk);
    end

    repeat (SYMBOL_CYCLES) @(posedge clk);
    $display("NCO LOOP DONE %0d", shown);
    $finish;
  end

endmodule
