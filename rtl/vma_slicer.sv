module vma_slicer (
  input  logic clk,
  input  logic rst_n,
  input  logic y_valid,
  input  logic [13:0] y_i,
  input  logic [13:0] y_q,
  input  logic y_last,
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

  logic [14:0] difference;
  logic [13:0] soft_value;
  logic [3:0] sliced;
  logic [3:0] decision;
  logic [7:0] error_high;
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

  // pilot removal
  assign difference = {y_i[13], y_i} - {{3{pilot[19]}}, pilot[19:8]};

  always_comb begin
    if (difference[14] != difference[13]) begin
      soft_value = {difference[14], {13{~difference[14]}}};
    end else begin
      soft_value = difference[13:0];
    end
  end

  // decisions, taken on the unsaturated difference since saturation cannot move them
  always_comb begin
    if (!difference[14] && difference[13:11] != 3'b000) begin
      sliced = 4'sd7;
    end else if (difference[14] && difference[13:11] != 3'b111) begin
      sliced = -4'sd7;
    end else begin
      sliced = {difference[11:9], 1'b1};
    end
  end

  always_comb begin
    if (track_known) begin
      decision = track_known_positive ? PLUS_FIVE : MINUS_FIVE;
    end else if (track_binary) begin
      decision = difference[14] ? MINUS_FIVE : PLUS_FIVE;
    end else begin
      decision = sliced;
    end
  end

  // errors
  assign error_high = {difference[14], difference[14:8]} - {{4{decision[3]}}, decision};

  always_comb begin
    if (error_high[7:3] != {5{error_high[7]}}) begin
      error_i = {error_high[7], {11{~error_high[7]}}};
    end else begin
      error_i = {error_high[3:0], difference[7:0]};
    end
  end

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

  // pilot follows the in-phase error one cycle later
  assign pilot_sum = {pilot[19], pilot} + {{9{err_i[11]}}, err_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      pilot <= PILOT_RESET;
    end else begin
      dec_valid <= y_valid;
      if (dec_valid) begin
        if (pilot_sum[20] != pilot_sum[19]) begin
          pilot <= {pilot_sum[20], {19{~pilot_sum[20]}}};
        end else begin
          pilot <= pilot_sum[19:0];
        end
      end
    end
  end

endmodule
