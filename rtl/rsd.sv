// Product-code decoder top
module rsd #(
  parameter int COLUMN_LANES = 5
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Input stream
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [7:0]  in_sds,
  output logic        in_ready,

  // Output stream
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  input  logic        out_ready,

  // Status, valid with out_last
  output logic [7:0]  sts_sds,
  output logic        sts_fail,
  output logic        sts_erasure_mode,
  output logic [5:0]  sts_failed_rows,
  output logic [7:0]  sts_failed_columns,
  output logic [5:0]  sts_corrected_rows,
  output logic [7:0]  sts_corrected_columns,

  // Reread
  output logic        rr_req,
  output logic [7:0]  rr_sds,
  input  logic        rr_ack,

  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int LANES = COLUMN_LANES;

  // Resets
  logic core_reset;
  logic apb_reset;

  rsd_reset_sync #(.STRETCH_CYCLES(16)) u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  rsd_reset_sync #(.STRETCH_CYCLES(8)) u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Input events and words
  logic        region_available;
  logic        entry_available;
  logic [1:0]  fill_region;
  logic        sds_start;
  logic [7:0]  sds_number;
  logic        sds_truncate;
  logic [1:0]  truncate_region;
  logic        sds_filled;
  logic        framing_error;
  logic        word_valid;
  logic [31:0] word_data;
  logic [10:0] word_index;
  logic [1:0]  word_region;
  logic [2:0]  word_macro;
  logic [8:0]  word_address;

  // Row path
  logic                   syndrome_valid;
  logic                   syndrome_ready;
  logic [7:0][11:0][7:0]  syndromes;
  logic [1:0]             syndrome_region;
  logic [1:0]             syndrome_group;
  logic                   syndrome_last;
  logic                   syndrome_empty;
  logic                   row_key_valid;
  logic                   row_key_ready;
  logic [6:0][7:0]        row_key_lambda;
  logic [5:0][7:0]        row_key_omega;
  logic [3:0]             row_key_length;
  logic [4:0]             row_key_row;
  logic [1:0]             row_key_region;
  logic                   row_key_last;
  logic                   row_key_empty;
  logic                   row_patch_valid;
  logic                   row_patch_ready;
  logic [2:0]             row_patch_macro;
  logic [8:0]             row_patch_address;
  logic [3:0]             row_patch_mask;
  logic [31:0]            row_patch_value;
  logic                   row_patch_pending;
  logic                   rows_done_valid;
  logic                   rows_done_ready;
  logic [31:0]            rows_failed_mask;
  logic [5:0]             rows_corrected;
  logic                   row_syndrome_busy;
  logic                   row_solver_busy;
  logic                   row_chien_busy;

  // Region manager
  logic        decode_valid;
  logic        decode_ready;
  logic [1:0]  decode_region;
  logic [31:0] decode_failed_mask;
  logic        decode_dropped;
  logic        done_valid;
  logic        done_ready;
  logic        done_fail;
  logic        done_erasure_mode;
  logic [7:0]  done_failed_columns;
  logic [7:0]  done_corrected_columns;
  logic        drain_valid;
  logic        drain_ready;
  logic [1:0]  drain_region;
  logic        drain_dropped;
  logic [2:0]  region_decoded;
  logic        drain_done_valid;
  logic        drain_done_ready;
  logic [7:0]  status_sds;
  logic        status_fail;
  logic        status_erasure_mode;
  logic [5:0]  status_failed_rows;
  logic [7:0]  status_failed_columns;
  logic [5:0]  status_corrected_rows;
  logic [7:0]  status_corrected_columns;
  logic        sds_output_done;
  logic        resolve_valid;
  logic        resolve_fail;

  // Column path
  logic                        head_valid;
  logic [1:0]                  head_region;
  logic [7:0]                  head_watermark;
  logic                        column_read_valid;
  logic [2:0]                  column_read_macro;
  logic [8:0]                  column_read_address;
  logic                        column_data_valid;
  logic [31:0]                 column_data;
  logic [LANES-1:0]            lane_start;
  logic [8:0]                  lane_address;
  logic                        lane_bank;
  logic [LANES-1:0]            lane_idle;
  logic [LANES-1:0]            lane_word_valid;
  logic [31:0]                 lane_word;
  logic [2:0]                  lane_word_index;
  logic [LANES-1:0]            lane_done_valid;
  logic [LANES-1:0]            lane_done_ready;
  logic [LANES-1:0]            lane_done_fail;
  logic [LANES-1:0]            lane_done_corrected;
  logic [1:0][8:0][7:0]        erasure_locator;
  logic [1:0][3:0]             failed_rows;
  logic [1:0]                  erasure_mode;
  logic [LANES-1:0]            solve_valid;
  logic [LANES-1:0]            solve_ready;
  logic [LANES-1:0][7:0][7:0]  solve_syndromes;
  logic [LANES-1:0]            solve_bank;
  logic [LANES-1:0]            column_key_valid;
  logic [LANES-1:0]            column_key_ready;
  logic [8:0][7:0]             column_key_lambda;
  logic [7:0][7:0]             column_key_omega;
  logic [3:0]                  column_key_length;
  logic                        column_key_fail;
  logic                        column_key_erasure_mode;
  logic [LANES-1:0][7:0]       column_patch_valid;
  logic [LANES-1:0][7:0]       column_patch_ready;
  logic [LANES-1:0][8:0]       column_patch_address;
  logic [LANES-1:0][7:0][3:0]  column_patch_mask;
  logic [LANES-1:0][7:0][31:0] column_patch_value;
  logic [LANES-1:0]            column_patch_pending;
  logic                        column_control_busy;
  logic                        column_solver_busy;
  logic [LANES-1:0]            lane_busy;

  // Buffer and drain
  logic        drain_read_valid;
  logic        drain_read_ready;
  logic [2:0]  drain_read_macro;
  logic [8:0]  drain_read_address;
  logic        drain_data_valid;
  logic [31:0] drain_data;
  logic        buffer_busy_next;
  logic        buffer_busy;
  logic        buffer_active;
  logic        drain_busy;

  // Registers and reread
  logic        reread_enable;
  logic        reread_raised;
  logic        apb_request;
  logic [11:0] apb_request_address;
  logic        apb_request_write;
  logic [31:0] apb_request_data;
  logic        apb_acknowledge;
  logic [31:0] apb_response_data;
  logic        apb_response_error;

  // Unit clock gates
  // Each gate stays open while the core reset is asserted, so that the
  // synchronous reset reaches every register behind it.
  logic row_clock;
  logic column_clock;
  logic buffer_clock;
  logic drain_clock;
  logic row_enable;
  logic column_enable;
  logic column_busy;
  logic column_active;
  logic buffer_enable;
  logic drain_enable;

  assign row_enable = core_reset
                    | word_valid
                    | sds_truncate
                    | row_syndrome_busy
                    | row_solver_busy
                    | row_chien_busy;

  // Register the column units' busy beside their gate
  // The lanes' busy flags start at column clock leaves across the die, so
  // the enable takes them a cycle late from a flop on the ungated clock. A
  // lane only leaves idle on a start from the column control, and a unit
  // only leaves idle on decode_valid, so both are registered with the busy
  // flags and the gate never opens later than the units need.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      column_busy <= 1'b0;
    end else begin
      column_busy <= decode_valid
                   | column_control_busy
                   | column_solver_busy
                   | (|lane_busy)
                   | (|lane_start);
    end
  end

  assign column_active = column_control_busy
                       | column_solver_busy
                       | (|lane_busy);

  assign column_enable = core_reset
                       | decode_valid
                       | column_busy;

  // Register the buffer's busy beside its gate
  // The buffer predicts its busy a cycle ahead, so that the enable starts
  // from a flop on the ungated clock instead of from the wrapper flags at
  // the leaves of the buffer clock across the die.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_busy <= 1'b0;
    end else begin
      buffer_busy <= buffer_busy_next;
    end
  end

  assign buffer_enable = core_reset
                       | word_valid
                       | row_patch_valid
                       | (|column_patch_valid)
                       | column_read_valid
                       | drain_read_valid
                       | buffer_busy;

  assign drain_enable = core_reset
                      | drain_valid
                      | drain_busy;

  rsd_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (test_mode),
    .gated_clock (row_clock)
  );

  rsd_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_enable),
    .test_enable (test_mode),
    .gated_clock (column_clock)
  );

  // Check that no column unit is busy behind its gate
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (column_enable || test_mode || !column_active)
        else $error("rsd: column unit busy while its clock gate is closed");
    end
  end

  rsd_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (test_mode),
    .gated_clock (buffer_clock)
  );

  // Check that no buffer access is lost behind its gate
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (buffer_enable || test_mode || !buffer_active)
        else $error("rsd: buffer port or wrapper busy while its clock gate is closed");
    end
  end

  rsd_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (test_mode),
    .gated_clock (drain_clock)
  );

  // Input
  rsd_input u_input (
    .clk              (clk),
    .reset            (core_reset),
    .in_data          (in_data),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_sds           (in_sds),
    .in_ready         (in_ready),
    .region_available (region_available),
    .entry_available  (entry_available),
    .fill_region      (fill_region),
    .sds_start        (sds_start),
    .sds_number       (sds_number),
    .sds_truncate     (sds_truncate),
    .truncate_region  (truncate_region),
    .sds_filled       (sds_filled),
    .framing_error    (framing_error),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_index       (word_index),
    .word_region      (word_region),
    .word_macro       (word_macro),
    .word_address     (word_address)
  );

  // Region manager
  rsd_region u_region (
    .clk                      (clk),
    .reset                    (core_reset),
    .sds_start                (sds_start),
    .sds_number               (sds_number),
    .sds_truncate             (sds_truncate),
    .sds_filled               (sds_filled),
    .region_available         (region_available),
    .fill_region              (fill_region),
    .rows_done_valid          (rows_done_valid),
    .rows_done_ready          (rows_done_ready),
    .rows_failed_mask         (rows_failed_mask),
    .rows_corrected           (rows_corrected),
    .decode_valid             (decode_valid),
    .decode_ready             (decode_ready),
    .decode_region            (decode_region),
    .decode_failed_mask       (decode_failed_mask),
    .decode_dropped           (decode_dropped),
    .done_valid               (done_valid),
    .done_ready               (done_ready),
    .done_fail                (done_fail),
    .done_erasure_mode        (done_erasure_mode),
    .done_failed_columns      (done_failed_columns),
    .done_corrected_columns   (done_corrected_columns),
    .drain_valid              (drain_valid),
    .drain_ready              (drain_ready),
    .drain_region             (drain_region),
    .drain_dropped            (drain_dropped),
    .region_decoded           (region_decoded),
    .drain_done_valid         (drain_done_valid),
    .drain_done_ready         (drain_done_ready),
    .status_sds               (status_sds),
    .status_fail              (status_fail),
    .status_erasure_mode      (status_erasure_mode),
    .status_failed_rows       (status_failed_rows),
    .status_failed_columns    (status_failed_columns),
    .status_corrected_rows    (status_corrected_rows),
    .status_corrected_columns (status_corrected_columns),
    .sds_output_done          (sds_output_done),
    .resolve_valid            (resolve_valid),
    .resolve_fail             (resolve_fail)
  );

  // Row path
  rsd_row_syndrome u_row_syndrome (
    .clk             (row_clock),
    .reset           (core_reset),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_index      (word_index),
    .word_region     (word_region),
    .sds_truncate    (sds_truncate),
    .truncate_region (truncate_region),
    .syndrome_valid  (syndrome_valid),
    .syndrome_ready  (syndrome_ready),
    .syndromes       (syndromes),
    .syndrome_region (syndrome_region),
    .syndrome_group  (syndrome_group),
    .syndrome_last   (syndrome_last),
    .syndrome_empty  (syndrome_empty),
    .busy            (row_syndrome_busy)
  );

  rsd_row_solver u_row_solver (
    .clk             (row_clock),
    .reset           (core_reset),
    .syndrome_valid  (syndrome_valid),
    .syndrome_ready  (syndrome_ready),
    .syndromes       (syndromes),
    .syndrome_region (syndrome_region),
    .syndrome_group  (syndrome_group),
    .syndrome_last   (syndrome_last),
    .syndrome_empty  (syndrome_empty),
    .key_valid       (row_key_valid),
    .key_ready       (row_key_ready),
    .key_lambda      (row_key_lambda),
    .key_omega       (row_key_omega),
    .key_length      (row_key_length),
    .key_row         (row_key_row),
    .key_region      (row_key_region),
    .key_last        (row_key_last),
    .key_empty       (row_key_empty),
    .busy            (row_solver_busy)
  );

  rsd_row_chien u_row_chien (
    .clk              (row_clock),
    .reset            (core_reset),
    .key_valid        (row_key_valid),
    .key_ready        (row_key_ready),
    .key_lambda       (row_key_lambda),
    .key_omega        (row_key_omega),
    .key_length       (row_key_length),
    .key_row          (row_key_row),
    .key_region       (row_key_region),
    .key_last         (row_key_last),
    .key_empty        (row_key_empty),
    .patch_valid      (row_patch_valid),
    .patch_ready      (row_patch_ready),
    .patch_macro      (row_patch_macro),
    .patch_address    (row_patch_address),
    .patch_mask       (row_patch_mask),
    .patch_value      (row_patch_value),
    .patch_pending    (row_patch_pending),
    .rows_done_valid  (rows_done_valid),
    .rows_done_ready  (rows_done_ready),
    .rows_failed_mask (rows_failed_mask),
    .rows_corrected   (rows_corrected),
    .busy             (row_chien_busy)
  );

  // Column path
  rsd_column_control #(.LANES(LANES)) u_column_control (
    .clk                    (column_clock),
    .reset                  (core_reset),
    .decode_valid           (decode_valid),
    .decode_ready           (decode_ready),
    .decode_region          (decode_region),
    .decode_failed_mask     (decode_failed_mask),
    .decode_dropped         (decode_dropped),
    .done_valid             (done_valid),
    .done_ready             (done_ready),
    .done_fail              (done_fail),
    .done_erasure_mode      (done_erasure_mode),
    .done_failed_columns    (done_failed_columns),
    .done_corrected_columns (done_corrected_columns),
    .head_valid             (head_valid),
    .head_region            (head_region),
    .head_watermark         (head_watermark),
    .column_read_valid      (column_read_valid),
    .column_read_macro      (column_read_macro),
    .column_read_address    (column_read_address),
    .column_data_valid      (column_data_valid),
    .column_data            (column_data),
    .lane_start             (lane_start),
    .lane_address           (lane_address),
    .lane_bank              (lane_bank),
    .lane_idle              (lane_idle),
    .lane_word_valid        (lane_word_valid),
    .lane_word              (lane_word),
    .lane_word_index        (lane_word_index),
    .lane_done_valid        (lane_done_valid),
    .lane_done_ready        (lane_done_ready),
    .lane_done_fail         (lane_done_fail),
    .lane_done_corrected    (lane_done_corrected),
    .erasure_locator        (erasure_locator),
    .failed_rows            (failed_rows),
    .erasure_mode           (erasure_mode),
    .busy                   (column_control_busy)
  );

  rsd_column_solver #(.LANES(LANES)) u_column_solver (
    .clk              (column_clock),
    .reset            (core_reset),
    .solve_valid      (solve_valid),
    .solve_ready      (solve_ready),
    .solve_syndromes  (solve_syndromes),
    .solve_bank       (solve_bank),
    .erasure_locator  (erasure_locator),
    .failed_rows      (failed_rows),
    .erasure_mode     (erasure_mode),
    .key_valid        (column_key_valid),
    .key_ready        (column_key_ready),
    .key_lambda       (column_key_lambda),
    .key_omega        (column_key_omega),
    .key_length       (column_key_length),
    .key_fail         (column_key_fail),
    .key_erasure_mode (column_key_erasure_mode),
    .busy             (column_solver_busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rsd_column_lane #(.LANES(LANES)) u_lane (
      .clk              (column_clock),
      .reset            (core_reset),
      .start            (lane_start[lane]),
      .address          (lane_address),
      .bank             (lane_bank),
      .idle             (lane_idle[lane]),
      .word_valid       (lane_word_valid[lane]),
      .word             (lane_word),
      .word_index       (lane_word_index),
      .solve_valid      (solve_valid[lane]),
      .solve_ready      (solve_ready[lane]),
      .solve_syndromes  (solve_syndromes[lane]),
      .solve_bank       (solve_bank[lane]),
      .key_valid        (column_key_valid[lane]),
      .key_ready        (column_key_ready[lane]),
      .key_lambda       (column_key_lambda),
      .key_omega        (column_key_omega),
      .key_length       (column_key_length),
      .key_fail         (column_key_fail),
      .key_erasure_mode (column_key_erasure_mode),
      .patch_valid      (column_patch_valid[lane]),
      .patch_ready      (column_patch_ready[lane]),
      .patch_address    (column_patch_address[lane]),
      .patch_mask       (column_patch_mask[lane]),
      .patch_value      (column_patch_value[lane]),
      .patch_pending    (column_patch_pending[lane]),
      .done_valid       (lane_done_valid[lane]),
      .done_ready       (lane_done_ready[lane]),
      .done_fail        (lane_done_fail[lane]),
      .done_corrected   (lane_done_corrected[lane]),
      .busy             (lane_busy[lane])
    );
  end

  // Buffer
  rsd_buffer #(.LANES(LANES)) u_buffer (
    .clk                  (buffer_clock),
    .reset                (core_reset),
    .fill_valid           (word_valid),
    .fill_macro           (word_macro),
    .fill_address         (word_address),
    .fill_data            (word_data),
    .row_patch_valid      (row_patch_valid),
    .row_patch_ready      (row_patch_ready),
    .row_patch_macro      (row_patch_macro),
    .row_patch_address    (row_patch_address),
    .row_patch_mask       (row_patch_mask),
    .row_patch_value      (row_patch_value),
    .row_patch_pending    (row_patch_pending),
    .column_patch_valid   (column_patch_valid),
    .column_patch_ready   (column_patch_ready),
    .column_patch_address (column_patch_address),
    .column_patch_mask    (column_patch_mask),
    .column_patch_value   (column_patch_value),
    .column_patch_pending (column_patch_pending),
    .column_read_valid    (column_read_valid),
    .column_read_macro    (column_read_macro),
    .column_read_address  (column_read_address),
    .column_data_valid    (column_data_valid),
    .column_data          (column_data),
    .drain_read_valid     (drain_read_valid),
    .drain_read_ready     (drain_read_ready),
    .drain_read_macro     (drain_read_macro),
    .drain_read_address   (drain_read_address),
    .drain_data_valid     (drain_data_valid),
    .drain_data           (drain_data),
    .busy_next            (buffer_busy_next),
    .active               (buffer_active)
  );

  // Drain
  rsd_drain u_drain (
    .clk                      (drain_clock),
    .reset                    (core_reset),
    .drain_valid              (drain_valid),
    .drain_ready              (drain_ready),
    .drain_region             (drain_region),
    .drain_dropped            (drain_dropped),
    .region_decoded           (region_decoded),
    .head_valid               (head_valid),
    .head_region              (head_region),
    .head_watermark           (head_watermark),
    .drain_done_valid         (drain_done_valid),
    .drain_done_ready         (drain_done_ready),
    .drain_read_valid         (drain_read_valid),
    .drain_read_ready         (drain_read_ready),
    .drain_read_macro         (drain_read_macro),
    .drain_read_address       (drain_read_address),
    .drain_data_valid         (drain_data_valid),
    .drain_data               (drain_data),
    .status_sds               (status_sds),
    .status_fail              (status_fail),
    .status_erasure_mode      (status_erasure_mode),
    .status_failed_rows       (status_failed_rows),
    .status_failed_columns    (status_failed_columns),
    .status_corrected_rows    (status_corrected_rows),
    .status_corrected_columns (status_corrected_columns),
    .out_data                 (out_data),
    .out_valid                (out_valid),
    .out_first                (out_first),
    .out_last                 (out_last),
    .out_ready                (out_ready),
    .sts_sds                  (sts_sds),
    .sts_fail                 (sts_fail),
    .sts_erasure_mode         (sts_erasure_mode),
    .sts_failed_rows          (sts_failed_rows),
    .sts_failed_columns       (sts_failed_columns),
    .sts_corrected_rows       (sts_corrected_rows),
    .sts_corrected_columns    (sts_corrected_columns),
    .busy                     (drain_busy)
  );

  // Reread
  rsd_reread u_reread (
    .clk             (clk),
    .reset           (core_reset),
    .reread_enable   (reread_enable),
    .sds_start       (sds_start),
    .sds_number      (sds_number),
    .entry_available (entry_available),
    .sds_truncate    (sds_truncate),
    .resolve_valid   (resolve_valid),
    .resolve_fail    (resolve_fail),
    .rr_req          (rr_req),
    .rr_sds          (rr_sds),
    .rr_ack          (rr_ack),
    .reread_raised   (reread_raised)
  );

  // Registers
  rsd_regs u_regs (
    .clk                      (clk),
    .reset                    (core_reset),
    .request                  (apb_request),
    .request_address          (apb_request_address),
    .request_write            (apb_request_write),
    .request_data             (apb_request_data),
    .acknowledge              (apb_acknowledge),
    .response_data            (apb_response_data),
    .response_error           (apb_response_error),
    .reread_enable            (reread_enable),
    .sds_output_done          (sds_output_done),
    .status_sds               (status_sds),
    .status_fail              (status_fail),
    .status_erasure_mode      (status_erasure_mode),
    .status_failed_rows       (status_failed_rows),
    .status_failed_columns    (status_failed_columns),
    .status_corrected_rows    (status_corrected_rows),
    .status_corrected_columns (status_corrected_columns),
    .reread_raised            (reread_raised),
    .framing_error            (framing_error)
  );

  // APB bridge
  rsd_apb u_apb (
    .pclk            (pclk),
    .reset           (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (apb_request),
    .request_address (apb_request_address),
    .request_write   (apb_request_write),
    .request_data    (apb_request_data),
    .acknowledge     (apb_acknowledge),
    .response_data   (apb_response_data),
    .response_error  (apb_response_error),
    .core_reset      (core_reset)
  );

endmodule
