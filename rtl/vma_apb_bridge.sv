module vma_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [13:2] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_rst_n,
  output logic        req,
  input  logic        ack,
  output logic [13:2] held_addr,
  output logic        held_write,
  output logic [3:0]  held_strobe,
  output logic [31:0] held_wdata,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  typedef enum logic [2:0] {
    SETTLE,
    FLUSH,
    IDLE,
    REQUEST,
    RETURN
  } bridge_state;

  bridge_state state;
  logic        ack_sync;
  logic        core_active;
  logic        psel_pin;
  logic        penable_pin;
  logic        pwrite_pin;
  logic [13:2] paddr_pin;
  logic [31:0] pwdata_pin;
  logic [3:0]  pstrb_pin;
  logic        served;
  logic        transfer;

  // pin registers
  // they load every cycle, so the two settling states after a reset flush them before a transfer can start
  always_ff @(posedge pclk) begin
    psel_pin <= psel;
    penable_pin <= penable;
    pwrite_pin <= pwrite;
    paddr_pin <= paddr;
    pwdata_pin <= pwdata;
    pstrb_pin <= pstrb;
  end

  // handshake synchronizers
  vma_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  vma_sync u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (core_rst_n),
    .sync_out (core_active)
  );

  // transfer detection
  // the pins still show the answered access phase for two cycles after pready, and a setup phase can pass while
  // the bridge waits for ack low, so a transfer is any selected cycle except those that follow an answer
  assign transfer = psel_pin && (!penable_pin || !served);

  // held transfer, no reset
  always_ff @(posedge pclk) begin
    if (state == IDLE && transfer) begin
      held_addr <= paddr_pin;
      held_write <= pwrite_pin;
      held_strobe <= pstrb_pin;
      held_wdata <= pwdata_pin;
    end
  end

  // transfer control
  // the synchronizers read 0 for two cycles after a reset, so the bridge trusts ack and the core state only from
  // the third cycle on, and then waits for ack low
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETTLE;
      req <= 1'b0;
      served <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (!psel_pin || !penable_pin) begin
        served <= 1'b0;
      end
      case (state)
        SETTLE: begin
          state <= FLUSH;
        end
        FLUSH: begin
          state <= RETURN;
        end
        IDLE: begin
          if (transfer) begin
            if (core_active) begin
              req <= 1'b1;
              state <= REQUEST;
            end else begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              served <= 1'b1;
              prdata <= '0;
              state <= RETURN;
            end
          end
        end
        REQUEST: begin
          if (!core_active) begin
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            served <= 1'b1;
            prdata <= '0;
            state <= RETURN;
          end else if (ack_sync) begin
            req <= 1'b0;
            pready <= 1'b1;
            served <= 1'b1;
            pslverr <= core_error;
            prdata <= core_rdata;
            state <= RETURN;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
