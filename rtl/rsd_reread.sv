// Reread entries and handshake
module rsd_reread (
  input  logic       clk,
  input  logic       reset,
  input  logic       reread_enable,

  // Entry reservation
  input  logic       sds_start,
  input  logic [7:0] sds_number,
  output logic       entry_available,

  // The SDS being filled is dropped
  input  logic       sds_truncate,

  // Decoding ended, in SDS order over the SDSs that were not dropped
  input  logic       resolve_valid,
  input  logic       resolve_fail,

  // Format controller
  output logic       rr_req,
  output logic [7:0] rr_sds,
  input  logic       rr_ack,
  output logic       reread_raised
);

  localparam int ENTRIES = 4;

  // Entry contents, datapath without reset
  // An entry's number and flag are read only while it is taken. The flag
  // holds reread_enable as sampled at the start of the SDS.
  logic [ENTRIES-1:0][7:0] entry_sds;
  logic [ENTRIES-1:0]      entry_reread;
  logic [ENTRIES-1:0]      entry_taken;

  // Undecided entries in SDS order, head at 0
  logic [ENTRIES-1:0][1:0] order_entry;
  logic [2:0]              order_count;

  // Entries waiting for their request in SDS order, head at 0
  logic [ENTRIES-1:0][1:0] request_entry;
  logic [2:0]              request_count;

  // Handshake state
  logic acknowledge_low_seen;

  logic [1:0]              start_entry;
  logic [1:0]              drop_entry;
  logic [1:0]              resolve_entry;
  logic                    resolve_reread;
  logic                    raise_request;
  logic                    request_done;
  logic [ENTRIES-1:0]      taken_next;
  logic [ENTRIES-1:0][1:0] order_next;
  logic [2:0]              order_count_next;
  logic [ENTRIES-1:0][1:0] request_next;
  logic [2:0]              request_count_next;

  // Pick the lowest free entry for a start
  always_comb begin
    start_entry = 2'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_taken[e]) begin
        start_entry = 2'(e);
      end
    end
  end

  // Name the entries of this cycle's events
  // The SDS being filled is the newest undecided one, so a drop takes the
  // tail of the order, and a resolution its head.
  assign drop_entry = order_entry[order_count[1:0] - 2'd1];
  assign resolve_entry = order_entry[0];
  assign resolve_reread = resolve_valid && resolve_fail && entry_reread[resolve_entry];
  assign request_done = rr_req && rr_ack;
  assign raise_request = (request_count != 3'd0) && !rr_req && acknowledge_low_seen;

  // Free each entry at its own event
  always_comb begin
    taken_next = entry_taken;
    if (sds_start) begin
      taken_next[start_entry] = 1'b1;
    end
    if (sds_truncate) begin
      taken_next[drop_entry] = 1'b0;
    end
    if (resolve_valid && !resolve_reread) begin
      taken_next[resolve_entry] = 1'b0;
    end
    if (request_done) begin
      taken_next[request_entry[0]] = 1'b0;
    end
  end

  // Step the order of undecided entries
  always_comb begin
    order_next = order_entry;
    order_count_next = order_count;
    if (resolve_valid) begin
      for (int i = 0; i < ENTRIES - 1; i++) begin
        order_next[i] = order_entry[i + 1];
      end
      order_count_next = order_count_next - 3'd1;
    end
    if (sds_truncate) begin
      order_count_next = order_count_next - 3'd1;
    end
    if (sds_start) begin
      order_next[order_count_next[1:0]] = start_entry;
      order_count_next = order_count_next + 3'd1;
    end
  end

  // Step the request order
  always_comb begin
    request_next = request_entry;
    request_count_next = request_count;
    if (request_done) begin
      for (int i = 0; i < ENTRIES - 1; i++) begin
        request_next[i] = request_entry[i + 1];
      end
      request_count_next = request_count_next - 3'd1;
    end
    if (resolve_reread) begin
      request_next[request_count_next[1:0]] = resolve_entry;
      request_count_next = request_count_next + 3'd1;
    end
  end

  // Write the entry contents
  always_ff @(posedge clk) begin
    if (sds_start) begin
      entry_sds[start_entry] <= sds_number;
      entry_reread[start_entry] <= reread_enable;
    end
  end

  // Register the entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_taken <= '0;
      order_count <= '0;
      request_count <= '0;
      entry_available <= 1'b1;
    end else begin
      entry_taken <= taken_next;
      order_count <= order_count_next;
      request_count <= request_count_next;
      entry_available <= !(&taken_next);
    end
  end

  // Order lists, qualified by their counts
  always_ff @(posedge clk) begin
    order_entry <= order_next;
    request_entry <= request_next;
  end

  // Run the four-phase handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      rr_req <= 1'b0;
      rr_sds <= '0;
      reread_raised <= 1'b0;
      acknowledge_low_seen <= 1'b0;
    end else begin
      reread_raised <= raise_request;
      if (raise_request) begin
        rr_req <= 1'b1;
        rr_sds <= entry_sds[request_entry[0]];
      end else if (request_done) begin
        rr_req <= 1'b0;
      end
      if (!rr_ack) begin
        acknowledge_low_seen <= 1'b1;
      end else if (rr_req) begin
        acknowledge_low_seen <= 1'b0;
      end
    end
  end

  // Check the entry invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(sds_start && (&entry_taken))) else $error("rsd_reread: entry reserved while all are taken");
      assert (!(sds_start && !entry_available)) else $error("rsd_reread: sds_start while no entry is available");
      assert (!(sds_start && sds_truncate)) else $error("rsd_reread: start and drop in one cycle");
      assert (!(resolve_valid && order_count == 3'd0)) else $error("rsd_reread: resolution without an undecided entry");
      assert (!(sds_truncate && order_count == 3'd0)) else $error("rsd_reread: drop without an undecided entry");
      assert (!(sds_truncate && resolve_valid && order_count < 3'd2))
        else $error("rsd_reread: the SDS being filled resolved");
      assert (order_count <= 3'(ENTRIES) && request_count <= 3'(ENTRIES))
        else $error("rsd_reread: entry order overflow");
      assert (!(raise_request && request_done)) else $error("rsd_reread: request raised while one is ending");
    end
  end

endmodule
