// In-flight table
module slice_table
  import nat64_pkg::*;
  import slice_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              clear,

  // Stage A
  input  logic                              a_valid,
  input  logic [1:0]                        a_op,
  input  logic [TAG_BITS-1:0]               a_tag,
  input  logic [KEY_BITS-1:0]               a_key,
  input  logic [BUCKET_BITS-1:0]            a_bucket,
  input  logic                              a_hashed,
  input  logic [BUCKET_BITS-1:0]            a_hash,
  input  logic [BUCKET_BITS-1:0]            a_given_bucket,
  input  logic [1:0]                        a_way,
  input  logic [INDEX_BITS-1:0]             a_index,
  output logic [ENTRIES-1:0]                a_entry,
  output logic [ENTRIES-1:0]                a_bucket_match,
  output logic [ENTRIES-1:0]                b_key_match,

  // Older entries named by requests and evictions in stages B to E
  input  logic [ENTRIES-1:0]                pipe_bucket_match,
  input  logic [ENTRIES-1:0]                pipe_evict_match,

  // Stage D and E results
  input  logic [ENTRIES-1:0]                result_write,
  input  logic [KEY_BITS-1:0]               result_key,
  input  logic [ENTRIES-1:0]                update_entry,
  input  entry_update_t                     update_data,

  // Index hand-out
  input  logic [ENTRIES-1:0]                take_vector,
  input  logic [ENTRIES-1:0]                fail_vector,
  input  logic [INDEX_BITS-1:0]             take_index,

  // Work done by the other units
  input  logic [ENTRIES-1:0]                write_stage,
  input  logic [ENTRIES-1:0]                write_done,
  input  logic [ENTRIES-1:0]                stamp_done,
  input  logic [ENTRIES-1:0]                commit_load,
  input  logic [ENTRIES-1:0]                commit_done,
  input  logic [ENTRIES-1:0]                response_load,
  input  logic [ENTRIES-1:0]                response_done,

  output entry_t [ENTRIES-1:0]              entries,
  output logic [ENTRIES-1:0][ENTRIES-1:0]   older,
  output logic                              evict_busy,
  output logic                              credit
);

  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] evict_entry;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] retire_ready;
  logic [ENTRIES-1:0] retire;
  logic [ENTRIES-1:0] key_live;
  logic [ENTRIES-1:0][4:0] key_part;
  logic [ENTRIES-1:0] b_key_live;
  logic [ENTRIES-1:0][4:0] b_key_part;
  logic               match_clock;

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    slice_entry #(
      .SELF(i)
    ) u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(clear),
      .allocate(a_valid & tail[i]),
      .allocate_op(a_op),
      .allocate_tag(a_tag),
      .allocate_key(a_key),
      .allocate_bucket(a_bucket),
      .allocate_way(a_way),
      .allocate_index(a_index),
      .result_write(result_write[i]),
      .result_key(result_key),
      .update(update_entry[i]),
      .update_data(update_data),
      .take_vector(take_vector),
      .fail_vector(fail_vector),
      .take_index(take_index),
      .write_stage(write_stage[i]),
      .write_done(write_done[i]),
      .stamp_done(stamp_done[i]),
      .commit_load(commit_load[i]),
      .commit_done(commit_done[i]),
      .response_load(response_load[i]),
      .response_done(response_done[i]),
      .retire(retire[i]),
      .state(entries[i])
    );

    assign valid[i] = entries[i].valid;
    assign evict_entry[i] = entries[i].valid & (entries[i].op == OP_EVICT);
  end

  // Hold an insert or eviction while a younger entry of its bucket is in
  // stages B to E, since that one may have read before the write and takes its
  // word, or the outcome of a failed insert, from the table. A hit wrote only a
  // stamp and is held for younger evictions alone, which must see it at stage D.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      blocked[i] = (|entries[i].touched & (entries[i].outcome != OUTCOME_HIT) & pipe_bucket_match[i])
                 | (|entries[i].touched & pipe_evict_match[i]);
    end
  end

  // Retire the head once its work is done
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      retire_ready[i] = entries[i].valid
                      & entries[i].done
                      & (entries[i].response_taken | (entries[i].op == OP_EVICT))
                      & ~entries[i].write_pending
                      & ~entries[i].stamp_pending
                      & ~entries[i].commit_pending
                      & ~blocked[i];
    end
  end

  assign retire = head & retire_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      credit <= 1'b0;
    end else begin
      credit <= |(retire & ~evict_entry);
    end
  end

  // Advance the ring pointers
  assign a_entry = tail;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= ENTRIES'(1);
      tail <= ENTRIES'(1);
    end else begin
      if (|retire) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      if (a_valid) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
    end
  end

  // Order the entries by age
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (a_valid && tail[i]) begin
          older[i][j] <= valid[j] & ~retire[j];
        end else if (a_valid && tail[j]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Compare the stage A request with every live entry
  // The key compare is registered in five parts beside each entry and joined
  // at stage B, because the key comes from the request register at the pins
  // and the entries spread over the die. Stage D is the first to read it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      key_live[i] = valid[i]
                  & ~retire[i]
                  & (entries[i].op == OP_OUTBOUND)
                  & (a_op == OP_OUTBOUND);
      for (int p = 0; p < 4; p++) begin
        key_part[i][p] = entries[i].key[18 + 32 * p +: 32] == a_key[18 + 32 * p +: 32];
      end
      key_part[i][4] = entries[i].key[17:0] == a_key[17:0];
      a_bucket_match[i] = valid[i]
                        & ~retire[i]
                        & (entries[i].op != OP_PASS)
                        & (a_op != OP_PASS)
                        & (a_hashed ? (entries[i].bucket == a_hash) : (entries[i].bucket == a_given_bucket));
    end
  end

  clock_gate u_match_gate (
    .clk(clk),
    .enable(a_valid),
    .test_enable(scan_en),
    .gated_clk(match_clock)
  );

  always_ff @(posedge match_clock) begin
    b_key_live <= key_live;
    b_key_part <= key_part;
  end

  // Join the key parts at stage B
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      b_key_match[i] = b_key_live[i] & (&b_key_part[i]);
    end
  end

  assign evict_busy = |evict_entry;

endmodule
