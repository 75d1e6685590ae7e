// SDS buffer, port arbiters and macros
module rsd_buffer #(
  parameter int LANES = 8
) (
  input  logic                         clk,
  input  logic                         reset,

  // Fill writes, always granted
  input  logic                         fill_valid,
  input  logic [2:0]                   fill_macro,
  input  logic [8:0]                   fill_address,
  input  logic [31:0]                  fill_data,

  // Row patches
  input  logic                         row_patch_valid,
  output logic                         row_patch_ready,
  input  logic [2:0]                   row_patch_macro,
  input  logic [8:0]                   row_patch_address,
  input  logic [3:0]                   row_patch_mask,
  input  logic [31:0]                  row_patch_value,
  output logic                         row_patch_pending,

  // Column patches, one word for each lane and macro
  input  logic [LANES-1:0][7:0]        column_patch_valid,
  output logic [LANES-1:0][7:0]        column_patch_ready,
  input  logic [LANES-1:0][8:0]        column_patch_address,
  input  logic [LANES-1:0][7:0][3:0]   column_patch_mask,
  input  logic [LANES-1:0][7:0][31:0]  column_patch_value,
  output logic [LANES-1:0]             column_patch_pending,

  // Column reads on port 1, always granted
  input  logic                         column_read_valid,
  input  logic [2:0]                   column_read_macro,
  input  logic [8:0]                   column_read_address,
  output logic                         column_data_valid,
  output logic [31:0]                  column_data,

  // Drain reads on port 1
  input  logic                         drain_read_valid,
  output logic                         drain_read_ready,
  input  logic [2:0]                   drain_read_macro,
  input  logic [8:0]                   drain_read_address,
  output logic                         drain_data_valid,
  output logic [31:0]                  drain_data,

  output logic                         busy_next,
  output logic                         active
);

  localparam int MACROS = 8;

  // Patch sources, the row port first and then the lanes
  localparam int SOURCES = LANES + 1;
  localparam int LANE_BITS = $clog2(LANES);

  // Read-modify-write slots of each macro
  // Two patches in flight let a macro's port 0 alternate reads and writes,
  // so a patch takes two port cycles instead of the five of a whole
  // read-modify-write.
  localparam int SLOTS = 2;

  // Pick the next requesting source after the current one
  function automatic logic [SOURCES-1:0] round_robin(
    input logic [SOURCES-1:0] requests,
    input logic [SOURCES-1:0] current
  );
    logic [SOURCES-1:0] grant;
    logic passed;
    logic found;
    grant = '0;
    passed = 1'b0;
    found = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (passed && requests[source] && !found) begin
        grant[source] = 1'b1;
        found = 1'b1;
      end
      if (current[source]) begin
        passed = 1'b1;
      end
    end
    for (int source = 0; source < SOURCES; source++) begin
      if (requests[source] && !found) begin
        grant[source] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  // Number the lane of a one-hot source vector
  function automatic logic [LANE_BITS-1:0] lane_number(input logic [SOURCES-1:0] sources);
    logic [LANE_BITS-1:0] number;
    number = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sources[lane + 1]) begin
        number = number | LANE_BITS'(lane);
      end
    end
    return number;
  endfunction

  // Per-macro engine results
  logic [MACROS-1:0]                patch_start;
  logic [MACROS-1:0]                candidate_row;
  logic [MACROS-1:0][LANE_BITS-1:0] candidate_lane;
  logic [MACROS-1:0][SLOTS-1:0]     slot_owned;
  logic [MACROS-1:0][SLOTS-1:0]     slot_of_row;
  logic [MACROS-1:0][SLOTS-1:0][LANE_BITS-1:0] slot_of_lane;
  logic [MACROS-1:0]                engine_active;
  logic [MACROS-1:0]                sram_busy;
  logic [MACROS-1:0]                sram_loaded;
  logic [MACROS-1:0]                port_enabled;
  logic [MACROS-1:0][31:0]          port1_read_data;

  // Fill word held for its write
  logic [MACROS-1:0]                fill_claim;
  logic [8:0]                       fill_held_address;
  logic [31:0]                      fill_held_data;

  // Read return pipeline
  logic [2:0]      column_stage_valid;
  logic [2:0][2:0] column_stage_macro;
  logic [2:0]      drain_stage_valid;
  logic [2:0][2:0] drain_stage_macro;
  logic            drain_accept;

  // Register the fill's claim on port 0
  // A fill word is written in the cycle after the input stage offers it, so
  // that the port 0 arbitration and the patch grants to the lanes start from
  // a register here rather than from the input stage's state.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_claim <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        fill_claim[m] <= fill_valid && fill_macro == m;
      end
    end
  end

  // Hold the fill word, without reset
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_held_address <= fill_address;
      fill_held_data <= fill_data;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro

    // Candidate source
    logic                 engine_candidate_row;
    logic [LANE_BITS-1:0] engine_candidate_lane;
    logic                 next_row;
    logic [LANE_BITS-1:0] next_lane;

    // Patches in flight, oldest at write_slot
    logic [SLOTS-1:0]                slot_valid;
    logic [SLOTS-1:0]                slot_merged;
    logic [SLOTS-1:0]                slot_row;
    logic [SLOTS-1:0][LANE_BITS-1:0] slot_lane;
    logic [SLOTS-1:0][8:0]           slot_address;
    logic [SLOTS-1:0][3:0]           slot_mask;
    logic [SLOTS-1:0][31:0]          slot_value;
    logic [$clog2(SLOTS)-1:0]        read_slot;
    logic [$clog2(SLOTS)-1:0]        write_slot;
    logic [$clog2(SLOTS)-1:0]        return_slot;
    logic [2:0]                      read_stage;

    // Port 0 requests
    logic                   fill_here;
    logic [SOURCES-1:0]     requests;
    logic [SOURCES-1:0]     current;
    logic [SOURCES-1:0]     following;
    logic                   candidate_valid;
    logic                   slot_free;
    logic                   hazard;
    logic                   read_return;
    logic                   write_ready;
    logic                   write_half;
    logic                   read_half;
    logic [31:0]            write_value;
    logic [LANES-1:0][3:0]  lane_masks;
    logic [LANES-1:0][31:0] lane_values;
    logic [8:0]             start_address;
    logic [3:0]             start_mask;
    logic [31:0]            start_value;

    // Port 0 and port 1 of the wrapper
    logic        port0_enable;
    logic        port0_write;
    logic [3:0]  port0_mask;
    logic [8:0]  port0_address;
    logic [31:0] port0_data;
    logic [31:0] port0_read_data;
    logic        column_here;
    logic        drain_here;
    logic        port1_enable;
    logic [8:0]  port1_address;

    // Collect the patch requests for this macro
    assign requests[0] = row_patch_valid && row_patch_macro == m;
    assign current[0] = engine_candidate_row;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_source
      assign requests[lane + 1] = column_patch_valid[lane][m];
      assign current[lane + 1] = !engine_candidate_row && engine_candidate_lane == LANE_BITS'(lane);
      assign lane_masks[lane] = column_patch_mask[lane][m];
      assign lane_values[lane] = column_patch_value[lane][m];
    end

    // Find the source after the candidate
    assign following = round_robin(requests, current);
    assign next_row = following[0];
    assign next_lane = lane_number(following);

    // Select the candidate patch
    // The candidate is a register one arbitration ahead, so that the wide
    // lane multiplexers have a registered select.
    always_comb begin
      if (engine_candidate_row) begin
        start_address = row_patch_address;
        start_mask = row_patch_mask;
        start_value = row_patch_value;
      end else begin
        start_address = column_patch_address[engine_candidate_lane];
        start_mask = lane_masks[engine_candidate_lane];
        start_value = lane_values[engine_candidate_lane];
      end
    end

    // Find a patch in flight to the candidate's word
    // Only rows of one quad patch one word, and their patches are issued
    // at least 40 cycles apart, while a patch is written 3 cycles after its
    // read on a macro without fill writes. The buffer asserts this.
    always_comb begin
      hazard = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        hazard = hazard | (slot_valid[slot] && slot_address[slot] == start_address);
      end
    end

    // Share port 0, fill first, then the oldest patch's write, then a read
    // A read's data returns three cycles after it is issued, in issue order.
    // The oldest patch is written in that cycle with the read data merged
    // on the way, or later from its slot when a fill takes the port.
    assign fill_here = fill_claim[m];
    assign candidate_valid = |(requests & current);
    assign slot_free = !slot_valid[read_slot];
    assign read_return = read_stage[2];
    assign write_ready = slot_valid[write_slot] && (slot_merged[write_slot] || (read_return && return_slot == write_slot));
    assign write_half = write_ready && !fill_here;
    assign read_half = !fill_here && !write_half && slot_free && candidate_valid;
    assign write_value = slot_merged[write_slot] ? slot_value[write_slot] : slot_value[write_slot] ^ port0_read_data;
    assign patch_start[m] = read_half;
    assign engine_active[m] = |slot_valid;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_owner
      assign slot_owned[m][slot] = slot_valid[slot];
      assign slot_of_row[m][slot] = slot_row[slot];
      assign slot_of_lane[m][slot] = slot_lane[slot];
    end

    // Move the candidate on when it is served or has nothing to offer
    always_ff @(posedge clk) begin
      if (reset) begin
        engine_candidate_row <= 1'b1;
        engine_candidate_lane <= '0;
      end else if ((read_half || !candidate_valid) && (|requests)) begin
        engine_candidate_row <= next_row;
        engine_candidate_lane <= next_lane;
      end
    end

    assign candidate_row[m] = engine_candidate_row;
    assign candidate_lane[m] = engine_candidate_lane;

    // Step the slots and the read returns
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid <= '0;
        slot_merged <= '0;
        read_slot <= '0;
        write_slot <= '0;
        return_slot <= '0;
        read_stage <= '0;
      end else begin
        read_stage <= {read_stage[1:0], read_half};
        if (read_half) begin
          slot_valid[read_slot] <= 1'b1;
          slot_merged[read_slot] <= 1'b0;
          read_slot <= (read_slot == SLOTS - 1) ? '0 : read_slot + 1'b1;
        end
        if (read_return) begin
          slot_merged[return_slot] <= 1'b1;
          return_slot <= (return_slot == SLOTS - 1) ? '0 : return_slot + 1'b1;
        end
        if (write_half) begin
          slot_valid[write_slot] <= 1'b0;
          write_slot <= (write_slot == SLOTS - 1) ? '0 : write_slot + 1'b1;
        end
      end
    end

    // Hold each patch, then old word XOR value, without reset
    always_ff @(posedge clk) begin
      if (read_half) begin
        slot_row[read_slot] <= engine_candidate_row;
        slot_lane[read_slot] <= engine_candidate_lane;
        slot_address[read_slot] <= start_address;
        slot_mask[read_slot] <= start_mask;
        slot_value[read_slot] <= start_value;
      end
      if (read_return) begin
        slot_value[return_slot] <= slot_value[return_slot] ^ port0_read_data;
      end
    end

    // Drive port 0, fill first
    always_comb begin
      port0_enable = fill_here || write_half || read_half;
      port0_write = fill_here || write_half;
      if (fill_here) begin
        port0_mask = 4'hf;
        port0_address = fill_held_address;
        port0_data = fill_held_data;
      end else if (write_half) begin
        port0_mask = slot_mask[write_slot];
        port0_address = slot_address[write_slot];
        port0_data = write_value;
      end else begin
        port0_mask = start_mask;
        port0_address = start_address;
        port0_data = write_value;
      end
    end

    // Drive port 1, column reads first
    assign column_here = column_read_valid && column_read_macro == m;
    assign drain_here = drain_read_valid && drain_read_macro == m && !column_here;
    assign port1_enable = column_here || drain_here;
    assign port1_address = column_here ? column_read_address : drain_read_address;
    assign port_enabled[m] = port0_enable || port1_enable;

    // Check the port 0 invariants
    always_ff @(posedge clk) begin
      if (!reset) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          assert (!(fill_here && slot_valid[slot] && fill_held_address == slot_address[slot]))
            else $error("rsd_buffer: fill of macro %0d address %0d meets a patch in flight", m, fill_held_address);
        end
        assert (!(read_half && hazard))
          else $error("rsd_buffer: patch to macro %0d address %0d while a patch to it is in flight", m, start_address);
        assert (!(read_return && !slot_valid[return_slot]))
          else $error("rsd_buffer: read data of macro %0d returned to an empty slot", m);
        assert (!(requests[0] && (row_patch_mask == 4'h0)))
          else $error("rsd_buffer: row patch to macro %0d with an empty mask", m);
      end
    end

    rsd_sram u_sram (
      .clk             (clk),
      .reset           (reset),
      .port0_enable    (port0_enable),
      .port0_write     (port0_write),
      .port0_mask      (port0_mask),
      .port0_address   (port0_address),
      .port0_data      (port0_data),
      .port0_read_data (port0_read_data),
      .port1_enable    (port1_enable),
      .port1_address   (port1_address),
      .port1_read_data (port1_read_data[m]),
      .busy            (sram_busy[m]),
      .port_loaded     (sram_loaded[m])
    );

  end

  // Hand out the patch grants
  always_comb begin
    row_patch_ready = 1'b0;
    row_patch_pending = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      row_patch_ready = row_patch_ready | (patch_start[m] && candidate_row[m]);
      for (int slot = 0; slot < SLOTS; slot++) begin
        row_patch_pending = row_patch_pending | (slot_owned[m][slot] && slot_of_row[m][slot]);
      end
    end
    row_patch_pending = row_patch_pending | (row_patch_valid && row_patch_ready);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [MACROS-1:0][SLOTS-1:0] owned;

    for (genvar m = 0; m < MACROS; m++) begin : g_grant
      assign column_patch_ready[lane][m] = patch_start[m] && !candidate_row[m] && candidate_lane[m] == LANE_BITS'(lane);

      for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        assign owned[m][slot] = slot_owned[m][slot] && !slot_of_row[m][slot] && slot_of_lane[m][slot] == LANE_BITS'(lane);
      end
    end

    assign column_patch_pending[lane] = (|owned) || (|(column_patch_valid[lane] & column_patch_ready[lane]));
  end

  // Take a drain read unless a column read uses its macro
  assign drain_read_ready = !(column_read_valid && column_read_macro == drain_read_macro);
  assign drain_accept = drain_read_valid && drain_read_ready;

  // Track reads to their return
  always_ff @(posedge clk) begin
    if (reset) begin
      column_stage_valid <= '0;
      drain_stage_valid <= '0;
    end else begin
      column_stage_valid <= {column_stage_valid[1:0], column_read_valid};
      drain_stage_valid <= {drain_stage_valid[1:0], drain_accept};
    end
  end

  // Track read macros, without reset
  always_ff @(posedge clk) begin
    column_stage_macro <= {column_stage_macro[1:0], column_read_macro};
    drain_stage_macro <= {drain_stage_macro[1:0], drain_read_macro};
  end

  // Return the read data
  assign column_data_valid = column_stage_valid[2];
  assign column_data = port1_read_data[column_stage_macro[2]];
  assign drain_data_valid = drain_stage_valid[2];
  assign drain_data = port1_read_data[drain_stage_macro[2]];

  // Predict busy for the next cycle, for the register at the buffer gate
  // Every term is a register or a request input, never a port enable, so
  // that no arbitration lies on this path. A request stands for the port
  // access that it may start, and an engine for its next state, so the
  // gate may stay open a cycle longer than the ports need.
  assign busy_next = fill_valid
                   || (|fill_claim)
                   || row_patch_valid
                   || (|column_patch_valid)
                   || column_read_valid
                   || drain_read_valid
                   || (|sram_loaded)
                   || (|engine_active)
                   || (|column_stage_valid[1:0])
                   || (|drain_stage_valid[1:0]);

  // Flag every register here that needs the next edge, for the gate check
  assign active = (|fill_claim)
                || (|port_enabled)
                || (|sram_busy)
                || (|engine_active)
                || (|column_stage_valid)
                || (|drain_stage_valid);

endmodule
