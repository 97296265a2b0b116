// Request dispatch
module dispatch
  import nat64_pkg::*;
  import engine_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Ingress admission
  input  logic                        pop,
  output logic                        room,
  output logic                        pipeline_empty,

  // Map stage
  input  logic                        map_valid,
  input  logic [TAG_BITS-1:0]         map_tag,
  input  logic                        map_inbound,
  input  logic                        map_lookup,
  input  logic                        map_keyless,
  input  logic                        map_keyed_slow,
  input  logic [3:0]                  map_reason,
  input  logic [1:0]                  map_slice,
  input  logic [INDEX_BITS-1:0]       map_index,
  input  logic [KEY_BITS-1:0]         map_key,
  input  logic [15:0]                 map_l4_checksum,
  input  logic [15:0]                 map_context,
  input  logic                        lookup_valid,
  input  logic [1:0]                  lookup_slice,
  input  logic [BUCKET_BITS-1:0]      lookup_bucket,
  input  logic [1:0]                  lookup_way,

  // Tag release
  input  logic                        release_valid,
  input  logic [TAG_BITS-1:0]         release_tag,

  // Slice flow control
  input  logic [3:0]                  credit,
  input  logic [3:0]                  slot_want,
  output logic                        credits_home,

  // Request bus
  output logic [3:0]                  req_valid,
  output logic [1:0]                  req_op,
  output logic [TAG_BITS-1:0]         req_tag,
  output logic [KEY_BITS-1:0]         req_key,
  output logic [INDEX_BITS-1:0]       req_index,
  output logic [BUCKET_BITS-1:0]      req_bucket,
  output logic [1:0]                  req_way,

  // Sideband and slow-path heads for the response merge
  output sideband_t [3:0]             sideband_head,
  input  logic [3:0]                  sideband_pop,
  output logic                        slow_valid,
  output slow_entry_t                 slow_head,
  input  logic                        slow_pop
);

  localparam logic [3:0] FULL_CREDIT = 4'(TRACK_DEPTH);
  localparam int QUEUE_DEPTH = 4;

  // Queue
  dispatch_entry_t  entry;
  dispatch_entry_t  head;
  logic             head_valid;
  logic [INDEX_BITS-1:0] head_index;
  logic [DISPATCH_BITS-1:0] head_bits;
  logic [2:0]       occupancy;
  logic [2:0]       occupancy_next;

  // Decision
  logic             head_slow;
  logic [1:0]       head_slice;
  logic [3:0]       slice_open;
  logic             destination_open;
  logic             hold;
  logic             go;
  logic [3:0]       sent;
  logic             request_clock;

  // Slice flow control
  logic [3:0]       credit_seen;
  logic [3:0]       slot_seen;
  logic [3:0][3:0]  credit_count;
  logic [3:0][3:0]  credit_up;
  logic [3:0][3:0]  credit_down;
  logic [3:0][3:0]  run_length;
  logic [3:0]       idle_force;
  logic [3:0]       sideband_full;
  logic             slow_full;
  logic [3:0]       credit_full;

  // Choose each packet's destination from the map stage
  always_comb begin
    entry.tag = map_tag;
    entry.key = map_key;
    if (map_inbound) begin
      entry.key[KEY_INDEX +: INDEX_BITS] = map_index;
      entry.key[KEY_BUCKET +: BUCKET_BITS] = lookup_bucket;
      entry.key[KEY_WAY +: 2] = lookup_way;
    end
    entry.inbound = map_inbound;
    entry.l4_checksum = map_l4_checksum;
    entry.packet_context = map_context;
    entry.ordered = map_lookup;
    entry.reason = map_reason;
    entry.destination = {1'b0, map_slice};
    if (map_keyless) begin
      entry.destination = DESTINATION_SLOW;
    end else if (map_inbound & lookup_valid) begin
      entry.destination = {1'b0, lookup_slice};
    end else if (map_inbound) begin
      entry.destination = DESTINATION_SLOW;
      entry.reason = map_keyed_slow ? map_reason : REASON_NO_MAPPING;
    end
  end

  // Hold the beats ahead of the request register
  register_fifo #(
    .WIDTH(DISPATCH_BITS),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(map_valid),
    .push_data(entry),
    .full(),
    .head_valid(head_valid),
    .head_data(head_bits),
    .pop(go)
  );

  assign head = head_bits;
  assign head_index = head.key[KEY_INDEX +: INDEX_BITS];

  // Count the beats between the skid buffer and the request register, so that the queue never overflows
  always_comb begin
    occupancy_next = occupancy;
    if (pop & ~go) begin
      occupancy_next = occupancy + 3'd1;
    end else if (go & ~pop) begin
      occupancy_next = occupancy - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
      room <= 1'b1;
      pipeline_empty <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      room <= occupancy_next != 3'(QUEUE_DEPTH);
      pipeline_empty <= occupancy_next == 3'd0;
    end
  end

  // Sample the slices' flow control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= '0;
      slot_seen <= '0;
    end else begin
      credit_seen <= credit;
      slot_seen <= slot_want;
    end
  end

  // Count each slice's credits and its requests in a row
  for (genvar k = 0; k < 4; k++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[k] <= FULL_CREDIT;
        run_length[k] <= 4'd0;
      end else begin
        if (credit_seen[k] & ~sent[k]) begin
          credit_count[k] <= credit_up[k];
        end else if (sent[k] & ~credit_seen[k]) begin
          credit_count[k] <= credit_down[k];
        end
        if (~sent[k]) begin
          run_length[k] <= 4'd0;
        end else if (run_length[k] != 4'd15) begin
          run_length[k] <= run_length[k] + 4'd1;
        end
      end
    end

    assign credit_up[k] = credit_count[k] + 4'd1;
    assign credit_down[k] = credit_count[k] - 4'd1;

    // Leave the slice one idle cycle after fifteen requests in a row while it waits for a slot
    assign idle_force[k] = slot_seen[k] & run_length[k] == 4'd15;
    assign slice_open[k] = credit_count[k] != 4'd0 & ~idle_force[k] & ~sideband_full[k];
    assign credit_full[k] = credit_count[k] == FULL_CREDIT;
    assign sent[k] = go & ~head_slow & head_slice == 2'(k);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_home <= 1'b1;
    end else begin
      credits_home <= &credit_full;
    end
  end

  // Hold an inbound packet behind an earlier one of its index on another path
  order_hold u_order_hold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .check_ordered(head.ordered),
    .check_index(head_index),
    .check_destination(head.destination),
    .hold(hold),
    .record_write(go & head.ordered),
    .record_tag(head.tag),
    .release_valid(release_valid),
    .release_tag(release_tag)
  );

  // Send the head when its destination can take it
  assign head_slow = head.destination[2];
  assign head_slice = head.destination[1:0];
  assign destination_open = head_slow ? ~slow_full : slice_open[head_slice];
  assign go = head_valid & destination_open & ~hold;

  // Register the request bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= sent;
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(go & ~head_slow),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  // Derive the operation: a request with a reason, always 8 to 12 here, is a pass
  always_ff @(posedge request_clock) begin
    req_op <= head.reason[3] ? OP_PASS : (head.inbound ? OP_INBOUND : OP_OUTBOUND);
    req_tag <= head.tag;
    req_key <= head.key;
  end

  assign req_index = req_key[KEY_INDEX +: INDEX_BITS];
  assign req_bucket = req_key[KEY_BUCKET +: BUCKET_BITS];
  assign req_way = req_key[KEY_WAY +: 2];

  // Keep each request's sideband until its response
  sideband_t push_sideband;

  assign push_sideband.pass_reason = head.reason[2:0];
  assign push_sideband.inbound = head.inbound;
  assign push_sideband.l4_checksum = head.l4_checksum;
  assign push_sideband.packet_context = head.packet_context;

  for (genvar k = 0; k < 4; k++) begin : g_sideband
    logic [SIDEBAND_BITS-1:0] head_sideband;

    register_fifo #(
      .WIDTH(SIDEBAND_BITS),
      .DEPTH(TRACK_DEPTH)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(sent[k]),
      .push_data(push_sideband),
      .full(sideband_full[k]),
      .head_valid(),
      .head_data(head_sideband),
      .pop(sideband_pop[k])
    );

    assign sideband_head[k] = head_sideband;
  end

  // Queue the slow-path packets with their tag and sideband
  slow_entry_t push_slow;
  logic [SLOW_BITS-1:0] head_slow_bits;

  assign push_slow.tag = head.tag;
  assign push_slow.reason = head.reason;
  assign push_slow.inbound = head.inbound;
  assign push_slow.l4_checksum = head.l4_checksum;
  assign push_slow.packet_context = head.packet_context;

  register_fifo #(
    .WIDTH(SLOW_BITS),
    .DEPTH(SLOW_DEPTH)
  ) u_slow_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(go & head_slow),
    .push_data(push_slow),
    .full(slow_full),
    .head_valid(slow_valid),
    .head_data(head_slow_bits),
    .pop(slow_pop)
  );

  assign slow_head = head_slow_bits;

endmodule
