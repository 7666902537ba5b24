module vma_slicer (
  input  logic clk,
  input  logic rst_n,
  input  logic y_valid,
  input  logic [13:0] y_i,
  input  logic [13:0] y_q,
  input  logic y_last,
  input  logic restart,
  output logic dec_valid,
  output logic [3:0] dec_level,
  output logic [11:0] err_i,
  output logic [11:0] err_q,
  output logic [13:0] soft_symbol,
  output logic known,
  output logic segment_sync,
  output logic field_sync,
  output logic locked,
  output logic dec_last,
  output logic [19:0] pilot
);

  localparam logic [19:0] PILOT_RESET = 20'd81920;
  localparam logic [3:0] PLUS_FIVE = 4'sd5;
  localparam logic [3:0] MINUS_FIVE = -4'sd5;

  logic track_known;
  logic track_known_positive;
  logic track_binary;
  logic track_segment_sync;
  logic track_field_sync;
  logic track_locked;
  logic raw_plus_five;
  logic raw_minus_five;
  logic raw_positive;

  logic [15:0] pilot_negated;
  logic [7:0] offset_low;
  logic [4:0][7:0] offset_high;
  logic [8:0] low_sum;
  logic [1:0][14:0] difference_by_carry;
  logic [1:0][13:0] soft_by_carry;
  logic [1:0][3:0] sliced_by_carry;
  logic [1:0][3:0] decision_by_carry;
  logic [1:0][11:0] error_by_carry;
  logic [14:0] difference;
  logic [13:0] soft_value;
  logic [3:0] sliced;
  logic [3:0] decision;
  logic [11:0] error_i;
  logic [11:0] error_q;
  logic [20:0] pilot_sum;

  vma_sync_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .update         (dec_valid),
    .raw_plus_five  (raw_plus_five),
    .raw_minus_five (raw_minus_five),
    .raw_positive   (raw_positive),
    .known          (track_known),
    .known_positive (track_known_positive),
    .binary         (track_binary),
    .segment_sync   (track_segment_sync),
    .field_sync     (track_field_sync),
    .locked         (track_locked)
  );

  // pilot offsets -(p >>> 8) - 256 c for c = 0, 5, -5, 7, -7, ready long before the next symbol
  assign pilot_negated = 16'd0 - {{4{pilot[19]}}, pilot[19:8]};

  always_ff @(posedge clk) begin
    offset_low <= pilot_negated[7:0];
    offset_high[0] <= pilot_negated[15:8];
    offset_high[1] <= pilot_negated[15:8] - 8'd5;
    offset_high[2] <= pilot_negated[15:8] + 8'd5;
    offset_high[3] <= pilot_negated[15:8] - 8'd7;
    offset_high[4] <= pilot_negated[15:8] + 8'd7;
  end

  // pilot removal; the high part is resolved for both carries out of the low byte, which selects late
  assign low_sum = {1'b0, y_i[7:0]} + {1'b0, offset_low};

  for (genvar k = 0; k < 2; k++) begin : g_carry
    logic [4:0][7:0] high_sum;
    logic [14:0] value;
    logic [7:0] error_high;

    // each high byte is r >>> 8 less one candidate decision
    for (genvar c = 0; c < 5; c++) begin : g_candidate
      assign high_sum[c] = {{2{y_i[13]}}, y_i[13:8]} + offset_high[c] + 8'(k);
    end

    assign value = {high_sum[0][6:0], low_sum[7:0]};
    assign difference_by_carry[k] = value;

    always_comb begin
      if (value[14] != value[13]) begin
        soft_by_carry[k] = {value[14], {13{~value[14]}}};
      end else begin
        soft_by_carry[k] = value[13:0];
      end
    end

    // decisions, taken on the unsaturated difference since saturation cannot move them
    always_comb begin
      if (!value[14] && value[13:11] != 3'b000) begin
        sliced_by_carry[k] = 4'sd7;
      end else if (value[14] && value[13:11] != 3'b111) begin
        sliced_by_carry[k] = -4'sd7;
      end else begin
        sliced_by_carry[k] = {value[11:9], 1'b1};
      end
    end

    always_comb begin
      if (track_known) begin
        decision_by_carry[k] = track_known_positive ? PLUS_FIVE : MINUS_FIVE;
      end else if (track_binary) begin
        decision_by_carry[k] = value[14] ? MINUS_FIVE : PLUS_FIVE;
      end else begin
        decision_by_carry[k] = sliced_by_carry[k];
      end
    end

    // an unclamped 8-level decision leaves r - 256 d within one level, so its high byte is 0 or -1
    always_comb begin
      if (track_known) begin
        error_high = track_known_positive ? high_sum[1] : high_sum[2];
      end else if (track_binary) begin
        error_high = value[14] ? high_sum[2] : high_sum[1];
      end else if (!value[14] && value[13:11] != 3'b000) begin
        error_high = high_sum[3];
      end else if (value[14] && value[13:11] != 3'b111) begin
        error_high = high_sum[4];
      end else begin
        error_high = {8{~value[8]}};
      end
    end

    always_comb begin
      if (error_high[7:3] != {5{error_high[7]}}) begin
        error_by_carry[k] = {error_high[7], {11{~error_high[7]}}};
      end else begin
        error_by_carry[k] = {error_high[3:0], value[7:0]};
      end
    end
  end

  assign difference = difference_by_carry[low_sum[8]];
  assign soft_value = soft_by_carry[low_sum[8]];
  assign sliced = sliced_by_carry[low_sum[8]];
  assign decision = decision_by_carry[low_sum[8]];
  assign error_i = error_by_carry[low_sum[8]];

  always_comb begin
    if (y_q[13:11] != {3{y_q[13]}}) begin
      error_q = {y_q[13], {11{~y_q[13]}}};
    end else begin
      error_q = y_q[11:0];
    end
  end

  // symbol record
  always_ff @(posedge clk) begin
    if (y_valid) begin
      dec_level <= decision;
      err_i <= error_i;
      err_q <= error_q;
      soft_symbol <= soft_value;
      known <= track_known;
      segment_sync <= track_segment_sync;
      field_sync <= track_field_sync;
      locked <= track_locked;
      dec_last <= y_last;
      raw_plus_five <= sliced == PLUS_FIVE;
      raw_minus_five <= sliced == MINUS_FIVE;
      raw_positive <= !difference[14];
    end
  end

  // pilot follows the in-phase error one cycle later, and restarts from its reset value with the equalizer
  assign pilot_sum = {pilot[19], pilot} + {{9{err_i[11]}}, err_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      pilot <= PILOT_RESET;
    end else begin
      dec_valid <= y_valid;
      if (dec_valid) begin
        if (restart) begin
          pilot <= PILOT_RESET;
        end else if (pilot_sum[20] != pilot_sum[19]) begin
          pilot <= {pilot_sum[20], {19{~pilot_sum[20]}}};
        end else begin
          pilot <= pilot_sum[19:0];
        end
      end
    end
  end

endmodule
