module vma_equalizer #(
  parameter int DFE_TAPS = 126
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        x_valid,
  input  logic        x_valid_next,
  input  logic [13:0] x_i,
  input  logic [13:0] x_q,
  input  logic        x_last,
  input  logic        dec_valid,
  input  logic [3:0]  dec_level,
  input  logic [11:0] err_i,
  input  logic        locked,
  input  logic        adapt,
  input  logic        nco_loop,
  input  logic [3:0]  mu_ffe,
  input  logic [3:0]  mu_dfe,
  output logic        y_valid,
  output logic [13:0] y_i,
  output logic [13:0] y_q,
  output logic        y_last,
  output logic        snap_we,
  output logic [7:0]  snap_index,
  output logic [31:0] snap_wdata,
  output logic        snap_start,
  output logic        snap_busy,
  output logic        restart
);

  localparam int FFE_LANES = 4;
  localparam int DFE_LANES = DFE_TAPS / 7;
  localparam int LANES = FFE_LANES + DFE_LANES;
  localparam int FEEDBACK_ROWS = 6;
  localparam int UNLOCKED_BLOCKS = 32;
  localparam longint ROW_OFFSETS = (4 ** 7 - 1) / 3 * 2 ** 16;
  localparam longint TERM_OFFSETS = 7 * (2 ** 18 + 2 ** 15) * 256;
  localparam logic [35:0] OFFSET_I = 36'(-(56 * ROW_OFFSETS + DFE_LANES * TERM_OFFSETS));
  localparam logic [35:0] OFFSET_Q = 36'(-(56 * ROW_OFFSETS));

  logic [6:0]  visit;
  logic [6:1]  slot_cycle;
  logic [6:0]  visit_lms;
  logic [FFE_LANES-1:0][6:1] ffe_slot_copy;
  logic [FFE_LANES-1:0][6:0] ffe_lms_copy;
  logic [DFE_LANES-1:0][6:1] dfe_slot_copy;
  logic [FFE_LANES-1:0] ffe_valid_copy;
  logic [DFE_LANES-1:0] dfe_valid_copy;
  logic [6:0]  write_lms;
  logic [6:0]  write_sum;
  logic [6:0]  write_shift;
  logic        slot_last;
  logic        total_valid;
  logic        merge_valid;

  logic signed [11:0] error_recent;
  logic signed [11:0] error_older;
  logic        between_slots;
  logic signed [21:0] pilot_sum_i;
  logic signed [21:0] pilot_sum_q;
  logic [21:0] pilot_magnitude_q;
  logic        pilot_in_phase;
  logic        block_summed;
  logic [1:0]  pilot_run;
  logic        pilot_seen;
  logic        searched;
  logic        pilot_lost;
  logic        lock_stale;
  logic [4:0]  unlocked_run;
  logic        restart_due;
  logic        clear;
  logic [2:0]  clear_stage;
  logic [FFE_LANES-1:0] ffe_clear_copy;
  logic [DFE_LANES-1:0] dfe_clear_copy;
  logic signed [11:0] error_slot;
  logic [3:0]  ffe_step_slot;
  logic        update;
  logic [3:0][14:0] multiple;
  logic [3:0][22:0] gradient;
  logic [3:0][22:0] gradient_next;
  logic [3:0][22:0] gradient_ahead;
  logic [3:0]  ffe_step;
  logic [3:0]  ffe_step_held;
  // each lane and component takes the error, the tap fetch selects, the gradient term's step and the leak's
  // step from registers of its own, which keeps each one's fan-out within one lane's half
  logic [FFE_LANES-1:0][1:0][11:0] ffe_error_copy;
  logic [FFE_LANES-1:0][1:0][6:0] ffe_fetch_copy;
  logic [FFE_LANES-1:0][1:0][3:0] ffe_step_copy;
  logic [FFE_LANES-1:0][1:0][4:0] ffe_leak_copy;
  logic [6:0]  ffe_write;

  logic        draining;
  logic        draining_next;
  logic [4:0]  drain_lane;
  logic [4:0]  drain_lane_next;
  logic [7:0]  drain_base;
  logic        drain_final;
  logic        snap_final;
  logic [LANES-1:0] drain_select;
  logic [31:0] drain_word;
  logic [2:0]  visit_number;

  logic [13:0] ffe_head_i [FFE_LANES+1];
  logic [13:0] ffe_head_q [FFE_LANES+1];
  logic [FFE_LANES-1:0][2:0][30:0] newest_i;
  logic [FFE_LANES-1:0][2:0][30:0] newest_q;
  logic [FFE_LANES-1:0][1:0][32:0] older_i;
  logic [FFE_LANES-1:0][1:0][32:0] older_q;
  logic [3*FFE_LANES-1:0][35:0] newest_i_rows;
  logic [3*FFE_LANES-1:0][35:0] newest_q_rows;
  logic [2*FFE_LANES:0][35:0] total_q_rows;
  logic [FFE_LANES-1:0][31:0] ffe_coefficient;

  logic [3:0]  dfe_head [DFE_LANES+1];
  logic [DFE_LANES-1:0][1:0][21:0] feedback_total;
  logic [DFE_LANES-1:0][15:0] dfe_coefficient;

  logic [2*DFE_LANES-1:0][27:0] feedback_total_rows;
  logic [FEEDBACK_ROWS-1:0][27:0] feedback_reduced;
  logic [FEEDBACK_ROWS-1:0][27:0] feedback_rows;
  logic [FEEDBACK_ROWS+2*FFE_LANES:0][35:0] total_i_rows;
  logic [1:0][35:0] total_i_reduced;
  logic [1:0][35:0] total_q_reduced;
  logic [1:0][35:0] newest_i_reduced;
  logic [1:0][35:0] newest_q_reduced;
  logic [1:0][35:0] total_i;
  logic [1:0][35:0] total_q;
  logic [1:0][35:0] newest_i_sum;
  logic [1:0][35:0] newest_q_sum;
  logic [1:0][35:0] merged_i;
  logic [1:0][35:0] merged_q;
  logic [14:0] fraction_i;
  logic [14:0] fraction_q;
  logic [1:0][21:0] merge_i;
  logic [1:0][21:0] merge_q;
  logic        merge_carry_i;
  logic        merge_carry_q;
  logic [22:0] acc_i;
  logic [22:0] acc_q;
  logic [21:0] scaled_i;
  logic [21:0] scaled_q;
  logic [13:0] output_i;
  logic [13:0] output_q;

  // slot sequence: visit j in cycle 7+j after the arrival of the symbol
  assign visit = {slot_cycle, x_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= '0;
      visit_lms <= '0;
      slot_last <= 1'b0;
    end else begin
      slot_cycle <= visit[5:0];
      visit_lms <= visit;
      if (x_valid) begin
        slot_last <= x_last;
      end
    end
  end

  // each lane's copy of the slot registers and of x_valid, its visit 0: the lanes' slot selects and write
  // enables come from flops of their own, not from one flop whose buffer tree spans the die; synthesis keeps
  // the copies apart. a valid copy loads what x_valid loads, so it equals x_valid in every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe_slot_copy <= '0;
      ffe_lms_copy <= '0;
      dfe_slot_copy <= '0;
      ffe_valid_copy <= '0;
      dfe_valid_copy <= '0;
    end else begin
      for (int l = 0; l < FFE_LANES; l++) begin
        ffe_slot_copy[l] <= visit[5:0];
        ffe_lms_copy[l] <= visit;
        ffe_valid_copy[l] <= x_valid_next;
      end
      for (int l = 0; l < DFE_LANES; l++) begin
        dfe_slot_copy[l] <= visit[5:0];
        dfe_valid_copy[l] <= x_valid_next;
      end
    end
  end

  // the lanes rely on these two spacings
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(x_valid && |slot_cycle)) else $error("x_valid within seven cycles of the previous one");
      assert (!dec_valid || visit[5]) else $error("decision outside cycle 12 of its symbol");
      assert (ffe_valid_copy == {FFE_LANES{x_valid}} && dfe_valid_copy == {DFE_LANES{x_valid}})
        else $error("a lane's copy of x_valid differs from it");
    end
  end

  // lms error of symbol s-2 for slot s
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_recent <= '0;
      error_older <= '0;
    end else if (dec_valid) begin
      error_recent <= err_i;
      error_older <= error_recent;
    end
  end

  // odd multiples of the older error, taken with it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiple <= '0;
    end else if (dec_valid) begin
      for (int m = 0; m < 4; m++) begin
        multiple[m] <= 15'(error_recent) * 15'(2 * m + 1);
      end
    end
  end

  // feedback gradients (e * m * 4096) >>> mu for m = 1, 3, 5, 7, clamped to 23 bits;
  // the clamp changes no result, since the 22-bit tap saturates beyond 2^22 anyway
  for (genvar m = 0; m < 4; m++) begin : g_gradient
    logic signed [26:0] scaled;
    assign scaled = (27'(signed'(multiple[m])) <<< 12) >>> mu_dfe;
    always_comb begin
      if (scaled[26:22] == 5'b00000 || scaled[26:22] == 5'b11111) begin
        gradient_next[m] = scaled[22:0];
      end else begin
        gradient_next[m] = {scaled[26], {22{~scaled[26]}}};
      end
    end
  end

  // carrier search: the taps adapt only while the blocks carry the pilot within 26.6 degrees of the in-phase
  // axis and at a quarter of its nominal size or more, because taps that adapt while the carrier loop still
  // turns the input can settle in a wrong solution that decision-directed updates never leave; four successive
  // blocks change the state either way, since a loop that pulls in from far off can pass the axis in one or
  // two blocks, and the data make a locked one miss the test now and then
  assign pilot_magnitude_q = pilot_sum_q[21] ? 22'd0 - pilot_sum_q : pilot_sum_q;
  assign pilot_in_phase = $signed({{2{pilot_sum_i[21]}}, pilot_sum_i}) > $signed({1'b0, pilot_magnitude_q, 1'b0})
      && !pilot_sum_i[21] && |pilot_sum_i[20:14];

  // restart: the taps adapt on the turning input for the four blocks that clear the search state, and may have
  // settled in a wrong state meanwhile or in the few blocks of a turn too short to clear it, so the equalizer
  // starts again from its reset taps and pilot estimate, with the search state clear, when the state clears while
  // the taps adapt, or after UNLOCKED_BLOCKS blocks in a row in which the taps adapted and the segment sync was not
  // locked at the block's end
  assign searched = adapt && nco_loop && pilot_seen;
  assign pilot_lost = pilot_seen && !pilot_in_phase && pilot_run == 2'd3;
  assign lock_stale = !locked && unlocked_run == 5'(UNLOCKED_BLOCKS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_sum_i <= '0;
      pilot_sum_q <= '0;
      block_summed <= 1'b0;
      pilot_run <= '0;
      pilot_seen <= 1'b0;
      unlocked_run <= '0;
      restart_due <= 1'b0;
    end else begin
      block_summed <= x_valid && x_last;
      if (x_valid) begin
        pilot_sum_i <= pilot_sum_i + 22'($signed(x_i));
        pilot_sum_q <= pilot_sum_q + 22'($signed(x_q));
      end else if (block_summed) begin
        pilot_sum_i <= '0;
        pilot_sum_q <= '0;
      end
      if (block_summed && searched && (pilot_lost || lock_stale)) begin
        pilot_run <= '0;
        pilot_seen <= 1'b0;
        unlocked_run <= '0;
        restart_due <= 1'b1;
      end else if (block_summed) begin
        if (pilot_in_phase != pilot_seen) begin
          pilot_run <= pilot_run + 2'd1;
          if (pilot_run == 2'd3) begin
            pilot_seen <= pilot_in_phase;
          end
        end else begin
          pilot_run <= '0;
        end
        unlocked_run <= searched && !locked ? unlocked_run + 5'd1 : 5'd0;
      end else if (x_valid && clear) begin
        restart_due <= 1'b0;
      end
    end
  end

  // slot constants: taken in the cycle before the slot and held through visit 6,
  // because the feedback lanes update their taps in the visit cycle itself
  assign between_slots = ~|visit[5:0];
  assign draining_next = visit[6] ? slot_last || (draining && !drain_final) : draining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_slot <= '0;
      ffe_step_slot <= '0;
      update <= 1'b0;
      clear <= 1'b0;
      dfe_clear_copy <= '0;
      gradient <= '0;
    end else if (between_slots) begin
      error_slot <= error_older;
      ffe_step_slot <= mu_ffe;
      update <= (adapt && (pilot_seen || !nco_loop) || restart_due) && !draining_next;
      clear <= restart_due && !draining_next;
      dfe_clear_copy <= {DFE_LANES{restart_due && !draining_next}};
      gradient <= gradient_next;
    end
  end

  // the restart slot writes every tap with its reset value, and the slicer takes its reset pilot estimate
  // with the decision of the same slot
  assign restart = clear;

  // the feedback lanes form each update a cycle ahead, from the slot constants as they will stand
  assign gradient_ahead = between_slots ? gradient_next : gradient;

  // feedforward lms runs four cycles behind its visit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe_error_copy <= '0;
      ffe_step <= '0;
      ffe_step_held <= '0;
      ffe_fetch_copy <= '0;
      ffe_step_copy <= '0;
      ffe_leak_copy <= '0;
      write_lms <= '0;
      write_sum <= '0;
      write_shift <= '0;
      ffe_write <= '0;
      clear_stage <= '0;
      ffe_clear_copy <= '0;
    end else begin
      if (x_valid) begin
        for (int l = 0; l < FFE_LANES; l++) begin
          ffe_error_copy[l] <= {2{error_slot}};
        end
        ffe_step <= ffe_step_slot;
      end
      ffe_step_held <= ffe_step;
      for (int l = 0; l < FFE_LANES; l++) begin
        ffe_fetch_copy[l] <= {2{write_lms}};
        ffe_step_copy[l] <= {2{ffe_step_held}};
        ffe_leak_copy[l] <= {2{5'(ffe_step) + 5'd7}};
      end
      write_lms <= visit & {7{update}};
      write_sum <= write_lms;
      write_shift <= write_sum;
      ffe_write <= write_shift;
      clear_stage <= {clear_stage[1:0], clear};
      ffe_clear_copy <= {FFE_LANES{clear_stage[2]}};
    end
  end


  // feedforward lanes, sample line from lane 0
  assign ffe_head_i[0] = x_i;
  assign ffe_head_q[0] = x_q;

  for (genvar l = 0; l < FFE_LANES; l++) begin : g_ffe
    vma_ffe_lane #(.LANE(l)) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .visit       ({ffe_slot_copy[l], ffe_valid_copy[l]}),
      .visit_lms   (ffe_lms_copy[l]),
      .fetch_i     (ffe_fetch_copy[l][0]),
      .fetch_q     (ffe_fetch_copy[l][1]),
      .write       (ffe_write),
      .clear       (ffe_clear_copy[l]),
      .head_i      (ffe_head_i[l]),
      .head_q      (ffe_head_q[l]),
      .error_i     (ffe_error_copy[l][0]),
      .error_q     (ffe_error_copy[l][1]),
      .step_i      (ffe_step_copy[l][0]),
      .step_q      (ffe_step_copy[l][1]),
      .leak_step_i (ffe_leak_copy[l][0]),
      .leak_step_q (ffe_leak_copy[l][1]),
      .tail_i      (ffe_head_i[l+1]),
      .tail_q      (ffe_head_q[l+1]),
      .newest_i    (newest_i[l]),
      .newest_q    (newest_q[l]),
      .total_i     (older_i[l]),
      .total_q     (older_q[l]),
      .coefficient (ffe_coefficient[l])
    );
  end

  // feedback lanes, decision line from lane 0 beside the slicer
  assign dfe_head[0] = dec_level;

  for (genvar l = 0; l < DFE_LANES; l++) begin : g_dfe
    vma_dfe_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .visit          ({dfe_slot_copy[l], dfe_valid_copy[l]}),
      .write          ({dfe_slot_copy[l], dfe_valid_copy[l]} & {7{update}}),
      .clear          (dfe_clear_copy[l]),
      .decision_valid (dec_valid),
      .head           (dfe_head[l]),
      .gradient       (gradient_ahead),
      .tail           (dfe_head[l+1]),
      .total          (feedback_total[l]),
      .coefficient    (dfe_coefficient[l])
    );
  end

  // feedback totals, first half in cycle 7
  for (genvar r = 0; r < 2 * DFE_LANES; r++) begin : g_feedback_total
    assign feedback_total_rows[r] = {6'd0, feedback_total[r/2][r%2]};
  end

  vma_eq_compressor #(.ROWS(2*DFE_LANES), .OUT_ROWS(FEEDBACK_ROWS), .WIDTH(28)) u_feedback (
    .rows    (feedback_total_rows),
    .reduced (feedback_reduced)
  );

  always_ff @(posedge clk) begin
    if (x_valid) begin
      feedback_rows <= feedback_reduced;
    end
  end

  // lane totals and newest products, cycle 8
  for (genvar r = 0; r < FEEDBACK_ROWS; r++) begin : g_feedback_row
    assign total_i_rows[r] = {feedback_rows[r], 8'd0};
  end

  for (genvar l = 0; l < FFE_LANES; l++) begin : g_older_row
    assign total_i_rows[FEEDBACK_ROWS+2*l] = 36'(older_i[l][0]);
    assign total_i_rows[FEEDBACK_ROWS+2*l+1] = 36'(older_i[l][1]);
    assign total_q_rows[2*l] = 36'(older_q[l][0]);
    assign total_q_rows[2*l+1] = 36'(older_q[l][1]);
    for (genvar r = 0; r < 3; r++) begin : g_newest_row
      assign newest_i_rows[3*l+r] = 36'(newest_i[l][r]);
      assign newest_q_rows[3*l+r] = 36'(newest_q[l][r]);
    end
  end

  // lane totals and products carry fixed offsets that keep them positive; removed here
  assign total_i_rows[FEEDBACK_ROWS+2*FFE_LANES] = OFFSET_I;
  assign total_q_rows[2*FFE_LANES] = OFFSET_Q;

  vma_eq_compressor #(.ROWS(FEEDBACK_ROWS+2*FFE_LANES+1), .OUT_ROWS(2), .WIDTH(36)) u_total_i (
    .rows    (total_i_rows),
    .reduced (total_i_reduced)
  );

  vma_eq_compressor #(.ROWS(2*FFE_LANES+1), .OUT_ROWS(2), .WIDTH(36)) u_total_q (
    .rows    (total_q_rows),
    .reduced (total_q_reduced)
  );

  vma_eq_compressor #(.ROWS(3*FFE_LANES), .OUT_ROWS(2), .WIDTH(36)) u_newest_i (
    .rows    (newest_i_rows),
    .reduced (newest_i_reduced)
  );

  vma_eq_compressor #(.ROWS(3*FFE_LANES), .OUT_ROWS(2), .WIDTH(36)) u_newest_q (
    .rows    (newest_q_rows),
    .reduced (newest_q_reduced)
  );

  always_ff @(posedge clk) begin
    if (visit_lms[0]) begin
      total_i <= total_i_reduced;
      total_q <= total_q_reduced;
      newest_i_sum <= newest_i_reduced;
      newest_q_sum <= newest_q_reduced;
    end
  end

  // 4:2 merge, cycle 9
  vma_eq_compressor #(.ROWS(4), .OUT_ROWS(2), .WIDTH(36)) u_merge_i (
    .rows    ({total_i, newest_i_sum}),
    .reduced (merged_i)
  );

  vma_eq_compressor #(.ROWS(4), .OUT_ROWS(2), .WIDTH(36)) u_merge_q (
    .rows    ({total_q, newest_q_sum}),
    .reduced (merged_q)
  );

  // the bits below the output lsb add up here already, leaving only their carry
  assign fraction_i = {1'b0, merged_i[0][13:0]} + {1'b0, merged_i[1][13:0]};
  assign fraction_q = {1'b0, merged_q[0][13:0]} + {1'b0, merged_q[1][13:0]};

  always_ff @(posedge clk) begin
    if (total_valid) begin
      merge_i[0] <= merged_i[0][35:14];
      merge_i[1] <= merged_i[1][35:14];
      merge_q[0] <= merged_q[0][35:14];
      merge_q[1] <= merged_q[1][35:14];
      merge_carry_i <= fraction_i[14];
      merge_carry_q <= fraction_q[14];
    end
  end

  // carry-propagate add and saturation, cycle 10
  assign acc_i = {merge_i[0], 1'b1} + {merge_i[1], merge_carry_i};
  assign acc_q = {merge_q[0], 1'b1} + {merge_q[1], merge_carry_q};
  assign scaled_i = acc_i[22:1];
  assign scaled_q = acc_q[22:1];

  always_comb begin
    if (scaled_i[21:13] == '0 || scaled_i[21:13] == '1) begin
      output_i = scaled_i[13:0];
    end else begin
      output_i = {scaled_i[21], {13{~scaled_i[21]}}};
    end
    if (scaled_q[21:13] == '0 || scaled_q[21:13] == '1) begin
      output_q = scaled_q[13:0];
    end else begin
      output_q = {scaled_q[21], {13{~scaled_q[21]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      total_valid <= visit_lms[0];
      merge_valid <= total_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_i <= '0;
      y_q <= '0;
      y_last <= 1'b0;
    end else begin
      y_valid <= merge_valid;
      if (merge_valid) begin
        y_i <= output_i;
        y_q <= output_q;
        y_last <= slot_last;
      end
    end
  end

  // snapshot drain: one lane per slot after the block's last slot, adaptation held meanwhile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_lane <= '0;
      drain_base <= '0;
    end else if (visit[6]) begin
      draining <= draining_next;
      if (slot_last) begin
        drain_lane <= '0;
        drain_base <= '0;
      end else if (draining) begin
        drain_lane <= drain_lane + 5'd1;
        drain_base <= drain_base + 8'd7;
      end
    end
  end

  // the lane selects of the drain, as registers: each equals draining && drain_lane == l, since both load
  // from draining_next and the next lane number in the same cycle. the selects then reach the lanes from
  // flops of their own, and not through the decode of drain_lane and its buffer trees
  assign drain_lane_next = slot_last ? 5'd0 : draining ? drain_lane + 5'd1 : drain_lane;

  for (genvar l = 0; l < LANES; l++) begin : g_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drain_select[l] <= 1'b0;
      end else if (visit[6]) begin
        drain_select[l] <= draining_next && drain_lane_next == 5'(l);
      end
    end
  end

  always_comb begin
    drain_word = '0;
    for (int l = 0; l < FFE_LANES; l++) begin
      drain_word |= {32{drain_select[l]}} & ffe_coefficient[l];
    end
    for (int l = 0; l < DFE_LANES; l++) begin
      drain_word |= {32{drain_select[FFE_LANES+l]}} & {16'd0, dfe_coefficient[l]};
    end
  end

  always_comb begin
    visit_number = '0;
    for (int j = 0; j < 7; j++) begin
      if (visit[j]) begin
        visit_number = 3'(j);
      end
    end
  end

  assign drain_final = drain_lane == 5'(LANES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_we <= 1'b0;
      snap_final <= 1'b0;
      snap_start <= 1'b0;
      snap_busy <= 1'b0;
    end else begin
      snap_we <= draining && |visit;
      snap_final <= draining && drain_final && visit[6];
      snap_start <= visit[6] && slot_last;
      snap_busy <= (visit[6] && slot_last) || (snap_busy && !snap_final);
    end
  end

  always_ff @(posedge clk) begin
    if (draining && |visit) begin
      snap_index <= drain_lane < 5'(FFE_LANES) ? drain_base + 8'(visit_number) : drain_base + 8'd6 - 8'(visit_number);
      snap_wdata <= drain_word;
    end
  end

endmodule
