// Slice bucket writer
module slice_writer
  import nat64_pkg::*;
  import slice_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            clear,
  input  logic                            busy,
  input  logic [7:0]                      sweep_address,

  // Stage B read
  input  logic                            b_read,
  input  logic [BUCKET_BITS-1:0]          b_bucket,

  // Table
  input  entry_t [ENTRIES-1:0]            entries,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic [ENTRIES-1:0]              write_stage,
  output logic [ENTRIES-1:0]              write_done,
  output logic                            write_waiting,

  // Bucket memories
  output logic [7:0]                      bucket_address,
  output logic                            bucket_write,
  output logic [3:0]                      source_enable,
  output logic [127:0]                    source_write_data,
  output logic [1:0]                      other_enable,
  output logic [127:0]                    other_write_data
);

  logic [ENTRIES-1:0]     ready;
  logic [ENTRIES-1:0]     pick;
  logic                   load;
  logic                   perform;
  logic                   stage_valid;
  logic [ENTRIES-1:0]     stage_entry;
  logic [BUCKET_BITS-1:0] stage_bucket;
  logic [1:0]             stage_way;
  logic                   stage_insert;
  logic [127:0]           stage_address;
  logic [FIELD_BITS-1:0]  stage_own;
  logic [FIELD_BITS-1:0]  stage_neighbor;
  logic [BUCKET_BITS-1:0] pick_bucket;
  logic [1:0]             pick_way;
  logic                   pick_insert;
  logic [127:0]           pick_address;
  logic [FIELD_BITS-1:0]  pick_own;
  logic [FIELD_BITS-1:0]  pick_neighbor;
  logic                   stage_clock;

  // Find the oldest write with all its fields known
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ready[i] = entries[i].valid
               & entries[i].write_pending
               & ~entries[i].write_staged
               & ~entries[i].index_wait
               & ~entries[i].neighbor_wait;
    end
  end

  slice_age_select u_oldest_write (
    .candidates(ready),
    .older(older),
    .pick(pick)
  );

  // Gather the picked write; the pick is one-hot
  always_comb begin
    pick_bucket = '0;
    pick_way = '0;
    pick_insert = 1'b0;
    pick_address = '0;
    pick_own = '0;
    pick_neighbor = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_bucket = pick_bucket | ({BUCKET_BITS{pick[i]}} & entries[i].bucket);
      pick_way = pick_way | ({2{pick[i]}} & entries[i].way);
      pick_insert = pick_insert | (pick[i] & |entries[i].claim);
      pick_address = pick_address | ({128{pick[i]}} & entries[i].key[145:18]);
      pick_own = pick_own | ({FIELD_BITS{pick[i]}} & pack_fields(|entries[i].claim, entries[i].key, entries[i].index));
      pick_neighbor = pick_neighbor | ({FIELD_BITS{pick[i]}} & entries[i].neighbor);
    end
  end

  // Stage the write at the memory inputs; it goes in a cycle with no read at B
  assign perform = stage_valid & ~b_read & ~busy;
  assign load = |ready & (~stage_valid | perform);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= load | (stage_valid & ~perform);
    end
  end

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_entry <= pick;
    stage_bucket <= pick_bucket;
    stage_way <= pick_way;
    stage_insert <= pick_insert;
    stage_address <= pick_address;
    stage_own <= pick_own;
    stage_neighbor <= pick_neighbor;
  end

  assign write_stage = load ? pick : '0;
  assign write_done = perform ? stage_entry : '0;
  assign write_waiting = |ready | stage_valid;

  // Drive the bucket memories: read at B, else sweep, else the staged write
  always_comb begin
    if (b_read) begin
      bucket_address = b_bucket;
    end else if (busy) begin
      bucket_address = sweep_address;
    end else begin
      bucket_address = stage_bucket;
    end
  end

  assign bucket_write = ~b_read;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      source_enable[w] = b_read | (perform & stage_insert & (stage_way == 2'(w)));
    end
    for (int k = 0; k < 2; k++) begin
      other_enable[k] = b_read | busy | (perform & (stage_way[1] == 1'(k)));
    end
  end

  assign source_write_data = stage_address;

  // Place both ways of the pair, each in the top of its half word
  always_comb begin
    if (busy) begin
      other_write_data = '0;
    end else if (stage_way[0]) begin
      other_write_data = {stage_own, 33'b0, stage_neighbor, 33'b0};
    end else begin
      other_write_data = {stage_neighbor, 33'b0, stage_own, 33'b0};
    end
  end

endmodule
