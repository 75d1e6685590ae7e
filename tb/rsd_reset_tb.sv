// Four-state reset test of the rsd netlist
`timescale 1ns/1ps

module rsd_reset_tb;

  localparam real CLK_HALF_NS = 6.6665;
  localparam real PCLK_HALF_NS = 10.0;
  localparam int RESET_CYCLES = 32;
  localparam int ARM_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int APB_RESET_CYCLES = 20;
  localparam int SYNC_CYCLES = 3;
  localparam int STRETCH_CYCLES = 16;
  localparam int APB_STRETCH_CYCLES = 8;
  localparam int ERROR_LIMIT = 20;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [7:0]  in_sds = '0;
  wire         in_ready;
  wire  [31:0] out_data;
  wire         out_valid;
  wire         out_first;
  wire         out_last;
  logic        out_ready = 1'b0;
  wire  [7:0]  sts_sds;
  wire         sts_fail;
  wire         sts_erasure_mode;
  wire  [5:0]  sts_failed_rows;
  wire  [7:0]  sts_failed_columns;
  wire  [5:0]  sts_corrected_rows;
  wire  [7:0]  sts_corrected_columns;
  wire         rr_req;
  wire  [7:0]  rr_sds;
  logic        rr_ack = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  rsd dut (.*);

  // Clocks
  always #(CLK_HALF_NS) clk = !clk;
  always #(PCLK_HALF_NS) pclk = !pclk;

  // Check state
  bit armed = 1'b0;
  bit core_quiet = 1'b0;
  bit apb_quiet = 1'b0;
  int errors = 0;
  int phase_errors = 0;
  int checks = 0;
  string phase = "initial reset";

  function automatic void report(string message);
    errors++;
    phase_errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %t, %s: %s", $realtime, phase, message);
    end
  endfunction

  function automatic void check_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      report($sformatf("%s is %0b", name, value));
    end
  endfunction

  // Check the core outputs in mid-cycle
  always @(negedge clk) begin
    if (armed) begin
      checks++;
      check_known("in_ready", in_ready);
      check_known("out_valid", out_valid);
      check_known("out_first", out_first);
      check_known("out_last", out_last);
      check_known("rr_req", rr_req);
      if (out_valid === 1'b1) begin
        check_known("out_data", out_data);
      end
      if (out_valid === 1'b1 && out_last === 1'b1) begin
        check_known("sts_sds", sts_sds);
        check_known("sts_fail", sts_fail);
        check_known("sts_erasure_mode", sts_erasure_mode);
        check_known("sts_failed_rows", sts_failed_rows);
        check_known("sts_failed_columns", sts_failed_columns);
        check_known("sts_corrected_rows", sts_corrected_rows);
        check_known("sts_corrected_columns", sts_corrected_columns);
      end
      if (rr_req === 1'b1) begin
        check_known("rr_sds", rr_sds);
      end
      if (core_quiet && (in_ready !== 1'b0 || out_valid !== 1'b0 || rr_req !== 1'b0)) begin
        report($sformatf("in_ready %b out_valid %b rr_req %b in core reset", in_ready, out_valid, rr_req));
      end
    end
  end

  // Check the APB outputs in mid-cycle
  always @(negedge pclk) begin
    if (armed) begin
      checks++;
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
      if (apb_pready === 1'b1) begin
        check_known("apb_prdata", apb_prdata);
      end
      if (apb_quiet && apb_pready !== 1'b0) begin
        report($sformatf("apb_pready %b in APB reset", apb_pready));
      end
    end
  end

  // Close a phase with its error count
  function automatic void next_phase(string name);
    $display("reset: %s, %0d errors", phase, phase_errors);
    phase = name;
    phase_errors = 0;
  endfunction

  // Hold a core reset and mark where the outputs must be low
  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    repeat (SYNC_CYCLES) @(posedge clk);
    core_quiet = 1'b1;
    repeat (cycles - SYNC_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (STRETCH_CYCLES) @(posedge clk);
    core_quiet = 1'b0;
  endtask

  // Hold an APB reset and mark where apb_pready must be low
  task automatic apb_reset(int cycles);
    presetn = 1'b0;
    repeat (SYNC_CYCLES) @(posedge pclk);
    apb_quiet = 1'b1;
    repeat (cycles - SYNC_CYCLES) @(posedge pclk);
    #1 presetn = 1'b1;
    repeat (APB_STRETCH_CYCLES) @(posedge pclk);
    apb_quiet = 1'b0;
  endtask

  initial begin
    realtime start;

    $timeformat(-9, 1, " ns", 0);

    // Drive the core reset unknown for the bad-input run
    if ($test$plusargs("reset_x")) begin
      rst_n = 1'bx;
    end

    // Start with both resets low and every flop unknown
    $display("reset: both resets low for %0d cycles", RESET_CYCLES);
    start = $realtime;
    repeat (ARM_CYCLES) @(posedge clk);
    armed = 1'b1;
    core_quiet = 1'b1;
    apb_quiet = 1'b1;
    repeat (RESET_CYCLES - ARM_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;
    fork
      begin
        repeat (STRETCH_CYCLES) @(posedge clk);
        core_quiet = 1'b0;
      end
      begin
        repeat (APB_STRETCH_CYCLES) @(posedge pclk);
        apb_quiet = 1'b0;
      end
    join

    // Run after the release
    next_phase("after release");
    $display("reset: released, running %0d cycles", RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);

    // Core reset alone in mid-run
    next_phase("core reset alone");
    $display("reset: rst_n alone low for %0d cycles", CORE_RESET_CYCLES);
    core_reset(CORE_RESET_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);

    // APB reset alone in mid-run
    next_phase("APB reset alone");
    $display("reset: presetn alone low for %0d pclk cycles", APB_RESET_CYCLES);
    apb_reset(APB_RESET_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);

    // Report
    next_phase("end");
    $display("reset: %0d checks, %0d errors, %0.0f ns simulated", checks, errors, ($realtime - start));
    if (checks == 0) begin
      $display("FAIL reset: no check ran");
    end else if (errors != 0) begin
      $display("FAIL reset: %0d unknown or wrong control outputs", errors);
    end else begin
      $display("PASS reset: control outputs known in %0d checks", checks);
    end
    $finish;
  end

endmodule
