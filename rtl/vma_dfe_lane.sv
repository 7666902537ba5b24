module vma_dfe_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [6:0]        visit,
  input  logic [6:0]        write,
  input  logic              clear,
  input  logic              decision_valid,
  input  logic [3:0]        head,
  input  logic [3:0][22:0]  gradient,
  output logic [3:0]        tail,
  output logic [1:0][21:0]  total,
  output logic [15:0]       coefficient
);

  logic               segment_clk;
  logic [3:0]         segment [9];
  logic signed [21:0] tap [7];

  logic [6:0]         preload;
  logic               first;
  logic signed [21:0] current_next;
  logic signed [21:0] current;
  logic [3:0]         product_next;
  logic [3:0]         product_decision;
  logic               zero;
  logic               negative;
  logic [1:0]         magnitude;
  logic [18:0]        shifted;
  logic [18:0]        first_signed;
  logic [15:0]        second_signed;
  logic [21:0]        first_term;
  logic [21:0]        second_term;
  logic               first_negative;
  logic               second_negative;
  logic               second_used;
  logic [21:0]        kept_sum;
  logic [21:0]        kept_carry;
  logic [21:0]        partial_sum;
  logic [21:0]        partial_majority;
  logic [21:0]        partial_carry;
  logic [21:0]        next_sum;
  logic [21:0]        next_majority;
  logic [21:0]        next_carry;

  logic [3:0]         lms_next;
  logic               lms_zero;
  logic               lms_negative;
  logic [1:0]         lms_magnitude;
  logic [22:0]        selected;
  logic [23:0]        addend_next;
  logic               carry_next;
  logic [23:0]        addend;
  logic               carry_in;
  logic [24:0]        updated;
  logic [23:0]        updated_value;
  logic [21:0]        new_value;
  logic [21:0]        written;

  // decision segment, passed on as each decision arrives
  vma_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (decision_valid),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 9; e++) begin
        segment[e] <= '0;
      end
    end else begin
      segment[0] <= head;
      for (int e = 1; e < 9; e++) begin
        segment[e] <= segment[e-1];
      end
    end
  end

  assign tail = segment[6];

  // visit j takes tap 7L+7-j and its decisions from registers loaded one cycle ahead;
  // the segment moves on between visits 5 and 6, so visit 6 takes the arriving decision
  assign preload = {visit[5:0], ~|visit[5:0]};

  always_comb begin
    current_next = '0;
    for (int j = 0; j < 7; j++) begin
      current_next |= {22{preload[j]}} & tap[6-j];
    end
  end

  always_comb begin
    product_next = segment[5];
    lms_next = segment[8];
    for (int j = 0; j < 5; j++) begin
      if (visit[j]) begin
        product_next = segment[4-j];
        lms_next = segment[7-j];
      end
    end
    if (visit[5]) begin
      product_next = head;
      lms_next = segment[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b1;
    end else begin
      first <= ~|visit[5:0];
    end
  end

  always_ff @(posedge clk) begin
    current <= current_next;
    product_decision <= product_next;
  end

  assign coefficient = current[21:6];

  // shift-and-add terms of b by the decision level; zero decisions before symbol 0 add nothing
  assign zero = ~product_decision[0];
  assign negative = product_decision[3];
  assign magnitude = product_decision[2:1] ^ {2{product_decision[3]}};
  assign shifted = 19'(signed'(coefficient)) << magnitude;
  assign second_used = ~zero && magnitude != 2'd0;
  assign first_negative = ~zero && negative;
  assign second_negative = second_used && (negative ^ (magnitude == 2'd3));
  assign first_signed = zero ? 19'd0 : shifted ^ {19{negative}};
  assign second_signed = second_used ? coefficient ^ {16{second_negative}} : 16'd0;

  // terms are offset by 2^18 and 2^15 so that the lane total stays positive and narrow
  assign first_term = {3'd0, ~first_signed[18], first_signed[17:0]};
  assign second_term = {6'd0, ~second_signed[15], second_signed[14:0]};

  // lane total, carry-save; negated terms put their carry-in into the free carry bit
  assign kept_sum = first ? 22'd0 : total[0];
  assign kept_carry = first ? 22'd0 : total[1];
  assign partial_sum = kept_sum ^ kept_carry ^ first_term;
  assign partial_majority = (kept_sum & kept_carry) | (kept_sum & first_term) | (kept_carry & first_term);
  assign partial_carry = {partial_majority[20:0], first_negative};
  assign next_sum = partial_sum ^ partial_carry ^ second_term;
  assign next_majority = (partial_sum & partial_carry) | (partial_sum & second_term) | (partial_carry & second_term);
  assign next_carry = {next_majority[20:0], second_negative};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total[0] <= 22'(7 * (2 ** 18 + 2 ** 15));
      total[1] <= '0;
    end else if (|visit) begin
      total[0] <= next_sum;
      total[1] <= next_carry;
    end
  end

  // v - sgn(d) ((e * |d| * 4096) >>> mu) from the slot's gradients for |d| = 1, 3, 5, 7, formed a cycle
  // ahead; the sign goes on after the shift, so that the floor moves no tap one way more than the other;
  // the carry-in of the inversion rides below the addend lsb against a constant one, so the update is one plain sum
  assign lms_zero = ~lms_next[0];
  assign lms_negative = lms_next[3];
  assign lms_magnitude = lms_next[2:1] ^ {2{lms_next[3]}};
  assign selected = gradient[lms_magnitude];
  assign addend_next = lms_zero ? 24'd0 : 24'(signed'(selected ^ {23{~lms_negative}}));
  assign carry_next = ~lms_zero && ~lms_negative;

  always_ff @(posedge clk) begin
    addend <= addend_next;
    carry_in <= carry_next;
  end

  // the gradient is clamped to 23 bits, so the sum fits 24 bits and saturates from its top three
  assign updated = {{2{current[21]}}, current, 1'b1} + {addend, carry_in};
  assign updated_value = updated[24:1];

  always_comb begin
    if (updated_value[23:21] == 3'b000 || updated_value[23:21] == 3'b111) begin
      new_value = updated_value[21:0];
    end else begin
      new_value = {updated_value[23], {21{~updated_value[23]}}};
    end
  end

  // a restart slot writes the reset value 0
  assign written = new_value & {22{~clear}};

  // stationary taps, each on its own gated clock
  for (genvar t = 0; t < 7; t++) begin : g_tap
    logic tap_clk;
    logic signed [21:0] value;

    vma_clock_gate u_gate (
      .clk       (clk),
      .enable    (write[6-t]),
      .scan_en   (scan_en),
      .gated_clk (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= written;
      end
    end

    assign tap[t] = value;
  end

endmodule
