--- a/tb/rsd_tb.sv
+++ b/tb/rsd_tb.sv
@@ -1,4 +1,4 @@
-// Top-level testbench of rsd
+// Top-level testbench of rsd, ECO revision
 `timescale 1ns/1ps
 
 module rsd_tb;
@@ -18,6 +18,8 @@
   localparam int APB_TIMEOUT = 100;
   localparam int ERROR_LIMIT = 5;
   localparam real PCLK_PERIOD_NS = 20.0;
+  localparam int ERASURE_THRESHOLD = 3;
+  localparam int MIXED_LIMIT_ROWS = ERASURE_THRESHOLD - 1;
 
   // Register map
   localparam logic [11:0] ADDRESS_ID = 12'h000;
@@ -207,12 +209,12 @@
 
     // Read the status words
     status_words[last] = '0;
-    $readmemh({directory, "status.hex"}, status_words, base, last);
+    $readmemh({directory, "eco_status.hex"}, status_words, base, last);
     status_first = status_words[last];
     status_words[last] = '1;
-    $readmemh({directory, "status.hex"}, status_words, base, last);
+    $readmemh({directory, "eco_status.hex"}, status_words, base, last);
     if (status_words[last] !== status_first)
-      fail($sformatf("case %s: status.hex missing or short", name));
+      fail($sformatf("case %s: eco_status.hex missing or short", name));
 
     // Read the input words
     last = (base + count) * INPUT_WORDS - 1;
@@ -227,12 +229,12 @@
     // Read the expected output words
     last = (base + count) * OUTPUT_WORDS - 1;
     expect_words[last] = '0;
-    $readmemh({directory, "expect.hex"}, expect_words, base * OUTPUT_WORDS, last);
+    $readmemh({directory, "eco_expect.hex"}, expect_words, base * OUTPUT_WORDS, last);
     word_first = expect_words[last];
     expect_words[last] = '1;
-    $readmemh({directory, "expect.hex"}, expect_words, base * OUTPUT_WORDS, last);
+    $readmemh({directory, "eco_expect.hex"}, expect_words, base * OUTPUT_WORDS, last);
     if (expect_words[last] !== word_first)
-      fail($sformatf("case %s: expect.hex missing or short", name));
+      fail($sformatf("case %s: eco_expect.hex missing or short", name));
 
     // Check each status word against the outcome rules
     for (int i = base; i < base + count; i++) begin
@@ -242,7 +244,8 @@
       failed_rows = int'(status[23:16]);
       if (status[7:0] != sds_numbers[i] || status[63:56] != 0 || status[11:8] > 1 || status[15:12] > 1
           || failed_rows > 32 || status[39:32] > 32 || status[47:40] > 148 || status[31:24] > 148
-          || status[12] != (failed_rows >= 5 && failed_rows <= 8)
+          || status[12] != (failed_rows >= ERASURE_THRESHOLD && failed_rows <= 8)
+          || status[55:48] > status[31:24] || (failed_rows > MIXED_LIMIT_ROWS && status[55:48] != 0)
           || (failed_rows > 8 && (!status[8] || status[31:24] != 0))
           || (failed_rows <= 8 && status[8] != (status[31:24] != 0)))
         fail($sformatf("case %s: status word %0d (%h) is inconsistent", name, i - base, status));
@@ -290,6 +293,7 @@
   int sds_output_total = 0;
   int model_counter [COUNTERS] = '{default: 0};
   logic [31:0] model_last_status = '0;
+  logic [7:0]  model_mixed_limit = '0;
   bit model_reread_enable = 1'b1;
 
   // Input driver state
@@ -341,6 +345,7 @@
     for (int i = 0; i < COUNTERS; i++)
       model_counter[i] = 0;
     model_last_status = '0;
+    model_mixed_limit = '0;
     model_reread_enable = 1'b1;
     flushed = 1'b1;
   endfunction
@@ -368,6 +373,7 @@
     model_counter[COUNT_CORRECTED_COLUMNS] += int'(status[47:40]);
     model_counter[COUNT_FAILED_COLUMNS] += int'(status[31:24]);
     model_last_status = packed_last_status(status);
+    model_mixed_limit = status[55:48];
     sds_output_total++;
   endfunction
 
@@ -818,7 +824,7 @@
     for (int i = 0; i < COUNTERS; i++)
       check_register(counter_name(i), ADDRESS_SDS_COUNT + 12'(4 * i), model_counter[i]);
     check_register("LAST_STATUS", ADDRESS_LAST_STATUS, model_last_status);
-    check_register("MIXED_LIMIT_COUNT", ADDRESS_MIXED_LIMIT_COUNT, '0);
+    check_register("MIXED_LIMIT_COUNT", ADDRESS_MIXED_LIMIT_COUNT, {24'd0, model_mixed_limit});
     note($sformatf("counters match: %0d SDSs, %0d failed, %0d rereads, %0d framing errors",
                    model_counter[COUNT_SDS], model_counter[COUNT_FAILED_SDS], model_counter[COUNT_REREADS],
                    model_counter[COUNT_FRAMING]));
@@ -882,13 +888,15 @@
     check_counters();
   endtask
 
-  // Run: SDSs on the correction limits, with prompt acknowledges
+  // Run: SDSs on the correction limits, with prompt acknowledges, then each alone for its mixed-limit count
   task automatic run_limits();
     load_case(0, "limits");
     start_run();
+    check_register("MIXED_LIMIT_COUNT after reset", ADDRESS_MIXED_LIMIT_COUNT, '0);
     send_sequence(0, 0, case_sds[0]);
     wait_drained();
     check_counters();
+    check_mixed_limit();
   endtask
 
   // Run: long and short output stalls until the input stalls too
@@ -1334,6 +1342,95 @@
     check_counters();
   endtask
 
+  // Read MIXED_LIMIT_COUNT until the SDS at output total target is out
+  // Each read must give the count before or the count after, never another.
+  task automatic poll_mixed_limit(input int target, input logic [7:0] old_count, input logic [7:0] new_count,
+                                  output int reads);
+    logic [31:0] value;
+    bit error;
+    reads = 0;
+    while (sds_output_total < target) begin
+      register_read(ADDRESS_MIXED_LIMIT_COUNT, EXPECT_OK, value, error);
+      reads++;
+      if (!error && value !== {24'd0, old_count} && value !== {24'd0, new_count})
+        fail($sformatf("MIXED_LIMIT_COUNT reads %h in flight, expected %h or %h", value, old_count, new_count));
+    end
+  endtask
+
+  // Read the mixed-limit count of each SDS while it is decoded and after it is out
+  task automatic check_mixed_limit();
+    bit complete;
+    bit error;
+    int reads;
+    int counted;
+    int erasure_only;
+    int first;
+    int second;
+    logic [7:0] previous;
+    logic [7:0] count;
+
+    // Send each SDS alone, polling the register until its last word is out
+    note($sformatf("sending %0d SDSs one at a time, reading MIXED_LIMIT_COUNT in flight", case_sds[0]));
+    previous = model_mixed_limit;
+    counted = 0;
+    erasure_only = 0;
+    for (int i = 0; i < case_sds[0]; i++) begin
+      count = status_words[sds_id(0, i)][55:48];
+      if (count != 0)
+        counted++;
+      if (status_words[sds_id(0, i)][12] && status_words[sds_id(0, i)][21:16] < 5)
+        erasure_only++;
+      fork
+        send_sds(sds_id(0, i), INPUT_WORDS, complete);
+        poll_mixed_limit(sds_output_total + 1, previous, count, reads);
+      join
+      wait_drained();
+      check_register($sformatf("MIXED_LIMIT_COUNT after SDS %h", sds_numbers[sds_id(0, i)]),
+                     ADDRESS_MIXED_LIMIT_COUNT, {24'd0, count});
+      note($sformatf("SDS %h: %0d mixed-limit columns, %0d reads in flight", sds_numbers[sds_id(0, i)], count,
+                     reads));
+      previous = count;
+    end
+    if (counted == 0)
+      fail("the limits case has no SDS with mixed-limit columns");
+    if (erasure_only == 0)
+      fail("the limits case has no SDS in erasure-only mode with F of 3 or 4");
+
+    // Drop an SDS with a count between two others
+    first = -1;
+    second = -1;
+    for (int i = 0; i < case_sds[0]; i++)
+      if (status_words[sds_id(0, i)][55:48] != 0 && status_words[sds_id(0, i)][55:48] != previous)
+        if (first < 0)
+          first = i;
+        else if (second < 0 && status_words[sds_id(0, i)][55:48] != status_words[sds_id(0, first)][55:48])
+          second = i;
+    if (second < 0) begin
+      fail("the limits case has too few distinct mixed-limit counts");
+    end else begin
+      note($sformatf("SDS %h cut after 700 words, with SDS %h before and after it", sds_numbers[sds_id(0, second)],
+                     sds_numbers[sds_id(0, first)]));
+      send_sds(sds_id(0, first), INPUT_WORDS, complete);
+      wait_drained();
+      send_sds(sds_id(0, second), 700, complete);
+      check_register("MIXED_LIMIT_COUNT after a cut SDS", ADDRESS_MIXED_LIMIT_COUNT,
+                     {24'd0, status_words[sds_id(0, first)][55:48]});
+      fork
+        send_sds(sds_id(0, first), INPUT_WORDS, complete);
+        poll_mixed_limit(sds_output_total + 1, status_words[sds_id(0, first)][55:48],
+                         status_words[sds_id(0, first)][55:48], reads);
+      join
+      model_counter[COUNT_FRAMING] += 1;
+      wait_drained();
+    end
+
+    // A counter clear leaves the register
+    register_write(ADDRESS_COUNTER_CLEAR, 32'h1, EXPECT_OK, error);
+    for (int i = 0; i < COUNTERS; i++)
+      model_counter[i] = 0;
+    check_counters();
+  endtask
+
   task automatic finish_run();
     wait_drained();
     wait_cycles(100);
