// Slice stage D way compare and decision
module slice_decide
  import nat64_pkg::*;
  import slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         clear,

  // Stage D request
  input  logic                         d_valid,
  input  logic [1:0]                   d_op,
  input  logic [ENTRIES-1:0]           d_entry,
  input  logic [KEY_BITS-1:0]          d_key,
  input  logic [BUCKET_BITS-1:0]       d_bucket,
  input  logic [1:0]                   d_way,
  input  logic [INDEX_BITS-1:0]        d_index,
  input  logic [ENTRIES-1:0]           d_key_match,
  input  logic [ENTRIES-1:0]           d_bucket_match,

  // Registered bucket and age word
  input  logic [3:0][127:0]            way_address,
  input  logic [3:0][FIELD_BITS-1:0]   way_fields,
  input  logic [63:0]                  age_word,
  input  logic [6:0]                   now,

  // Older entries
  input  entry_t [ENTRIES-1:0]         entries,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,

  // Inbound binding into the entry
  output logic [ENTRIES-1:0]           result_write,
  output logic [KEY_BITS-1:0]          result_key,

  // Stage E
  output logic                         e_valid,
  output logic [1:0]                   e_op,
  output logic [ENTRIES-1:0]           e_entry,
  output logic [BUCKET_BITS-1:0]       e_bucket,
  output logic [1:0]                   e_way,
  output logic [INDEX_BITS-1:0]        e_index,
  output logic [1:0]                   e_protocol,
  output logic [ENTRIES-1:0]           e_leader,
  output logic [FIELD_BITS-1:0]        e_neighbor_read,
  output logic [ENTRIES-1:0]           e_source,
  output logic                         e_source_own,
  output logic                         e_hit,
  output logic                         e_follow,
  output logic                         e_new,
  output logic                         e_full,
  output logic                         e_no_mapping,
  output logic                         e_evict,
  output logic                         e_clear,
  output logic [3:0]                   e_claim,
  output logic [3:0]                   e_evicted,
  output logic [3:0]                   e_touched
);

  logic [127:0]           key_address;
  logic [15:0]            key_port;
  logic [1:0]             key_protocol;
  logic [3:0]             field_valid;
  logic [3:0][1:0]        field_protocol;
  logic [3:0][15:0]       field_port;
  logic [3:0][INDEX_BITS-1:0] field_index;
  logic [3:0]             read_match;
  logic                   e_older;
  logic                   e_same_key;
  logic [ENTRIES-1:0]     inserting;
  logic [ENTRIES-1:0]     write_open;
  logic [3:0]             claim_insert;
  logic [3:0]             same_key_insert;
  logic [3:0]             open_insert;
  logic [3:0]             claim_evict;
  logic [3:0]             touched_any;
  logic [ENTRIES-1:0]     leader;
  logic [3:0]             effective_valid;
  logic [3:0]             effective_match;
  logic [3:0]             free_way;
  logic                   outbound;
  logic                   inbound;
  logic                   evict;
  logic                   outbound_hit;
  logic                   outbound_follow;
  logic                   bucket_full;
  logic [INDEX_BITS-1:0]  hit_index;
  logic [3:0]             request_way;
  logic                   inbound_block;
  logic                   inbound_hit;
  logic [7:0]             stamp;
  logic [6:0]             overdue;
  logic                   expired;
  logic                   evict_ok;
  logic                   clear_ok;
  logic [3:0]             chosen_way;
  logic [1:0]             written_way;
  logic [1:0][ENTRIES-1:0] pair_writers;
  logic [1:0][ENTRIES-1:0] youngest_writer;
  logic [1:0]             e_writer;
  logic [1:0][ENTRIES-1:0] pair_source;
  logic [1:0]             pair_source_way;
  logic                   chosen_odd;
  logic                   decision_clock;

  // Split the key and the way fields
  assign key_address = d_key[145:18];
  assign key_port = d_key[17:2];
  assign key_protocol = d_key[1:0];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      field_valid[w] = way_fields[w][30];
      field_protocol[w] = way_fields[w][29:28];
      field_port[w] = way_fields[w][27:12];
      field_index[w] = way_fields[w][11:0];
    end
  end

  assign outbound = d_op == OP_OUTBOUND;
  assign inbound = d_op == OP_INBOUND;
  assign evict = d_op == OP_EVICT;
  assign request_way = 4'b0001 << d_way;

  // Compare the key with every way
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_match[w] = field_valid[w]
                    & (way_address[w] == key_address)
                    & (field_port[w] == key_port)
                    & (field_protocol[w] == key_protocol);
    end
  end

  // Overlay the older entries of the bucket, the one at stage E included
  assign e_older = e_valid & |(d_bucket_match & e_entry);
  assign e_same_key = e_valid & |(d_key_match & e_entry);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      inserting[i] = |entries[i].claim;
      write_open[i] = entries[i].write_pending;
    end
    for (int w = 0; w < 4; w++) begin
      logic [ENTRIES-1:0] insert_vector;
      logic [ENTRIES-1:0] evict_vector;
      logic [ENTRIES-1:0] touch_vector;
      for (int i = 0; i < ENTRIES; i++) begin
        insert_vector[i] = d_bucket_match[i] & entries[i].claim[w];
        evict_vector[i] = d_bucket_match[i] & entries[i].evicted[w];
        touch_vector[i] = d_bucket_match[i] & entries[i].touched[w];
      end
      claim_insert[w] = |insert_vector | (e_older & e_claim[w]);
      same_key_insert[w] = |(insert_vector & d_key_match) | (e_same_key & e_claim[w]);
      open_insert[w] = |(insert_vector & write_open) | (e_older & e_claim[w]);
      claim_evict[w] = |evict_vector | (e_older & e_evicted[w]);
      touched_any[w] = |touch_vector | (e_older & e_touched[w]);
    end
  end

  // Find an older insert of the same key
  always_comb begin
    leader = d_key_match & inserting;
    if (e_same_key && |e_claim) begin
      leader = leader | e_entry;
    end
  end

  // Decide an outbound lookup
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      effective_valid[w] = claim_insert[w] | (~claim_evict[w] & field_valid[w]);
      effective_match[w] = claim_insert[w] ? same_key_insert[w] : (~claim_evict[w] & read_match[w]);
    end
  end

  assign outbound_hit = |effective_match;
  assign outbound_follow = |leader;
  assign bucket_full = &effective_valid;
  assign free_way = ~effective_valid & (effective_valid + 4'd1);

  always_comb begin
    hit_index = '0;
    for (int w = 0; w < 4; w++) begin
      if (effective_match[w]) begin
        hit_index = hit_index | field_index[w];
      end
    end
  end

  // Check an inbound binding; a way with an older write still open is in transition
  assign inbound_block = open_insert[d_way] | (claim_evict[d_way] & ~claim_insert[d_way]);
  assign inbound_hit = ~inbound_block
                     & field_valid[d_way]
                     & (field_index[d_way] == d_index)
                     & (field_protocol[d_way] == key_protocol);

  assign result_write = (d_valid && inbound) ? d_entry : '0;
  assign result_key = {way_address[d_way], field_port[d_way], field_protocol[d_way]};

  // Check that the nominated way is still bound, idle and expired
  assign stamp = age_word[{d_bucket[0], d_way} * 8 +: 8];
  assign overdue = now - stamp[6:0];
  assign expired = stamp[7] & ~overdue[6];
  assign evict_ok = ~touched_any[d_way] & field_valid[d_way] & expired;

  // Clear a live stamp left on a free way; it frees nothing
  assign clear_ok = ~touched_any[d_way] & ~field_valid[d_way] & expired;

  // Choose the way that the entry names
  always_comb begin
    if (outbound) begin
      chosen_way = outbound_hit ? effective_match : free_way;
    end else begin
      chosen_way = request_way;
    end
  end

  // Name the lowest free way straight from the valid bits, since the pair
  // search below waits for it
  always_comb begin
    if (evict) begin
      written_way = d_way;
    end else begin
      written_way[1] = effective_valid[0] & effective_valid[1] & ~(effective_valid[2] & effective_valid[3]);
      written_way[0] = (effective_valid[0] & ~effective_valid[1]) | (&effective_valid[2:0] & ~effective_valid[3]);
    end
  end

  // Find the youngest older writer of each pair of ways; the entry at stage E
  // is younger than every older entry in the table. Both pairs are searched
  // before the written way is known, which comes late from the overlay.
  for (genvar k = 0; k < 2; k++) begin : g_pair
    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        pair_writers[k][i] = d_bucket_match[i]
                           & (|entries[i].claim | |entries[i].evicted)
                           & (entries[i].way[1] == 1'(k));
      end
    end

    slice_age_select #(
      .PICK_YOUNGEST(1'b1)
    ) u_youngest_writer (
      .candidates(pair_writers[k]),
      .older(older),
      .pick(youngest_writer[k])
    );

    assign e_writer[k] = e_older & (|e_claim | |e_evicted) & (e_way[1] == 1'(k));
    assign pair_source[k] = e_writer[k] ? e_entry : youngest_writer[k];

    // Take the low way bit of the writer, whose way is final once it passed E
    always_comb begin
      pair_source_way[k] = e_writer[k] & e_way[0];
      for (int i = 0; i < ENTRIES; i++) begin
        pair_source_way[k] = pair_source_way[k] | (~e_writer[k] & youngest_writer[k][i] & entries[i].way[0]);
      end
    end
  end

  assign chosen_odd = chosen_way[3] | chosen_way[1];

  // Register the decision for stage E
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  clock_gate u_decision_gate (
    .clk(clk),
    .enable(d_valid),
    .test_enable(scan_en),
    .gated_clk(decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    e_op <= d_op;
    e_entry <= d_entry;
    e_bucket <= d_bucket;
    e_way <= {chosen_way[3] | chosen_way[2], chosen_odd};
    e_index <= outbound ? hit_index : (inbound ? d_index : field_index[d_way]);
    e_protocol <= key_protocol;
    e_leader <= outbound ? leader : '0;
    e_neighbor_read <= way_fields[{written_way[1], ~written_way[0]}];
    e_source <= pair_source[written_way[1]];
    e_source_own <= pair_source_way[written_way[1]] != chosen_odd;
    e_hit <= (outbound & outbound_hit & ~outbound_follow) | (inbound & inbound_hit);
    e_follow <= outbound & outbound_follow;
    e_new <= outbound & ~outbound_hit & ~bucket_full;
    e_full <= outbound & ~outbound_hit & bucket_full;
    e_no_mapping <= inbound & ~inbound_hit;
    e_evict <= evict & evict_ok;
    e_clear <= evict & clear_ok;
    e_claim <= (outbound & ~outbound_hit & ~bucket_full) ? free_way : 4'b0000;
    e_evicted <= (evict & evict_ok) ? request_way : 4'b0000;
    e_touched <= ((outbound & (outbound_hit | ~bucket_full)) | (inbound & inbound_hit) | (evict & evict_ok)) ? chosen_way : 4'b0000;
  end

endmodule
