module vma_regfile #(
  parameter int DFE_TAPS = 126
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  output logic        ack,
  input  logic [13:2] held_addr,
  input  logic        held_write,
  input  logic [3:0]  held_strobe,
  input  logic [31:0] held_wdata,
  output logic [31:0] core_rdata,
  output logic        core_error,
  output logic        adapt,
  output logic        nco_loop,
  output logic        snap_hold,
  output logic [3:0]  mu_ffe,
  output logic [3:0]  mu_dfe,
  output logic [3:0]  nco_kp,
  output logic [3:0]  nco_ki,
  output logic        capture_start,
  input  logic        seg_lock,
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic [1:0]  snap_complete,
  input  logic        snap_held_slot,
  input  logic        snap_last_slot,
  input  logic [15:0] capture_block,
  input  logic [15:0] snap_block0,
  input  logic [15:0] snap_block1,
  input  logic [23:0] nco_freq,
  input  logic [19:0] pilot,
  input  logic [31:0] symbol_count,
  input  logic [15:0] fit_count,
  output logic        mem_req,
  output logic [13:2] mem_addr,
  input  logic        mem_ack,
  input  logic [31:0] mem_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h564D4101;
  localparam logic [3:0] MU_FFE_RESET = 4'd6;
  localparam logic [3:0] MU_DFE_RESET = 4'd14;
  localparam logic [3:0] NCO_KP_RESET = 4'd2;
  localparam logic [3:0] NCO_KI_RESET = 4'd3;

  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] CONTROL = 4'h1;
  localparam logic [3:0] MU = 4'h2;
  localparam logic [3:0] NCO_GAIN = 4'h3;
  localparam logic [3:0] CAPTURE = 4'h4;
  localparam logic [3:0] STATUS = 4'h5;
  localparam logic [3:0] CAPTURE_BLOCK = 4'h6;
  localparam logic [3:0] SNAP_BLOCK0 = 4'h7;
  localparam logic [3:0] SNAP_BLOCK1 = 4'h8;
  localparam logic [3:0] NCO_FREQ = 4'h9;
  localparam logic [3:0] PILOT = 4'hA;
  localparam logic [3:0] SYMBOL_COUNT = 4'hB;
  localparam logic [3:0] TAP_COUNT = 4'hC;
  localparam logic [3:0] FIT_COUNT = 4'hD;

  typedef enum logic [2:0] {
    SETTLE,
    FLUSH,
    RELEASE,
    IDLE,
    ACCESS,
    MEMORY,
    ANSWER
  } core_state;

  core_state   state;
  logic        req_sync;
  logic [13:2] request_addr;
  logic        request_write;
  logic [3:0]  request_strobe;
  logic [31:0] request_wdata;
  logic [3:0]  index;
  logic        register_space;
  logic        memory_space;
  logic [31:0] register_value;
  logic        write_low;
  logic        write_high;

  vma_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  // request, taken over from the bridge once req is seen
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      request_addr <= held_addr;
      request_write <= held_write;
      request_strobe <= held_strobe;
      request_wdata <= held_wdata;
    end
  end

  // address decode
  assign index = request_addr[5:2];
  assign register_space = request_addr[13:6] == 8'd0 && index <= FIT_COUNT;
  assign memory_space = request_addr[13:12] == 2'b01 || request_addr[13:12] == 2'b10 || request_addr[13:11] == 3'b110;
  assign mem_addr = request_addr;

  // register read
  always_comb begin
    case (index)
      ID: register_value = BLOCK_ID;
      CONTROL: register_value = {29'd0, snap_hold, nco_loop, adapt};
      MU: register_value = {20'd0, mu_dfe, 4'd0, mu_ffe};
      NCO_GAIN: register_value = {20'd0, nco_ki, 4'd0, nco_kp};
      STATUS: register_value = {24'd0, snap_last_slot, snap_held_slot, snap_complete, 1'b0, capture_done,
                                capture_busy, seg_lock};
      CAPTURE_BLOCK: register_value = {16'd0, capture_block};
      SNAP_BLOCK0: register_value = {16'd0, snap_block0};
      SNAP_BLOCK1: register_value = {16'd0, snap_block1};
      NCO_FREQ: register_value = {{8{nco_freq[23]}}, nco_freq};
      PILOT: register_value = {{12{pilot[19]}}, pilot};
      SYMBOL_COUNT: register_value = symbol_count;
      TAP_COUNT: register_value = 32'(DFE_TAPS);
      FIT_COUNT: register_value = {16'd0, fit_count};
      default: register_value = 32'd0;
    endcase
  end

  // register write
  assign write_low = state == ACCESS && register_space && request_write && request_strobe[0];
  assign write_high = state == ACCESS && register_space && request_write && request_strobe[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt <= 1'b1;
      nco_loop <= 1'b1;
      snap_hold <= 1'b0;
      mu_ffe <= MU_FFE_RESET;
      mu_dfe <= MU_DFE_RESET;
      nco_kp <= NCO_KP_RESET;
      nco_ki <= NCO_KI_RESET;
      capture_start <= 1'b0;
    end else begin
      capture_start <= write_low && index == CAPTURE && request_wdata[0];
      if (write_low && index == CONTROL) begin
        adapt <= request_wdata[0];
        nco_loop <= request_wdata[1];
        snap_hold <= request_wdata[2];
      end
      if (write_low && index == MU) begin
        mu_ffe <= request_wdata[3:0];
      end
      if (write_high && index == MU) begin
        mu_dfe <= request_wdata[11:8];
      end
      if (write_low && index == NCO_GAIN) begin
        nco_kp <= request_wdata[3:0];
      end
      if (write_high && index == NCO_GAIN) begin
        nco_ki <= request_wdata[11:8];
      end
    end
  end

  // answer, held for the bridge without reset
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      core_rdata <= register_space && !request_write ? register_value : 32'd0;
      core_error <= !register_space;
    end else if (state == MEMORY && mem_ack) begin
      core_rdata <= mem_rdata;
      core_error <= 1'b0;
    end
  end

  // handshake
  // the request synchronizer reads 0 for two cycles after a core reset, so a request is taken only after req has
  // been seen low from the third cycle on; the bridge answers a request that rose before the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETTLE;
      ack <= 1'b0;
      mem_req <= 1'b0;
    end else begin
      mem_req <= 1'b0;
      case (state)
        SETTLE: begin
          state <= FLUSH;
        end
        FLUSH: begin
          state <= RELEASE;
        end
        RELEASE: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (memory_space && !request_write) begin
            mem_req <= 1'b1;
            state <= MEMORY;
          end else begin
            ack <= 1'b1;
            state <= ANSWER;
          end
        end
        MEMORY: begin
          if (mem_ack) begin
            ack <= 1'b1;
            state <= ANSWER;
          end
        end
        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
