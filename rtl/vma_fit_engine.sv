module vma_fit_engine (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic dec_valid,
  input  logic [3:0] dec_level,
  input  logic [11:0] err_i,
  input  logic [11:0] err_q,
  input  logic dec_last,
  output logic fit_ready,
  output logic [15:0] fit_block,
  output logic [15:0] fit_gain,
  output logic [15:0] fit_compression,
  output logic [15:0] fit_phase,
  output logic fit_conditioned,
  output logic res_valid,
  output logic [15:0] res_block,
  output logic [7:0] res_index,
  output logic [7:0] res_value,
  output logic [15:0] fit_count
);

  logic [2:0] magnitude;
  logic [5:0] square;
  logic [11:0] fourth;
  logic [16:0] sixth;
  logic negative;
  logic [15:0] error_i_adjusted;
  logic [15:0] error_q_adjusted;
  logic [15:0] p1_row [0:2];
  logic [15:0] q1_row [0:2];
  logic [15:0] p1_term;
  logic [15:0] q1_term;
  logic [15:0] p1_held;
  logic [15:0] q1_held;
  logic [2:0] magnitude_held;
  logic terms_valid;
  logic terms_clear;
  logic [28:0] p1_held_wide;
  logic [28:0] p3_row [0:2];
  logic sums_clear;
  logic [13:0] s2;
  logic [19:0] s4;
  logic [24:0] s6;
  logic [22:0] p1;
  logic [28:0] p3;
  logic [22:0] q1;

  logic [8:0] write_position;
  logic [31:0] buffer_word;
  logic read_enable;
  logic [7:0] read_address;
  logic buf0_valid;
  logic buf1_valid;
  logic [31:0] buf0_data;
  logic [31:0] buf1_data;

  logic [8:0] solve_stage;
  logic [24:0] mult1_a;
  logic [28:0] mult1_b;
  logic [28:0] mult2_b;
  logic [49:0] mult1_rows [0:2];
  logic [49:0] mult2_rows [0:2];

  logic [49:0] merge_rows [0:3];
  logic [49:0] combine_rows [0:2];
  logic [49:0] total_sum;
  logic [49:0] total_carry;
  logic [49:0] difference;
  logic [49:0] first_sum;
  logic [49:0] first_carry;
  logic [49:0] s2s6_sum;
  logic [49:0] s2s6_carry;
  logic [49:0] condition_margin;

  logic [38:0] determinant;
  logic [38:0] det_normalized;
  logic [5:0] det_shift;
  logic [38:0] normalize_value;
  logic [5:0] normalize_shift;
  logic [49:0] na_sum;
  logic [49:0] na_carry;
  logic [49:0] na_value;
  logic [43:0] nc_sum;
  logic [43:0] nc_carry;
  logic [43:0] nc_value;

  logic conditioned;
  logic [22:0] p1_magnitude;
  logic [22:0] q1_magnitude;
  logic [25:0] na_low;
  logic [23:0] na_high;
  logic [48:0] na_magnitude;
  logic [22:0] nc_low;
  logic [20:0] nc_high;
  logic [42:0] nc_magnitude;
  logic ill_overflow;
  logic [13:0] s2_normalized;
  logic [3:0] s2_shift;
  logic [51:0] gain_sum;
  logic [51:0] gain_carry;
  logic [46:0] ill_dividend;
  logic gain_overflow;
  logic gain_negative;
  logic [43:0] gain_divisor;
  logic [43:0] compression_sum;
  logic [43:0] compression_carry;
  logic compression_overflow;
  logic [32:0] phase_dividend;
  logic phase_overflow;
  logic phase_negative;
  logic [13:0] phase_divisor;
  logic divider_start;
  logic divider_run;
  logic [15:0] gain_quotient;
  logic [15:0] compression_quotient;
  logic [15:0] phase_quotient;

  // powers of the decision magnitude
  assign negative = dec_level[3];
  assign magnitude = negative ? 3'd0 - dec_level[2:0] : dec_level[2:0];

  always_comb begin
    case (magnitude)
      3'd1: begin
        square = 6'd1;
        fourth = 12'd1;
        sixth = 17'd1;
      end
      3'd3: begin
        square = 6'd9;
        fourth = 12'd81;
        sixth = 17'd729;
      end
      3'd5: begin
        square = 6'd25;
        fourth = 12'd625;
        sixth = 17'd15625;
      end
      default: begin
        square = 6'd49;
        fourth = 12'd2401;
        sixth = 17'd117649;
      end
    endcase
  end

  // e d as rows of the sign-adjusted error, e d = m (e ^ s) + m s for the sign s
  assign error_i_adjusted = {{4{err_i[11]}}, err_i} ^ {16{negative}};
  assign error_q_adjusted = {{4{err_q[11]}}, err_q} ^ {16{negative}};

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      p1_row[r] = '0;
      q1_row[r] = '0;
    end
    case (magnitude)
      3'd1: begin
        p1_row[0] = error_i_adjusted;
        q1_row[0] = error_q_adjusted;
      end
      3'd3: begin
        p1_row[0] = error_i_adjusted << 1;
        p1_row[1] = error_i_adjusted;
        q1_row[0] = error_q_adjusted << 1;
        q1_row[1] = error_q_adjusted;
      end
      3'd5: begin
        p1_row[0] = error_i_adjusted << 2;
        p1_row[1] = error_i_adjusted;
        q1_row[0] = error_q_adjusted << 2;
        q1_row[1] = error_q_adjusted;
      end
      default: begin
        p1_row[0] = error_i_adjusted << 2;
        p1_row[1] = error_i_adjusted << 1;
        p1_row[2] = error_i_adjusted;
        q1_row[0] = error_q_adjusted << 2;
        q1_row[1] = error_q_adjusted << 1;
        q1_row[2] = error_q_adjusted;
      end
    endcase
  end

  assign p1_term = p1_row[0] + p1_row[1] + p1_row[2] + (negative ? 16'(magnitude) : 16'd0);
  assign q1_term = q1_row[0] + q1_row[1] + q1_row[2] + (negative ? 16'(magnitude) : 16'd0);

  // terms of e, held for one cycle
  always_ff @(posedge clk) begin
    if (dec_valid) begin
      p1_held <= p1_term;
      q1_held <= q1_term;
      magnitude_held <= magnitude;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      terms_valid <= 1'b0;
      terms_clear <= 1'b1;
    end else begin
      terms_valid <= dec_valid;
      if (dec_valid) begin
        terms_clear <= sums_clear;
      end
    end
  end

  // e d^3 as (e d) d^2, with d^2 = 9, 25, 49 as 8 + 1, 16 + 8 + 1, 32 + 16 + 1
  assign p1_held_wide = {{13{p1_held[15]}}, p1_held};

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      p3_row[r] = '0;
    end
    case (magnitude_held)
      3'd1: begin
        p3_row[0] = p1_held_wide;
      end
      3'd3: begin
        p3_row[0] = p1_held_wide << 3;
        p3_row[1] = p1_held_wide;
      end
      3'd5: begin
        p3_row[0] = p1_held_wide << 4;
        p3_row[1] = p1_held_wide << 3;
        p3_row[2] = p1_held_wide;
      end
      default: begin
        p3_row[0] = p1_held_wide << 5;
        p3_row[1] = p1_held_wide << 4;
        p3_row[2] = p1_held_wide;
      end
    endcase
  end

  // block sums, restarted by the first symbol of a block; the error sums follow one cycle later
  always_ff @(posedge clk) begin
    if (dec_valid) begin
      s2 <= (sums_clear ? 14'd0 : s2) + 14'(square);
      s4 <= (sums_clear ? 20'd0 : s4) + 20'(fourth);
      s6 <= (sums_clear ? 25'd0 : s6) + 25'(sixth);
    end
    if (terms_valid) begin
      p1 <= (terms_clear ? 23'd0 : p1) + p1_held_wide[22:0];
      q1 <= (terms_clear ? 23'd0 : q1) + {{7{q1_held[15]}}, q1_held};
      p3 <= (terms_clear ? 29'd0 : p3) + p3_row[0] + p3_row[1] + p3_row[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_clear <= 1'b1;
      write_position <= 9'd0;
    end else if (dec_valid) begin
      sums_clear <= dec_last;
      write_position <= write_position + 9'd1;
    end
  end

  // block buffers, chosen by block parity
  assign buffer_word = {4'b0000, dec_level, err_i, err_q};

  vma_sram_32x256 u_buf0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (dec_valid && !write_position[8]),
    .wr_addr  (write_position[7:0]),
    .wr_data  (buffer_word),
    .wr_mask  (4'b1111),
    .rd_en    (read_enable && !fit_block[0]),
    .rd_addr  (read_address),
    .rd_data  (buf0_data),
    .rd_valid (buf0_valid)
  );

  vma_sram_32x256 u_buf1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (dec_valid && write_position[8]),
    .wr_addr  (write_position[7:0]),
    .wr_data  (buffer_word),
    .wr_mask  (4'b1111),
    .rd_en    (read_enable && fit_block[0]),
    .rd_addr  (read_address),
    .rd_data  (buf1_data),
    .rd_valid (buf1_valid)
  );

  // solve schedule, cycles 13 to 21 after the last symbol's arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_stage <= 9'd0;
    end else begin
      solve_stage <= {solve_stage[7:0], dec_valid && dec_last};
    end
  end

  // operands: cycle 13 S2 S6 and S4 S4, cycle 14 S6 P1 and S4 P3, cycle 15 S2 P3 and S4 P1
  always_comb begin
    if (solve_stage[0]) begin
      mult1_a = {11'd0, s2};
      mult1_b = {4'd0, s6};
      mult2_b = {9'd0, s4};
    end else if (solve_stage[1]) begin
      mult1_a = s6;
      mult1_b = {{6{p1[22]}}, p1};
      mult2_b = p3;
    end else begin
      mult1_a = {11'd0, s2};
      mult1_b = p3;
      mult2_b = {{6{p1[22]}}, p1};
    end
  end

  vma_fit_multiplier #(
    .A_WIDTH (25),
    .B_WIDTH (29),
    .P_WIDTH (50)
  ) u_mult1 (
    .clk           (clk),
    .a             (mult1_a),
    .b             (mult1_b),
    .product_rows  (mult1_rows)
  );

  vma_fit_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (29),
    .P_WIDTH (50)
  ) u_mult2 (
    .clk           (clk),
    .a             (s4),
    .b             (mult2_b),
    .product_rows  (mult2_rows)
  );

  // difference of the two products, cycles 14 to 16
  function automatic logic [99:0] compress(logic [49:0] x, logic [49:0] y, logic [49:0] z, logic carry_in);
    return {x ^ y ^ z, (x[48:0] & y[48:0]) | (x[48:0] & z[48:0]) | (y[48:0] & z[48:0]), carry_in};
  endfunction

  assign {merge_rows[0], merge_rows[1]} = compress(mult1_rows[0], mult1_rows[1], mult1_rows[2], 1'b1);
  assign {merge_rows[2], merge_rows[3]} = compress(~mult2_rows[0], ~mult2_rows[1], ~mult2_rows[2], 1'b1);
  assign {combine_rows[0], combine_rows[1]} = compress(merge_rows[0], merge_rows[1], merge_rows[2], 1'b0);
  assign combine_rows[2] = merge_rows[3];
  assign {total_sum, total_carry} = compress(combine_rows[0], combine_rows[1], combine_rows[2], 1'b1);
  assign difference = total_sum + total_carry;

  // S2 S6 stays in carry-save form until the conditioning test
  assign {first_sum, first_carry} = compress(mult1_rows[0], mult1_rows[1], mult1_rows[2], 1'b0);

  // leading-zero shift in steps of 32 16 8 4 2 1
  always_comb begin
    normalize_value = determinant;
    normalize_shift = 6'd0;
    if (normalize_value[38:7] == 32'd0) begin
      normalize_value = normalize_value << 32;
      normalize_shift[5] = 1'b1;
    end
    if (normalize_value[38:23] == 16'd0) begin
      normalize_value = normalize_value << 16;
      normalize_shift[4] = 1'b1;
    end
    if (normalize_value[38:31] == 8'd0) begin
      normalize_value = normalize_value << 8;
      normalize_shift[3] = 1'b1;
    end
    if (normalize_value[38:35] == 4'd0) begin
      normalize_value = normalize_value << 4;
      normalize_shift[2] = 1'b1;
    end
    if (normalize_value[38:37] == 2'd0) begin
      normalize_value = normalize_value << 2;
      normalize_shift[1] = 1'b1;
    end
    if (!normalize_value[38]) begin
      normalize_value = normalize_value << 1;
      normalize_shift[0] = 1'b1;
    end
  end

  // ill-conditioned when S2 S6 - 64 D - 1 is not negative
  assign condition_margin = s2s6_sum + s2s6_carry + ~{5'd0, determinant, 6'd0};

  always_ff @(posedge clk) begin
    if (solve_stage[1]) begin
      determinant <= difference[38:0];
      s2s6_sum <= first_sum;
      s2s6_carry <= first_carry;
    end
    if (solve_stage[2]) begin
      det_normalized <= normalize_value;
      det_shift <= normalize_shift;
      na_sum <= total_sum;
      na_carry <= total_carry;
      conditioned <= !condition_margin[49];
    end
    if (solve_stage[3]) begin
      nc_sum <= total_sum[43:0];
      nc_carry <= total_carry[43:0];
    end
  end

  // divider set-up, cycle 16
  always_comb begin
    s2_normalized = s2;
    s2_shift = 4'd0;
    if (s2_normalized[13:6] == 8'd0) begin
      s2_normalized = s2_normalized << 8;
      s2_shift[3] = 1'b1;
    end
    if (s2_normalized[13:10] == 4'd0) begin
      s2_normalized = s2_normalized << 4;
      s2_shift[2] = 1'b1;
    end
    if (s2_normalized[13:12] == 2'd0) begin
      s2_normalized = s2_normalized << 2;
      s2_shift[1] = 1'b1;
    end
    if (!s2_normalized[13]) begin
      s2_normalized = s2_normalized << 1;
      s2_shift[0] = 1'b1;
    end
  end

  assign p1_magnitude = p1[22] ? 23'd0 - p1 : p1;
  assign q1_magnitude = q1[22] ? 23'd0 - q1 : q1;

  // Na and Nc enter their dividers in carry-save form; D < 2^34, so the shift is at least 5 and the low 16 bits are zero
  assign gain_sum = 52'(na_sum) << det_shift;
  assign gain_carry = 52'(na_carry) << det_shift;
  assign ill_dividend = {{4{p1[22]}}, p1, 20'd0} << s2_shift;
  assign compression_sum = 44'(total_sum) << det_shift;
  assign compression_carry = 44'(total_carry) << det_shift;
  assign phase_dividend = {{3{q1[22]}}, q1, 7'd0} << s2_shift;

  // divisors, and the flags known at the start
  always_ff @(posedge clk) begin
    if (solve_stage[3]) begin
      gain_divisor <= conditioned ? {s2_normalized, 30'd0} : {det_normalized, 5'd0};
      phase_divisor <= s2_normalized;
      phase_negative <= q1[22];
      phase_overflow <= q1_magnitude[22:8] >= {1'b0, s2};
      ill_overflow <= {9'd0, p1_magnitude[22:9]} >= {9'd0, s2};
    end
  end

  // signs and overflow flags of Na and Nc, needed only when rounding; each magnitude takes two cycles
  // a quotient of 2^15 or more saturates and is caught on the unnormalized operands
  always_ff @(posedge clk) begin
    if (solve_stage[3]) begin
      na_value <= na_sum + na_carry;
    end
    if (solve_stage[4]) begin
      na_low <= {1'b0, na_value[24:0] ^ {25{na_value[49]}}} + {25'd0, na_value[49]};
      na_high <= na_value[48:25] ^ {24{na_value[49]}};
      nc_value <= nc_sum + nc_carry;
      gain_negative <= conditioned ? p1[22] : na_value[49];
    end
    if (solve_stage[5]) begin
      na_magnitude <= {na_high + {23'd0, na_low[25]}, na_low[24:0]};
      nc_low <= {1'b0, nc_value[21:0] ^ {22{nc_value[43]}}} + {22'd0, nc_value[43]};
      nc_high <= nc_value[42:22] ^ {21{nc_value[43]}};
    end
    if (solve_stage[6]) begin
      gain_overflow <= conditioned ? ill_overflow : {1'b0, na_magnitude[48:9]} >= {2'd0, determinant};
      nc_magnitude <= {nc_high + {20'd0, nc_low[22]}, nc_low[21:0]};
    end
    if (solve_stage[7]) begin
      compression_overflow <= {3'd0, nc_magnitude[42:1]} >= {6'd0, determinant};
    end
  end

  // dividers, cycles 17 to 20
  assign divider_start = solve_stage[3];
  assign divider_run = |solve_stage[7:4];

  vma_fit_divider #(
    .WIDTH (44)
  ) u_gain_divider (
    .clk          (clk),
    .start        (divider_start),
    .run          (divider_run),
    .start_sum    (conditioned ? ill_dividend : gain_sum[51:5]),
    .start_carry  (conditioned ? 47'd0 : gain_carry[51:5]),
    .start_stream (16'd0),
    .divisor      (gain_divisor),
    .overflow     (gain_overflow),
    .negative     (gain_negative),
    .quotient     (gain_quotient)
  );

  vma_fit_divider #(
    .WIDTH (39)
  ) u_compression_divider (
    .clk          (clk),
    .start        (divider_start),
    .run          (divider_run),
    .start_sum    (compression_sum[43:2]),
    .start_carry  (compression_carry[43:2]),
    .start_stream (16'd0),
    .divisor      (det_normalized),
    .overflow     (compression_overflow),
    .negative     (nc_value[43]),
    .quotient     (compression_quotient)
  );

  vma_fit_divider #(
    .WIDTH (14)
  ) u_phase_divider (
    .clk          (clk),
    .start        (divider_start),
    .run          (divider_run),
    .start_sum    (phase_dividend[32:16]),
    .start_carry  (17'd0),
    .start_stream (phase_dividend[15:0]),
    .divisor      (phase_divisor),
    .overflow     (phase_overflow),
    .negative     (phase_negative),
    .quotient     (phase_quotient)
  );

  // fit record, cycle 21
  always_ff @(posedge clk) begin
    if (solve_stage[8]) begin
      fit_gain <= gain_quotient;
      fit_compression <= conditioned ? 16'd0 : compression_quotient;
      fit_phase <= phase_quotient;
      fit_conditioned <= conditioned;
      fit_block <= fit_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_ready <= 1'b0;
      fit_count <= 16'd0;
    end else begin
      fit_ready <= solve_stage[8];
      if (solve_stage[8]) begin
        fit_count <= fit_count + 16'd1;
      end
    end
  end

  // residuals of the block just fitted
  vma_residual u_residual (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (solve_stage[8]),
    .gain         (fit_gain),
    .compression  (fit_compression),
    .read_valid   (buf0_valid || buf1_valid),
    .read_level   (buf1_valid ? buf1_data[27:24] : buf0_data[27:24]),
    .read_error   (buf1_valid ? buf1_data[23:12] : buf0_data[23:12]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .res_valid    (res_valid),
    .res_index    (res_index),
    .res_value    (res_value)
  );

  assign res_block = fit_block;

  assert property (@(posedge clk) disable iff (!rst_n) !(solve_stage[3] && !conditioned && determinant == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(solve_stage[3] && !conditioned && det_shift < 6'd5));
  assert property (@(posedge clk) disable iff (!rst_n) !(dec_valid && dec_last && write_position[7:0] != 8'hFF));

endmodule
