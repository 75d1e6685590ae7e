// Scan chain flush test of the rsd netlist
`timescale 1ns/1ps

module rsd_scan_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_MARGIN = 1024;
  localparam int MAX_CYCLES = MAX_LENGTH + MAX_MARGIN;
  localparam int SEED_LENGTH = 8;
  localparam int MIN_MATCH = 32;
  localparam real HALF_PERIOD_NS = 20.0;
  localparam int ERROR_LIMIT = 5;

  // Ports
  logic        clk = 1'b1;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b1;
  logic        presetn = 1'b1;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  rsd dut (.*);

  // Shift clocks, 25 MHz on both, starting high so that the first edge falls
  always #(HALF_PERIOD_NS) clk = !clk;
  always #(HALF_PERIOD_NS) pclk = !pclk;

  int length [CHAINS];
  bit invert [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // Return item n of a comma-separated list of numbers, or -1
  function automatic int list_item(string text, int n);
    int item = 0;
    int value = -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        if (item == n) begin
          return value;
        end
        item++;
        value = -1;
      end else if (text[i] >= "0" && text[i] <= "9") begin
        value = (value < 0 ? 0 : value) * 10 + (text[i] - "0");
      end else begin
        return -1;
      end
    end
    return (item == n) ? value : -1;
  endfunction

  // Find the delay at which the output matches the pattern
  function automatic int found_length(int chain, int cycles);
    for (int delay = 0; delay <= cycles - MIN_MATCH; delay++) begin
      bit match = 1'b1;
      for (int k = delay; k < cycles && match; k++) begin
        match = (seen[chain][k] === (pattern[chain][k - delay] ^ invert[chain]));
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int margin;
    int cycles;
    int longest;
    int missing;
    string lengths;
    string inverts;
    int errors;
    int chain_errors [CHAINS];
    int compared [CHAINS];
    logic [15:0] lfsr;

    // Read the chain lengths from the netlist trace
    missing = 0;
    longest = 0;
    if (!$value$plusargs("margin=%d", margin) || margin < MIN_MATCH || margin > MAX_MARGIN) begin
      margin = 64;
    end
    if (!$value$plusargs("lengths=%s", lengths)) begin
      lengths = "";
    end
    if (!$value$plusargs("inverts=%s", inverts)) begin
      inverts = "";
    end
    for (int n = 0; n < CHAINS; n++) begin
      length[n] = list_item(lengths, n);
      invert[n] = (list_item(inverts, n) == 1);
      if (length[n] < 1 || length[n] > MAX_LENGTH || list_item(inverts, n) < 0) begin
        $display("ERROR chain %0d: no valid length and inversion in +lengths and +inverts", n);
        length[n] = 1;
        missing++;
      end
      if (length[n] > longest) begin
        longest = length[n];
      end
    end
    if (list_item(lengths, CHAINS) >= 0 || list_item(inverts, CHAINS) >= 0) begin
      $display("ERROR more than %0d chains in +lengths or +inverts", CHAINS);
      missing++;
    end
    cycles = longest + margin;

    // Build each chain's pattern, 0011 and then a per-chain LFSR sequence
    for (int n = 0; n < CHAINS; n++) begin
      lfsr = 16'hACE1 ^ (16'(n + 1) * 16'h3B5D);
      for (int k = 0; k < cycles; k++) begin
        if (k < SEED_LENGTH) begin
          pattern[n][k] = k[1];
        end else begin
          pattern[n][k] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end

    // Shift, driving scan_in and sampling scan_out in mid-cycle
    $display("scan: test_mode 1, scan_en 1, resets inactive, %0d shift cycles", cycles);
    errors = 0;
    for (int n = 0; n < CHAINS; n++) begin
      chain_errors[n] = 0;
      compared[n] = 0;
    end
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int n = 0; n < CHAINS; n++) begin
        seen[n][k] = scan_out[n];
        if (k >= length[n]) begin
          logic expected;
          expected = pattern[n][k - length[n]] ^ invert[n];
          compared[n]++;
          if (scan_out[n] !== expected) begin
            chain_errors[n]++;
            if (chain_errors[n] <= ERROR_LIMIT) begin
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", n, k, scan_out[n], expected);
            end
          end
        end
        scan_in[n] = pattern[n][k];
      end
      if (k % 256 == 255) begin
        $display("scan: %0d of %0d cycles", k + 1, cycles);
      end
    end

    // Report each chain
    for (int n = 0; n < CHAINS; n++) begin
      if (chain_errors[n] != 0) begin
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong, expected length %0d, pattern found at %0d",
                 n, chain_errors[n], compared[n], length[n], found_length(n, cycles));
      end else if (compared[n] < margin) begin
        $display("scan: chain %0d FAIL, only %0d bits compared", n, compared[n]);
        chain_errors[n]++;
      end else begin
        $display("scan: chain %0d ok, length %0d, %0d bits compared", n, length[n], compared[n]);
      end
      errors += chain_errors[n];
    end
    if (missing != 0) begin
      $display("FAIL scan: %0d chain lengths missing or invalid", missing);
    end else if (errors != 0) begin
      $display("FAIL scan: %0d wrong or unknown bits", errors);
    end else begin
      $display("PASS scan: %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
