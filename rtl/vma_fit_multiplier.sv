module vma_fit_multiplier #(
  parameter int A_WIDTH = 25,
  parameter int B_WIDTH = 29,
  parameter int P_WIDTH = 50
) (
  input  logic clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [P_WIDTH-1:0] product_rows [0:2]
);

  // radix-4 booth digits of the unsigned operand a
  localparam int DIGITS = (A_WIDTH + 2) / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(int rows);
    int count;
    count = 0;
    while (rows_after(rows, count) > 3) begin
      count++;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  function automatic logic [P_WIDTH-1:0] sign_constant();
    logic [P_WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (P_WIDTH'(1) << (B_WIDTH + 2 * j));
    end
    return total;
  endfunction

  logic [2 * DIGITS:0] a_extended;
  logic [B_WIDTH:0] b_single;
  logic [B_WIDTH:0] b_double;
  logic [P_WIDTH-1:0] partial [0:ROWS-1];

  assign a_extended = {{(2 * DIGITS - A_WIDTH){1'b0}}, a, 1'b0};
  assign b_single = {b[B_WIDTH-1], b};
  assign b_double = {b, 1'b0};

  // partial products, sign extension folded into one constant row
  always_comb begin
    logic [P_WIDTH-1:0] extra;
    extra = sign_constant();
    for (int j = 0; j < DIGITS; j++) begin
      logic [2:0] bits;
      logic negative;
      logic [B_WIDTH:0] magnitude;
      logic [B_WIDTH:0] row;
      bits = a_extended[2 * j +: 3];
      negative = bits[2] && !(bits[1] && bits[0]);
      if (bits[1] != bits[0]) begin
        magnitude = b_single;
      end else if (bits == 3'b100 || bits == 3'b011) begin
        magnitude = b_double;
      end else begin
        magnitude = '0;
      end
      row = magnitude ^ {(B_WIDTH + 1){negative}};
      row[B_WIDTH] = ~row[B_WIDTH];
      partial[j] = P_WIDTH'(row) << (2 * j);
      extra[2 * j] = negative;
    end
    partial[DIGITS] = extra;
  end

  // carry-save reduction to three rows; the last levels follow in the second stage
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS = rows_after(ROWS, l);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_after(ROWS, l + 1);

    logic [P_WIDTH-1:0] rows_in [0:IN_ROWS-1];
    logic [P_WIDTH-1:0] rows_out [0:OUT_ROWS-1];

    for (genvar r = 0; r < IN_ROWS; r++) begin : g_input
      if (l == 0) begin : g_first
        assign rows_in[r] = partial[r];
      end else begin : g_next
        assign rows_in[r] = g_level[l - 1].rows_out[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [P_WIDTH-1:0] x;
      logic [P_WIDTH-1:0] y;
      logic [P_WIDTH-1:0] z;
      assign x = rows_in[3 * g];
      assign y = rows_in[3 * g + 1];
      assign z = rows_in[3 * g + 2];
      assign rows_out[2 * g] = x ^ y ^ z;
      assign rows_out[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign rows_out[r - GROUPS] = rows_in[r];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      product_rows[r] <= g_level[LEVELS - 1].rows_out[r];
    end
  end

endmodule
