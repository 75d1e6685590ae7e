--- a/rtl/rsd.sv
+++ b/rtl/rsd.sv
@@ -137,6 +137,9 @@
   logic        done_erasure_mode;
   logic [7:0]  done_failed_columns;
   logic [7:0]  done_corrected_columns;
+  logic        done_dropped;
+  logic [7:0]  done_limit_columns;
+  logic        mixed_limit_load;
   logic        drain_valid;
   logic        drain_ready;
   logic [1:0]  drain_region;
@@ -176,6 +179,7 @@
   logic [LANES-1:0]            lane_done_ready;
   logic [LANES-1:0]            lane_done_fail;
   logic [LANES-1:0]            lane_done_corrected;
+  logic [LANES-1:0]            lane_done_mixed_limit;
   logic [1:0][8:0][7:0]        erasure_locator;
   logic [1:0][3:0]             failed_rows;
   logic [1:0]                  erasure_mode;
@@ -190,6 +194,7 @@
   logic [3:0]                  column_key_length;
   logic                        column_key_fail;
   logic                        column_key_erasure_mode;
+  logic                        column_key_mixed_limit;
   logic [LANES-1:0][7:0]       column_patch_valid;
   logic [LANES-1:0][7:0]       column_patch_ready;
   logic [LANES-1:0][8:0]       column_patch_address;
@@ -492,6 +497,8 @@
     .done_erasure_mode      (done_erasure_mode),
     .done_failed_columns    (done_failed_columns),
     .done_corrected_columns (done_corrected_columns),
+    .done_dropped           (done_dropped),
+    .done_limit_columns     (done_limit_columns),
     .head_valid             (head_valid),
     .head_region            (head_region),
     .head_watermark         (head_watermark),
@@ -511,6 +518,7 @@
     .lane_done_ready        (lane_done_ready),
     .lane_done_fail         (lane_done_fail),
     .lane_done_corrected    (lane_done_corrected),
+    .lane_done_mixed_limit  (lane_done_mixed_limit),
     .erasure_locator        (erasure_locator),
     .failed_rows            (failed_rows),
     .erasure_mode           (erasure_mode),
@@ -534,6 +542,7 @@
     .key_length       (column_key_length),
     .key_fail         (column_key_fail),
     .key_erasure_mode (column_key_erasure_mode),
+    .key_mixed_limit  (column_key_mixed_limit),
     .busy             (column_solver_busy)
   );
 
@@ -559,6 +568,7 @@
       .key_length       (column_key_length),
       .key_fail         (column_key_fail),
       .key_erasure_mode (column_key_erasure_mode),
+      .key_mixed_limit  (column_key_mixed_limit),
       .patch_valid      (column_patch_valid[lane]),
       .patch_ready      (column_patch_ready[lane]),
       .patch_address    (column_patch_address[lane]),
@@ -569,6 +579,7 @@
       .done_ready       (lane_done_ready[lane]),
       .done_fail        (lane_done_fail[lane]),
       .done_corrected   (lane_done_corrected[lane]),
+      .done_mixed_limit (lane_done_mixed_limit[lane]),
       .busy             (lane_busy[lane])
     );
   end
@@ -669,6 +680,10 @@
   );
 
   // Registers
+  // The mixed-limit count of an SDS is taken when its column decoding ends,
+  // and a dropped SDS leaves the register unchanged.
+  assign mixed_limit_load = done_valid && done_ready && !done_dropped;
+
   rsd_regs u_regs (
     .clk                      (clk),
     .reset                    (core_reset),
@@ -689,7 +704,9 @@
     .status_corrected_rows    (status_corrected_rows),
     .status_corrected_columns (status_corrected_columns),
     .reread_raised            (reread_raised),
-    .framing_error            (framing_error)
+    .framing_error            (framing_error),
+    .mixed_limit_load         (mixed_limit_load),
+    .mixed_limit_columns      (done_limit_columns)
   );
 
   // APB bridge
--- a/rtl/rsd_column_control.sv
+++ b/rtl/rsd_column_control.sv
@@ -19,6 +19,8 @@
   output logic                   done_erasure_mode,
   output logic [7:0]             done_failed_columns,
   output logic [7:0]             done_corrected_columns,
+  output logic                   done_dropped,
+  output logic [7:0]             done_limit_columns,
 
   // Columns finished in the SDS at the head, for the drain
   output logic                   head_valid,
@@ -44,6 +46,7 @@
   output logic [LANES-1:0]       lane_done_ready,
   input  logic [LANES-1:0]       lane_done_fail,
   input  logic [LANES-1:0]       lane_done_corrected,
+  input  logic [LANES-1:0]       lane_done_mixed_limit,
 
   // Decoding setup of two SDSs, selected by bank
   output logic [1:0][8:0][7:0]   erasure_locator,
