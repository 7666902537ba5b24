module vma_fit_divider #(
  parameter int WIDTH = 39
) (
  input  logic clk,
  input  logic start,
  input  logic run,
  input  logic [WIDTH+2:0] start_sum,
  input  logic [WIDTH+2:0] start_carry,
  input  logic [15:0] start_stream,
  input  logic [WIDTH-1:0] divisor,
  input  logic overflow,
  input  logic negative,
  output logic [15:0] quotient
);

  // radix-2 srt on a normalized divisor, signed residual in carry-save form
  localparam int RESIDUAL = WIDTH + 3;
  localparam int TOP = WIDTH + 1;

  logic [RESIDUAL-1:0] residual_sum;
  logic [RESIDUAL-1:0] residual_carry;
  logic [15:0] stream;
  logic [3:0] last_plus;
  logic [3:0] last_minus;
  logic [15:0] whole_digits;
  logic [15:0] lower_digits;
  logic [15:0] upper_digits;

  logic [RESIDUAL-1:0] divisor_wide;
  logic [RESIDUAL-1:0] step_sum [0:4];
  logic [RESIDUAL-1:0] step_carry [0:4];
  logic [3:0] step_plus;
  logic [3:0] step_minus;

  logic [WIDTH:0] remainder;
  logic [WIDTH:0] up_sum;
  logic [WIDTH:0] up_carry;
  logic remainder_negative;
  logic remainder_zero;
  logic remainder_up_zero;
  logic [15:0] floor_quotient;
  logic [15:0] whole_quotient;
  logic [15:0] next_quotient;
  logic [15:0] truncated;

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
      multiple = (~divisor_wide & {RESIDUAL{subtract}}) | (divisor_wide & {RESIDUAL{add}});

      step_sum[i + 1] = sum_shifted ^ carry_shifted ^ multiple;
      step_carry[i + 1] = {(sum_shifted[RESIDUAL-2:0] & carry_shifted[RESIDUAL-2:0])
                           | (sum_shifted[RESIDUAL-2:0] & multiple[RESIDUAL-2:0])
                           | (carry_shifted[RESIDUAL-2:0] & multiple[RESIDUAL-2:0]), subtract};
      step_plus[3 - i] = subtract;
      step_minus[3 - i] = add;

      after_subtract = select(next_estimate(sum_shifted[TOP:WIDTH-3], carry_shifted[TOP:WIDTH-3], ~divisor_wide[TOP:WIDTH-3]));
      after_add = select(next_estimate(sum_shifted[TOP:WIDTH-3], carry_shifted[TOP:WIDTH-3], divisor_wide[TOP:WIDTH-3]));
      after_keep = select(next_estimate(sum_shifted[TOP:WIDTH-3], carry_shifted[TOP:WIDTH-3], 5'd0));

      if (subtract) begin
        {subtract, add} = after_subtract;
      end else if (add) begin
        {subtract, add} = after_add;
      end else begin
        {subtract, add} = after_keep;
      end
    end
  end

  // on-the-fly conversion of four digits into q, q - 1 and q + 1
  function automatic logic [47:0] convert(logic [47:0] state, logic [3:0] plus, logic [3:0] minus);
    logic [15:0] whole;
    logic [15:0] lower;
    logic [15:0] upper;
    {whole, lower, upper} = state;
    for (int i = 3; i >= 0; i--) begin
      if (plus[i]) begin
        {whole, lower, upper} = {whole[14:0], 1'b1, whole[14:0], 1'b0, upper[14:0], 1'b0};
      end else if (minus[i]) begin
        {whole, lower, upper} = {lower[14:0], 1'b1, lower[14:0], 1'b0, whole[14:0], 1'b0};
      end else begin
        {whole, lower, upper} = {whole[14:0], 1'b0, lower[14:0], 1'b1, whole[14:0], 1'b1};
      end
    end
    return {whole, lower, upper};
  endfunction

  // each cycle's digits are converted in the next cycle, the last ones in the rounding cycle
  always_ff @(posedge clk) begin
    if (start) begin
      residual_sum <= start_sum;
      residual_carry <= start_carry;
      stream <= start_stream;
      last_plus <= '0;
      last_minus <= '0;
      whole_digits <= 16'h0000;
      lower_digits <= 16'hFFFF;
      upper_digits <= 16'h0001;
    end else if (run) begin
      residual_sum <= step_sum[4];
      residual_carry <= step_carry[4];
      stream <= {stream[11:0], 4'b0000};
      last_plus <= step_plus;
      last_minus <= step_minus;
      {whole_digits, lower_digits, upper_digits} <= convert({whole_digits, lower_digits, upper_digits}, last_plus, last_minus);
    end
  end

  // rounding toward zero from the final remainder r, where q d + r is the dividend and -d <= r < d
  assign remainder = residual_sum[WIDTH:0] + residual_carry[WIDTH:0];
  assign remainder_negative = remainder[WIDTH];

  // a + b == 0 exactly when every bit of a ^ b equals the carry a | b from the bit below
  assign remainder_zero = ((residual_sum[WIDTH:0] ^ residual_carry[WIDTH:0])
                           ^ {residual_sum[WIDTH-1:0] | residual_carry[WIDTH-1:0], 1'b0}) == '0;
  assign up_sum = residual_sum[WIDTH:0] ^ residual_carry[WIDTH:0] ^ {1'b0, divisor};
  assign up_carry = {(residual_sum[WIDTH-1:0] & residual_carry[WIDTH-1:0]) | (residual_sum[WIDTH-1:0] & divisor)
                     | (residual_carry[WIDTH-1:0] & divisor), 1'b0};
  assign remainder_up_zero = ((up_sum ^ up_carry) ^ {up_sum[WIDTH-1:0] | up_carry[WIDTH-1:0], 1'b0}) == '0;

  assign {whole_quotient, floor_quotient, next_quotient} = convert({whole_digits, lower_digits, upper_digits}, last_plus, last_minus);

  always_comb begin
    if (!negative) begin
      truncated = remainder_negative ? floor_quotient : whole_quotient;
    end else if (remainder_negative) begin
      truncated = remainder_up_zero ? floor_quotient : whole_quotient;
    end else begin
      truncated = remainder_zero ? whole_quotient : next_quotient;
    end
  end

  // the overflow flag is exact, so every other quotient fits 16 bits
  always_comb begin
    if (overflow) begin
      quotient = negative ? 16'h8000 : 16'h7FFF;
    end else begin
      quotient = truncated;
    end
  end

endmodule
