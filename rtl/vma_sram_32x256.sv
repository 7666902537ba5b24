module vma_sram_32x256 (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wr_en,
  input  logic [7:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0] wr_mask,
  input  logic rd_en,
  input  logic [7:0] rd_addr,
  output logic [31:0] rd_data,
  output logic rd_valid
);

  logic write_clk;
  logic read_clk;
  logic [31:0] macro_rd_data;
  logic [31:0] unused_port0_data;
  logic read_wait;
  logic read_capture;

  vma_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_en),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  vma_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rd_en),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_port0_data),
    .clk1   (read_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_rd_data)
  );

  // read data are taken two cycles after the access edge, so the macro has a full cycle more than its half-cycle read
  always_ff @(posedge clk) begin
    if (read_capture) begin
      rd_data <= macro_rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_capture <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_wait <= rd_en;
      read_capture <= read_wait;
      rd_valid <= read_capture;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(rd_en && read_wait));

endmodule
