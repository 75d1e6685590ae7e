// Region manager and SDS table
module rsd_region (
  input  logic        clk,
  input  logic        reset,

  // SDS events from the input
  input  logic        sds_start,
  input  logic [7:0]  sds_number,
  input  logic        sds_truncate,
  input  logic        sds_filled,
  output logic        region_available,
  output logic [1:0]  fill_region,

  // Row decoding finished, in SDS order
  input  logic        rows_done_valid,
  output logic        rows_done_ready,
  input  logic [31:0] rows_failed_mask,
  input  logic [5:0]  rows_corrected,

  // Column decoding, in SDS order
  output logic        decode_valid,
  input  logic        decode_ready,
  output logic [1:0]  decode_region,
  output logic [31:0] decode_failed_mask,
  output logic        decode_dropped,
  input  logic        done_valid,
  output logic        done_ready,
  input  logic        done_fail,
  input  logic        done_erasure_mode,
  input  logic [7:0]  done_failed_columns,
  input  logic [7:0]  done_corrected_columns,

  // Drain
  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [1:0]  drain_region,
  output logic        drain_dropped,
  output logic [2:0]  region_decoded,
  input  logic        drain_done_valid,
  output logic        drain_done_ready,

  // Status of the SDS being drained
  output logic [7:0]  status_sds,
  output logic        status_fail,
  output logic        status_erasure_mode,
  output logic [5:0]  status_failed_rows,
  output logic [7:0]  status_failed_columns,
  output logic [5:0]  status_corrected_rows,
  output logic [7:0]  status_corrected_columns,
  output logic        sds_output_done,

  // Reread resolution, in SDS order over the SDSs that were not dropped
  output logic        resolve_valid,
  output logic        resolve_fail
);

  localparam int REGIONS = 3;

  // Step a region pointer in rotation
  function automatic logic [1:0] next_region(input logic [1:0] region);
    return region == 2'd2 ? 2'd0 : region + 2'd1;
  endfunction

  // Count the failed rows in an adder tree
  function automatic logic [5:0] count_rows(input logic [31:0] mask);
    logic [15:0][1:0] pairs;
    logic [7:0][2:0]  quads;
    logic [3:0][3:0]  octets;
    logic [1:0][4:0]  halves;
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, mask[2 * i]} + {1'b0, mask[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2 * i]} + {1'b0, octets[2 * i + 1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  // Pointers, each following the SDS order
  logic [1:0] fill_pointer;
  logic [1:0] filling_region;
  logic [1:0] rows_pointer;
  logic [1:0] decode_pointer;
  logic [1:0] done_pointer;
  logic [1:0] drain_pointer;
  logic       filling;
  logic       drain_active;

  // Region flags
  logic [REGIONS-1:0] allocated;
  logic [REGIONS-1:0] allocated_next;
  logic [REGIONS-1:0] dropped;
  logic [REGIONS-1:0] rows_finished;
  logic [REGIONS-1:0] decode_taken;
  logic [REGIONS-1:0] decoded;

  // SDS table, qualified by the region flags
  logic [REGIONS-1:0][7:0]  table_sds;
  logic [REGIONS-1:0][31:0] table_failed_mask;
  logic [REGIONS-1:0][5:0]  table_failed_rows;
  logic [REGIONS-1:0][5:0]  table_corrected_rows;
  logic [REGIONS-1:0]       table_fail;
  logic [REGIONS-1:0]       table_erasure_mode;
  logic [REGIONS-1:0][7:0]  table_failed_columns;
  logic [REGIONS-1:0][7:0]  table_corrected_columns;

  logic decode_take;
  logic drain_take;
  logic drain_finish;

  assign fill_region = fill_pointer;
  assign rows_done_ready = 1'b1;
  assign done_ready = 1'b1;
  assign drain_done_ready = 1'b1;

  // Hand the oldest SDS with finished rows to the column decoder
  assign decode_region = decode_pointer;
  assign decode_valid = allocated[decode_pointer] && rows_finished[decode_pointer] && !decode_taken[decode_pointer];
  assign decode_failed_mask = table_failed_mask[decode_pointer];
  assign decode_dropped = dropped[decode_pointer];
  assign decode_take = decode_valid && decode_ready;

  // Hand the oldest SDS with finished rows to the drain
  // A dropped SDS waits until the column decoder has passed it, so that its
  // region is never freed ahead of the decode pointer.
  assign drain_region = drain_pointer;
  assign drain_dropped = dropped[drain_pointer];
  assign drain_valid = !drain_active
                     && allocated[drain_pointer]
                     && rows_finished[drain_pointer]
                     && (!dropped[drain_pointer] || decoded[drain_pointer]);
  assign drain_take = drain_valid && drain_ready;
  assign drain_finish = drain_done_valid && drain_active;
  assign region_decoded = decoded;

  // Status of the SDS at the drain pointer
  assign status_sds = table_sds[drain_pointer];
  assign status_fail = table_fail[drain_pointer];
  assign status_erasure_mode = table_erasure_mode[drain_pointer];
  assign status_failed_rows = table_failed_rows[drain_pointer];
  assign status_failed_columns = table_failed_columns[drain_pointer];
  assign status_corrected_rows = table_corrected_rows[drain_pointer];
  assign status_corrected_columns = table_corrected_columns[drain_pointer];
  assign sds_output_done = drain_finish && !dropped[drain_pointer];

  // Allocate and free regions
  always_comb begin
    allocated_next = allocated;
    if (sds_start) begin
      allocated_next[fill_pointer] = 1'b1;
    end
    if (drain_finish) begin
      allocated_next[drain_pointer] = 1'b0;
    end
  end

  // Step the pointers and flags
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pointer <= '0;
      filling_region <= '0;
      rows_pointer <= '0;
      decode_pointer <= '0;
      done_pointer <= '0;
      drain_pointer <= '0;
      filling <= 1'b0;
      drain_active <= 1'b0;
      allocated <= '0;
      dropped <= '0;
      rows_finished <= '0;
      decode_taken <= '0;
      decoded <= '0;
      region_available <= 1'b1;
      resolve_valid <= 1'b0;
      resolve_fail <= 1'b0;
    end else begin
      allocated <= allocated_next;
      region_available <= !(&allocated_next);
      resolve_valid <= done_valid && !dropped[done_pointer];
      if (sds_start) begin
        fill_pointer <= next_region(fill_pointer);
        filling_region <= fill_pointer;
        filling <= 1'b1;
        dropped[fill_pointer] <= 1'b0;
        rows_finished[fill_pointer] <= 1'b0;
        decode_taken[fill_pointer] <= 1'b0;
        decoded[fill_pointer] <= 1'b0;
      end else if (sds_truncate || sds_filled) begin
        filling <= 1'b0;
      end
      if (sds_truncate) begin
        dropped[filling_region] <= 1'b1;
      end
      if (rows_done_valid) begin
        rows_pointer <= next_region(rows_pointer);
        rows_finished[rows_pointer] <= 1'b1;
      end
      if (decode_take) begin
        decode_pointer <= next_region(decode_pointer);
        decode_taken[decode_pointer] <= 1'b1;
      end
      if (done_valid) begin
        done_pointer <= next_region(done_pointer);
        decoded[done_pointer] <= 1'b1;
        resolve_fail <= done_fail;
      end
      if (drain_take) begin
        drain_active <= 1'b1;
      end else if (drain_finish) begin
        drain_active <= 1'b0;
      end
      if (drain_finish) begin
        drain_pointer <= next_region(drain_pointer);
      end
    end
  end

  // Write the SDS table, without reset
  always_ff @(posedge clk) begin
    if (sds_start) begin
      table_sds[fill_pointer] <= sds_number;
    end
    if (rows_done_valid) begin
      table_failed_mask[rows_pointer] <= rows_failed_mask;
      table_failed_rows[rows_pointer] <= count_rows(rows_failed_mask);
      table_corrected_rows[rows_pointer] <= rows_corrected;
    end
    if (done_valid) begin
      table_fail[done_pointer] <= done_fail;
      table_erasure_mode[done_pointer] <= done_erasure_mode;
      table_failed_columns[done_pointer] <= done_failed_columns;
      table_corrected_columns[done_pointer] <= done_corrected_columns;
    end
  end

  // Check the SDS order
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(sds_start && (allocated[fill_pointer] || filling)))
        else $error("rsd_region: start without a free region");
      assert (!((sds_truncate || sds_filled) && !filling))
        else $error("rsd_region: end of fill without an SDS being filled");
      assert (!(rows_done_valid && (!allocated[rows_pointer] || rows_finished[rows_pointer]
                                    || (filling && rows_pointer == filling_region))))
        else $error("rsd_region: rows done for region %0d out of order", rows_pointer);
      assert (!(done_valid && (!decode_taken[done_pointer] || decoded[done_pointer])))
        else $error("rsd_region: column done for region %0d out of order", done_pointer);
      assert (!(drain_done_valid && !drain_active))
        else $error("rsd_region: drain done without an SDS taken");
      assert (!(drain_finish && !decoded[drain_pointer]))
        else $error("rsd_region: region %0d freed before its columns are done", drain_pointer);
    end
  end

endmodule