@@ -105,6 +108,7 @@
   logic [7:0]               head_column;
   logic [7:0]               failed_columns;
   logic [7:0]               corrected_columns;
+  logic [7:0]               mixed_limit_columns;
   logic                     result_taken;
 
   // Take the next SDS into the free bank
@@ -180,7 +184,7 @@
       if (counting && (build_bank == 1'(b))) begin
         erasure_locator[b] <= 72'h01;
         failed_rows[b] <= mask_count[3:0];
-        erasure_mode[b] <= (mask_count >= 6'd5) && (mask_count <= 6'd8);
+        erasure_mode[b] <= (mask_count >= 6'd3) && (mask_count <= 6'd8);
         bank_skip[b] <= (mask_count > 6'd8) || build_dropped;
         bank_skip_fail[b] <= (mask_count > 6'd8) && !build_dropped;
       end else if (building && (build_bank == 1'(b))) begin
@@ -325,16 +329,19 @@
       head_column <= '0;
       failed_columns <= '0;
       corrected_columns <= '0;
+      mixed_limit_columns <= '0;
     end else if (done_valid && done_ready) begin
       head_bank <= !head_bank;
       head_lane <= '0;
       head_column <= '0;
       failed_columns <= '0;
       corrected_columns <= '0;
+      mixed_limit_columns <= '0;
     end else if (result_taken) begin
       head_column <= head_column + 8'd1;
       failed_columns <= failed_columns + {7'd0, lane_done_fail[head_lane]};
       corrected_columns <= corrected_columns + {7'd0, lane_done_corrected[head_lane]};
+      mixed_limit_columns <= mixed_limit_columns + {7'd0, lane_done_mixed_limit[head_lane]};
       if (head_lane == POINTER_WIDTH'(LANES - 1)) begin
         head_lane <= '0;
       end else begin
@@ -349,6 +356,11 @@
   assign done_erasure_mode = !bank_skip[head_bank] && erasure_mode[head_bank];
   assign done_failed_columns = failed_columns;
   assign done_corrected_columns = corrected_columns;
+  assign done_dropped = bank_skip[head_bank] && !bank_skip_fail[head_bank];
+
+  // The count is left without saturation logic because an SDS has only 148
+  // columns.
+  assign done_limit_columns = mixed_limit_columns;
 
   // Show the drain how far the head SDS is written
   assign head_valid = head_active && !bank_skip[head_bank];
--- a/rtl/rsd_column_lane.sv
+++ b/rtl/rsd_column_lane.sv
@@ -29,6 +29,7 @@
   input  logic [3:0]             key_length,
   input  logic                   key_fail,
   input  logic                   key_erasure_mode,
+  input  logic                   key_mixed_limit,
 
   // Word patches, one for each macro
   output logic [7:0]             patch_valid,
@@ -43,6 +44,7 @@
   input  logic                   done_ready,
   output logic                   done_fail,
   output logic                   done_corrected,
+  output logic                   done_mixed_limit,
 
   output logic                   busy
 );
@@ -132,6 +134,7 @@
   logic [3:0]            errata_length;
   logic                  column_key_fail;
   logic                  column_erasure_mode;
+  logic                  column_mixed_limit;
   logic [8:0]            patch_column_address;
 
   // Evaluation stage, one entry for each row of a step
@@ -286,6 +289,7 @@
       errata_length <= key_length;
       column_key_fail <= key_fail;
       column_erasure_mode <= key_erasure_mode;
+      column_mixed_limit <= key_mixed_limit;
       patch_column_address <= waiting_address;
     end
   end
@@ -397,6 +401,11 @@
     assign patch_value[q] = values[4 * q +: 4];
   end
 
+  // Count a column at the mixed-mode limit only where its roots match L
+  // The key and the root count hold while done_valid is high, because the
+  // next key is taken only after the result.
+  assign done_mixed_limit = column_mixed_limit && (root_count == {2'b00, errata_length});
+
   assign patch_valid = patch_open;
   assign patch_address = patch_column_address;
 
--- a/rtl/rsd_column_solver.sv
+++ b/rtl/rsd_column_solver.sv
@@ -24,6 +24,7 @@
   output logic [3:0]                  key_length,
   output logic                        key_fail,
   output logic                        key_erasure_mode,
+  output logic                        key_mixed_limit,
 
   output logic                        busy
 );
@@ -79,9 +80,12 @@
   logic [3:0]               length_next;
 
   // Failure check
-  logic [3:0]               errata_length;
+  // Keep the base's length and failure check as nets of their own, so that
+  // the limit check is added beside them rather than merged into them.
+  (* keep *) logic [3:0]    errata_length;
   logic                     forney_excess;
-  logic                     check_fail;
+  (* keep *) logic          check_fail;
+  logic                     check_limit;
 
   // Key register
   logic                     key_full;
@@ -250,6 +254,10 @@
                     ? forney_excess
                     : ({errata_length, 1'b0} > 5'd8 + {1'b0, failed_rows[iterate_bank]});
 
+  // Fail a mixed column at 2L - F above 6
+  assign check_limit = !erasure_mode[iterate_bank]
+                     && ({errata_length, 1'b0} > 5'd6 + {1'b0, failed_rows[iterate_bank]});
+
   // Hold the key for its lane
   assign key_taken = key_full && key_ready[key_lane];
 
@@ -275,8 +283,9 @@
       key_lambda <= lambda_result;
       key_omega <= product_result;
       key_length <= errata_length;
-      key_fail <= check_fail;
+      key_fail <= check_fail || check_limit;
       key_erasure_mode <= erasure_mode[iterate_bank];
+      key_mixed_limit <= check_limit && !check_fail;
     end
   end
 
--- a/rtl/rsd_regs.sv
+++ b/rtl/rsd_regs.sv
@@ -25,7 +25,9 @@
   input  logic [5:0]  status_corrected_rows,
   input  logic [7:0]  status_corrected_columns,
   input  logic        reread_raised,
-  input  logic        framing_error
+  input  logic        framing_error,
+  input  logic        mixed_limit_load,
+  input  logic [7:0]  mixed_limit_columns
 );
 
   // Register word indices, address bits 11:2
@@ -53,6 +55,7 @@
   logic        write_enable;
   logic        counter_clear;
   logic [31:0] read_data;
+  (* keep *) logic [31:0] base_read_data;
   logic        read_error;
 
   // Status and counters
@@ -65,6 +68,7 @@
   logic [31:0] failed_column_count;
   logic [31:0] reread_count;
   logic [31:0] framing_errors;
+  logic [7:0]  mixed_limit_count;
 
   // Synchronize the request
   // Address, direction and data are held by the bridge while the request is
@@ -106,26 +110,31 @@
 
   // Select the read data
   always_comb begin
-    read_data = '0;
+    base_read_data = '0;
     read_error = 1'b0;
     case (word_index)
-      ID: read_data = IDENTIFIER;
-      CONTROL: read_data = {31'd0, reread_enable};
-      COUNTER_CLEAR: read_data = '0;
-      LAST_STATUS: read_data = last_status;
-      SDS_COUNT: read_data = sds_count;
-      FAILED_SDS_COUNT: read_data = failed_sds_count;
-      CORRECTED_ROW_COUNT: read_data = corrected_row_count;
-      FAILED_ROW_COUNT: read_data = failed_row_count;
-      CORRECTED_COLUMN_COUNT: read_data = corrected_column_count;
-      FAILED_COLUMN_COUNT: read_data = failed_column_count;
-      REREAD_COUNT: read_data = reread_count;
-      FRAMING_ERRORS: read_data = framing_errors;
-      MIXED_LIMIT_COUNT: read_data = '0;
+      ID: base_read_data = IDENTIFIER;
+      CONTROL: base_read_data = {31'd0, reread_enable};
+      COUNTER_CLEAR: base_read_data = '0;
+      LAST_STATUS: base_read_data = last_status;
+      SDS_COUNT: base_read_data = sds_count;
+      FAILED_SDS_COUNT: base_read_data = failed_sds_count;
+      CORRECTED_ROW_COUNT: base_read_data = corrected_row_count;
+      FAILED_ROW_COUNT: base_read_data = failed_row_count;
+      CORRECTED_COLUMN_COUNT: base_read_data = corrected_column_count;
+      FAILED_COLUMN_COUNT: base_read_data = failed_column_count;
+      REREAD_COUNT: base_read_data = reread_count;
+      FRAMING_ERRORS: base_read_data = framing_errors;
+      MIXED_LIMIT_COUNT: base_read_data = '0;
       default: read_error = 1'b1;
     endcase
   end
 
+  // Merge the mixed-limit count into the low byte
+  // The base's selection is kept as a net of its own, so that the ECO adds
+  // gates to it rather than a new selection.
+  assign read_data = base_read_data | {24'd0, mixed_limit_count & {8{word_index == MIXED_LIMIT_COUNT}}};
+
   // Load the response, datapath without reset
   // The bridge reads the response only while the acknowledge is high.
   always_ff @(posedge clk) begin
@@ -190,6 +199,15 @@
     end
   end
 
+  // Capture the mixed-limit count when an SDS finishes column decoding
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      mixed_limit_count <= '0;
+    end else if (mixed_limit_load) begin
+      mixed_limit_count <= mixed_limit_columns;
+    end
+  end
+
   // Check the handshake
   always_ff @(posedge clk) begin
     if (!reset) begin
