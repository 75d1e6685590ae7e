// Top-level testbench of rsd
`timescale 1ns/1ps

module rsd_tb;

  localparam int INPUT_WORDS = 1280;
  localparam int OUTPUT_WORDS = 888;
  localparam int SLOT_SDS = 24;
  localparam int SLOTS = 4;
  localparam int REREAD_ENTRIES = 4;
  localparam int STRETCH_CYCLES = 16;
  localparam int APB_STRETCH_CYCLES = 8;
  localparam int LATENCY_LIMIT = 2000;
  localparam int LIFETIME_LIMIT = 3 * INPUT_WORDS + 7;
  localparam int IDLE_CYCLES = 3200;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int HELD_WORD_LIMIT = 200;
  localparam int HELD_WORD_RELEASE = 24;
  localparam int REQUEST_DELAY = 16;
  localparam int RUN_CYCLE_LIMIT = 100000;
  localparam int APB_TIMEOUT = 100;
  localparam int ERROR_LIMIT = 5;
  localparam real PCLK_PERIOD_NS = 20.0;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h008;
  localparam logic [11:0] ADDRESS_LAST_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_SDS_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_FRAMING_ERRORS = 12'h02C;
  localparam logic [11:0] ADDRESS_MIXED_LIMIT_COUNT = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5253_4401;

  // Counters in register order from SDS_COUNT
  localparam int COUNTERS = 8;
  localparam int COUNT_SDS = 0;
  localparam int COUNT_FAILED_SDS = 1;
  localparam int COUNT_CORRECTED_ROWS = 2;
  localparam int COUNT_FAILED_ROWS = 3;
  localparam int COUNT_CORRECTED_COLUMNS = 4;
  localparam int COUNT_FAILED_COLUMNS = 5;
  localparam int COUNT_REREADS = 6;
  localparam int COUNT_FRAMING = 7;

  // Output pacing
  localparam int OUT_HIGH = 0;
  localparam int OUT_LOW = 1;
  localparam int OUT_RANDOM = 2;

  // APB outcome
  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [7:0]  in_sds = '0;
  logic        in_ready;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic        out_ready = 1'b1;
  logic [7:0]  sts_sds;
  logic        sts_fail;
  logic        sts_erasure_mode;
  logic [5:0]  sts_failed_rows;
  logic [7:0]  sts_failed_columns;
  logic [5:0]  sts_corrected_rows;
  logic [7:0]  sts_corrected_columns;
  logic        rr_req;
  logic [7:0]  rr_sds;
  logic        rr_ack = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  rsd dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .in_data               (in_data),
    .in_valid              (in_valid),
    .in_first              (in_first),
    .in_sds                (in_sds),
    .in_ready              (in_ready),
    .out_data              (out_data),
    .out_valid             (out_valid),
    .out_first             (out_first),
    .out_last              (out_last),
    .out_ready             (out_ready),
    .sts_sds               (sts_sds),
    .sts_fail              (sts_fail),
    .sts_erasure_mode      (sts_erasure_mode),
    .sts_failed_rows       (sts_failed_rows),
    .sts_failed_columns    (sts_failed_columns),
    .sts_corrected_rows    (sts_corrected_rows),
    .sts_corrected_columns (sts_corrected_columns),
    .rr_req                (rr_req),
    .rr_sds                (rr_sds),
    .rr_ack                (rr_ack),
    .pclk                  (pclk),
    .presetn               (presetn),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // Run state
  string test_name = "";
  real clk_period_ns = 13.333;
  real pclk_phase_ns = 3.7;
  real clk_edge_time = 0.0;
  int cycle = 0;
  int run_start_cycle = 0;
  int last_progress_cycle = 0;
  int error_count = 0;
  bit stopped = 1'b0;

  // Print nothing after the verdict, because $finish lets the current time step run on
  function automatic void stop_failed();
    if (!stopped)
      $display("BENCH FAIL");
    stopped = 1'b1;
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (!stopped)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= ERROR_LIMIT)
      stop_failed();
  endfunction

  function automatic void figure(input string name, input string value);
    if (!stopped)
      $display("FIGURE %s %s", name, value);
  endfunction

  function automatic void note(input string message);
    if (!stopped)
      $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // Case data, one slot of SLOT_SDS SDSs per loaded case
  logic [31:0] input_words [SLOTS * SLOT_SDS * INPUT_WORDS];
  logic [31:0] expect_words [SLOTS * SLOT_SDS * OUTPUT_WORDS];
  logic [63:0] status_words [SLOTS * SLOT_SDS];
  logic [7:0]  sds_numbers [SLOTS * SLOT_SDS];
  logic [31:0] info_words [1];
  int case_sds [SLOTS] = '{default: 0};

  // Load every file twice over two fill values, so that a missing or short file cannot pass
  task automatic load_case(input int slot, input string name);
    string directory;
    int base;
    int count;
    int last;
    logic [31:0] word_first;
    logic [63:0] status_first;
    logic [7:0] sds_first;

    directory = {"tests/cases/", name, "/"};
    base = slot * SLOT_SDS;

    // Read the SDS count
    info_words[0] = '0;
    $readmemh({directory, "info.hex"}, info_words);
    count = int'(info_words[0]);
    if (count < 1 || count > SLOT_SDS) begin
      fail($sformatf("case %s: info.hex missing or SDS count %0d out of range", name, count));
      stop_failed();
    end
    case_sds[slot] = count;

    // Read the SDS numbers
    last = base + count - 1;
    sds_numbers[last] = 8'h00;
    $readmemh({directory, "sds.hex"}, sds_numbers, base, last);
    sds_first = sds_numbers[last];
    sds_numbers[last] = 8'hff;
    $readmemh({directory, "sds.hex"}, sds_numbers, base, last);
    if (sds_numbers[last] !== sds_first)
      fail($sformatf("case %s: sds.hex missing or short", name));

    // Read the status words
    status_words[last] = '0;
    $readmemh({directory, "status.hex"}, status_words, base, last);
    status_first = status_words[last];
    status_words[last] = '1;
    $readmemh({directory, "status.hex"}, status_words, base, last);
    if (status_words[last] !== status_first)
      fail($sformatf("case %s: status.hex missing or short", name));

    // Read the input words
    last = (base + count) * INPUT_WORDS - 1;
    input_words[last] = '0;
    $readmemh({directory, "input.hex"}, input_words, base * INPUT_WORDS, last);
    word_first = input_words[last];
    input_words[last] = '1;
    $readmemh({directory, "input.hex"}, input_words, base * INPUT_WORDS, last);
    if (input_words[last] !== word_first)
      fail($sformatf("case %s: input.hex missing or short", name));

    // Read the expected output words
    last = (base + count) * OUTPUT_WORDS - 1;
    expect_words[last] = '0;
    $readmemh({directory, "expect.hex"}, expect_words, base * OUTPUT_WORDS, last);
    word_first = expect_words[last];
    expect_words[last] = '1;
    $readmemh({directory, "expect.hex"}, expect_words, base * OUTPUT_WORDS, last);
    if (expect_words[last] !== word_first)
      fail($sformatf("case %s: expect.hex missing or short", name));

    // Check each status word against the outcome rules
    for (int i = base; i < base + count; i++) begin
      logic [63:0] status;
      int failed_rows;
      status = status_words[i];
      failed_rows = int'(status[23:16]);
      if (status[7:0] != sds_numbers[i] || status[63:56] != 0 || status[11:8] > 1 || status[15:12] > 1
          || failed_rows > 32 || status[39:32] > 32 || status[47:40] > 148 || status[31:24] > 148
          || status[12] != (failed_rows >= 5 && failed_rows <= 8)
          || (failed_rows > 8 && (!status[8] || status[31:24] != 0))
          || (failed_rows <= 8 && status[8] != (status[31:24] != 0)))
        fail($sformatf("case %s: status word %0d (%h) is inconsistent", name, i - base, status));
    end
    for (int i = base; i < base + count; i++)
      for (int j = i + 1; j < base + count; j++)
        if (sds_numbers[i] == sds_numbers[j])
          fail($sformatf("case %s: SDS number %h appears twice", name, sds_numbers[i]));
    if (error_count != 0)
      stop_failed();
    note($sformatf("case %s: %0d SDSs loaded", name, count));
  endtask

  function automatic int sds_id(input int slot, input int index);
    return slot * SLOT_SDS + index;
  endfunction

  function automatic logic [31:0] packed_last_status(input logic [63:0] status);
    return {status[31:24], 2'b00, status[21:16], 6'b000000, status[12], status[8], status[7:0]};
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      COUNT_SDS: return "SDS_COUNT";
      COUNT_FAILED_SDS: return "FAILED_SDS_COUNT";
      COUNT_CORRECTED_ROWS: return "CORRECTED_ROW_COUNT";
      COUNT_FAILED_ROWS: return "FAILED_ROW_COUNT";
      COUNT_CORRECTED_COLUMNS: return "CORRECTED_COLUMN_COUNT";
      COUNT_FAILED_COLUMNS: return "FAILED_COLUMN_COUNT";
      COUNT_REREADS: return "REREAD_COUNT";
      default: return "FRAMING_ERRORS";
    endcase
  endfunction

  // Scoreboard and register model
  int sent_queue [$];
  int sent_cycle_queue [$];
  int reread_queue [$];
  int open_rereads = 0;
  int out_word_index = 0;
  int current_id = 0;
  int worst_latency = -1;
  int start_cycle [SLOTS * SLOT_SDS];
  int finish_cycle [SLOTS * SLOT_SDS];
  bit output_done [SLOTS * SLOT_SDS];
  int request_wait = 0;
  int sds_output_total = 0;
  int model_counter [COUNTERS] = '{default: 0};
  logic [31:0] model_last_status = '0;
  bit model_reread_enable = 1'b1;

  // Input driver state
  int reset_epoch = 0;
  int input_gap_percent = 0;
  bit junk_inputs = 1'b1;
  int input_word_index = 0;
  int input_stall_cycles = 0;
  int stream_words = 0;
  int stream_first_cycle = -1;
  int stream_last_cycle = -1;

  // Clock domain monitor state
  int reset_low_edges = 0;
  int edges_since_rise = 1 << 20;
  bit checks_on = 1'b0;
  bit flushed = 1'b1;
  bit rst_n_previous = 1'b0;
  bit hold_previous = 1'b0;
  logic [71:0] held_output = '0;
  bit rr_req_previous = 1'b0;
  bit rr_ack_previous = 1'b0;
  logic [7:0] rr_sds_previous = '0;
  bit out_ready_dropped = 1'b0;
  int hold_cycles = 0;

  // Stimulus modes
  int out_mode = OUT_HIGH;
  int ack_delay = 1;
  int ack_hold = 0;
  bit ack_manual = 1'b0;
  bit ack_manual_value = 1'b0;
  bit ack_guard = 1'b0;
  int held_word_cycles = 0;

  function automatic logic [71:0] output_bits();
    return {out_data, out_first, out_last, sts_sds, sts_fail, sts_erasure_mode, sts_failed_rows,
            sts_failed_columns, sts_corrected_rows, sts_corrected_columns};
  endfunction

  // Drop what a core reset drops
  function automatic void flush_core_model();
    if (sent_queue.size() != 0 || out_word_index != 0 || reread_queue.size() != 0)
      note($sformatf("core reset drops %0d pending SDSs and %0d expected rereads", sent_queue.size(),
                     reread_queue.size()));
    sent_queue.delete();
    sent_cycle_queue.delete();
    reread_queue.delete();
    open_rereads = 0;
    out_word_index = 0;
    for (int i = 0; i < COUNTERS; i++)
      model_counter[i] = 0;
    model_last_status = '0;
    model_reread_enable = 1'b1;
    flushed = 1'b1;
  endfunction

  function automatic void check_status(input int id);
    logic [63:0] status;
    status = status_words[id];
    if (sts_sds != status[7:0] || sts_fail != status[8] || sts_erasure_mode != status[12]
        || sts_failed_rows != status[21:16] || sts_failed_columns != status[31:24]
        || sts_corrected_rows != status[37:32] || sts_corrected_columns != status[47:40])
      fail({$sformatf("SDS %h status: sds %h fail %0d erasure %0d failed rows %0d failed columns %0d corrected rows %0d corrected columns %0d",
                      status[7:0], sts_sds, sts_fail, sts_erasure_mode, sts_failed_rows, sts_failed_columns,
                      sts_corrected_rows, sts_corrected_columns),
            $sformatf(", expected sds %h fail %0d erasure %0d failed rows %0d failed columns %0d corrected rows %0d corrected columns %0d",
                      status[7:0], status[8], status[12], status[21:16], status[31:24], status[37:32], status[47:40])});
  endfunction

  function automatic void count_output(input int id);
    logic [63:0] status;
    status = status_words[id];
    model_counter[COUNT_SDS]++;
    model_counter[COUNT_FAILED_SDS] += int'(status[8]);
    model_counter[COUNT_CORRECTED_ROWS] += int'(status[37:32]);
    model_counter[COUNT_FAILED_ROWS] += int'(status[21:16]);
    model_counter[COUNT_CORRECTED_COLUMNS] += int'(status[47:40]);
    model_counter[COUNT_FAILED_COLUMNS] += int'(status[31:24]);
    model_last_status = packed_last_status(status);
    sds_output_total++;
  endfunction

  function automatic void take_output_word();
    logic [31:0] expected;
    int latency;
    last_progress_cycle = cycle;
    if (out_word_index == 0) begin
      if (!out_first)
        fail("the first word of an SDS came without out_first");
      if (sent_queue.size() == 0) begin
        fail($sformatf("output word %h with no SDS pending", out_data));
        return;
      end
      current_id = sent_queue.pop_front();
      latency = cycle - sent_cycle_queue.pop_front();
      if (latency > worst_latency)
        worst_latency = latency;
      note($sformatf("SDS %h output starts, %0d cycles after its last input word", sds_numbers[current_id],
                     latency));
    end else if (out_first) begin
      fail($sformatf("out_first on word %0d of SDS %h", out_word_index, sds_numbers[current_id]));
    end

    expected = expect_words[current_id * OUTPUT_WORDS + out_word_index];
    if (out_data !== expected)
      fail($sformatf("SDS %h word %0d (column %0d, rows %0d to %0d): got %h, expected %h",
                     sds_numbers[current_id], out_word_index, out_word_index / 6, 4 * (out_word_index % 6),
                     4 * (out_word_index % 6) + 3, out_data, expected));

    if (out_word_index == OUTPUT_WORDS - 1) begin
      if (!out_last)
        fail($sformatf("no out_last on word %0d of SDS %h", out_word_index, sds_numbers[current_id]));
      check_status(current_id);
      count_output(current_id);
      finish_cycle[current_id] = cycle;
      output_done[current_id] = 1'b1;
      out_word_index = 0;
    end else begin
      if (out_last)
        fail($sformatf("out_last on word %0d of SDS %h", out_word_index, sds_numbers[current_id]));
      out_word_index++;
    end
  endfunction

  function automatic void check_output();
    if (hold_previous && rst_n && rst_n_previous) begin
      if (!out_valid)
        fail("out_valid fell while out_ready was low");
      else if (output_bits() != held_output)
        fail($sformatf("output changed while out_ready was low: %h became %h", held_output, output_bits()));
    end
    if (out_valid && out_ready)
      take_output_word();
  endfunction

  function automatic void check_reread();
    int id;

    // Expect the next request soon after its SDS is out and rr_ack is low
    if (!rr_req && !rr_ack && reread_queue.size() != 0 && output_done[reread_queue[0]]) begin
      request_wait++;
      if (request_wait == REQUEST_DELAY + 1)
        fail($sformatf("no reread request for SDS %h %0d cycles after it was output with rr_ack low",
                       sds_numbers[reread_queue[0]], REQUEST_DELAY));
    end else begin
      request_wait = 0;
    end
    if (rr_req && !rr_req_previous) begin
      model_counter[COUNT_REREADS]++;
      if (rr_ack_previous)
        fail($sformatf("rr_req rose for SDS %h before rr_ack was seen low", rr_sds));
      if (reread_queue.size() == 0) begin
        fail($sformatf("reread request for SDS %h, none expected", rr_sds));
      end else begin
        id = reread_queue.pop_front();
        if (rr_sds != sds_numbers[id])
          fail($sformatf("reread request for SDS %h, expected SDS %h", rr_sds, sds_numbers[id]));
        else
          note($sformatf("reread request for SDS %h", rr_sds));
      end
    end

    if (rst_n && rst_n_previous && rr_req_previous) begin
      if (!rr_ack_previous && !rr_req)
        fail($sformatf("rr_req fell for SDS %h before rr_ack", rr_sds_previous));
      if (!rr_ack_previous && rr_req && rr_sds != rr_sds_previous)
        fail($sformatf("rr_sds changed from %h to %h while rr_req was high", rr_sds_previous, rr_sds));
      if (rr_ack_previous && rr_req)
        fail($sformatf("rr_req stayed high for SDS %h after rr_ack", rr_sds));
    end

    if (rr_req && rr_ack) begin
      last_progress_cycle = cycle;
      if (open_rereads > 0)
        open_rereads--;
    end
  endfunction

  // Clock domain checks, sampled at the rising edge
  always @(posedge clk) begin
    bit quiet;
    cycle <= cycle + 1;
    clk_edge_time = $realtime;

    // Track the core reset
    if (rst_n) begin
      reset_low_edges = 0;
      edges_since_rise = edges_since_rise + 1;
    end else begin
      if (reset_low_edges == 0)
        flushed = 1'b0;
      reset_low_edges = reset_low_edges + 1;
      edges_since_rise = 0;
      if (reset_low_edges >= 4)
        checks_on = 1'b1;
    end

    // Allow three edges for the reset to reach the outputs, then hold them low through the stretch
    // Test mode bypasses the synchronizer and the stretch, so the reset ends with rst_n there.
    quiet = checks_on && (rst_n ? (!test_mode && edges_since_rise >= 2 && edges_since_rise <= STRETCH_CYCLES)
                                : reset_low_edges >= 4);
    if (quiet) begin
      if (in_ready || out_valid || rr_req)
        fail($sformatf("in_ready %b, out_valid %b, rr_req %b while the core is in reset", in_ready, out_valid,
                       rr_req));
      if (!flushed)
        flush_core_model();
    end else if (checks_on) begin
      check_output();
      check_reread();
    end

    if (!out_ready)
      out_ready_dropped = 1'b1;
    if (checks_on && out_valid && !out_ready)
      hold_cycles++;
    hold_previous = checks_on && out_valid && !out_ready;
    held_output = output_bits();
    rst_n_previous = rst_n;
    rr_req_previous = rr_req;
    rr_ack_previous = rr_ack;
    rr_sds_previous = rr_sds;

    // Watchdog
    if (cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("no progress for %0d cycles", WATCHDOG_CYCLES));
      stop_failed();
    end
    if (cycle > RUN_CYCLE_LIMIT) begin
      fail($sformatf("run longer than %0d cycles", RUN_CYCLE_LIMIT));
      stop_failed();
    end
  end

  // Reread acknowledge, driven 1 ns after the edge
  initial begin : reread_responder
    int count;
    bit request;
    count = 0;
    forever begin
      @(posedge clk);
      request = rr_req;
      #1;
      if (ack_manual) begin
        rr_ack = ack_manual_value;
        count = 0;
      end else if (!rr_ack) begin
        count = request ? count + 1 : 0;
        if (count >= ack_delay) begin
          rr_ack = 1'b1;
          count = 0;
        end
      end else begin
        count = request ? 0 : count + 1;
        if (count > ack_hold) begin
          rr_ack = 1'b0;
          count = 0;
        end
      end
    end
  end

  // Output ready, driven 1 ns after the edge
  initial begin : output_pacer
    int gap;
    gap = 0;
    forever begin
      @(posedge clk);
      #1;
      case (out_mode)
        OUT_LOW: out_ready = 1'b0;
        OUT_RANDOM: begin
          if (gap > 0) begin
            out_ready = 1'b0;
            gap--;
          end else if ($urandom_range(99) < 20) begin
            out_ready = 1'b0;
            gap = $urandom_range(3);
          end else begin
            out_ready = 1'b1;
          end
        end
        default: out_ready = 1'b1;
      endcase
    end
  end

  // Change idle input lines mid-cycle, away from the driver's 1 ns point
  initial begin : idle_inputs
    forever begin
      @(posedge clk);
      #(clk_period_ns * 0.4);
      if (junk_inputs && !in_valid) begin
        in_data = $urandom;
        in_first = 1'($urandom);
        in_sds = 8'($urandom);
      end
    end
  end

  // Offer one word until it is taken or a core reset starts
  task automatic drive_word(input logic [31:0] data, input bit first, input logic [7:0] sds, input int epoch,
                            output bit taken, output int taken_cycle);
    if ($realtime - clk_edge_time < 0.9 || $realtime - clk_edge_time > 1.1) begin
      @(posedge clk);
      #1;
    end
    in_valid = 1'b1;
    in_data = data;
    in_first = first;
    in_sds = first ? sds : 8'($urandom);
    taken = 1'b0;
    taken_cycle = 0;
    forever begin
      @(posedge clk);
      if (reset_epoch != epoch)
        break;

      // A word taken while rst_n is low may be lost to the reset as it arrives, so offer it again
      if (in_ready && rst_n) begin
        taken = 1'b1;
        taken_cycle = cycle;
        break;
      end
      input_stall_cycles++;
    end
    if (taken) begin
      last_progress_cycle = cycle;
      if (stream_first_cycle < 0)
        stream_first_cycle = cycle;
      stream_last_cycle = cycle;
      stream_words++;
    end
    #1;
    in_valid = 1'b0;
  endtask

  // Send the first words of an SDS, all of it when words is INPUT_WORDS
  task automatic send_sds(input int id, input int words, output bit complete);
    int epoch;
    bit taken;
    bit reread_enable;
    int taken_cycle;
    epoch = reset_epoch;
    complete = 1'b0;
    reread_enable = model_reread_enable;
    output_done[id] = 1'b0;
    for (int w = 0; w < words; w++) begin
      if (input_gap_percent > 0 && $urandom_range(99) < input_gap_percent)
        repeat ($urandom_range(3, 1)) begin
          @(posedge clk);
          #1;
        end
      input_word_index = w;
      drive_word(input_words[id * INPUT_WORDS + w], w == 0, sds_numbers[id], epoch, taken, taken_cycle);
      if (!taken)
        return;
      if (w == 0)
        reread_enable = model_reread_enable;
      if (w == 1)
        start_cycle[id] = taken_cycle;
      if (w == 1 && open_rereads >= REREAD_ENTRIES)
        fail($sformatf("SDS %h started while %0d rereads were still unacknowledged", sds_numbers[id],
                       open_rereads));
    end
    if (words == INPUT_WORDS) begin
      sent_queue.push_back(id);
      sent_cycle_queue.push_back(taken_cycle);
      if (status_words[id][8] && reread_enable) begin
        reread_queue.push_back(id);
        open_rereads++;
      end
    end
    complete = 1'b1;
  endtask

  task automatic send_sequence(input int slot, input int first, input int count);
    bit complete;
    for (int i = first; i < first + count; i++) begin
      send_sds(sds_id(slot, i), INPUT_WORDS, complete);
      if (!complete)
        return;
    end
  endtask

  // Words without in_first where a first word is expected
  task automatic send_stray_words(input int id, input int count);
    bit taken;
    int taken_cycle;
    for (int w = 1; w <= count; w++) begin
      drive_word(input_words[id * INPUT_WORDS + w], 1'b0, 8'h00, reset_epoch, taken, taken_cycle);
      if (!taken)
        return;
    end
  endtask

  // Core reset, driven 1 ns after the edge and low for low_cycles edges
  task automatic assert_core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    reset_epoch++;
  endtask

  task automatic release_core_reset(input int low_cycles);
    repeat (low_cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int low_cycles);
    assert_core_reset();
    release_core_reset(low_cycles);
  endtask

  task automatic wait_core_ready();
    do
      @(posedge clk);
    while (!rst_n || edges_since_rise <= STRETCH_CYCLES || !in_ready);
    repeat (12) @(posedge clk);
  endtask

  task automatic start_run();
    fork
      begin
        repeat (6) @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
      begin
        repeat (12) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join
    run_start_cycle = cycle;
    wait_core_ready();
    last_progress_cycle = cycle;
  endtask

  task automatic wait_drained();
    do
      @(posedge clk);
    while (sent_queue.size() != 0 || out_word_index != 0 || reread_queue.size() != 0 || open_rereads != 0
           || rr_req || rr_ack || in_valid);
    repeat (20) @(posedge clk);
  endtask

  // APB master: setup phase from the call, which comes 1 ns after a pclk edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              output int edges);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    edges = 0;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      #1;
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        edges++;
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          break;
        end
        if (edges > APB_TIMEOUT) begin
          fail($sformatf("APB access to %h not ended after %0d pclk cycles", address, APB_TIMEOUT));
          stop_failed();
        end
      end
    end
    if (!aborted)
      last_progress_cycle = cycle;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_align();
    @(posedge pclk);
    #1;
  endtask

  function automatic void check_apb_error(input string what, input bit error, input int expect_error);
    if (expect_error == EXPECT_OK && error)
      fail($sformatf("%s ended with pslverr", what));
    if (expect_error == EXPECT_ERROR && !error)
      fail($sformatf("%s ended without pslverr", what));
  endfunction

  task automatic register_read(input logic [11:0] address, input int expect_error, output logic [31:0] value,
                               output bit error);
    bit aborted;
    int edges;
    apb_align();
    apb_transfer(1'b0, address, '0, value, error, aborted, edges);
    check_apb_error($sformatf("read of %h", address), error, expect_error);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input int expect_error,
                                output bit error);
    logic [31:0] value;
    bit aborted;
    int edges;
    apb_align();
    apb_transfer(1'b1, address, data, value, error, aborted, edges);
    check_apb_error($sformatf("write of %h to %h", data, address), error, expect_error);
  endtask

  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit error;
    register_read(address, EXPECT_OK, value, error);
    if (!error && value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic write_control(input logic [31:0] value);
    bit error;
    register_write(ADDRESS_CONTROL, value, EXPECT_OK, error);
    model_reread_enable = value[0];
  endtask

  task automatic check_counters();
    for (int i = 0; i < COUNTERS; i++)
      check_register(counter_name(i), ADDRESS_SDS_COUNT + 12'(4 * i), model_counter[i]);
    check_register("LAST_STATUS", ADDRESS_LAST_STATUS, model_last_status);
    check_register("MIXED_LIMIT_COUNT", ADDRESS_MIXED_LIMIT_COUNT, '0);
    note($sformatf("counters match: %0d SDSs, %0d failed, %0d rereads, %0d framing errors",
                   model_counter[COUNT_SDS], model_counter[COUNT_FAILED_SDS], model_counter[COUNT_REREADS],
                   model_counter[COUNT_FRAMING]));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Run: the workload at full rate, for throughput and latency
  task automatic run_workload();
    real bytes_per_cycle;
    load_case(0, "workload");
    load_case(1, "patching");
    junk_inputs = 1'b0;
    start_run();

    // Send every SDS back to back, the patching case behind the workload
    // The patching case puts six row patches in every row of an SDS while
    // the column decoder of the SDS before it patches every macro.
    note($sformatf("sending %0d and %0d SDSs back to back", case_sds[0], case_sds[1]));
    input_stall_cycles = 0;
    stream_words = 0;
    stream_first_cycle = -1;
    send_sequence(0, 0, case_sds[0]);
    send_sequence(1, 0, case_sds[1]);
    bytes_per_cycle = 4.0 * stream_words / (stream_last_cycle - stream_first_cycle + 1);
    if (input_stall_cycles != 0)
      fail($sformatf("in_ready was low for %0d cycles of the sustained stream", input_stall_cycles));

    // Check the counters once everything is out
    wait_drained();
    check_counters();
    figure("input_bytes_per_cycle", $sformatf("%0.3f", bytes_per_cycle));
  endtask

  // Run: a few SDSs, then an idle window for power
  task automatic run_idle();
    real idle_begin_ns;
    real idle_end_ns;
    bit complete;
    load_case(0, "light");
    junk_inputs = 1'b0;
    start_run();

    // Decode the light case
    send_sequence(0, 0, case_sds[0]);
    wait_drained();

    // Keep every input still
    idle_begin_ns = $realtime;
    note($sformatf("idle for %0d cycles", IDLE_CYCLES));
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (out_valid || rr_req)
        fail("output activity in the idle window");
    end
    idle_end_ns = $realtime;
    figure("idle_begin_ns", $sformatf("%0.1f", idle_begin_ns));
    figure("idle_end_ns", $sformatf("%0.1f", idle_end_ns));

    // Decode once more after the idle window
    send_sds(sds_id(0, 1), INPUT_WORDS, complete);
    wait_drained();
    check_counters();
  endtask

  // Run: SDSs on the correction limits, with prompt acknowledges
  task automatic run_limits();
    load_case(0, "limits");
    start_run();
    send_sequence(0, 0, case_sds[0]);
    wait_drained();
    check_counters();
  endtask

  // Run: long and short output stalls until the input stalls too
  task automatic run_backpressure();
    load_case(0, "workload");
    out_mode = OUT_LOW;
    out_ready = 1'b0;
    input_gap_percent = 2;
    start_run();
    input_stall_cycles = 0;
    stream_first_cycle = -1;
    fork
      send_sequence(0, 0, case_sds[0]);
      begin
        do
          @(posedge clk);
        while (stream_first_cycle < 0);

        // Alternate long stalls and random gaps
        note("out_ready low for 4500 cycles");
        wait_cycles(4500);
        note("out_ready with random gaps for 2000 cycles");
        out_mode = OUT_RANDOM;
        wait_cycles(2000);
        note("out_ready low for 3000 cycles");
        out_mode = OUT_LOW;
        wait_cycles(3000);
        note("out_ready with random gaps");
        out_mode = OUT_RANDOM;
      end
    join
    wait_drained();
    note($sformatf("input stalled for %0d cycles, output held for %0d cycles", input_stall_cycles, hold_cycles));
    if (input_stall_cycles < 100)
      fail($sformatf("the input stalled for only %0d cycles", input_stall_cycles));
    if (hold_cycles < 1000)
      fail($sformatf("the output was held for only %0d cycles", hold_cycles));
    check_counters();
  endtask

  // Run: truncated SDSs and stray words between normal ones
  task automatic run_framing();
    bit complete;
    int lifetime;
    load_case(0, "light");
    load_case(1, "workload");
    load_case(3, "dropped");
    start_run();

    // Cut an SDS after three row groups and the next after one word, then send one in full
    // The first has six errors in every row of those groups, the most row work
    // that a dropped SDS can leave ahead of the full SDS, which takes the third
    // region at once. That region must be free within 3T. The bench measures
    // from the second input word to the last output word and allows the read
    // latency and the four-word skid buffer on top.
    note("truncating after 960 and 1 words from idle, at the full input rate");
    send_sds(sds_id(3, 0), 3 * INPUT_WORDS / 4, complete);
    send_sds(sds_id(3, 1), 1, complete);
    send_sds(sds_id(3, 2), INPUT_WORDS, complete);
    model_counter[COUNT_FRAMING] += 2;
    wait_drained();
    lifetime = finish_cycle[sds_id(3, 2)] - start_cycle[sds_id(3, 2)];
    note($sformatf("SDS %h output ends %0d cycles after its second word", sds_numbers[sds_id(3, 2)], lifetime));
    if (lifetime > LIFETIME_LIMIT)
      fail($sformatf("SDS %h after two dropped SDSs held its region for %0d cycles, above %0d",
                     sds_numbers[sds_id(3, 2)], lifetime, LIFETIME_LIMIT));
    input_gap_percent = 1;

    // Cut SDSs after 700, 1, 1279 and 400 words, each by the next first word
    // Row 7 of the first workload SDS has an error, and a cut 80 words after
    // its group ends sends the empty key while that row is still scanned.
    send_sds(sds_id(0, 0), INPUT_WORDS, complete);
    note("truncating after 700, 1, 1279 and 400 words");
    send_sds(sds_id(0, 1), 700, complete);
    send_sds(sds_id(0, 2), 1, complete);
    send_sds(sds_id(0, 3), INPUT_WORDS - 1, complete);
    send_sds(sds_id(1, 0), 400, complete);
    send_sds(sds_id(0, 2), INPUT_WORDS, complete);

    // Send stray words where first words are expected
    note("sending 3 and 2 stray words");
    send_stray_words(sds_id(0, 1), 3);
    send_sds(sds_id(0, 1), INPUT_WORDS, complete);
    send_stray_words(sds_id(0, 3), 2);
    send_sds(sds_id(0, 3), INPUT_WORDS, complete);
    model_counter[COUNT_FRAMING] += 4 + 5;

    wait_drained();
    check_counters();
  endtask

  // Wait until every SDS sent so far is output
  task automatic wait_output_done();
    do
      @(posedge clk);
    while (sent_queue.size() != 0 || out_word_index != 0);
  endtask

  // Hold rr_ack low until release_acknowledges
  task automatic hold_acknowledges();
    ack_manual_value = 1'b0;
    ack_manual = 1'b1;
    ack_guard = 1'b1;
  endtask

  task automatic release_acknowledges();
    ack_guard = 1'b0;
    ack_manual = 1'b0;
  endtask

  // Fail a first word held too long while rr_ack is held low, then let the acknowledges go
  always @(posedge clk) begin
    if (ack_guard && in_valid && !in_ready) begin
      held_word_cycles++;
      if (held_word_cycles == HELD_WORD_LIMIT) begin
        fail($sformatf("in_ready low for %0d cycles at word %0d with one reread outstanding; releasing rr_ack",
                       HELD_WORD_LIMIT, input_word_index));
        release_acknowledges();
      end
    end else begin
      held_word_cycles = 0;
    end
  end

  // Run: acknowledges far slower than the SDSs, so that the reread entries run out
  // Two more parts hold rr_ack low with one reread outstanding. SDSs that
  // pass, and an SDS that is dropped, must free their entries at once.
  task automatic run_reread();
    bit complete;
    load_case(0, "failing");
    load_case(1, "light");
    load_case(2, "workload");
    ack_delay = 3000;
    ack_hold = 20;
    start_run();
    input_stall_cycles = 0;
    send_sequence(0, 0, case_sds[0]);
    wait_drained();
    note($sformatf("input stalled for %0d cycles", input_stall_cycles));
    if (input_stall_cycles < 100)
      fail($sformatf("the input stalled for only %0d cycles while rr_ack was held back", input_stall_cycles));
    ack_delay = 4;
    ack_hold = 2;

    // Send five passing SDSs behind a failing one, each 3000 cycles after the last is out
    note("rr_ack held low: F = 9, then five passing SDSs, each 3000 cycles after the last is out");
    hold_acknowledges();
    send_sds(sds_id(0, 0), INPUT_WORDS, complete);
    for (int i = 0; i < 5; i++) begin
      wait_output_done();
      wait_cycles(3000);
      input_stall_cycles = 0;
      send_sds(i < 4 ? sds_id(1, i) : sds_id(2, 0), INPUT_WORDS, complete);
      if (input_stall_cycles != 0)
        fail($sformatf("passing SDS %0d behind an outstanding reread stalled the input for %0d cycles", i + 1,
                       input_stall_cycles));
    end
    release_acknowledges();
    wait_drained();

    // Cut an SDS behind three failing ones, with every region free
    note("rr_ack held low: F = 16, 24 and 32, then an SDS cut after 700 words");
    hold_acknowledges();
    send_sequence(0, 3, 3);
    wait_output_done();
    send_sds(sds_id(1, 0), 700, complete);
    input_stall_cycles = 0;
    send_sds(sds_id(1, 1), INPUT_WORDS, complete);
    model_counter[COUNT_FRAMING] += 1;
    note($sformatf("the first word after the cut waited %0d cycles", input_stall_cycles));
    if (input_stall_cycles > HELD_WORD_RELEASE)
      fail($sformatf("the first word after a dropped SDS waited %0d cycles, above %0d", input_stall_cycles,
                     HELD_WORD_RELEASE));
    wait_output_done();
    release_acknowledges();
    wait_drained();
    check_counters();
  endtask

  // Run: core resets in mid-output, across a pending reread, with a first word waiting, and in test mode
  task automatic run_core_reset();
    bit complete;
    int outputs_before;
    load_case(0, "workload");
    load_case(1, "failing");
    load_case(2, "light");
    start_run();

    // Reset while the output holds a word
    note("core reset in mid-output with out_ready low");
    write_control(32'h0);
    fork
      send_sequence(0, 0, 4);
      begin
        do
          @(posedge clk);
        while (out_word_index < 300);
        out_mode = OUT_LOW;
        wait_cycles(30);
        if (!out_valid)
          fail("the output holds no word before the reset");
        pulse_core_reset(6);
        out_mode = OUT_HIGH;
      end
    join
    wait_core_ready();
    check_register("CONTROL after the reset", ADDRESS_CONTROL, 32'h1);
    send_sequence(0, 4, 2);
    wait_drained();
    check_counters();

    // Reset while a reread is pending, acknowledged late, in the reset
    note("core reset with a reread pending");
    ack_manual = 1'b1;
    ack_manual_value = 1'b0;
    outputs_before = sds_output_total;
    send_sequence(1, 0, 2);
    do
      @(posedge clk);
    while (sds_output_total < outputs_before + 2 || !rr_req);
    wait_cycles(50);
    check_counters();
    assert_core_reset();
    wait_cycles(3);
    ack_manual_value = 1'b1;
    release_core_reset(5);

    // Keep rr_ack high until the next failed SDS is decoded and out
    outputs_before = sds_output_total;
    send_sds(sds_id(1, 2), INPUT_WORDS, complete);
    do
      @(posedge clk);
    while (sds_output_total < outputs_before + 1);
    wait_cycles(100);
    note("rr_ack released");
    ack_manual_value = 1'b0;
    wait_cycles(4);
    ack_manual = 1'b0;
    wait_drained();
    check_counters();

    // Reset in mid-input, then offer a first word through the whole reset
    note("core reset in mid-input, first word waiting");
    fork
      send_sds(sds_id(2, 1), INPUT_WORDS, complete);
      begin
        do
          @(posedge clk);
        while (input_word_index < 600);
        assert_core_reset();
      end
    join
    fork
      send_sds(sds_id(2, 0), INPUT_WORDS, complete);
      begin
        release_core_reset(5);
        do
          @(posedge clk);
        while (input_word_index == 0);
        note($sformatf("first word taken at edge %0d after rst_n rose", edges_since_rise - 1));
      end
    join
    wait_drained();
    check_counters();

    // Reset through the test-mode bypass, where in_ready follows rst_n at the next edge
    note("core reset in test mode");
    test_mode = 1'b1;
    wait_cycles(4);
    if (!in_ready)
      fail("in_ready low before the reset in test mode");
    assert_core_reset();
    @(posedge clk);
    #1;
    if (in_ready)
      fail("in_ready still high one edge after rst_n fell in test mode");
    release_core_reset(6);
    @(posedge clk);
    #1;
    if (!in_ready)
      fail("in_ready still low one edge after rst_n rose in test mode");

    // Leave test mode after the synchronizer's own stretch, then decode once more
    wait_cycles(2 * STRETCH_CYCLES);
    test_mode = 1'b0;
    send_sds(sds_id(2, 2), INPUT_WORDS, complete);
    wait_drained();
    check_counters();
  endtask

  // Run: APB accesses around short and long core resets
  task automatic run_core_reset_apb();
    logic [31:0] value;
    bit error;
    bit complete;
    load_case(0, "light");
    start_run();
    send_sds(sds_id(0, 0), INPUT_WORDS, complete);
    wait_drained();
    check_counters();

    // Write CONTROL = 0 while rst_n pulses low for two cycles, at each offset into the access
    note("CONTROL writes cut by two-cycle core resets");
    for (int offset = 0; offset < 12; offset++) begin
      apb_align();
      fork
        begin
          logic [31:0] ignored;
          bit aborted;
          int edges;
          apb_transfer(1'b1, ADDRESS_CONTROL, 32'h0, ignored, error, aborted, edges);
        end
        begin
          repeat (offset) @(posedge pclk);
          pulse_core_reset(2);
        end
      join
      wait_core_ready();
      check_register($sformatf("CONTROL after a write cut %0d pclk cycles in", offset), ADDRESS_CONTROL, 32'h1);
    end
    check_counters();

    // Access the registers while the core is in reset
    note("accesses in a long core reset");
    assert_core_reset();
    wait_cycles(12);
    register_read(ADDRESS_ID, EXPECT_ERROR, value, error);
    register_write(ADDRESS_CONTROL, 32'h0, EXPECT_ERROR, error);
    release_core_reset(1);

    // Write CONTROL in the first cycle after the stretched reset
    do
      @(posedge clk);
    while (!rst_n || edges_since_rise < 2 || !in_ready);
    register_write(ADDRESS_CONTROL, 32'h0, EXPECT_EITHER, error);
    note($sformatf("write in the first cycle after the reset ended %s", error ? "with pslverr" : "normally"));
    check_register("CONTROL after the first write", ADDRESS_CONTROL, error ? 32'h1 : 32'h0);
    write_control(32'h1);

    // Stray words after a reset are not counted
    send_stray_words(sds_id(0, 2), 3);
    send_sds(sds_id(0, 1), INPUT_WORDS, complete);
    wait_drained();
    check_counters();
  endtask

  // Run: APB resets while the core has the access, with traffic running
  task automatic run_apb_reset();
    logic [31:0] value;
    bit error;
    bit aborted;
    int edges;
    int access_edges;
    bit control;
    load_case(0, "light");
    start_run();
    fork
      send_sequence(0, 0, case_sds[0]);
      begin
        wait_cycles(200);
        write_control(32'h0);
        control = 1'b0;

        // Measure a plain access
        apb_align();
        apb_transfer(1'b0, ADDRESS_ID, '0, value, error, aborted, access_edges);
        if (error || value !== ID_VALUE)
          fail($sformatf("ID reads %h, error %0d", value, error));
        note($sformatf("a read takes %0d pclk cycles", access_edges));

        // Pulse presetn at each offset into a read of ID, then read CONTROL at once
        for (int offset = 1; offset <= access_edges - 2; offset++) begin
          wait_cycles(10);
          note($sformatf("presetn pulse %0d pclk cycles into a read of ID", offset));
          apb_align();
          fork
            apb_transfer(1'b0, ADDRESS_ID, '0, value, error, aborted, edges);
            begin
              repeat (offset) @(posedge pclk);
              #1;
              presetn = 1'b0;
              apb_psel = 1'b0;
              apb_penable = 1'b0;
              @(posedge pclk);
              #1;
              presetn = 1'b1;
            end
          join
          apb_transfer(1'b0, ADDRESS_CONTROL, '0, value, error, aborted, edges);
          if (aborted || error || value !== {31'b0, control})
            fail($sformatf("CONTROL read after an APB reset %0d cycles into an access: %h, error %0d, expected %h",
                           offset, value, error, {31'b0, control}));
          if (edges < APB_STRETCH_CYCLES)
            fail($sformatf("apb_pready rose %0d pclk cycles after presetn", edges));
          control = !control;
          write_control({31'b0, control});
        end
        write_control(32'h1);
      end
    join
    wait_drained();
    check_counters();
  endtask

  // Run: register access rules and every counter
  task automatic run_registers();
    logic [31:0] value;
    bit error;
    bit complete;
    int failing;
    load_case(0, "limits");
    start_run();

    // Check the reset values
    note("reset values");
    check_register("ID", ADDRESS_ID, ID_VALUE);
    check_register("CONTROL", ADDRESS_CONTROL, 32'h1);
    check_register("COUNTER_CLEAR", ADDRESS_COUNTER_CLEAR, '0);
    check_counters();

    // Ignore address bits 1:0
    check_register("ID at 003", 12'h003, ID_VALUE);
    check_register("CONTROL at 006", 12'h006, 32'h1);

    // Write CONTROL
    write_control(32'hffff_fffe);
    check_register("CONTROL", ADDRESS_CONTROL, 32'h0);
    write_control(32'hffff_ffff);
    check_register("CONTROL", ADDRESS_CONTROL, 32'h1);

    // Reject unmapped addresses
    note("unmapped addresses");
    register_read(12'h034, EXPECT_ERROR, value, error);
    register_write(12'h034, 32'h1, EXPECT_ERROR, error);
    register_read(12'h100, EXPECT_ERROR, value, error);
    register_read(12'hffc, EXPECT_ERROR, value, error);
    register_write(12'h804, 32'h0, EXPECT_ERROR, error);
    check_register("CONTROL after a write to 804", ADDRESS_CONTROL, 32'h1);

    // Ignore writes to read-only registers
    note("writes to read-only registers");
    register_write(ADDRESS_ID, 32'h0, EXPECT_OK, error);
    register_write(ADDRESS_SDS_COUNT, 32'h5, EXPECT_OK, error);
    register_write(ADDRESS_LAST_STATUS, 32'hffff_ffff, EXPECT_OK, error);
    register_write(ADDRESS_FRAMING_ERRORS, 32'h3, EXPECT_OK, error);
    register_write(ADDRESS_MIXED_LIMIT_COUNT, 32'h7, EXPECT_OK, error);
    check_register("ID after a write", ADDRESS_ID, ID_VALUE);
    check_counters();

    // Count the limits case and one stray word
    send_sequence(0, 0, case_sds[0]);
    send_stray_words(sds_id(0, 0), 1);
    model_counter[COUNT_FRAMING]++;
    wait_drained();
    check_counters();

    // Clear the counters
    note("counter clear");
    register_write(ADDRESS_COUNTER_CLEAR, 32'h1234_5678, EXPECT_OK, error);
    for (int i = 0; i < COUNTERS; i++)
      model_counter[i] = 0;
    check_register("COUNTER_CLEAR", ADDRESS_COUNTER_CLEAR, '0);
    check_counters();

    // Decode a failing SDS with rereads disabled
    note("failed SDS with REREAD_ENABLE at 0");
    failing = -1;
    for (int i = case_sds[0] - 1; i >= 0; i--)
      if (status_words[sds_id(0, i)][8])
        failing = i;
    if (failing < 0) begin
      fail("the limits case has no failing SDS");
    end else begin
      write_control(32'h0);
      send_sds(sds_id(0, failing), INPUT_WORDS, complete);
      wait_drained();
      check_counters();
      write_control(32'h1);
    end
  endtask

  // Run: SDSs one at a time, corrected up to the last column
  // The inputs stay still between SDSs, so nothing but the column path's own
  // busy keeps its clock gate open for the last columns.
  task automatic run_column_tail();
    bit complete;
    load_case(0, "tail");
    junk_inputs = 1'b0;
    start_run();

    // Send each SDS alone and let the decoder go quiet after it
    for (int i = 0; i < case_sds[0]; i++) begin
      note($sformatf("SDS %h alone, then 400 quiet cycles", sds_numbers[sds_id(0, i)]));
      send_sds(sds_id(0, i), INPUT_WORDS, complete);
      wait_drained();
      wait_cycles(400);
    end
    check_counters();

    // Send them again back to back, with the output paced at random
    note("the same SDSs back to back, out_ready with random gaps");
    out_mode = OUT_RANDOM;
    send_sequence(0, 0, case_sds[0]);
    wait_drained();
    out_mode = OUT_HIGH;
    check_counters();
  endtask

  // Run: mixed columns whose locator reaches degree 7, and F = 8 with an error at every erasure
  task automatic run_column_degree();
    load_case(0, "degree");
    start_run();
    note($sformatf("sending %0d SDSs, F = 0 to 4 with failing columns of degree 7, then F = 8", case_sds[0]));
    send_sequence(0, 0, case_sds[0]);
    wait_drained();
    check_counters();
  endtask

  task automatic finish_run();
    wait_drained();
    wait_cycles(100);
    if (!out_ready_dropped) begin
      if (worst_latency < 0)
        fail("no SDS output to measure");
      figure("first_byte_latency_cycles", $sformatf("%0d", worst_latency));
      if (worst_latency > LATENCY_LIMIT)
        fail($sformatf("first byte latency %0d cycles, above %0d", worst_latency, LATENCY_LIMIT));
    end
    figure("cycles", $sformatf("%0d", cycle - run_start_cycle));
    if (error_count != 0) begin
      stop_failed();
    end else begin
      note($sformatf("%0d SDSs checked", sds_output_total));
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    case (test_name)
      "apb_reset": pclk_phase_ns = 11.3;
      "core_reset_apb": pclk_phase_ns = 7.9;
      default: pclk_phase_ns = 3.7;
    endcase

    // Start the clocks
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_PERIOD_NS / 2.0);
        end
      end
    join_none

    note($sformatf("test %s, clk period %0.3f ns, pclk phase %0.1f ns", test_name, clk_period_ns, pclk_phase_ns));
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "limits": run_limits();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "reread": run_reread();
      "core_reset": run_core_reset();
      "core_reset_apb": run_core_reset_apb();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      "column_tail": run_column_tail();
      "column_degree": run_column_degree();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        stop_failed();
      end
    endcase
    finish_run();
  end

endmodule
