module vma_ffe_lane #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [6:0]        visit,
  input  logic [6:0]        visit_lms,
  input  logic [6:0]        fetch_i,
  input  logic [6:0]        fetch_q,
  input  logic [6:0]        write,
  input  logic              clear,
  input  logic [13:0]       head_i,
  input  logic [13:0]       head_q,
  input  logic [11:0]       error_i,
  input  logic [11:0]       error_q,
  input  logic [3:0]        step_i,
  input  logic [3:0]        step_q,
  input  logic [4:0]        leak_step_i,
  input  logic [4:0]        leak_step_q,
  output logic [13:0]       tail_i,
  output logic [13:0]       tail_q,
  output logic [2:0][30:0]  newest_i,
  output logic [2:0][30:0]  newest_q,
  output logic [1:0][32:0]  total_i,
  output logic [1:0][32:0]  total_q,
  output logic [31:0]       coefficient
);

  localparam logic signed [23:0] MAIN_TAP_RESET = 24'sd5242880;
  localparam longint ROW_OFFSETS = (4 ** 7 - 1) / 3 * 2 ** 16;
  localparam logic [32:0] EMPTY_TOTAL = 33'(12 * ROW_OFFSETS);

  logic signed [13:0] segment_i [9];
  logic signed [13:0] segment_q [9];
  logic signed [23:0] tap_i [7];
  logic signed [23:0] tap_q [7];

  logic [6:0]         preload;
  logic signed [15:0] preload_i;
  logic signed [15:0] preload_q;
  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;
  logic signed [13:0] next_i;
  logic signed [13:0] next_q;
  logic signed [13:0] operand_i;
  logic signed [13:0] operand_q;
  logic signed [13:0] data_i;
  logic signed [13:0] data_q;

  logic               segment_clk;
  logic [15:0][30:0]  booth_i_rows;
  logic [15:0][30:0]  booth_q_rows;
  logic [14:0][30:0]  product_i_rows;
  logic [14:0][30:0]  product_q_rows;
  logic [2:0][30:0]   reduced_i;
  logic [2:0][30:0]   reduced_q;
  logic [4:0][32:0]   accumulate_i_rows;
  logic [4:0][32:0]   accumulate_q_rows;
  logic [1:0][32:0]   sum_i;
  logic [1:0][32:0]   sum_q;

  logic signed [13:0] lms_i;
  logic signed [13:0] lms_q;
  logic [6:0][25:0]   lms_i_rows;
  logic [6:0][25:0]   lms_q_rows;
  logic [1:0][25:0]   lms_i_reduced;
  logic [1:0][25:0]   lms_q_reduced;
  logic [1:0][25:0]   gradient_i_rows;
  logic [1:0][25:0]   gradient_q_rows;
  logic signed [25:0] gradient_i;
  logic signed [25:0] gradient_q;
  logic signed [25:0] gradient_sum_i;
  logic signed [25:0] gradient_sum_q;
  logic signed [25:0] term_i;
  logic signed [25:0] term_q;
  logic signed [23:0] fetched_i;
  logic signed [23:0] fetched_q;
  logic signed [23:0] early_i;
  logic signed [23:0] early_q;
  logic signed [23:0] kept_i;
  logic signed [23:0] kept_q;
  logic               main_fetch;
  logic signed [23:0] leak_next_i;
  logic signed [23:0] leak_next_q;
  logic signed [23:0] leak_i;
  logic signed [23:0] leak_q;
  logic               leak_round_i;
  logic               leak_round_q;
  logic [26:0]        updated_i;
  logic [26:0]        updated_q;
  logic [23:0]        new_i;
  logic [23:0]        new_q;
  logic [23:0]        written_i;
  logic [23:0]        written_q;

  // sample segment, passed on once per slot
  vma_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (visit[0]),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 9; e++) begin
        segment_i[e] <= '0;
        segment_q[e] <= '0;
      end
    end else begin
      segment_i[0] <= head_i;
      segment_q[0] <= head_q;
      for (int e = 1; e < 9; e++) begin
        segment_i[e] <= segment_i[e-1];
        segment_q[e] <= segment_q[e-1];
      end
    end
  end

  assign tail_i = segment_i[6];
  assign tail_q = segment_q[6];

  // coefficient of the next visit, read one cycle early; tap 0 waits between slots
  assign preload = {visit[5:0], ~|visit[5:0]};

  always_comb begin
    preload_i = '0;
    preload_q = '0;
    for (int t = 0; t < 7; t++) begin
      preload_i |= {16{preload[t]}} & tap_i[t][23:8];
      preload_q |= {16{preload[t]}} & tap_q[t][23:8];
    end
  end

  always_ff @(posedge clk) begin
    coefficient_i <= preload_i;
    coefficient_q <= preload_q;
  end

  assign coefficient = {coefficient_q, coefficient_i};

  // product data of the next visit; the first visit takes the entry that is shifting in
  always_comb begin
    next_i = head_i;
    next_q = head_q;
    for (int t = 1; t < 6; t++) begin
      if (visit[t]) begin
        next_i = segment_i[t];
        next_q = segment_q[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_i <= next_i;
    operand_q <= next_q;
  end

  // the head of lane 0 is the sample itself, which lands only at the start of the first visit;
  // the other lanes take their head, an entry of the lane before, a cycle early
  if (LANE == 0) begin : g_sample
    logic continuing;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        continuing <= 1'b0;
      end else begin
        continuing <= |visit[5:0];
      end
    end

    assign data_i = continuing ? operand_i : head_i;
    assign data_q = continuing ? operand_q : head_q;
  end else begin : g_entry
    assign data_i = operand_i;
    assign data_q = operand_q;
  end

  // complex product, first stage
  vma_eq_booth #(.MULTIPLICAND_WIDTH(16), .MULTIPLIER_WIDTH(14), .WIDTH(31), .OFFSET(1'b1)) u_booth_ii (
    .multiplicand (coefficient_i),
    .multiplier   (data_i),
    .negate       (1'b0),
    .rows         (booth_i_rows[7:0])
  );

  vma_eq_booth #(.MULTIPLICAND_WIDTH(16), .MULTIPLIER_WIDTH(14), .WIDTH(31), .OFFSET(1'b1)) u_booth_qq (
    .multiplicand (coefficient_q),
    .multiplier   (data_q),
    .negate       (1'b1),
    .rows         (booth_i_rows[15:8])
  );

  vma_eq_booth #(.MULTIPLICAND_WIDTH(16), .MULTIPLIER_WIDTH(14), .WIDTH(31), .OFFSET(1'b1)) u_booth_iq (
    .multiplicand (coefficient_i),
    .multiplier   (data_q),
    .negate       (1'b0),
    .rows         (booth_q_rows[7:0])
  );

  vma_eq_booth #(.MULTIPLICAND_WIDTH(16), .MULTIPLIER_WIDTH(14), .WIDTH(31), .OFFSET(1'b1)) u_booth_qi (
    .multiplicand (coefficient_q),
    .multiplier   (data_i),
    .negate       (1'b0),
    .rows         (booth_q_rows[15:8])
  );

  // the two correction rows hold bits at even weights only, so they pair into one row
  assign product_i_rows[13:0] = {booth_i_rows[14:8], booth_i_rows[6:0]};
  assign product_q_rows[13:0] = {booth_q_rows[14:8], booth_q_rows[6:0]};
  assign product_i_rows[14] = (booth_i_rows[7] ^ booth_i_rows[15]) | ((booth_i_rows[7] & booth_i_rows[15]) << 1);
  assign product_q_rows[14] = (booth_q_rows[7] ^ booth_q_rows[15]) | ((booth_q_rows[7] & booth_q_rows[15]) << 1);

  vma_eq_compressor #(.ROWS(15), .OUT_ROWS(3), .WIDTH(31)) u_product_i (
    .rows    (product_i_rows),
    .reduced (reduced_i)
  );

  vma_eq_compressor #(.ROWS(15), .OUT_ROWS(3), .WIDTH(31)) u_product_q (
    .rows    (product_q_rows),
    .reduced (reduced_q)
  );

  always_ff @(posedge clk) begin
    if (|visit) begin
      newest_i <= reduced_i;
      newest_q <= reduced_q;
    end
  end

  // second stage into the lane total; the first visit's product goes to the newest-product merge
  always_comb begin
    accumulate_i_rows[1:0] = visit_lms[1] ? 66'd0 : total_i;
    accumulate_q_rows[1:0] = visit_lms[1] ? 66'd0 : total_q;
    for (int r = 0; r < 3; r++) begin
      accumulate_i_rows[2+r] = 33'(newest_i[r]);
      accumulate_q_rows[2+r] = 33'(newest_q[r]);
    end
  end

  vma_eq_compressor #(.ROWS(5), .OUT_ROWS(2), .WIDTH(33)) u_total_i (
    .rows    (accumulate_i_rows),
    .reduced (sum_i)
  );

  vma_eq_compressor #(.ROWS(5), .OUT_ROWS(2), .WIDTH(33)) u_total_q (
    .rows    (accumulate_q_rows),
    .reduced (sum_q)
  );

  // the reset total stands for six zero products with their row offsets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_i[0] <= EMPTY_TOTAL;
      total_i[1] <= '0;
      total_q[0] <= EMPTY_TOTAL;
      total_q[1] <= '0;
    end else if (|visit_lms[6:1]) begin
      total_i <= sum_i;
      total_q <= sum_q;
    end
  end

  // lms gradient, error of symbol s-2 by sample s-2-k
  always_comb begin
    lms_i = '0;
    lms_q = '0;
    for (int t = 0; t < 7; t++) begin
      if (visit_lms[t]) begin
        lms_i = segment_i[t+2];
        lms_q = segment_q[t+2];
      end
    end
  end

  vma_eq_booth #(.MULTIPLICAND_WIDTH(14), .MULTIPLIER_WIDTH(12), .WIDTH(26)) u_gradient_i (
    .multiplicand (lms_i),
    .multiplier   (error_i),
    .negate       (1'b0),
    .rows         (lms_i_rows)
  );

  vma_eq_booth #(.MULTIPLICAND_WIDTH(14), .MULTIPLIER_WIDTH(12), .WIDTH(26)) u_gradient_q (
    .multiplicand (lms_q),
    .multiplier   (error_q),
    .negate       (1'b0),
    .rows         (lms_q_rows)
  );

  vma_eq_compressor #(.ROWS(7), .OUT_ROWS(2), .WIDTH(26)) u_gradient_i_tree (
    .rows    (lms_i_rows),
    .reduced (lms_i_reduced)
  );

  vma_eq_compressor #(.ROWS(7), .OUT_ROWS(2), .WIDTH(26)) u_gradient_q_tree (
    .rows    (lms_q_rows),
    .reduced (lms_q_reduced)
  );

  always_ff @(posedge clk) begin
    gradient_i_rows <= lms_i_reduced;
    gradient_q_rows <= lms_q_reduced;
  end

  assign gradient_sum_i = gradient_i_rows[0] + gradient_i_rows[1];
  assign gradient_sum_q = gradient_q_rows[0] + gradient_q_rows[1];

  always_ff @(posedge clk) begin
    gradient_i <= gradient_sum_i;
    gradient_q <= gradient_sum_q;
  end

  // gradient rounded to nearest, the floor shift plus the bit below the kept lsb, because a floor shift
  // alone moves every tap down by half an lsb per update
  always_ff @(posedge clk) begin
    term_i <= (gradient_i >>> step_i) + ((step_i != 4'd0 && gradient_i[step_i - 4'd1]) ? 26'sd1 : 26'sd0);
    term_q <= (gradient_q >>> step_q) + ((step_q != 4'd0 && gradient_q[step_q - 4'd1]) ? 26'sd1 : 26'sd0);
  end

  // tap update, one lane adder pair shared by the seven taps; the old value is read two cycles
  // ahead, which is safe because a tap changes only at its own write
  always_comb begin
    fetched_i = '0;
    fetched_q = '0;
    for (int t = 0; t < 7; t++) begin
      fetched_i |= {24{fetch_i[t]}} & tap_i[t];
      fetched_q |= {24{fetch_q[t]}} & tap_q[t];
    end
  end

  // leakage toward zero on every tap but the in-phase main tap: the post-cursor taps are nearly redundant
  // with the feedback taps and the quadrature taps with the in-phase ones, so without it they walk under
  // the floor shifts and carry the main tap and the pilot estimate along; the rounded leak is shifted in
  // the fetch cycle and taken off the tap in the next, which moves it toward 0 and so cannot overflow,
  // so the write cycle keeps one two-operand add; the rounding bit is registered beside the shifted tap and
  // taken off with it, so that the fetch cycle holds no carry chain
  assign main_fetch = LANE == 0 && fetch_i[4];
  assign leak_next_i = main_fetch ? 24'sd0 : fetched_i >>> leak_step_i;
  assign leak_next_q = fetched_q >>> leak_step_q;

  always_ff @(posedge clk) begin
    early_i <= fetched_i;
    early_q <= fetched_q;
    leak_i <= leak_next_i;
    leak_q <= leak_next_q;
    leak_round_i <= !main_fetch && fetched_i[leak_step_i - 5'd1];
    leak_round_q <= fetched_q[leak_step_q - 5'd1];
    kept_i <= early_i - leak_i - 24'(leak_round_i);
    kept_q <= early_q - leak_q - 24'(leak_round_q);
  end

  assign updated_i = 27'(kept_i) - 27'(term_i);
  assign updated_q = 27'(kept_q) + 27'(term_q);

  always_comb begin
    if (updated_i[26:23] == 4'b0000 || updated_i[26:23] == 4'b1111) begin
      new_i = updated_i[23:0];
    end else begin
      new_i = {updated_i[26], {23{~updated_i[26]}}};
    end
    if (updated_q[26:23] == 4'b0000 || updated_q[26:23] == 4'b1111) begin
      new_q = updated_q[23:0];
    end else begin
      new_q = {updated_q[26], {23{~updated_q[26]}}};
    end
  end

  // a restart slot writes the reset values: the main tap's in tap 4 of lane 0, 0 elsewhere
  assign written_i = clear ? (LANE == 0 && write[4] ? MAIN_TAP_RESET : 24'sd0) : new_i;
  assign written_q = clear ? 24'sd0 : new_q;

  // stationary taps, each on its own gated clock
  for (genvar t = 0; t < 7; t++) begin : g_tap
    localparam logic signed [23:0] RESET_I = (LANE == 0 && t == 4) ? MAIN_TAP_RESET : 24'sd0;
    logic tap_clk;
    logic signed [23:0] value_i;
    logic signed [23:0] value_q;

    vma_clock_gate u_gate (
      .clk       (clk),
      .enable    (write[t]),
      .scan_en   (scan_en),
      .gated_clk (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_i <= RESET_I;
        value_q <= '0;
      end else begin
        value_i <= written_i;
        value_q <= written_q;
      end
    end

    assign tap_i[t] = value_i;
    assign tap_q[t] = value_q;
  end

endmodule
