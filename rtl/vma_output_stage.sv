module vma_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_valid,
  input  logic [13:0] soft_symbol,
  input  logic [11:0] err_q,
  input  logic [11:0] err_i,
  input  logic [3:0]  dec_level,
  input  logic        known,
  input  logic        segment_sync,
  input  logic        field_sync,
  input  logic        locked,
  input  logic        fit_ready,
  input  logic [15:0] fit_block_in,
  input  logic [15:0] fit_gain_in,
  input  logic [15:0] fit_compression_in,
  input  logic [15:0] fit_phase_in,
  input  logic        fit_conditioned_in,
  input  logic        fit_slot_in,
  output logic        sym_valid,
  output logic [13:0] sym_soft,
  output logic [11:0] sym_quad,
  output logic [11:0] sym_error,
  output logic [3:0]  sym_level,
  output logic        sym_known,
  output logic        sym_segment_sync,
  output logic        sym_field_sync,
  output logic        sym_locked,
  output logic        fit_valid,
  output logic [15:0] fit_block,
  output logic [15:0] fit_gain,
  output logic [15:0] fit_compression,
  output logic [15:0] fit_phase,
  output logic        fit_conditioned,
  output logic        fit_slot
);

  // symbol record, cycle 12
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_soft <= '0;
      sym_quad <= '0;
      sym_error <= '0;
      sym_level <= '0;
      sym_known <= 1'b0;
      sym_segment_sync <= 1'b0;
      sym_field_sync <= 1'b0;
      sym_locked <= 1'b0;
    end else begin
      sym_valid <= dec_valid;
      if (dec_valid) begin
        sym_soft <= soft_symbol;
        sym_quad <= err_q;
        sym_error <= err_i;
        sym_level <= dec_level;
        sym_known <= known;
        sym_segment_sync <= segment_sync;
        sym_field_sync <= field_sync;
        sym_locked <= locked;
      end
    end
  end

  // fit record, cycle 22
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
      fit_block <= '0;
      fit_gain <= '0;
      fit_compression <= '0;
      fit_phase <= '0;
      fit_conditioned <= 1'b0;
      fit_slot <= 1'b0;
    end else begin
      fit_valid <= fit_ready;
      if (fit_ready) begin
        fit_block <= fit_block_in;
        fit_gain <= fit_gain_in;
        fit_compression <= fit_compression_in;
        fit_phase <= fit_phase_in;
        fit_conditioned <= fit_conditioned_in;
        fit_slot <= fit_slot_in;
      end
    end
  end

endmodule
