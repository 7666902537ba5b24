module vma_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s1_valid,
  input  logic [11:0] s1_i,
  input  logic [11:0] s1_q,
  input  logic        s1_last,
  input  logic [15:0] phi,
  output logic        x_valid,
  output logic        x_valid_next,
  output logic [13:0] x_i,
  output logic [13:0] x_q,
  output logic        x_last
);

  // round(atan(2^-i) / 2 pi * 2^16)
  function automatic logic [15:0] arctangent(input int index);
    case (index)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  typedef struct packed {
    logic [20:0] x_sum;
    logic [20:0] x_carry;
    logic [20:0] y_sum;
    logic [20:0] y_carry;
  } cordic_state;

  // add a shifted carry-save pair, or subtract it by inverting both words with a carry-in of one each
  function automatic logic [41:0] accumulate(
    input logic [20:0] sum,
    input logic [20:0] carry,
    input logic [20:0] upper,
    input logic [20:0] lower,
    input logic        subtract
  );
    logic [20:0] upper_in;
    logic [20:0] lower_in;
    logic [20:0] first_sum;
    logic [19:0] first_majority;
    logic [20:0] first_carry;
    logic [20:0] second_sum;
    logic [19:0] second_majority;
    logic [20:0] second_carry;

    upper_in = upper ^ {21{subtract}};
    lower_in = lower ^ {21{subtract}};

    first_sum = sum ^ carry ^ upper_in;
    first_majority = (sum[19:0] & carry[19:0]) | (sum[19:0] & upper_in[19:0]) | (carry[19:0] & upper_in[19:0]);
    first_carry = {first_majority, subtract};

    second_sum = first_sum ^ first_carry ^ lower_in;
    second_majority = (first_sum[19:0] & first_carry[19:0]) | (first_sum[19:0] & lower_in[19:0])
                      | (first_carry[19:0] & lower_in[19:0]);
    second_carry = {second_majority, subtract};

    return {second_sum, second_carry};
  endfunction

  function automatic cordic_state rotate(input cordic_state current, input int index, input logic positive);
    cordic_state result;
    logic [20:0] x_upper;
    logic [20:0] x_lower;
    logic [20:0] y_upper;
    logic [20:0] y_lower;

    x_upper = $signed(current.x_sum) >>> index;
    x_lower = $signed(current.x_carry) >>> index;
    y_upper = $signed(current.y_sum) >>> index;
    y_lower = $signed(current.y_carry) >>> index;

    {result.x_sum, result.x_carry} = accumulate(current.x_sum, current.x_carry, y_upper, y_lower, !positive);
    {result.y_sum, result.y_carry} = accumulate(current.y_sum, current.y_carry, x_upper, x_lower, positive);
    return result;
  endfunction

  // three directions and the angle after them
  // The second and third directions are decided from the stage's input angle against constant offsets, so the
  // three dependent angle steps do not form a chain of three adders.
  function automatic logic [18:0] advance(input logic [15:0] angle, input int first);
    logic [15:0] step0;
    logic [15:0] step1;
    logic [15:0] step2;
    logic        positive0;
    logic        positive1;
    logic        positive2;
    logic [15:0] after_two_plus;
    logic [15:0] after_two_minus;
    logic [15:0] after_two;

    step0 = arctangent(first);
    step1 = arctangent(first + 1);
    step2 = arctangent(first + 2);

    positive0 = !angle[15];
    if (positive0) begin
      after_two_plus = angle - (step0 + step1);
      after_two_minus = angle - (step0 - step1);
    end else begin
      after_two_plus = angle + (step0 - step1);
      after_two_minus = angle + (step0 + step1);
    end

    positive1 = positive0 ? $signed(angle) >= $signed(step0) : $signed(angle) >= -$signed(step0);
    positive2 = positive1 ? !after_two_plus[15] : !after_two_minus[15];

    after_two = positive1 ? after_two_plus : after_two_minus;

    return {positive2, positive1, positive0, positive2 ? after_two - step2 : after_two + step2};
  endfunction

  function automatic logic [13:0] saturate(input logic [16:0] scaled);
    if (scaled[16:13] == 4'b0000 || scaled[16:13] == 4'b1111) begin
      return scaled[13:0];
    end
    return scaled[16] ? 14'h2000 : 14'h1fff;
  endfunction

  cordic_state start;
  logic [15:0] start_angle;
  cordic_state rotated [1:5];
  cordic_state state [1:5];
  logic [15:0] advanced [1:4];
  logic [15:0] angle [1:4];
  logic [5:1]  valid;
  logic [5:1]  last;

  // quadrant step
  logic [12:0] wide_i;
  logic [12:0] wide_q;
  logic [12:0] start_x;
  logic [12:0] start_y;

  assign wide_i = {s1_i[11], s1_i};
  assign wide_q = {s1_q[11], s1_q};

  always_comb begin
    case (phi[15:14])
      2'd0: begin
        start_x = wide_i;
        start_y = wide_q;
      end
      2'd1: begin
        start_x = wide_q;
        start_y = -wide_i;
      end
      2'd2: begin
        start_x = -wide_i;
        start_y = -wide_q;
      end
      default: begin
        start_x = -wide_q;
        start_y = wide_i;
      end
    endcase
  end

  assign start.x_sum = {{4{start_x[12]}}, start_x, 4'd0};
  assign start.x_carry = 21'd0;
  assign start.y_sum = {{4{start_y[12]}}, start_y, 4'd0};
  assign start.y_carry = 21'd0;
  assign start_angle = {2'b00, phi[13:0]};

  // micro-rotations, three a stage
  // The directions follow from the angle alone, so x and y stay in carry-save form until cycle 6.
  for (genvar stage = 1; stage <= 5; stage++) begin : rotation_stage
    localparam int FIRST = 3 * (stage - 1);

    cordic_state stage_in;
    logic [15:0] angle_in;
    cordic_state after_first;
    cordic_state after_second;
    logic [2:0]  positive;
    logic [15:0] next_angle;

    if (stage == 1) begin : first
      assign stage_in = start;
      assign angle_in = start_angle;
    end else begin : later
      assign stage_in = state[stage-1];
      assign angle_in = angle[stage-1];
    end

    assign {positive, next_angle} = advance(angle_in, FIRST);

    assign after_first = rotate(stage_in, FIRST, positive[0]);
    assign after_second = rotate(after_first, FIRST + 1, positive[1]);
    assign rotated[stage] = rotate(after_second, FIRST + 2, positive[2]);

    if (stage < 5) begin : angle_out
      assign advanced[stage] = next_angle;
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= 5; stage++) begin
      state[stage] <= rotated[stage];
    end
    for (int stage = 1; stage <= 4; stage++) begin
      angle[stage] <= advanced[stage];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[4:1], s1_valid};
      last <= {last[4:1], s1_valid & s1_last};
    end
  end

  // resolve, cycle 6
  cordic_state resolved;
  logic [20:0] x_total;
  logic [20:0] y_total;

  assign resolved = state[5];
  assign x_total = resolved.x_sum + resolved.x_carry;
  assign y_total = resolved.y_sum + resolved.y_carry;

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      x_i <= saturate(x_total[20:4]);
      x_q <= saturate(y_total[20:4]);
    end
  end

  // the equalizer's lanes load copies of x_valid from this
  assign x_valid_next = valid[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_last <= 1'b0;
    end else begin
      x_valid <= valid[5];
      x_last <= last[5];
    end
  end

endmodule
