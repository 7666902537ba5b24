module vma_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic [13:0] soft_symbol,
  input  logic        dec_last,
  input  logic        res_valid,
  input  logic [15:0] res_block,
  input  logic [7:0]  res_index,
  input  logic [7:0]  res_value,
  input  logic        snap_start,
  input  logic        snap_we,
  input  logic [7:0]  snap_index,
  input  logic [31:0] snap_wdata,
  input  logic        snap_busy,
  input  logic        snap_hold,
  input  logic        capture_start,
  input  logic        mem_req,
  input  logic [13:2] mem_addr,
  output logic        mem_ack,
  output logic [31:0] mem_rdata,
  output logic        fit_slot,
  output logic        capture_busy,
  output logic        capture_done,
  output logic [1:0]  snap_complete,
  output logic        snap_held_slot,
  output logic        snap_last_slot,
  output logic [15:0] capture_block,
  output logic [15:0] snap_block0,
  output logic [15:0] snap_block1
);

  logic [15:0] block;
  logic        block_start;

  logic        pending;
  logic        soft_active;
  logic        residual_active;
  logic        window_start;
  logic        window_symbol;

  logic [9:0]  soft_clipped;
  logic [29:0] soft_word;
  logic [1:0]  soft_phase;
  logic [9:0]  soft_address;
  logic [1:0]  soft_write;

  logic [15:0] residual_block;
  logic        residual_accept;
  logic [1:0]  residual_bank;
  logic [9:0]  residual_address;
  logic [7:0]  residual_data;
  logic [2:0]  residual_write;
  logic        residual_final;

  logic        snap_slot;
  logic        next_slot;
  logic        snap_busy_seen;
  logic        drain_end;

  logic [1:0]  soft_read;
  logic        residual_read;
  logic        snap_read;
  logic [9:0]  read_address;
  logic [31:0] soft0_data;
  logic [31:0] soft1_data;
  logic [7:0]  residual0_data;
  logic [7:0]  residual1_data;
  logic [7:0]  residual2_data;
  logic [31:0] snap_data;
  logic        soft0_valid;
  logic        soft1_valid;
  logic        residual0_valid;
  logic        snap_valid;

  // block numbering of decided symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
      block_start <= 1'b1;
    end else if (dec_valid) begin
      block_start <= dec_last;
      if (dec_last) begin
        block <= block + 16'd1;
      end
    end
  end

  // window control
  // a symbol decided in the arming cycle counts as decided before the arm, so k0 is the block of the next symbol,
  // rounded up to a block start
  assign capture_busy = pending || soft_active || residual_active;
  assign window_start = pending && dec_valid && block_start;
  assign window_symbol = dec_valid && (soft_active || window_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      capture_done <= 1'b0;
      capture_block <= '0;
    end else if (capture_start && !capture_busy) begin
      pending <= 1'b1;
      capture_done <= 1'b0;
      capture_block <= block + 16'(dec_valid || !block_start);
    end else begin
      if (window_start) begin
        pending <= 1'b0;
      end
      if (residual_final) begin
        capture_done <= 1'b1;
      end
    end
  end

  // soft symbols, three to a word
  assign soft_clipped = soft_symbol[13] == soft_symbol[12] ? soft_symbol[12:3] : {soft_symbol[13], {9{soft_symbol[12]}}};

  always_ff @(posedge clk) begin
    if (window_symbol) begin
      soft_word <= {soft_clipped, soft_word[29:10]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_active <= 1'b0;
      soft_phase <= '0;
      soft_address <= '0;
      soft_write <= '0;
    end else begin
      soft_write <= '0;
      if (window_start) begin
        soft_active <= 1'b1;
      end
      if (window_symbol) begin
        if (soft_phase == 2'd2) begin
          soft_phase <= '0;
          soft_write[soft_address[9]] <= 1'b1;
          if (soft_address == 10'd1023) begin
            soft_active <= 1'b0;
          end
        end else begin
          soft_phase <= soft_phase + 2'd1;
        end
      end
      if (soft_write != 2'b00) begin
        soft_address <= soft_address + 10'd1;
      end
    end
  end

  // residuals, window symbol r to bank r mod 3 at r div 3
  assign residual_accept = residual_active && res_valid && res_block == residual_block;
  assign residual_final = residual_write[2] && residual_address == 10'd1023;

  always_ff @(posedge clk) begin
    if (residual_accept) begin
      residual_data <= res_value;
    end
  end

  // the bank and address advance with the write, so residuals must be at least two cycles apart
  assert property (@(posedge clk) disable iff (!rst_n) !(residual_accept && residual_write != 3'b000));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_active <= 1'b0;
      residual_block <= '0;
      residual_bank <= '0;
      residual_address <= '0;
      residual_write <= '0;
    end else begin
      residual_write <= '0;
      if (window_start) begin
        residual_active <= 1'b1;
        residual_block <= capture_block;
      end
      if (residual_accept) begin
        residual_write[residual_bank] <= 1'b1;
        if (res_index == 8'd255) begin
          residual_block <= residual_block + 16'd1;
        end
      end
      if (residual_write != 3'b000) begin
        residual_bank <= residual_bank == 2'd2 ? 2'd0 : residual_bank + 2'd1;
        if (residual_write[2]) begin
          residual_address <= residual_address + 10'd1;
        end
      end
      if (residual_final) begin
        residual_active <= 1'b0;
      end
    end
  end

  // snapshot slots
  // the drain starts in cycle 14 after the arrival of the block's last symbol, so the slot is known before the
  // block's fit record leaves and fit_slot comes straight from it
  assign next_slot = snap_hold ? !snap_held_slot : !snap_slot;
  assign drain_end = snap_busy_seen && !snap_busy;
  assign fit_slot = snap_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_slot <= 1'b1;
      snap_busy_seen <= 1'b0;
      snap_complete <= '0;
      snap_last_slot <= 1'b0;
      snap_held_slot <= 1'b0;
      snap_block0 <= '0;
      snap_block1 <= '0;
    end else begin
      snap_busy_seen <= snap_busy;
      if (!snap_hold) begin
        snap_held_slot <= snap_last_slot;
      end
      if (snap_start) begin
        snap_slot <= next_slot;
        snap_complete[next_slot] <= 1'b0;
        if (next_slot) begin
          snap_block1 <= block - 16'd1;
        end else begin
          snap_block0 <= block - 16'd1;
        end
      end
      if (drain_end) begin
        snap_complete[snap_slot] <= 1'b1;
        snap_last_slot <= snap_slot;
      end
    end
  end

  // memory reads for the bus
  always_ff @(posedge clk) begin
    if (mem_req) begin
      read_address <= mem_addr[11:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_read <= '0;
      residual_read <= 1'b0;
      snap_read <= 1'b0;
      mem_ack <= 1'b0;
    end else begin
      soft_read[0] <= mem_req && mem_addr[13:11] == 3'b010;
      soft_read[1] <= mem_req && mem_addr[13:11] == 3'b011;
      residual_read <= mem_req && mem_addr[13:12] == 2'b10;
      snap_read <= mem_req && mem_addr[13:12] == 2'b11;
      mem_ack <= soft0_valid || soft1_valid || residual0_valid || snap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (soft0_valid) begin
      mem_rdata <= soft0_data;
    end else if (soft1_valid) begin
      mem_rdata <= soft1_data;
    end else if (residual0_valid) begin
      mem_rdata <= {8'd0, residual2_data, residual1_data, residual0_data};
    end else if (snap_valid) begin
      mem_rdata <= snap_data;
    end
  end

  // memories
  vma_sram_32x512 u_soft0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (soft_write[0]),
    .wr_addr  (soft_address[8:0]),
    .wr_data  ({2'b00, soft_word}),
    .wr_mask  (4'hF),
    .rd_en    (soft_read[0]),
    .rd_addr  (read_address[8:0]),
    .rd_data  (soft0_data),
    .rd_valid (soft0_valid)
  );

  vma_sram_32x512 u_soft1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (soft_write[1]),
    .wr_addr  (soft_address[8:0]),
    .wr_data  ({2'b00, soft_word}),
    .wr_mask  (4'hF),
    .rd_en    (soft_read[1]),
    .rd_addr  (read_address[8:0]),
    .rd_data  (soft1_data),
    .rd_valid (soft1_valid)
  );

  vma_sram_8x1024 u_res0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (residual_write[0]),
    .wr_addr  (residual_address),
    .wr_data  (residual_data),
    .wr_mask  (1'b1),
    .rd_en    (residual_read),
    .rd_addr  (read_address),
    .rd_data  (residual0_data),
    .rd_valid (residual0_valid)
  );

  vma_sram_8x1024 u_res1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (residual_write[1]),
    .wr_addr  (residual_address),
    .wr_data  (residual_data),
    .wr_mask  (1'b1),
    .rd_en    (residual_read),
    .rd_addr  (read_address),
    .rd_data  (residual1_data),
    .rd_valid ()
  );

  vma_sram_8x1024 u_res2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (residual_write[2]),
    .wr_addr  (residual_address),
    .wr_data  (residual_data),
    .wr_mask  (1'b1),
    .rd_en    (residual_read),
    .rd_addr  (read_address),
    .rd_data  (residual2_data),
    .rd_valid ()
  );

  vma_sram_32x512 u_snap (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (snap_we),
    .wr_addr  ({snap_slot, snap_index}),
    .wr_data  (snap_wdata),
    .wr_mask  (4'hF),
    .rd_en    (snap_read),
    .rd_addr  (read_address[8:0]),
    .rd_data  (snap_data),
    .rd_valid (snap_valid)
  );

endmodule
