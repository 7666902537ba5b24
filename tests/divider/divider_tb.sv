`timescale 1ns / 1ps

module divider_tb;

  logic        clk = 1'b0;
  logic        start = 1'b0;
  logic        run = 1'b0;
  logic [41:0] start_sum = '0;
  logic [41:0] start_carry = '0;
  logic [38:0] divisor = 39'h40_0000_0000;
  logic        overflow = 1'b0;
  logic        negative = 1'b0;
  logic [15:0] quotient;

  logic [15:0] plus_digits;
  logic [15:0] minus_digits;
  int          checked = 0;
  int          failures = 0;

  vma_fit_divider #(
    .WIDTH (39)
  ) dut (
    .clk          (clk),
    .start        (start),
    .run          (run),
    .start_sum    (start_sum),
    .start_carry  (start_carry),
    .start_stream (16'd0),
    .divisor      (divisor),
    .overflow     (overflow),
    .negative     (negative),
    .quotient     (quotient)
  );

  always #6.25 clk = !clk;

  // q = (sum + carry) 2^16 / d rounded toward zero, saturated from a magnitude of 2^15
  function automatic logic [15:0] reference(logic [41:0] sum, logic [41:0] carry, logic [38:0] d,
                                            output logic saturated, output logic below_zero);
    longint dividend;
    longint magnitude;
    dividend = longint'($signed(sum + carry)) * 65536;
    magnitude = dividend < 0 ? -dividend : dividend;
    below_zero = dividend < 0;
    saturated = magnitude / longint'(d) >= 32768;
    if (saturated) begin
      return below_zero ? 16'h8000 : 16'h7FFF;
    end
    return 16'(below_zero ? -(magnitude / longint'(d)) : magnitude / longint'(d));
  endfunction

  // one division as the fit engine runs it: a start cycle, four run cycles, the quotient read in the next
  task automatic divide(input logic [41:0] sum, input logic [41:0] carry, input logic [38:0] d, input string name);
    logic [15:0] expected;
    logic        saturated;
    logic        below_zero;

    expected = reference(sum, carry, d, saturated, below_zero);
    @(negedge clk);
    start_sum = sum;
    start_carry = carry;
    divisor = d;
    overflow = saturated;
    negative = below_zero;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    run = 1'b1;
    plus_digits = '0;
    minus_digits = '0;
    repeat (4) begin
      @(negedge clk);
      plus_digits = {plus_digits[11:0], dut.last_plus};
      minus_digits = {minus_digits[11:0], dut.last_minus};
    end
    run = 1'b0;
    #1;

    checked++;
    if (quotient !== expected) begin
      failures++;
      if (failures <= 10) begin
        $display("FAIL %s: sum %h carry %h divisor %h: quotient %h, expected %h (digits + %b - %b)", name, sum, carry,
                 d, quotient, expected, plus_digits, minus_digits);
      end
    end
  endtask

  // sum + carry = -size with 2 <= size < d 2^-16, and carry 2^38 - 1: the fractions of both words below bit 37 add up
  // to more than one unit, so the first estimate reads 2r one unit low and picks -1; the residual then sits just under
  // d, the fifteen digits after it are +1 and the remainder ends positive
  task automatic digit_run(input logic [38:0] d, input logic [41:0] size, input string name, input bit show = 1'b1);
    logic [41:0] carry;
    carry = 42'h3F_FFFF_FFFF;
    divide(-size - carry, carry, d, name);
    if (plus_digits[7:0] != 8'hFF) begin
      failures++;
      $display("FAIL %s: digits + %b - %b, the last eight are not all +1", name, plus_digits, minus_digits);
    end else if (show) begin
      $display("%s: digits + %b - %b, quotient %h", name, plus_digits, minus_digits, quotient);
    end
  endtask

  initial begin
    logic [38:0] d;
    logic [41:0] size;
    longint      value;

    // runs of +1 digits through the last group, where q + 1 is the answer
    digit_run(39'h40_0000_0000, 42'd2, "run smallest");
    digit_run(39'h40_0000_0000, 42'h1234, "run 1234");
    digit_run(39'h40_0000_0000, 42'h3F_FFFF, "run largest");
    digit_run(39'h5A_5A5A_5A5A, 42'h5A_5A5A, "run 5a");
    digit_run(39'h7F_FFFF_FFFF, 42'h7F_FFFE, "run widest divisor");

    // the same start with a remainder of zero: q = -1 is exact and q + 1 is not used
    divide(-42'h40_0000 - 42'h3F_FFFF_FFFF, 42'h3F_FFFF_FFFF, 39'h40_0000_0000, "exact");

    // random runs
    void'($urandom(1));
    for (int i = 0; i < 200; i++) begin
      d = {1'b1, 38'({$urandom, $urandom})};
      size = 42'(2 + ({$urandom, $urandom} % ((64'(d) >> 16) - 2)));
      digit_run(d, size, "run random", 1'b0);
    end

    // any d, any dividend within d, any split into sum and carry
    for (int i = 0; i < 4000; i++) begin
      logic [41:0] carry;
      d = {1'b1, 38'({$urandom, $urandom})};
      value = longint'({$urandom, $urandom} % (2 * 64'(d))) - longint'(d);
      carry = 42'({$urandom, $urandom});
      divide(42'(value) - carry, carry, d, "random");
    end

    if (failures == 0) begin
      $display("PASS: %0d divisions", checked);
      $finish;
    end else begin
      $display("FAIL: %0d of %0d divisions", failures, checked);
      $fatal(1, "divider test failed");
    end
  end

  initial begin
    #10ms;
    $fatal(1, "watchdog");
  end

endmodule
