module vma_eq_compressor #(
  parameter int ROWS = 8,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH = 36
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(input int count, input int target);
    int levels;
    levels = 0;
    while (count > target) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  localparam int LEVELS = level_count(ROWS, OUT_ROWS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows;

  // carry-save levels, modulo 2^WIDTH
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(COUNT);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;
      assign a = stage[l][3*g];
      assign b = stage[l][3*g+1];
      assign c = stage[l][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign stage[l+1][2*g] = a ^ b ^ c;
      assign stage[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign stage[l+1][2*GROUPS+r] = stage[l][3*GROUPS+r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign stage[l+1][r] = '0;
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_out
    assign reduced[r] = stage[LEVELS][r];
  end

endmodule
