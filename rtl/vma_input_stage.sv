module vma_input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        s1_valid,
  output logic [11:0] s1_i,
  output logic [11:0] s1_q,
  output logic        s1_last,
  output logic [31:0] symbol_count
);

  // west-edge registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  // s1_i and s1_q load every cycle and are valid only with s1_valid
  always_ff @(posedge clk) begin
    s1_i <= in_i;
    s1_q <= in_q;
  end

  // symbol counter
  // The count advances after the symbol's own cycle 1, so s1_last is prepared one symbol ahead and is a plain
  // register output while s1_valid is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= 32'd0;
      s1_last <= 1'b0;
    end else if (s1_valid) begin
      symbol_count <= symbol_count + 32'd1;
      s1_last <= symbol_count[7:0] == 8'hfe;
    end
  end

endmodule
