// Slice age store and aging scanner
module slice_aging
  import nat64_pkg::*;
  import slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   busy,
  input  logic [7:0]             sweep_address,

  // Tick pins
  input  logic [6:0]             now_in,
  input  logic [5:0]             tcp_timeout_in,
  input  logic [5:0]             udp_timeout_in,
  output logic [6:0]             now,

  // Stage B eviction read
  input  logic                   b_valid,
  input  logic [1:0]             b_op,
  input  logic [BUCKET_BITS-1:0] b_bucket,

  // Stage E stamp write
  input  logic                   stamp_valid,
  input  logic                   stamp_live,
  input  logic [BUCKET_BITS-1:0] stamp_bucket,
  input  logic [1:0]             stamp_way,
  input  logic [1:0]             stamp_protocol,

  // Stamps of inserts that waited for an index
  input  entry_t [ENTRIES-1:0]   entries,
  output logic [ENTRIES-1:0]     stamp_done,

  // Evictions
  input  logic                   evict_busy,
  input  logic                   evict_taken,
  input  logic                   write_waiting,
  output logic                   evict_offer,
  output logic [BUCKET_BITS-1:0] evict_bucket,
  output logic [1:0]             evict_way,

  // Frees
  input  logic                   free_request,
  input  logic [INDEX_BITS-1:0]  free_request_index,
  input  logic                   free_ack,
  output logic                   free_valid,
  output logic [INDEX_BITS-1:0]  free_index,

  output logic                   slot_want,

  // Age memory
  output logic                   age_read_enable,
  output logic [6:0]             age_read_address,
  input  logic [63:0]            age_read_data,
  output logic                   age_write_enable,
  output logic [6:0]             age_write_address,
  output logic [63:0]            age_write_data,
  output logic [63:0]            age_write_mask,
  output logic [63:0]            age_word
);

  logic [5:0]             tcp_timeout;
  logic [5:0]             udp_timeout;
  logic                   free_acknowledged;
  logic                   free_credit;
  logic [ENTRIES-1:0]     deferred;
  logic [ENTRIES-1:0]     deferred_pick;
  logic                   deferred_any;
  logic [BUCKET_BITS-1:0] deferred_bucket;
  logic [1:0]             deferred_way;
  logic [1:0]             deferred_protocol;
  logic                   write_live;
  logic [2:0]             write_lane;
  logic [1:0]             write_protocol;
  logic [5:0]             timeout;
  logic [7:0]             write_stamp;
  logic                   evict_read;
  logic                   evict_waiting;
  logic                   scan_enable;
  logic                   scan_read;
  logic                   scan_collision;
  logic [6:0]             scan_address;
  logic                   scan_first;
  logic [6:0]             scan_first_word;
  logic                   scan_second;
  logic [6:0]             scan_second_word;
  logic [7:0]             lane_expired;
  logic [7:0]             lane_pick;
  logic [2:0]             lane_number;
  logic                   nominate;
  logic                   read_pending;
  logic                   word_clock;

  // Register the tick pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      tcp_timeout <= '0;
      udp_timeout <= '0;
      free_acknowledged <= 1'b0;
    end else begin
      now <= now_in;
      tcp_timeout <= tcp_timeout_in;
      udp_timeout <= udp_timeout_in;
      free_acknowledged <= free_ack;
    end
  end

  // Pick a deferred stamp
  always_comb begin
    deferred_pick = '0;
    deferred_bucket = '0;
    deferred_way = '0;
    deferred_protocol = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      deferred[i] = entries[i].valid & entries[i].stamp_pending;
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (deferred[i]) begin
        deferred_pick = ENTRIES'(1) << i;
        deferred_bucket = entries[i].bucket;
        deferred_way = entries[i].way;
        deferred_protocol = entries[i].key[1:0];
      end
    end
  end

  assign deferred_any = |deferred;

  // Arbitrate the write port: sweep, then stage E, then a deferred stamp
  always_comb begin
    stamp_done = '0;
    age_write_enable = 1'b0;
    age_write_address = stamp_bucket[7:1];
    write_lane = {stamp_bucket[0], stamp_way};
    write_live = stamp_live;
    write_protocol = stamp_protocol;
    if (busy) begin
      age_write_enable = 1'b1;
      age_write_address = sweep_address[6:0];
    end else if (stamp_valid) begin
      age_write_enable = 1'b1;
    end else if (deferred_any) begin
      age_write_enable = 1'b1;
      age_write_address = deferred_bucket[7:1];
      write_lane = {deferred_bucket[0], deferred_way};
      write_live = 1'b1;
      write_protocol = deferred_protocol;
      stamp_done = deferred_pick;
    end
  end

  // Stamp the expiry tick
  assign timeout = (write_protocol == PROTOCOL_TCP) ? tcp_timeout : udp_timeout;
  assign write_stamp = write_live ? {1'b1, now + 7'(timeout)} : 8'h00;
  assign age_write_data = busy ? 64'h0 : {8{write_stamp}};
  assign age_write_mask = busy ? {64{1'b1}} : (64'hFF << (8 * write_lane));

  // Read for an eviction at stage B, else for the scanner
  assign evict_read = b_valid & (b_op == OP_EVICT);
  assign scan_enable = ~busy & ~clear & ~evict_waiting & ~evict_busy & free_credit;
  assign scan_read = scan_enable & ~evict_read;
  assign age_read_enable = evict_read | scan_read;
  assign age_read_address = evict_read ? b_bucket[7:1] : scan_address;

  // Read a word again if it is written in the read cycle, whose written bits
  // read as unknown
  assign scan_collision = age_write_enable & (age_write_address == scan_address);

  // Register the read word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= age_read_enable;
    end
  end

  clock_gate u_word_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    age_word <= age_read_data;
  end

  // Find the first expired lane of a scanned word
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [6:0] overdue;
      overdue = now - age_word[8 * lane +: 7];
      lane_expired[lane] = age_word[8 * lane + 7] & ~overdue[6];
    end
  end

  assign lane_pick = lane_expired & (~lane_expired + 8'd1);
  assign lane_number = {|lane_pick[7:4], lane_pick[7] | lane_pick[6] | lane_pick[3] | lane_pick[2], lane_pick[7] | lane_pick[5] | lane_pick[3] | lane_pick[1]};
  assign nominate = scan_second & scan_enable & |lane_expired;

  // Step the scanner, and return to a word that had an expired lane
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      scan_address <= '0;
      scan_first <= 1'b0;
      scan_second <= 1'b0;
    end else begin
      scan_first <= scan_read & ~scan_collision;
      scan_second <= scan_first;
      if (nominate) begin
        scan_address <= scan_second_word;
      end else if (scan_read && !scan_collision) begin
        scan_address <= scan_address + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_first_word <= scan_address;
    scan_second_word <= scan_first_word;
  end

  // Hold the nominated eviction until an idle slot takes it
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      evict_waiting <= 1'b0;
    end else if (nominate) begin
      evict_waiting <= 1'b1;
    end else if (evict_taken) begin
      evict_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (nominate) begin
      evict_bucket <= {scan_second_word, lane_number[2]};
      evict_way <= lane_number[1:0];
    end
  end

  // Give queued bucket writes the idle slot first
  assign evict_offer = evict_waiting & ~write_waiting & ~busy;

  // Send a free only with the credit in hand
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_credit <= 1'b1;
    end else begin
      free_valid <= free_request & ~clear;
      if (free_request && !clear) begin
        free_credit <= 1'b0;
      end else if (free_acknowledged) begin
        free_credit <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_request) begin
      free_index <= free_request_index;
    end
  end

  // Ask the top for an idle slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_want <= 1'b0;
    end else begin
      slot_want <= write_waiting | evict_waiting | deferred_any;
    end
  end

endmodule
