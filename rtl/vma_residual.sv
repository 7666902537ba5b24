module vma_residual (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [15:0] gain,
  input  logic [15:0] compression,
  input  logic read_valid,
  input  logic [3:0] read_level,
  input  logic [11:0] read_error,
  output logic read_enable,
  output logic [7:0] read_address,
  output logic res_valid,
  output logic [7:0] res_index,
  output logic [7:0] res_value
);

  logic reading;
  logic table_load;
  logic [27:0] gain_wide;
  logic [27:0] compression_wide;
  logic [27:0] model_table [0:3];
  logic [2:0] magnitude;
  logic [27:0] model_held;
  logic [11:0] error_held;
  logic negative_held;
  logic model_valid;
  logic [28:0] residual;

  // one read every other cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_enable <= 1'b0;
      read_address <= 8'd0;
    end else if (start) begin
      reading <= 1'b1;
      read_enable <= 1'b1;
      read_address <= 8'd0;
    end else if (read_enable) begin
      read_enable <= 1'b0;
    end else if (reading) begin
      if (read_address == 8'd255) begin
        reading <= 1'b0;
      end else begin
        read_enable <= 1'b1;
        read_address <= read_address + 8'd1;
      end
    end
  end

  // fitted error 256 a m + c m^3 for the four magnitudes, loaded once the fit is in place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_load <= 1'b0;
    end else begin
      table_load <= start;
    end
  end

  assign gain_wide = {{12{gain[15]}}, gain};
  assign compression_wide = {{12{compression[15]}}, compression};

  // m^3 = 27, 125, 343 as 32 - 4 - 1, 128 - 4 + 1, 256 + 64 + 16 + 8 - 1
  always_ff @(posedge clk) begin
    if (table_load) begin
      model_table[0] <= (gain_wide << 8) + compression_wide;
      model_table[1] <= (gain_wide << 9) + (gain_wide << 8) + (compression_wide << 5) - (compression_wide << 2) - compression_wide;
      model_table[2] <= (gain_wide << 10) + (gain_wide << 8) + (compression_wide << 7) - (compression_wide << 2) + compression_wide;
      model_table[3] <= (gain_wide << 11) - (gain_wide << 8) + (compression_wide << 8) + (compression_wide << 6)
                        + (compression_wide << 4) + (compression_wide << 3) - compression_wide;
    end
  end

  // table entry of the symbol for a positive decision
  assign magnitude = read_level[3] ? 3'd0 - read_level[2:0] : read_level[2:0];

  always_ff @(posedge clk) begin
    if (read_valid) begin
      model_held <= model_table[magnitude[2:1]];
      error_held <= read_error;
      negative_held <= read_level[3];
    end
  end

  // residual and saturation
  assign residual = negative_held ? {{3{error_held[11]}}, error_held, 14'd0} + {model_held[27], model_held}
                                  : {{3{error_held[11]}}, error_held, 14'd0} - {model_held[27], model_held};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_valid <= 1'b0;
      res_valid <= 1'b0;
      res_index <= 8'd0;
    end else begin
      model_valid <= read_valid;
      res_valid <= model_valid;
      if (start) begin
        res_index <= 8'd255;
      end else if (model_valid) begin
        res_index <= res_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (model_valid) begin
      if (residual[28:23] != {6{residual[28]}}) begin
        res_value <= {residual[28], {7{~residual[28]}}};
      end else begin
        res_value <= residual[23:16];
      end
    end
  end

endmodule
