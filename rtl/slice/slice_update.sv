// Slice stage E outcome and index hand-out
module slice_update
  import nat64_pkg::*;
  import slice_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,

  // Stage E decision
  input  logic                            e_valid,
  input  logic [1:0]                      e_op,
  input  logic [ENTRIES-1:0]              e_entry,
  input  logic [BUCKET_BITS-1:0]          e_bucket,
  input  logic [1:0]                      e_way,
  input  logic [INDEX_BITS-1:0]           e_index,
  input  logic [1:0]                      e_protocol,
  input  logic [ENTRIES-1:0]              e_leader,
  input  logic [FIELD_BITS-1:0]           e_neighbor_read,
  input  logic [ENTRIES-1:0]              e_source,
  input  logic                            e_source_own,
  input  logic                            e_hit,
  input  logic                            e_follow,
  input  logic                            e_new,
  input  logic                            e_full,
  input  logic                            e_no_mapping,
  input  logic                            e_evict,
  input  logic                            e_clear,
  input  logic [3:0]                      e_claim,
  input  logic [3:0]                      e_evicted,
  input  logic [3:0]                      e_touched,

  // Table
  input  entry_t [ENTRIES-1:0]            entries,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,

  // Port buffer
  input  logic                            buffer_ready,
  input  logic [INDEX_BITS-1:0]           buffer_index,
  input  logic                            pool_empty,
  output logic                            buffer_take,

  // Entry update and hand-out
  output logic [ENTRIES-1:0]              update_entry,
  output entry_update_t                   update_data,
  output logic [ENTRIES-1:0]              take_vector,
  output logic [ENTRIES-1:0]              fail_vector,
  output logic [INDEX_BITS-1:0]           take_index,

  // Stamp write
  output logic                            stamp_valid,
  output logic                            stamp_live,
  output logic [BUCKET_BITS-1:0]          stamp_bucket,
  output logic [1:0]                      stamp_way,
  output logic [1:0]                      stamp_protocol,

  // Freed index
  output logic                            free_request,
  output logic [INDEX_BITS-1:0]           free_request_index,

  // Response finished at stage E
  output logic [ENTRIES-1:0]              response_bypass,
  output logic [1:0]                      bypass_outcome,
  output logic [INDEX_BITS-1:0]           bypass_index
);

  logic [ENTRIES-1:0]    waiting;
  logic [ENTRIES-1:0]    oldest_waiting;
  logic [ENTRIES-1:0]    waiting_next;
  logic [ENTRIES-1:0]    oldest_next;
  logic                  e_needs;
  logic                  e_take;
  logic                  e_fail;
  logic                  e_wait;
  logic [ENTRIES-1:0]    done_vector;
  logic [ENTRIES-1:0]    bound_vector;
  logic                  leader_done;
  logic                  leader_bound;
  logic [INDEX_BITS-1:0] leader_index;
  logic                  leader_take;
  logic                  leader_fail;
  logic                  follow_stamp;
  logic                  follow_take;
  logic                  follow_fail;
  logic                  follow_wait;
  logic                  any_source;
  logic [FIELD_BITS-1:0] own_value;
  logic                  own_wait;
  logic [FIELD_BITS-1:0] copied_value;
  logic                  copied_wait;
  logic [ENTRIES-1:0]    copied_source;
  logic                  copied_take;
  logic                  copied_fail;
  logic                  own_take;
  logic                  own_fail;
  logic                  neighbor_take;
  logic                  neighbor_fail;
  logic [FIELD_BITS-1:0] neighbor;
  logic                  neighbor_wait;
  logic [ENTRIES-1:0]    neighbor_source;
  logic                  binding_lost;
  logic                  front_done;
  logic                  front_take;
  logic                  front_lost;

  // Hand the buffered index to the oldest waiting insert
  // The oldest is picked a cycle ahead from the inserts that will wait then,
  // since every entry's hand-out logic hangs on it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      waiting[i] = entries[i].valid & entries[i].index_wait;
    end
  end

  assign waiting_next = (update_entry & {ENTRIES{e_wait}}) | (~update_entry & waiting & ~take_vector & ~fail_vector);

  slice_age_select u_oldest_waiting (
    .candidates(waiting_next),
    .older(older),
    .pick(oldest_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      oldest_waiting <= '0;
    end else begin
      oldest_waiting <= oldest_next;
    end
  end

  assign e_needs = e_valid & e_new;

  // Hand out the index to the oldest waiting insert, else to stage E
  // The vectors name only inserts that already wait. The insert at stage E
  // takes its share through its own update, and no entry waits on it.
  assign e_take = e_needs & buffer_ready & ~|waiting;
  assign e_fail = e_needs & ~buffer_ready & pool_empty;
  assign e_wait = e_needs & ~e_take & ~e_fail;
  assign take_vector = buffer_ready ? oldest_waiting : '0;
  assign fail_vector = (!buffer_ready && pool_empty) ? waiting : '0;
  assign buffer_take = buffer_ready & (|waiting | e_needs);
  assign take_index = buffer_index;

  // Take the outcome of the older insert of the same key
  always_comb begin
    leader_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      done_vector[i] = entries[i].done;
      bound_vector[i] = entries[i].done & (entries[i].outcome == OUTCOME_NEW);
      if (e_leader[i]) begin
        leader_index = leader_index | entries[i].index;
      end
    end
  end

  assign leader_done = |(e_leader & done_vector);
  assign leader_bound = |(e_leader & bound_vector);
  assign leader_take = |(e_leader & take_vector);
  assign leader_fail = |(e_leader & fail_vector);
  assign follow_stamp = e_follow & leader_bound;
  assign follow_take = e_follow & leader_take;
  assign follow_fail = e_follow & ((leader_done & ~leader_bound) | leader_fail);
  assign follow_wait = e_follow & ~leader_done & ~leader_take & ~leader_fail;

  // Forward the other way of the pair from the youngest older writer, found at stage D
  // e_source names one entry at most, so its fields are gathered by AND-OR.
  // Whether the writer wrote the other way is known from stage D.
  always_comb begin
    any_source = |e_source;
    own_value = '0;
    own_wait = 1'b0;
    copied_value = '0;
    copied_wait = 1'b0;
    copied_source = '0;
    copied_take = 1'b0;
    copied_fail = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      own_value = own_value | ({FIELD_BITS{e_source[i]}} & pack_fields(|entries[i].claim, entries[i].key, entries[i].index));
      own_wait = own_wait | (e_source[i] & entries[i].index_wait);
      copied_value = copied_value | ({FIELD_BITS{e_source[i]}} & entries[i].neighbor);
      copied_wait = copied_wait | (e_source[i] & entries[i].neighbor_wait);
      copied_source = copied_source | ({ENTRIES{e_source[i]}} & entries[i].neighbor_source);
      copied_take = copied_take | (e_source[i] & |(entries[i].neighbor_source & take_vector));
      copied_fail = copied_fail | (e_source[i] & |(entries[i].neighbor_source & fail_vector));
    end
  end

  assign own_take = |(e_source & take_vector);
  assign own_fail = |(e_source & fail_vector);

  // Resolve a neighbor whose index is handed out in this cycle
  always_comb begin
    if (!any_source) begin
      neighbor = e_neighbor_read;
      neighbor_wait = 1'b0;
      neighbor_source = '0;
      neighbor_take = 1'b0;
      neighbor_fail = 1'b0;
    end else if (e_source_own) begin
      neighbor = own_value;
      neighbor_wait = own_wait;
      neighbor_source = e_source;
      neighbor_take = own_take;
      neighbor_fail = own_fail;
    end else begin
      neighbor = copied_value;
      neighbor_wait = copied_wait;
      neighbor_source = copied_source;
      neighbor_take = copied_take;
      neighbor_fail = copied_fail;
    end
    if (neighbor_wait && neighbor_take) begin
      neighbor[INDEX_BITS-1:0] = take_index;
      neighbor_wait = 1'b0;
    end
    if (neighbor_wait && neighbor_fail) begin
      neighbor[FIELD_BITS-1] = 1'b0;
      neighbor_wait = 1'b0;
    end
  end

  // Build the entry update
  assign binding_lost = e_fail | follow_fail;
  assign update_entry = e_valid ? e_entry : '0;

  always_comb begin
    update_data.outcome = OUTCOME_PASS;
    if (e_hit || e_follow) begin
      update_data.outcome = OUTCOME_HIT;
    end
    if (e_new) begin
      update_data.outcome = OUTCOME_NEW;
    end
    if (e_full || e_no_mapping || binding_lost) begin
      update_data.outcome = OUTCOME_NO_BINDING;
    end
    update_data.reason = SLICE_REASON_POOL_EMPTY;
    if (e_full) begin
      update_data.reason = SLICE_REASON_BUCKET_FULL;
    end
    if (e_no_mapping) begin
      update_data.reason = SLICE_REASON_NO_MAPPING;
    end
    update_data.done = ~e_wait & ~follow_wait;
    update_data.way = e_way;
    update_data.index = e_index;
    if (e_take || follow_take) begin
      update_data.index = take_index;
    end
    if (follow_stamp) begin
      update_data.index = leader_index;
    end
    update_data.claim = e_fail ? 4'b0000 : e_claim;
    update_data.evicted = e_evicted;
    update_data.touched = e_touched;
    update_data.index_wait = e_wait;
    update_data.follow_wait = follow_wait;
    update_data.leader = e_leader;
    update_data.neighbor = neighbor;
    update_data.neighbor_wait = neighbor_wait;
    update_data.neighbor_source = neighbor_source;
    update_data.write = (e_new & ~e_fail) | e_evict;
    update_data.commit = e_take;
  end

  // Refresh the stamp of a binding, or clear it on eviction
  assign stamp_valid = e_valid & (e_hit | follow_stamp | e_take | e_evict | e_clear);
  assign stamp_live = ~e_evict & ~e_clear;
  assign stamp_bucket = e_bucket;
  assign stamp_way = e_way;
  assign stamp_protocol = e_protocol;

  // Free the index of an evicted binding
  assign free_request = e_valid & e_evict;
  assign free_request_index = e_index;

  // Finish the response of the request at the front at stage E
  // Only the oldest unanswered request can pass its response on at once. For
  // it every older entry has its outcome, so no insert waits for an index and
  // a leader is done. The outcome then follows from the port buffer alone,
  // which keeps it off the hand-out logic.
  assign front_done = ~e_new | buffer_ready | pool_empty;
  assign front_take = e_new & buffer_ready;
  assign front_lost = (e_new & ~buffer_ready & pool_empty) | (e_follow & ~leader_bound);
  assign response_bypass = (e_valid && e_op != OP_EVICT && front_done) ? e_entry : '0;

  always_comb begin
    bypass_outcome = OUTCOME_PASS;
    if (e_hit || e_follow) begin
      bypass_outcome = OUTCOME_HIT;
    end
    if (e_new) begin
      bypass_outcome = OUTCOME_NEW;
    end
    if (e_full || e_no_mapping || front_lost) begin
      bypass_outcome = OUTCOME_NO_BINDING;
    end
    bypass_index = e_index;
    if (front_take) begin
      bypass_index = take_index;
    end
    if (follow_stamp) begin
      bypass_index = leader_index;
    end
  end

endmodule
