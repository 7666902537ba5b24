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
  logic [2:0] magnitude;
  logic [18:0] gain_wide;
  logic [18:0] compression_wide;
  logic [18:0] gain_row [0:2];
  logic [18:0] compression_row [0:2];
  logic [18:0] gain_scaled;
  logic [18:0] compression_scaled;
  logic [27:0] compression_scaled_wide;
  logic [27:0] cube_row [0:2];
  logic [27:0] model;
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

  // fitted error 256 a m + c m^3 of the symbol for a positive decision
  assign magnitude = read_level[3] ? 3'd0 - read_level[2:0] : read_level[2:0];

  assign gain_wide = {{3{gain[15]}}, gain};
  assign compression_wide = {{3{compression[15]}}, compression};

  // a m and c m as rows of shifted a and c
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      gain_row[r] = '0;
      compression_row[r] = '0;
    end
    case (magnitude)
      3'd1: begin
        gain_row[0] = gain_wide;
        compression_row[0] = compression_wide;
      end
      3'd3: begin
        gain_row[0] = gain_wide << 1;
        gain_row[1] = gain_wide;
        compression_row[0] = compression_wide << 1;
        compression_row[1] = compression_wide;
      end
      3'd5: begin
        gain_row[0] = gain_wide << 2;
        gain_row[1] = gain_wide;
        compression_row[0] = compression_wide << 2;
        compression_row[1] = compression_wide;
      end
      default: begin
        gain_row[0] = gain_wide << 2;
        gain_row[1] = gain_wide << 1;
        gain_row[2] = gain_wide;
        compression_row[0] = compression_wide << 2;
        compression_row[1] = compression_wide << 1;
        compression_row[2] = compression_wide;
      end
    endcase
  end

  assign gain_scaled = gain_row[0] + gain_row[1] + gain_row[2];
  assign compression_scaled = compression_row[0] + compression_row[1] + compression_row[2];

  // c m^3 as (c m) m^2, with m^2 = 9, 25, 49 as 8 + 1, 16 + 8 + 1, 32 + 16 + 1
  assign compression_scaled_wide = {{9{compression_scaled[18]}}, compression_scaled};

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      cube_row[r] = '0;
    end
    case (magnitude)
      3'd1: begin
        cube_row[0] = compression_scaled_wide;
      end
      3'd3: begin
        cube_row[0] = compression_scaled_wide << 3;
        cube_row[1] = compression_scaled_wide;
      end
      3'd5: begin
        cube_row[0] = compression_scaled_wide << 4;
        cube_row[1] = compression_scaled_wide << 3;
        cube_row[2] = compression_scaled_wide;
      end
      default: begin
        cube_row[0] = compression_scaled_wide << 5;
        cube_row[1] = compression_scaled_wide << 4;
        cube_row[2] = compression_scaled_wide;
      end
    endcase
  end

  assign model = {gain_scaled[18], gain_scaled, 8'd0} + cube_row[0] + cube_row[1] + cube_row[2];

  always_ff @(posedge clk) begin
    if (read_valid) begin
      model_held <= model;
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
