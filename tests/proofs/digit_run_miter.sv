module digit_run_miter #(
  parameter bit COMPARE = 1'b1
) (
  input logic        clk,
  input logic [8:0]  count1_in,
  input logic [8:0]  count3_in,
  input logic [8:0]  count5_in,
  input logic [22:0] p1_in,
  input logic [26:0] p3_step_in,
  input logic [38:0] divisor_in,
  input logic [5:0]  shift_in
);

  logic [3:0]  phase = 4'd0;
  logic [8:0]  count1;
  logic [8:0]  count3;
  logic [8:0]  count5;
  logic [8:0]  count7;
  logic [22:0] p1;
  logic [28:0] p3;
  logic [38:0] det_normalized;
  logic [5:0]  det_shift;

  // p3 - p1 is a sum of e (d^3 - d), a multiple of 24
  always_ff @(posedge clk) begin
    if (phase != 4'd15) begin
      phase <= phase + 4'd1;
    end
    if (phase == 4'd0) begin
      count1 <= count1_in;
      count3 <= count3_in;
      count5 <= count5_in;
      count7 <= 9'd256 - count1_in - count3_in - count5_in;
      p1 <= p1_in;
      p3 <= 29'($signed(p1_in)) + 29'($signed(p3_step_in)) * 29'sd24;
      det_normalized <= divisor_in;
      det_shift <= shift_in;
    end
  end

  // block sums
  logic [13:0] s2;
  logic [19:0] s4;
  logic [24:0] s6;

  assign s2 = 14'(count1) + 14'(count3) * 14'd9 + 14'(count5) * 14'd25 + 14'(count7) * 14'd49;
  assign s4 = 20'(count1) + 20'(count3) * 20'd81 + 20'(count5) * 20'd625 + 20'(count7) * 20'd2401;
  assign s6 = 25'(count1) + 25'(count3) * 25'd729 + 25'(count5) * 25'd15625 + 25'(count7) * 25'd117649;

  // D and S2 S6 as sums over pairs of magnitudes, D = sum of n_i n_j m_i^2 m_j^2 (m_i^2 - m_j^2)^2
  logic [17:0] pair [0:3][0:3];
  logic [8:0]  count [0:3];
  logic [63:0] det;
  logic [63:0] s2_s6;

  assign count[0] = count1;
  assign count[1] = count3;
  assign count[2] = count5;
  assign count[3] = count7;

  always_comb begin
    det = '0;
    s2_s6 = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        longint m_i;
        longint m_j;
        m_i = 2 * i + 1;
        m_j = 2 * j + 1;
        pair[i][j] = 18'(count[i]) * 18'(count[j]);
        s2_s6 = s2_s6 + 64'(pair[i][j]) * 64'(m_i * m_i * m_j * m_j * m_j * m_j * m_j * m_j);
        if (i < j) begin
          det = det + 64'(pair[i][j]) * 64'(m_i * m_i * m_j * m_j * (m_j * m_j - m_i * m_i) * (m_j * m_j - m_i * m_i));
        end
      end
    end
  end

  // multipliers and carry-save difference, as in the fit engine's cycle 15 and 16
  logic [49:0] mult1_rows [0:2];
  logic [49:0] mult2_rows [0:2];

  vma_fit_multiplier #(
    .A_WIDTH (25),
    .B_WIDTH (29),
    .P_WIDTH (50)
  ) u_mult1 (
    .clk           (clk),
    .a             ({11'd0, s2}),
    .b             (p3),
    .product_rows  (mult1_rows)
  );

  vma_fit_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (29),
    .P_WIDTH (50)
  ) u_mult2 (
    .clk           (clk),
    .a             (s4),
    .b             ({{6{p1[22]}}, p1}),
    .product_rows  (mult2_rows)
  );

  function automatic logic [99:0] compress(logic [49:0] x, logic [49:0] y, logic [49:0] z, logic carry_in);
    return {x ^ y ^ z, (x[48:0] & y[48:0]) | (x[48:0] & z[48:0]) | (y[48:0] & z[48:0]), carry_in};
  endfunction

  logic [49:0] merge_rows [0:3];
  logic [49:0] combine_rows [0:2];
  logic [49:0] total_sum;
  logic [49:0] total_carry;
  logic [43:0] compression_sum;
  logic [43:0] compression_carry;
  logic [43:0] nc_value;

  assign {merge_rows[0], merge_rows[1]} = compress(mult1_rows[0], mult1_rows[1], mult1_rows[2], 1'b1);
  assign {merge_rows[2], merge_rows[3]} = compress(~mult2_rows[0], ~mult2_rows[1], ~mult2_rows[2], 1'b1);
  assign {combine_rows[0], combine_rows[1]} = compress(merge_rows[0], merge_rows[1], merge_rows[2], 1'b0);
  assign combine_rows[2] = merge_rows[3];
  assign {total_sum, total_carry} = compress(combine_rows[0], combine_rows[1], combine_rows[2], 1'b1);
  assign compression_sum = 44'(total_sum) << det_shift;
  assign compression_carry = 44'(total_carry) << det_shift;
  assign nc_value = total_sum[43:0] + total_carry[43:0];

  // dividers, started in phase 2 and run for four cycles
  logic        start;
  logic        run;
  logic [15:0] quotient [2];

  assign start = phase == 4'd2;
  assign run = phase >= 4'd3 && phase <= 4'd6;

  vma_fit_divider #(
    .WIDTH (39)
  ) original (
    .clk          (clk),
    .start        (start),
    .run          (run),
    .start_sum    (compression_sum[43:2]),
    .start_carry  (compression_carry[43:2]),
    .start_stream (16'd0),
    .divisor      (det_normalized),
    .overflow     (1'b0),
    .negative     (nc_value[43]),
    .quotient     (quotient[0])
  );

  vma_fit_divider_mutant #(
    .WIDTH (39)
  ) mutant (
    .clk          (clk),
    .start        (start),
    .run          (run),
    .start_sum    (compression_sum[43:2]),
    .start_carry  (compression_carry[43:2]),
    .start_stream (16'd0),
    .divisor      (det_normalized),
    .overflow     (1'b0),
    .negative     (nc_value[43]),
    .quotient     (quotient[1])
  );

  // blocks the fit engine can see: any well-conditioned mix of the 256 decision magnitudes and any 12-bit errors
  // a saturated or ill-conditioned compression does not come from the divider, so only the others are compared
  logic signed [31:0] p1_limit;
  logic signed [31:0] p3_limit;
  logic [63:0]        nc_magnitude;

  assign p1_limit = 2048 * (32'(count1) + 3 * 32'(count3) + 5 * 32'(count5) + 7 * 32'(count7));
  assign p3_limit = 2048 * (32'(count1) + 27 * 32'(count3) + 125 * 32'(count5) + 343 * 32'(count7));
  assign nc_magnitude = nc_value[43] ? 64'(-$signed(nc_value)) : 64'(nc_value);

  always_comb begin
    if (phase >= 4'd1) begin
      assume (12'(count1) + 12'(count3) + 12'(count5) <= 12'd256);
      assume (32'($signed(p1)) <= p1_limit && 32'($signed(p1)) >= -p1_limit);
      assume (32'($signed(p3)) <= p3_limit && 32'($signed(p3)) >= -p3_limit);
      assume (det * 64 >= s2_s6);
      assume (nc_magnitude < 2 * det);
      assume (det_normalized[38]);
      assume (det_shift >= 6'd5 && det_shift <= 6'd38);
      assume ((det << det_shift) == 64'(det_normalized));
    end
  end

  // with COMPARE the cover must stay unreachable; without it, the covers show that the bounds still leave blocks with a
  // negative quotient that ends in eight zero bits, and blocks whose q + 1 word differs inside the two dividers
  always_comb begin
    if (phase == 4'd7 && COMPARE) begin
      cover (quotient[0] != quotient[1]);
    end
    if (phase == 4'd7 && !COMPARE) begin
      cover (nc_value[43] && quotient[0][7:0] == 8'd0 && quotient[0] != 16'd0);
      cover (nc_value[43] && original.upper_digits != mutant.upper_digits);
    end
  end

endmodule
