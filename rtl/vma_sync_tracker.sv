module vma_sync_tracker (
  input  logic clk,
  input  logic rst_n,
  input  logic update,
  input  logic raw_plus_five,
  input  logic raw_minus_five,
  input  logic raw_positive,
  output logic known,
  output logic known_positive,
  output logic binary,
  output logic segment_sync,
  output logic field_sync,
  output logic locked
);

  // field-sync sequences of ATSC A/53 Part 2, section 5.3.2: each generator gives g[0] first and shifts right
  localparam logic [8:0] PN511_PRELOAD = 9'b010000000;
  localparam logic [5:0] PN63_PRELOAD = 6'b100111;
  // 8-VSB mode symbols left-aligned, so that pos[4:0] indexes them from position 704
  localparam logic [31:0] MODE_WORD = 32'h0A5F5A00;

  logic [9:0] pos;
  logic [1:0] conf;
  logic [2:0] plus_history;
  logic [1:0] minus_history;
  logic [5:0] match_count;
  logic [8:0] pn511;
  logic [5:0] pn63;

  logic sync_match;
  logic pn_agree;
  logic [5:0] next_count;
  logic [9:0] next_pos;
  logic in_pn511;
  logic in_pn63;
  logic in_mode;
  logic in_binary;
  logic mode_bit;

  // flags of the coming symbol
  assign locked = conf[1];
  assign segment_sync = locked && pos <= 10'd3;
  assign in_pn511 = pos >= 10'd67 && pos <= 10'd514;
  assign in_pn63 = (pos >= 10'd515 && pos <= 10'd577) || (pos >= 10'd641 && pos <= 10'd703);
  assign in_mode = pos >= 10'd704 && pos <= 10'd727;
  assign in_binary = (pos >= 10'd578 && pos <= 10'd640) || (pos >= 10'd728 && pos <= 10'd819);
  assign mode_bit = MODE_WORD[5'd31 - pos[4:0]];

  // sync pattern is +5 -5 -5 +5
  always_comb begin
    known = 1'b0;
    known_positive = 1'b0;
    binary = 1'b0;
    if (segment_sync) begin
      known = 1'b1;
      known_positive = pos[1:0] == 2'd0 || pos[1:0] == 2'd3;
    end else if (field_sync) begin
      known = in_pn511 || in_pn63 || in_mode;
      binary = in_binary;
      if (in_pn511) begin
        known_positive = pn511[0];
      end else if (in_pn63) begin
        known_positive = pn63[0];
      end else begin
        known_positive = mode_bit;
      end
    end
  end

  // state update after each symbol
  assign sync_match = plus_history[2] && minus_history[1] && minus_history[0] && raw_plus_five;
  assign pn_agree = raw_positive == pn511[0];
  assign next_count = pos == 10'd4 ? {5'd0, pn_agree} : match_count + {5'd0, pn_agree};

  always_comb begin
    if (pos == 10'd3 || (conf == 2'd0 && sync_match)) begin
      next_pos = 10'd4;
    end else if (pos == 10'd831) begin
      next_pos = 10'd0;
    end else begin
      next_pos = pos + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos <= 10'd0;
      conf <= 2'd0;
      field_sync <= 1'b0;
      plus_history <= 3'd0;
      minus_history <= 2'd0;
      match_count <= 6'd0;
      pn511 <= PN511_PRELOAD;
      pn63 <= PN63_PRELOAD;
    end else if (update) begin
      pos <= next_pos;
      plus_history <= {plus_history[1:0], raw_plus_five};
      minus_history <= {minus_history[0], raw_minus_five};

      if (pos == 10'd3) begin
        if (sync_match && conf != 2'd3) begin
          conf <= conf + 2'd1;
        end else if (!sync_match && conf != 2'd0) begin
          conf <= conf - 2'd1;
        end
      end else if (conf == 2'd0 && sync_match) begin
        conf <= 2'd1;
      end

      if (pos >= 10'd4 && pos <= 10'd66) begin
        match_count <= next_count;
      end

      if (pos == 10'd66 && locked && next_count >= 6'd56) begin
        field_sync <= 1'b1;
      end else if (pos == 10'd831) begin
        field_sync <= 1'b0;
      end

      if (next_pos == 10'd4) begin
        pn511 <= PN511_PRELOAD;
      end else begin
        pn511 <= {pn511[0] ^ pn511[1] ^ pn511[3] ^ pn511[4] ^ pn511[6] ^ pn511[7], pn511[8:1]};
      end

      if (next_pos == 10'd515 || next_pos == 10'd578 || next_pos == 10'd641) begin
        pn63 <= PN63_PRELOAD;
      end else begin
        pn63 <= {pn63[0] ^ pn63[1], pn63[5:1]};
      end
    end
  end

endmodule
