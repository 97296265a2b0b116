// In-flight table entry
module slice_entry
  import nat64_pkg::*;
  import slice_pkg::*;
#(
  parameter int SELF = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  // Allocation at stage A
  input  logic                   allocate,
  input  logic [1:0]             allocate_op,
  input  logic [TAG_BITS-1:0]    allocate_tag,
  input  logic [KEY_BITS-1:0]    allocate_key,
  input  logic [BUCKET_BITS-1:0] allocate_bucket,
  input  logic [1:0]             allocate_way,
  input  logic [INDEX_BITS-1:0]  allocate_index,

  // Inbound binding found at stage D
  input  logic                   result_write,
  input  logic [KEY_BITS-1:0]    result_key,

  // Outcome at stage E
  input  logic                   update,
  input  entry_update_t          update_data,

  // Index hand-out to waiting entries
  input  logic [ENTRIES-1:0]     take_vector,
  input  logic [ENTRIES-1:0]     fail_vector,
  input  logic [INDEX_BITS-1:0]  take_index,

  // Progress of the entry's own work
  input  logic                   write_stage,
  input  logic                   write_done,
  input  logic                   stamp_done,
  input  logic                   commit_load,
  input  logic                   commit_done,
  input  logic                   response_load,
  input  logic                   response_done,
  input  logic                   retire,

  output entry_t                 state
);

  logic                   valid;
  logic [1:0]             op;
  logic [TAG_BITS-1:0]    tag;
  logic [KEY_BITS-1:0]    key;
  logic [BUCKET_BITS-1:0] bucket;
  logic [1:0]             way;
  logic [INDEX_BITS-1:0]  index;
  logic [1:0]             outcome;
  logic [1:0]             reason;
  logic                   done;
  logic [3:0]             claim;
  logic [3:0]             evicted;
  logic [3:0]             touched;
  logic                   index_wait;
  logic                   follow_wait;
  logic [ENTRIES-1:0]     leader;
  logic [FIELD_BITS-1:0]  neighbor;
  logic                   neighbor_wait;
  logic [ENTRIES-1:0]     neighbor_source;
  logic                   write_pending;
  logic                   write_staged;
  logic                   stamp_pending;
  logic                   commit_pending;
  logic                   commit_loaded;
  logic                   response_sent;
  logic                   response_taken;
  logic                   request_clock;
  logic                   key_clock;
  logic                   leader_take;
  logic                   leader_fail;
  logic                   source_take;
  logic                   source_fail;
  logic                   resolve_take;
  logic                   resolve_fail;
  logic                   follow_take;
  logic                   follow_fail;
  logic                   neighbor_take;
  logic                   neighbor_fail;

  // Match the hand-out against this entry's dependencies
  assign leader_take = |(leader & take_vector);
  assign leader_fail = |(leader & fail_vector);
  assign source_take = |(neighbor_source & take_vector);
  assign source_fail = |(neighbor_source & fail_vector);
  assign resolve_take = index_wait & take_vector[SELF];
  assign resolve_fail = index_wait & fail_vector[SELF];
  assign follow_take = follow_wait & leader_take;
  assign follow_fail = follow_wait & leader_fail;
  assign neighbor_take = neighbor_wait & source_take;
  assign neighbor_fail = neighbor_wait & source_fail;

  // Track the control state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= 1'b0;
      done <= 1'b0;
      claim <= '0;
      evicted <= '0;
      touched <= '0;
      index_wait <= 1'b0;
      follow_wait <= 1'b0;
      neighbor_wait <= 1'b0;
      write_pending <= 1'b0;
      write_staged <= 1'b0;
      stamp_pending <= 1'b0;
      commit_pending <= 1'b0;
      commit_loaded <= 1'b0;
      response_sent <= 1'b0;
      response_taken <= 1'b0;
    end else if (allocate) begin
      valid <= 1'b1;
      done <= 1'b0;
      claim <= '0;
      evicted <= '0;
      touched <= '0;
      index_wait <= 1'b0;
      follow_wait <= 1'b0;
      neighbor_wait <= 1'b0;
      write_pending <= 1'b0;
      write_staged <= 1'b0;
      stamp_pending <= 1'b0;
      commit_pending <= 1'b0;
      commit_loaded <= 1'b0;
      response_sent <= 1'b0;
      response_taken <= 1'b0;
    end else begin
      if (retire) begin
        valid <= 1'b0;
      end
      if (update) begin
        done <= update_data.done;
        claim <= update_data.claim;
        evicted <= update_data.evicted;
        touched <= update_data.touched;
        index_wait <= update_data.index_wait;
        follow_wait <= update_data.follow_wait;
        neighbor_wait <= update_data.neighbor_wait;
        write_pending <= update_data.write;
        commit_pending <= update_data.commit;
      end
      if (resolve_take) begin
        index_wait <= 1'b0;
        done <= 1'b1;
        stamp_pending <= 1'b1;
        commit_pending <= 1'b1;
      end
      if (resolve_fail) begin
        index_wait <= 1'b0;
        done <= 1'b1;
        claim <= '0;
        write_pending <= 1'b0;
      end
      if (follow_take || follow_fail) begin
        follow_wait <= 1'b0;
        done <= 1'b1;
      end
      if (neighbor_take || neighbor_fail) begin
        neighbor_wait <= 1'b0;
      end
      if (write_stage) begin
        write_staged <= 1'b1;
      end
      if (write_done) begin
        write_pending <= 1'b0;
        write_staged <= 1'b0;
      end
      if (stamp_done) begin
        stamp_pending <= 1'b0;
      end
      if (commit_load) begin
        commit_loaded <= 1'b1;
      end
      if (commit_done) begin
        commit_pending <= 1'b0;
      end
      if (response_load) begin
        response_sent <= 1'b1;
      end
      if (response_done) begin
        response_taken <= 1'b1;
      end
    end
  end

  // Load the request fields at allocation
  clock_gate u_request_gate (
    .clk(clk),
    .enable(allocate),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    op <= allocate_op;
    tag <= allocate_tag;
    bucket <= allocate_bucket;
  end

  // Load the key, or the binding of an inbound lookup
  clock_gate u_key_gate (
    .clk(clk),
    .enable(allocate | result_write),
    .test_enable(scan_en),
    .gated_clk(key_clock)
  );

  always_ff @(posedge key_clock) begin
    key <= allocate ? allocate_key : result_key;
  end

  // Record the outcome and the hand-out
  always_ff @(posedge clk) begin
    if (allocate) begin
      way <= allocate_way;
      index <= allocate_index;
    end else if (update) begin
      way <= update_data.way;
      index <= update_data.index;
      outcome <= update_data.outcome;
      reason <= update_data.reason;
      leader <= update_data.leader;
      neighbor <= update_data.neighbor;
      neighbor_source <= update_data.neighbor_source;
    end else begin
      if (resolve_take || follow_take) begin
        index <= take_index;
      end
      if (resolve_fail || follow_fail) begin
        outcome <= OUTCOME_NO_BINDING;
        reason <= SLICE_REASON_POOL_EMPTY;
      end
      if (neighbor_take) begin
        neighbor[INDEX_BITS-1:0] <= take_index;
      end
      if (neighbor_fail) begin
        neighbor[FIELD_BITS-1] <= 1'b0;
      end
    end
  end

  // Present the state
  always_comb begin
    state.valid = valid;
    state.op = op;
    state.tag = tag;
    state.key = key;
    state.bucket = bucket;
    state.way = way;
    state.index = index;
    state.outcome = outcome;
    state.reason = reason;
    state.done = done;
    state.claim = claim;
    state.evicted = evicted;
    state.touched = touched;
    state.index_wait = index_wait;
    state.follow_wait = follow_wait;
    state.leader = leader;
    state.neighbor = neighbor;
    state.neighbor_wait = neighbor_wait;
    state.neighbor_source = neighbor_source;
    state.write_pending = write_pending;
    state.write_staged = write_staged;
    state.stamp_pending = stamp_pending;
    state.commit_pending = commit_pending;
    state.commit_loaded = commit_loaded;
    state.response_sent = response_sent;
    state.response_taken = response_taken;
  end

endmodule
