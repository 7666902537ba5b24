// stand-ins for the sram wrappers: each read returns the address it sampled, so a read of another word shows at the
// outputs, and the miter compares the port inputs of both copies directly

module vma_sram_32x512 (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wr_en,
  input  logic [8:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0] wr_mask,
  input  logic rd_en,
  input  logic [8:0] rd_addr,
  output logic [31:0] rd_data,
  output logic rd_valid
);

  logic [8:0] sampled;
  logic read_wait;
  logic read_capture;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      sampled <= rd_addr;
    end
    if (read_capture) begin
      rd_data <= 32'(sampled);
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

endmodule

module vma_sram_8x1024 (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wr_en,
  input  logic [9:0] wr_addr,
  input  logic [7:0] wr_data,
  input  logic wr_mask,
  input  logic rd_en,
  input  logic [9:0] rd_addr,
  output logic [7:0] rd_data,
  output logic rd_valid
);

  logic [9:0] sampled;
  logic read_wait;
  logic read_capture;

  // eight data bits cannot carry a 10-bit address, so the upper two bits are folded in
  always_ff @(posedge clk) begin
    if (rd_en) begin
      sampled <= rd_addr;
    end
    if (read_capture) begin
      rd_data <= sampled[7:0] ^ {sampled[9:8], 6'd0};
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

endmodule
