module vma_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s1_valid,
  input  logic        u_valid,
  input  logic [13:0] u,
  input  logic        loop_enable,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  output logic [15:0] phi,
  output logic [23:0] freq
);

  logic signed [13:0] detector;
  logic signed [13:0] detector_used;
  logic signed [13:0] integral_shifted;
  logic signed [21:0] proportional_shifted;
  logic signed [23:0] integral_step;
  logic signed [23:0] proportional_step;
  logic               freq_update;
  logic               phase_update;
  logic signed [24:0] freq_sum;
  logic [23:0]        theta_partial;
  logic [23:0]        theta;

  // detector value of the previous symbol
  // x_q of symbol n-1 lands at the latest in cycle 0 of symbol n, so the update of symbol n never waits for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector <= 14'sd0;
    end else if (u_valid) begin
      detector <= u;
    end
  end

  // loop gains, sampled in cycle 1
  assign detector_used = loop_enable ? detector : 14'sd0;
  assign integral_shifted = detector_used >>> ki;
  assign proportional_shifted = $signed({detector_used, 8'd0}) >>> kp;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      integral_step <= {{10{integral_shifted[13]}}, integral_shifted};
      proportional_step <= {{2{proportional_shifted[21]}}, proportional_shifted};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_update <= 1'b0;
      phase_update <= 1'b0;
    end else begin
      freq_update <= s1_valid;
      phase_update <= freq_update;
    end
  end

  // frequency, cycle 2
  assign freq_sum = {freq[23], freq} + {integral_step[23], integral_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= 24'd0;
    end else if (freq_update) begin
      if (freq_sum[24] != freq_sum[23]) begin
        freq <= freq_sum[24] ? 24'h800000 : 24'h7fffff;
      end else begin
        freq <= freq_sum[23:0];
      end
    end
  end

  // phase, proportional step in cycle 2 and frequency in cycle 3
  always_ff @(posedge clk) begin
    if (freq_update) begin
      theta_partial <= theta + proportional_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= 24'd0;
    end else if (phase_update) begin
      theta <= theta_partial + freq;
    end
  end

  // the derotator's copy of the phase, a cycle behind theta. theta loads at the end of cycle 3 of a symbol
  // and the derotator takes phi in cycle 1 of the next symbol, at least seven cycles on, so the copy gives
  // the same phase; theta's adder and the derotator then need not sit side by side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi <= 16'd0;
    end else begin
      phi <= theta[23:8];
    end
  end

endmodule
