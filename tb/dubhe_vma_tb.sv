`timescale 1ns/1ps

module dubhe_vma_tb;

  localparam int SYMBOL_LATENCY = 13;
  localparam int FIT_LATENCY = 23;
  localparam int SCRIPT_DEPTH = 16384;
  localparam int SYMBOL_DEPTH = 32768;
  localparam int FIT_DEPTH = 512;
  localparam int TRANSFER_LIMIT = 500;
  localparam real EDGE_MARGIN_NS = 0.3;

  // inputs change 1 ns after the rising edge and outputs are sampled on the falling edge, because Verilator can run a
  // process woken by an edge before the flops that sample on that edge
  localparam real DRIVE_DELAY_NS = 1.0;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_SEND_BACKGROUND = 8'h02;
  localparam logic [7:0] OP_WAIT_SENT = 8'h03;
  localparam logic [7:0] OP_JOIN_SEND = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_PCLK = 8'h06;
  localparam logic [7:0] OP_DELAY = 8'h07;
  localparam logic [7:0] OP_WAIT_CORE_READY = 8'h08;
  localparam logic [7:0] OP_TEST_MODE = 8'h09;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_WRITE_BACKGROUND = 8'h12;
  localparam logic [7:0] OP_READ_BACKGROUND = 8'h13;
  localparam logic [7:0] OP_JOIN_APB = 8'h14;
  localparam logic [7:0] OP_ASSERT_RESET = 8'h20;
  localparam logic [7:0] OP_RELEASE_RESET = 8'h21;
  localparam logic [7:0] OP_WAIT_RESETS = 8'h22;
  localparam logic [7:0] OP_MARK = 8'h30;
  localparam logic [7:0] OP_HEADER = 8'hF0;

  // transfer flags
  localparam int FLAG_ERROR = 0;
  localparam int FLAG_EITHER = 1;
  localparam int FLAG_ALT_WORD = 2;
  localparam int FLAG_ALT_BYTES = 3;
  localparam int FLAG_MAY_ABORT = 4;
  localparam int FLAG_ALT_AFTER_ERROR = 5;
  localparam int FLAG_CHAIN = 6;

  // header flags
  localparam int HEADER_WORKLOAD = 0;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic test_mode;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  logic in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;

  logic sym_valid;
  logic [13:0] sym_soft;
  logic [11:0] sym_quad;
  logic [11:0] sym_error;
  logic [3:0] sym_level;
  logic sym_known;
  logic sym_segment_sync;
  logic sym_field_sync;
  logic sym_locked;

  logic fit_valid;
  logic [15:0] fit_block;
  logic [15:0] fit_gain;
  logic [15:0] fit_compression;
  logic [15:0] fit_phase;
  logic fit_conditioned;
  logic fit_slot;

  logic psel;
  logic penable;
  logic pwrite;
  logic [13:0] paddr;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [2:0] pprot;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  dubhe_vma dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .in_valid         (in_valid),
    .in_i             (in_i),
    .in_q             (in_q),
    .sym_valid        (sym_valid),
    .sym_soft         (sym_soft),
    .sym_quad         (sym_quad),
    .sym_error        (sym_error),
    .sym_level        (sym_level),
    .sym_known        (sym_known),
    .sym_segment_sync (sym_segment_sync),
    .sym_field_sync   (sym_field_sync),
    .sym_locked       (sym_locked),
    .fit_valid        (fit_valid),
    .fit_block        (fit_block),
    .fit_gain         (fit_gain),
    .fit_compression  (fit_compression),
    .fit_phase        (fit_phase),
    .fit_conditioned  (fit_conditioned),
    .fit_slot         (fit_slot),
    .pclk             (pclk),
    .presetn          (presetn),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .pstrb            (pstrb),
    .pprot            (pprot),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr)
  );

  // case files
  logic [127:0] script [0:SCRIPT_DEPTH-1];
  logic [31:0] symbols [0:SYMBOL_DEPTH-1];
  logic [47:0] records [0:SYMBOL_DEPTH-1];
  logic [79:0] fits [0:FIT_DEPTH-1];

  string case_name;
  string folder;
  real clk_period_ns;
  real pclk_period_ns;
  real pclk_phase_ns;
  int fixed_gap;
  int error_limit = 20;
  bit verbose;
  longint watchdog_ns = 0;
  int record_count;
  int fit_count;
  bit workload;

  // clocks
  initial begin
    clk = 1'b0;
    #(clk_period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      #(clk_period_ns / 2.0);
    end
  end

  initial begin
    pclk = 1'b0;
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  end

  realtime last_clk_rise = 0;
  realtime last_pclk_rise = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    cycle++;
  end

  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
  end

  // failures
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("MISMATCH at %.1f ns: %s", $realtime, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d mismatches, stopping", errors);
      $finish;
    end
  endfunction

  initial begin
    wait (watchdog_ns > 0);
    #(watchdog_ns * 1.0);
    $display("BENCH FAIL: watchdog after %0d ns", watchdog_ns);
    $finish;
  end

  // symbol driver
  int sent = 0;
  int sender_busy = 0;
  logic in_expected;

  task automatic send(input int count);
    int gap;
    for (int n = 0; n < count; n++) begin
      logic [31:0] word;
      word = symbols[sent];
      gap = (fixed_gap > 0 && !word[31]) ? fixed_gap : int'(word[30:24]);
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      in_valid = 1'b1;
      in_expected = !word[31];
      in_i = word[23:12];
      in_q = word[11:0];
      sent++;
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      in_valid = 1'b0;
      in_expected = 1'b0;
      in_i = 12'($urandom);
      in_q = 12'($urandom);
      repeat (gap - 2) @(posedge clk);
    end
  endtask

  // record checker
  bit checking = 1'b0;
  int record_pointer = 0;
  int fit_pointer = 0;
  int symbol_number = 0;
  longint symbol_arrivals[$];
  longint fit_arrivals[$];
  logic [47:0] held_record = '0;
  logic [65:0] held_fit = '0;
  longint first_record_cycle = 0;
  longint last_record_cycle = 0;
  int records_seen = 0;
  int fits_seen = 0;
  longint symbol_latency_low = 0;
  longint symbol_latency_high = 0;
  longint fit_latency_low = 0;
  longint fit_latency_high = 0;

  function automatic string symbol_text(logic [47:0] value);
    return $sformatf("soft=%0d quad=%0d error=%0d level=%0d known=%0d segment_sync=%0d field_sync=%0d locked=%0d",
                     $signed(value[45:32]), $signed(value[31:20]), $signed(value[19:8]), $signed(value[7:4]),
                     value[3], value[2], value[1], value[0]);
  endfunction

  function automatic string fit_text(logic [65:0] value);
    return $sformatf("block=%0d gain=%0d compression=%0d phase=%0d conditioned=%0d slot=%0d",
                     value[63:48], $signed(value[47:32]), $signed(value[31:16]), $signed(value[15:0]),
                     value[65], value[64]);
  endfunction

  always @(negedge rst_n) begin
    if (checking) begin
      record_pointer += symbol_arrivals.size();
      fit_pointer += fit_arrivals.size();
    end
    symbol_arrivals.delete();
    fit_arrivals.delete();
    symbol_number = 0;
    held_record = '0;
    held_fit = '0;
    checking = 1'b1;
  end

  always @(negedge clk) begin
    logic [47:0] seen_record;
    logic [65:0] seen_fit;
    seen_record = {2'b0, sym_soft, sym_quad, sym_error, sym_level, sym_known, sym_segment_sync, sym_field_sync, sym_locked};
    seen_fit = {fit_conditioned, fit_slot, fit_block, fit_gain, fit_compression, fit_phase};

    if (checking && in_valid && in_expected) begin
      symbol_arrivals.push_back(cycle);
      if (symbol_number % 256 == 255) begin
        fit_arrivals.push_back(cycle);
      end
      symbol_number++;
    end

    if (checking && sym_valid) begin
      if (symbol_arrivals.size() == 0) begin
        fail($sformatf("symbol record with no symbol in flight: %s", symbol_text(seen_record)));
      end else begin
        longint arrival;
        arrival = symbol_arrivals.pop_front();
        if (records_seen == 0 || cycle - arrival < symbol_latency_low) begin
          symbol_latency_low = cycle - arrival;
        end
        if (records_seen == 0 || cycle - arrival > symbol_latency_high) begin
          symbol_latency_high = cycle - arrival;
        end
        if (cycle - arrival != SYMBOL_LATENCY) begin
          fail($sformatf("record %0d: symbol latency %0d cycles", record_pointer, cycle - arrival));
        end
        if (record_pointer >= record_count) begin
          fail($sformatf("record %0d beyond the %0d expected", record_pointer, record_count));
        end else if (seen_record !== records[record_pointer]) begin
          fail($sformatf("record %0d (symbol %0d since the core reset): got %s, expected %s", record_pointer,
                         symbol_number - symbol_arrivals.size() - 1, symbol_text(seen_record),
                         symbol_text(records[record_pointer])));
        end
        record_pointer++;
        records_seen++;
        if (records_seen == 1) begin
          first_record_cycle = cycle;
        end
        last_record_cycle = cycle;
      end
      held_record = seen_record;
    end else if (checking && seen_record !== held_record) begin
      fail($sformatf("symbol outputs moved without sym_valid: %s, held %s", symbol_text(seen_record), symbol_text(held_record)));
      held_record = seen_record;
    end

    if (checking && fit_valid) begin
      if (fit_arrivals.size() == 0) begin
        fail($sformatf("fit record with no block in flight: %s", fit_text(seen_fit)));
      end else begin
        longint arrival;
        arrival = fit_arrivals.pop_front();
        if (fits_seen == 0 || cycle - arrival < fit_latency_low) begin
          fit_latency_low = cycle - arrival;
        end
        if (fits_seen == 0 || cycle - arrival > fit_latency_high) begin
          fit_latency_high = cycle - arrival;
        end
        if (cycle - arrival != FIT_LATENCY) begin
          fail($sformatf("fit %0d: fit latency %0d cycles", fit_pointer, cycle - arrival));
        end
        if (fit_pointer >= fit_count) begin
          fail($sformatf("fit %0d beyond the %0d expected", fit_pointer, fit_count));
        end else if (seen_fit !== fits[fit_pointer][65:0]) begin
          fail($sformatf("fit %0d: got %s, expected %s", fit_pointer, fit_text(seen_fit), fit_text(fits[fit_pointer][65:0])));
        end
        fit_pointer++;
        fits_seen++;
      end
      held_fit = seen_fit;
    end else if (checking && seen_fit !== held_fit) begin
      fail($sformatf("fit outputs moved without fit_valid: %s, held %s", fit_text(seen_fit), fit_text(held_fit)));
      held_fit = seen_fit;
    end

    if (symbol_arrivals.size() > 0 && cycle - symbol_arrivals[0] > SYMBOL_LATENCY) begin
      fail($sformatf("record %0d missing, %0d cycles after its symbol", record_pointer, cycle - symbol_arrivals[0]));
      void'(symbol_arrivals.pop_front());
      record_pointer++;
    end
    if (fit_arrivals.size() > 0 && cycle - fit_arrivals[0] > FIT_LATENCY) begin
      fail($sformatf("fit %0d missing, %0d cycles after the block's last symbol", fit_pointer, cycle - fit_arrivals[0]));
      void'(fit_arrivals.pop_front());
      fit_pointer++;
    end
  end

  // apb master
  int apb_resets = 0;
  int apb_busy = 0;
  bit chain_open = 1'b0;
  logic last_background_error = 1'b0;
  int old_words = 0;
  int new_words = 0;

  // a master in reset leaves its other bus signals free, so they change at once; a write that the core has already
  // synchronized must still take the held transfer and not the pins
  always @(negedge presetn) begin
    apb_resets++;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'($urandom);
    paddr = 14'($urandom);
    pwdata = ~pwdata;
    pstrb = 4'($urandom);
  end

  // a chained transfer keeps psel high and starts the next setup phase in the cycle after pready
  task automatic apb_transfer(input logic write, input logic [13:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit chain, output logic [31:0] read_data,
                              output logic error, output bit aborted);
    int resets_before;
    int waited;
    resets_before = apb_resets;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;

    if (!chain_open) begin
      @(posedge pclk);
      #(DRIVE_DELAY_NS);
    end
    chain_open = 1'b0;
    if (apb_resets != resets_before || !presetn) begin
      psel = 1'b0;
      penable = 1'b0;
      aborted = 1'b1;
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'($urandom);
    pstrb = write ? strobe : 4'b0000;
    pprot = 3'($urandom);

    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    if (apb_resets != resets_before) begin
      aborted = 1'b1;
      return;
    end
    penable = 1'b1;

    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_resets != resets_before) begin
        aborted = 1'b1;
        return;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > TRANSFER_LIMIT) begin
        fail($sformatf("transfer to 0x%04h has no pready after %0d pclk cycles", address, waited));
        $display("BENCH FAIL: APB transfer hung");
        $finish;
      end
    end

    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    if (apb_resets == resets_before && chain) begin
      chain_open = 1'b1;
    end else if (apb_resets == resets_before) begin
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = 14'($urandom);
      pwdata = 32'($urandom);
    end
  endtask

  function automatic bit word_matches(logic [31:0] value, logic [31:0] expected, logic [31:0] alternative,
                                      logic [7:0] flags, logic [31:0] mask);
    if (((value ^ expected) & mask) == 0) begin
      return 1'b1;
    end
    if (flags[FLAG_ALT_WORD] || (flags[FLAG_ALT_AFTER_ERROR] && last_background_error)) begin
      return ((value ^ alternative) & mask) == 0;
    end
    if (flags[FLAG_ALT_BYTES]) begin
      for (int b = 0; b < 4; b++) begin
        logic [7:0] byte_mask;
        byte_mask = mask[8*b +: 8];
        if (((value[8*b +: 8] ^ expected[8*b +: 8]) & byte_mask) != 0 &&
            ((value[8*b +: 8] ^ alternative[8*b +: 8]) & byte_mask) != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic apb_checked(input logic [127:0] entry, input bit background);
    logic [7:0] op;
    logic [7:0] flags;
    logic [13:0] address;
    logic [31:0] expected;
    logic [31:0] alternative;
    logic [31:0] mask;
    logic write;
    logic [31:0] read_data;
    logic error;
    bit aborted;
    string what;
    op = entry[127:120];
    flags = entry[119:112];
    address = entry[109:96];
    expected = entry[95:64];
    alternative = entry[63:32];
    mask = entry[31:0];
    write = (op == OP_WRITE || op == OP_WRITE_BACKGROUND);
    if (write) begin
      what = $sformatf("write 0x%04h", address);
    end else begin
      what = $sformatf("read 0x%04h", address);
    end

    apb_transfer(write, address, expected, alternative[3:0], flags[FLAG_CHAIN] && !background, read_data, error,
                 aborted);
    if (verbose) begin
      string outcome;
      outcome = "OKAY";
      if (aborted) begin
        outcome = "aborted";
      end else if (error) begin
        outcome = "PSLVERR";
      end
      $display("%.1f ns: %s: 0x%08h %s%s", $realtime, what, write ? expected : read_data, outcome,
               background ? " in the background" : "");
    end

    if (background) begin
      last_background_error = error;
    end
    if (aborted) begin
      if (!flags[FLAG_MAY_ABORT]) begin
        fail($sformatf("%s was cut by the APB reset", what));
      end
      return;
    end
    if (error) begin
      if (!(flags[FLAG_ERROR] || flags[FLAG_EITHER])) begin
        fail($sformatf("%s: PSLVERR, expected OKAY", what));
      end else if (read_data != 0) begin
        fail($sformatf("%s: PSLVERR with prdata 0x%08h, expected 0", what, read_data));
      end
      return;
    end
    if (flags[FLAG_ERROR]) begin
      fail($sformatf("%s: OKAY, expected PSLVERR", what));
      return;
    end
    if (write) begin
      if (read_data != 0) begin
        fail($sformatf("%s: prdata 0x%08h on a write, expected 0", what, read_data));
      end
      return;
    end
    if (!word_matches(read_data, expected, alternative, flags, mask)) begin
      if (flags[FLAG_ALT_WORD] || flags[FLAG_ALT_BYTES] || flags[FLAG_ALT_AFTER_ERROR]) begin
        fail($sformatf("%s: got 0x%08h, expected 0x%08h or 0x%08h (mask 0x%08h)", what, read_data, expected, alternative, mask));
      end else begin
        fail($sformatf("%s: got 0x%08h, expected 0x%08h (mask 0x%08h)", what, read_data, expected, mask));
      end
    end else if (((expected ^ alternative) & mask) != 0 && (flags[FLAG_ALT_WORD] || flags[FLAG_ALT_BYTES])) begin
      if (((read_data ^ expected) & mask) == 0) begin
        old_words++;
      end else begin
        new_words++;
      end
    end
  endtask

  // apb outputs
  // pready and pslverr pulse only in an access phase, and prdata holds from one completion to the next; nothing is
  // judged before the first presetn, since the bridge starts in an unknown state
  logic [31:0] held_prdata = '0;
  int completions = 0;

  always @(negedge pclk) begin
    if (apb_resets == 0) begin
    end else if (!presetn) begin
      if (pready || pslverr || prdata != 0) begin
        fail($sformatf("apb outputs during presetn: pready=%b pslverr=%b prdata=0x%08h", pready, pslverr, prdata));
      end
      held_prdata = '0;
    end else begin
      if (pready && !(psel && penable)) begin
        fail($sformatf("pready outside an access phase (psel=%b penable=%b)", psel, penable));
      end
      if (pslverr && !pready) begin
        fail("pslverr without pready");
      end
      if (pready) begin
        completions++;
        held_prdata = prdata;
      end else if (prdata != held_prdata) begin
        fail($sformatf("prdata moved to 0x%08h without pready, held 0x%08h", prdata, held_prdata));
        held_prdata = prdata;
      end
    end
  end

  // resets
  // the bench samples on falling edges, so a reset edge keeps clear of both edges of both clocks
  function automatic bit near_edge();
    real clk_phase;
    real pclk_phase;
    clk_phase = $realtime - last_clk_rise;
    pclk_phase = $realtime - last_pclk_rise;
    for (int k = 0; k <= 2; k++) begin
      if (clk_phase - k * clk_period_ns / 2.0 < EDGE_MARGIN_NS && clk_phase - k * clk_period_ns / 2.0 > -EDGE_MARGIN_NS) begin
        return 1'b1;
      end
      if (pclk_phase - k * pclk_period_ns / 2.0 < EDGE_MARGIN_NS && pclk_phase - k * pclk_period_ns / 2.0 > -EDGE_MARGIN_NS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic clear_of_edges();
    while (near_edge()) begin
      #(2.0 * EDGE_MARGIN_NS);
    end
  endtask

  int resets_pending = 0;

  task automatic release_resets(input logic [1:0] which);
    clear_of_edges();
    if (which[0]) begin
      rst_n = 1'b1;
    end
    if (which[1]) begin
      presetn = 1'b1;
    end
    if (verbose) begin
      $display("%.1f ns: reset released (%b)", $realtime, which);
    end
  endtask

  // script
  task automatic run_script();
    int pc;
    logic [127:0] entry;
    logic [7:0] op;
    logic [7:0] flags;
    logic [31:0] argument;
    pc = 0;
    forever begin
      entry = script[pc];
      op = entry[127:120];
      flags = entry[119:112];
      argument = entry[95:64];
      pc++;
      case (op)
        OP_END: begin
          return;
        end
        OP_HEADER: begin
        end
        OP_SEND: begin
          wait (sender_busy == 0);
          send(int'(argument));
        end
        OP_SEND_BACKGROUND: begin
          wait (sender_busy == 0);
          sender_busy = 1;
          fork
            begin
              automatic int count = int'(argument);
              send(count);
              sender_busy = 0;
            end
          join_none
        end
        OP_WAIT_SENT: begin
          wait (sent >= int'(argument));
        end
        OP_JOIN_SEND: begin
          wait (sender_busy == 0);
        end
        OP_IDLE: begin
          repeat (int'(argument)) @(posedge clk);
        end
        OP_PCLK: begin
          repeat (int'(argument)) @(posedge pclk);
        end
        OP_DELAY: begin
          #(argument / 1000.0);
        end
        OP_WAIT_CORE_READY: begin
          wait (rst_n);
          @(posedge clk);
        end
        OP_TEST_MODE: begin
          test_mode = argument[0];
        end
        OP_WRITE, OP_READ: begin
          wait (apb_busy == 0);
          apb_checked(entry, 1'b0);
        end
        OP_WRITE_BACKGROUND, OP_READ_BACKGROUND: begin
          wait (apb_busy == 0);
          apb_busy = 1;
          fork
            begin
              automatic logic [127:0] transfer = entry;
              apb_checked(transfer, 1'b1);
              apb_busy = 0;
            end
          join_none
        end
        OP_JOIN_APB: begin
          wait (apb_busy == 0);
        end
        OP_ASSERT_RESET: begin
          clear_of_edges();
          if (flags[0]) begin
            rst_n = 1'b0;
          end
          if (flags[1]) begin
            presetn = 1'b0;
          end
          if (verbose) begin
            $display("%.1f ns: reset asserted (%b)", $realtime, flags[1:0]);
          end
          if (argument != 0) begin
            resets_pending++;
            fork
              begin
                automatic real length_ns = argument / 1000.0;
                automatic logic [1:0] which = flags[1:0];
                #(length_ns);
                release_resets(which);
                resets_pending--;
              end
            join_none
          end
        end
        OP_RELEASE_RESET: begin
          release_resets(flags[1:0]);
        end
        OP_WAIT_RESETS: begin
          wait (resets_pending == 0);
        end
        OP_MARK: begin
          if (argument == 0) begin
            $display("FIGURE traffic_start_ns %0d", longint'($realtime));
          end else begin
            $display("FIGURE traffic_end_ns %0d", longint'($realtime));
          end
        end
        default: begin
          fail($sformatf("script entry %0d has the unknown operation 0x%02h", pc - 1, op));
          return;
        end
      endcase
    end
  endtask

  initial begin
    logic [127:0] header;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 12.5;
    end
    if (!$value$plusargs("pclk_ns=%f", pclk_period_ns)) begin
      pclk_period_ns = 20.0;
    end
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) begin
      pclk_phase_ns = 3.3;
    end
    if (!$value$plusargs("gap=%d", fixed_gap)) begin
      fixed_gap = 0;
    end
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));

    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_expected = 1'b0;
    in_i = '0;
    in_q = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;

    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "symbols.hex"}, symbols);
    $readmemh({folder, "records.hex"}, records);
    $readmemh({folder, "fits.hex"}, fits);

    header = script[0];
    if (header[127:120] != OP_HEADER) begin
      $display("BENCH FAIL: %sscript.hex does not start with a header", folder);
      $finish;
    end
    record_count = int'(header[63:32]);
    fit_count = int'(header[31:0]);
    workload = header[112 + HEADER_WORKLOAD];
    watchdog_ns = longint'(header[95:64]) * 1000;
    $display("case %s: %0d symbol records, %0d fit records, clk %.3f ns, pclk %.3f ns%s", case_name, record_count,
             fit_count, clk_period_ns, pclk_period_ns, fixed_gap > 0 ? $sformatf(", every gap %0d", fixed_gap) : "");

    run_script();

    wait (sender_busy == 0 && apb_busy == 0);
    repeat (2 * FIT_LATENCY) @(posedge clk);

    if (checking && record_pointer != record_count) begin
      fail($sformatf("%0d symbol records checked, %0d expected", record_pointer, record_count));
    end
    if (checking && fit_pointer != fit_count) begin
      fail($sformatf("%0d fit records checked, %0d expected", fit_pointer, fit_count));
    end
    if (old_words + new_words > 0) begin
      $display("reads that met a write: %0d returned the old word, %0d the new", old_words, new_words);
    end
    $display("%0d symbol records and %0d fit records compared, %0d apb transfers completed", records_seen, fits_seen,
             completions);

    if (workload && records_seen > 1) begin
      $display("FIGURE cycles_per_symbol %.3f", real'(last_record_cycle - first_record_cycle) / real'(records_seen - 1));
    end
    // a latency that varies is reported at its worst
    if (records_seen > 0) begin
      $display("FIGURE symbol_latency_cycles %0d", symbol_latency_high);
    end
    if (records_seen > 0 && symbol_latency_low != symbol_latency_high) begin
      fail($sformatf("symbol latency varies from %0d to %0d cycles", symbol_latency_low, symbol_latency_high));
    end
    if (fits_seen > 0) begin
      $display("FIGURE fit_latency_cycles %0d", fit_latency_high);
    end
    if (fits_seen > 0 && fit_latency_low != fit_latency_high) begin
      fail($sformatf("fit latency varies from %0d to %0d cycles", fit_latency_low, fit_latency_high));
    end

    if (errors > 0) begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
