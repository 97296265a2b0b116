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

  logic [6:0]             tick;
  logic [5:0]             tcp_timeout;
  logic [5:0]             udp_timeout;
  logic [6:0]             tcp_expiry;
  logic [6:0]             udp_expiry;
  logic                   free_acknowledged;
  logic                   free_credit;
  logic [ENTRIES-1:0]     deferred;
  logic [ENTRIES-1:0]     deferred_pick;
  logic                   deferred_any;
  logic [BUCKET_BITS-1:0] deferred_bucket;
  logic [1:0]             deferred_way;
  logic [1:0]             deferred_protocol;
  logic [7:0]             stamp_word;
  logic [7:0]             deferred_word;
  logic [63:0]            stamp_mask;
  logic [63:0]            deferred_mask;
  logic                   stamp_meets_scan;
  logic [ENTRIES-1:0]     deferred_meets_scan;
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
      tick <= '0;
      tcp_timeout <= '0;
      udp_timeout <= '0;
      free_acknowledged <= 1'b0;
    end else begin
      tick <= now_in;
      tcp_timeout <= tcp_timeout_in;
      udp_timeout <= udp_timeout_in;
      free_acknowledged <= free_ack;
    end
  end

  // Add the timeouts to the tick ahead of the stamp writes
  // The sums take a register stage of their own, and the tick that the slice
  // compares with follows them, so every stamp and compare sees one tick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      tcp_expiry <= '0;
      udp_expiry <= '0;
    end else begin
      now <= tick;
      tcp_expiry <= tick + 7'(tcp_timeout);
      udp_expiry <= tick + 7'(udp_timeout);
    end
  end

  // Pick the deferred stamp of the lowest entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      deferred[i] = entries[i].valid & entries[i].stamp_pending;
    end
  end

  assign deferred_pick = deferred & (~deferred + ENTRIES'(1));

  always_comb begin
    deferred_bucket = '0;
    deferred_way = '0;
    deferred_protocol = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      deferred_bucket = deferred_bucket | ({BUCKET_BITS{deferred_pick[i]}} & entries[i].bucket);
      deferred_way = deferred_way | ({2{deferred_pick[i]}} & entries[i].way);
      deferred_protocol = deferred_protocol | ({2{deferred_pick[i]}} & entries[i].key[1:0]);
    end
  end

  assign deferred_any = |deferred;

  // Build the stage E and the deferred stamp, each with its lane
  always_comb begin
    if (!stamp_live) begin
      stamp_word = 8'h00;
    end else if (stamp_protocol == PROTOCOL_TCP) begin
      stamp_word = {1'b1, tcp_expiry};
    end else begin
      stamp_word = {1'b1, udp_expiry};
    end
  end

  assign deferred_word = {1'b1, (deferred_protocol == PROTOCOL_TCP) ? tcp_expiry : udp_expiry};
  assign stamp_mask = 64'hFF << (8 * {stamp_bucket[0], stamp_way});
  assign deferred_mask = 64'hFF << (8 * {deferred_bucket[0], deferred_way});

  // Arbitrate the write port: sweep, then stage E, then a deferred stamp
  // The choice comes last, since the stage E stamp is known late.
  always_comb begin
    stamp_done = '0;
    age_write_enable = 1'b0;
    age_write_address = stamp_bucket[7:1];
    age_write_data = {8{stamp_word}};
    age_write_mask = stamp_mask;
    if (busy) begin
      age_write_enable = 1'b1;
      age_write_address = sweep_address[6:0];
      age_write_data = 64'h0;
      age_write_mask = {64{1'b1}};
    end else if (stamp_valid) begin
      age_write_enable = 1'b1;
    end else if (deferred_any) begin
      age_write_enable = 1'b1;
      age_write_address = deferred_bucket[7:1];
      age_write_data = {8{deferred_word}};
      age_write_mask = deferred_mask;
      stamp_done = deferred_pick;
    end
  end

  // Read for an eviction at stage B, else for the scanner
  assign evict_read = b_valid & (b_op == OP_EVICT);
  assign scan_enable = ~busy & ~clear & ~evict_waiting & ~evict_busy & free_credit;
  assign scan_read = scan_enable & ~evict_read;
  assign age_read_enable = evict_read | scan_read;
  assign age_read_address = evict_read ? b_bucket[7:1] : scan_address;

  // Read a word again if it is written in the read cycle, whose written bits
  // read as unknown. The addresses are compared before the write port is
  // chosen. A sweep write needs no compare, because the scanner rests then.
  assign stamp_meets_scan = stamp_bucket[7:1] == scan_address;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      deferred_meets_scan[i] = entries[i].bucket[7:1] == scan_address;
    end
  end

  assign scan_collision = stamp_valid ? stamp_meets_scan : (deferred_any & |(deferred_pick & deferred_meets_scan));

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
