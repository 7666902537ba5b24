module vma_fit_divider #(
  parameter int WIDTH = 39
) (
  input  logic clk,
  input  logic start,
  input  logic run,
  input  logic [WIDTH+15:0] dividend,
  input  logic [WIDTH-1:0] divisor,
  input  logic overflow,
  input  logic negative,
  output logic [15:0] quotient
);

  // radix-2 srt on a normalized divisor, residual in carry-save form
  localparam int RESIDUAL = WIDTH + 3;
  localparam int TOP = WIDTH + 1;

  logic [RESIDUAL-1:0] residual_sum;
  logic [RESIDUAL-1:0] residual_carry;
  logic [15:0] stream;
  logic [15:0] digits;
  logic [15:0] digits_minus;
  logic overflow_held;
  logic negative_held;

  logic [RESIDUAL-1:0] divisor_wide;
  logic [RESIDUAL-1:0] step_sum [0:4];
  logic [RESIDUAL-1:0] step_carry [0:4];
  logic [15:0] step_digits [0:4];
  logic [15:0] step_digits_minus [0:4];

  logic [WIDTH:0] remainder;
  logic [15:0] magnitude;
  logic [15:0] limited;

  // the estimate counts twice the residual in halves of the divisor's leading bit: 0 and up subtracts, -1 keeps
  function automatic logic [1:0] select(logic [3:0] estimate);
    return {!estimate[3], estimate[3] && estimate != 4'hF};
  endfunction

  function automatic logic [3:0] next_estimate(logic [4:0] sum_bits, logic [4:0] carry_bits, logic [4:0] divisor_bits);
    logic [3:0] sum;
    logic [3:0] carry;
    sum = sum_bits[4:1] ^ carry_bits[4:1] ^ divisor_bits[4:1];
    carry = (sum_bits[3:0] & carry_bits[3:0]) | (sum_bits[3:0] & divisor_bits[3:0]) | (carry_bits[3:0] & divisor_bits[3:0]);
    return sum + carry;
  endfunction

  assign divisor_wide = {3'b000, divisor};

  // four steps a cycle; each step's digit is chosen from three estimates made ahead of it
  always_comb begin
    logic subtract;
    logic add;

    step_sum[0] = residual_sum;
    step_carry[0] = residual_carry;
    step_digits[0] = digits;
    step_digits_minus[0] = digits_minus;
    {subtract, add} = select(residual_sum[TOP:WIDTH-2] + residual_carry[TOP:WIDTH-2]);

    for (int i = 0; i < 4; i++) begin
      logic [RESIDUAL-1:0] sum_shifted;
      logic [RESIDUAL-1:0] carry_shifted;
      logic [RESIDUAL-1:0] multiple;
      logic [1:0] after_subtract;
      logic [1:0] after_add;
      logic [1:0] after_keep;

      sum_shifted = {step_sum[i][RESIDUAL-2:0], stream[15 - i]};
      carry_shifted = {step_carry[i][RESIDUAL-2:0], 1'b0};
      if (subtract) begin
        multiple = ~divisor_wide;
      end else if (add) begin
        multiple = divisor_wide;
      end else begin
        multiple = '0;
      end

      step_sum[i + 1] = sum_shifted ^ carry_shifted ^ multiple;
      step_carry[i + 1] = {(sum_shifted[RESIDUAL-2:0] & carry_shifted[RESIDUAL-2:0])
                           | (sum_shifted[RESIDUAL-2:0] & multiple[RESIDUAL-2:0])
                           | (carry_shifted[RESIDUAL-2:0] & multiple[RESIDUAL-2:0]), subtract};

      after_subtract = select(next_estimate(sum_shifted[TOP:WIDTH-3], carry_shifted[TOP:WIDTH-3], ~divisor_wide[TOP:WIDTH-3]));
      after_add = select(next_estimate(sum_shifted[TOP:WIDTH-3], carry_shifted[TOP:WIDTH-3], divisor_wide[TOP:WIDTH-3]));
      after_keep = select(next_estimate(sum_shifted[TOP:WIDTH-3], carry_shifted[TOP:WIDTH-3], 5'd0));

      // on-the-fly conversion keeps the quotient and the quotient minus one
      if (subtract) begin
        step_digits[i + 1] = {step_digits[i][14:0], 1'b1};
        step_digits_minus[i + 1] = {step_digits[i][14:0], 1'b0};
      end else if (add) begin
        step_digits[i + 1] = {step_digits_minus[i][14:0], 1'b1};
        step_digits_minus[i + 1] = {step_digits_minus[i][14:0], 1'b0};
      end else begin
        step_digits[i + 1] = {step_digits[i][14:0], 1'b0};
        step_digits_minus[i + 1] = {step_digits_minus[i][14:0], 1'b1};
      end

      if (subtract) begin
        {subtract, add} = after_subtract;
      end else if (add) begin
        {subtract, add} = after_add;
      end else begin
        {subtract, add} = after_keep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      residual_sum <= {3'b000, dividend[WIDTH+15:16]};
      residual_carry <= '0;
      stream <= dividend[15:0];
      digits <= '0;
      digits_minus <= '1;
      overflow_held <= overflow;
      negative_held <= negative;
    end else if (run) begin
      residual_sum <= step_sum[4];
      residual_carry <= step_carry[4];
      stream <= {stream[11:0], 4'b0000};
      digits <= step_digits[4];
      digits_minus <= step_digits_minus[4];
    end
  end

  // a negative final residual takes the quotient minus one; -32768 needs no special case since it is also the limit
  assign remainder = residual_sum[WIDTH:0] + residual_carry[WIDTH:0];
  assign magnitude = remainder[WIDTH] ? digits_minus : digits;

  always_comb begin
    if (negative_held) begin
      if (overflow_held || magnitude[15]) begin
        limited = 16'h8000;
      end else begin
        limited = -magnitude;
      end
    end else begin
      if (overflow_held || magnitude[15]) begin
        limited = 16'h7FFF;
      end else begin
        limited = magnitude;
      end
    end
  end

  assign quotient = limited;

endmodule
