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
  logic [28:0] p1_term_wide;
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
  logic [38:0] first_sum;
  logic [38:0] first_carry;
  logic [49:0] difference;
  logic [48:0] reverse;
  logic [48:0] difference_magnitude;
  logic difference_negative;
  logic [38:0] first_product;

  logic [38:0] determinant;
  logic [38:0] s2s6;
  logic [38:0] det_normalized;
  logic [5:0] det_shift;
  logic [38:0] normalize_value;
  logic [5:0] normalize_shift;
  logic [48:0] na_magnitude;
  logic na_negative;

  logic conditioned;
  logic conditioned_held;
  logic [22:0] p1_magnitude;
  logic [22:0] q1_magnitude;
  logic [13:0] s2_normalized;
  logic [3:0] s2_shift;
  logic [48:0] gain_numerator;
  logic [5:0] gain_shift;
  logic [54:0] gain_dividend;
  logic gain_overflow;
  logic gain_negative;
  logic [38:0] gain_divisor;
  logic [43:0] nc_magnitude;
  logic [54:0] compression_dividend;
  logic compression_overflow;
  logic [29:0] phase_dividend;
  logic phase_overflow;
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

  // e d^3 as (e d) d^2, with d^2 = 9, 25, 49 as 8 + 1, 16 + 8 + 1, 32 + 16 + 1
  assign p1_term_wide = {{13{p1_term[15]}}, p1_term};

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      p3_row[r] = '0;
    end
    case (magnitude)
      3'd1: begin
        p3_row[0] = p1_term_wide;
      end
      3'd3: begin
        p3_row[0] = p1_term_wide << 3;
        p3_row[1] = p1_term_wide;
      end
      3'd5: begin
        p3_row[0] = p1_term_wide << 4;
        p3_row[1] = p1_term_wide << 3;
        p3_row[2] = p1_term_wide;
      end
      default: begin
        p3_row[0] = p1_term_wide << 5;
        p3_row[1] = p1_term_wide << 4;
        p3_row[2] = p1_term_wide;
      end
    endcase
  end

  // block sums, restarted by the first symbol of a block
  always_ff @(posedge clk) begin
    if (dec_valid) begin
      s2 <= (sums_clear ? 14'd0 : s2) + 14'(square);
      s4 <= (sums_clear ? 20'd0 : s4) + 20'(fourth);
      s6 <= (sums_clear ? 25'd0 : s6) + 25'(sixth);
      p1 <= (sums_clear ? 23'd0 : p1) + p1_term_wide[22:0];
      q1 <= (sums_clear ? 23'd0 : q1) + {{7{q1_term[15]}}, q1_term};
      p3 <= (sums_clear ? 29'd0 : p3) + p3_row[0] + p3_row[1] + p3_row[2];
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

  // both signs of the difference of the two products, cycles 14 to 16
  function automatic logic [99:0] compress(logic [49:0] x, logic [49:0] y, logic [49:0] z, logic carry_in);
    return {x ^ y ^ z, (x[48:0] & y[48:0]) | (x[48:0] & z[48:0]) | (y[48:0] & z[48:0]), carry_in};
  endfunction

  assign {merge_rows[0], merge_rows[1]} = compress(mult1_rows[0], mult1_rows[1], mult1_rows[2], 1'b1);
  assign {merge_rows[2], merge_rows[3]} = compress(~mult2_rows[0], ~mult2_rows[1], ~mult2_rows[2], 1'b1);
  assign {combine_rows[0], combine_rows[1]} = compress(merge_rows[0], merge_rows[1], merge_rows[2], 1'b0);
  assign combine_rows[2] = merge_rows[3];
  assign {total_sum, total_carry} = compress(combine_rows[0], combine_rows[1], combine_rows[2], 1'b1);
  assign difference = total_sum + total_carry;
  assign reverse = ~total_sum[48:0] + {~total_carry[48:1], 1'b1} + 49'd1;

  assign difference_negative = difference[49];
  assign difference_magnitude = difference_negative ? reverse : difference[48:0];
  assign first_sum = mult1_rows[0][38:0] ^ mult1_rows[1][38:0] ^ mult1_rows[2][38:0];
  assign first_carry = {(mult1_rows[0][37:0] & mult1_rows[1][37:0]) | (mult1_rows[0][37:0] & mult1_rows[2][37:0])
                        | (mult1_rows[1][37:0] & mult1_rows[2][37:0]), 1'b0};
  assign first_product = first_sum + first_carry;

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

  always_ff @(posedge clk) begin
    if (solve_stage[1]) begin
      determinant <= difference[38:0];
      s2s6 <= first_product;
    end
    if (solve_stage[2]) begin
      det_normalized <= normalize_value;
      det_shift <= normalize_shift;
      na_magnitude <= difference_magnitude;
      na_negative <= difference_negative;
    end
  end

  // divider set-up, cycle 16
  assign conditioned = {determinant, 6'd0} < {6'd0, s2s6};
  assign p1_magnitude = p1[22] ? 23'd0 - p1 : p1;
  assign q1_magnitude = q1[22] ? 23'd0 - q1 : q1;
  assign nc_magnitude = difference_magnitude[43:0];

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

  // a quotient of 2^16 or more is caught here on the unnormalized operands, and the dividers make 16 bits
  always_comb begin
    if (conditioned) begin
      gain_numerator = {26'd0, p1_magnitude};
      gain_shift = 6'd25 + {2'd0, s2_shift};
      gain_overflow = {10'd0, p1_magnitude[22:10]} >= {9'd0, s2};
      gain_negative = p1[22];
    end else begin
      gain_numerator = na_magnitude;
      gain_shift = det_shift;
      gain_overflow = {1'b0, na_magnitude[48:10]} >= {1'b0, determinant};
      gain_negative = na_negative;
    end
  end

  // bits lost at the top of the dividends only matter when the overflow flag is set anyway
  assign gain_dividend = 55'({gain_numerator, 6'd0}) << gain_shift;
  assign compression_dividend = 55'({nc_magnitude, 14'd0}) << det_shift;
  assign compression_overflow = {1'b0, nc_magnitude[43:2]} >= {4'd0, determinant};
  assign phase_dividend = 30'({q1_magnitude, 7'd0}) << s2_shift;
  assign phase_overflow = q1_magnitude[22:9] >= s2;

  always_ff @(posedge clk) begin
    if (solve_stage[3]) begin
      conditioned_held <= conditioned;
      gain_divisor <= conditioned ? {s2_normalized, 25'd0} : det_normalized;
      phase_divisor <= s2_normalized;
    end
  end

  // dividers, cycles 17 to 20
  assign divider_start = solve_stage[3];
  assign divider_run = |solve_stage[7:4];

  vma_fit_divider #(
    .WIDTH (39)
  ) u_gain_divider (
    .clk      (clk),
    .start    (divider_start),
    .run      (divider_run),
    .dividend (gain_dividend),
    .divisor  (gain_divisor),
    .overflow (gain_overflow),
    .negative (gain_negative),
    .quotient (gain_quotient)
  );

  vma_fit_divider #(
    .WIDTH (39)
  ) u_compression_divider (
    .clk      (clk),
    .start    (divider_start),
    .run      (divider_run),
    .dividend (compression_dividend),
    .divisor  (det_normalized),
    .overflow (compression_overflow),
    .negative (difference_negative),
    .quotient (compression_quotient)
  );

  vma_fit_divider #(
    .WIDTH (14)
  ) u_phase_divider (
    .clk      (clk),
    .start    (divider_start),
    .run      (divider_run),
    .dividend (phase_dividend),
    .divisor  (phase_divisor),
    .overflow (phase_overflow),
    .negative (q1[22]),
    .quotient (phase_quotient)
  );

  // fit record, cycle 21
  always_ff @(posedge clk) begin
    if (solve_stage[8]) begin
      fit_gain <= gain_quotient;
      fit_compression <= conditioned_held ? 16'd0 : compression_quotient;
      fit_phase <= phase_quotient;
      fit_conditioned <= conditioned_held;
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
  assert property (@(posedge clk) disable iff (!rst_n) !(dec_valid && dec_last && write_position[7:0] != 8'hFF));

endmodule
