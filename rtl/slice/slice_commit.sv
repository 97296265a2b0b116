// Slice commit interface
module slice_commit
  import nat64_pkg::*;
  import slice_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            clear,

  // Table
  input  entry_t [ENTRIES-1:0]            entries,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic [ENTRIES-1:0]              commit_load,
  output logic [ENTRIES-1:0]              commit_done,

  // Commit pins
  output logic                            commit_valid,
  input  logic                            commit_ready,
  output logic [INDEX_BITS-1:0]           commit_index,
  output logic [BUCKET_BITS-1:0]          commit_bucket,
  output logic [1:0]                      commit_way
);

  logic [ENTRIES-1:0]     eligible;
  logic [ENTRIES-1:0]     pick;
  logic [ENTRIES-1:0]     commit_entry;
  logic [INDEX_BITS-1:0]  pick_index;
  logic [BUCKET_BITS-1:0] pick_bucket;
  logic [1:0]             pick_way;
  logic                   load;
  logic                   commit_clock;

  // Offer a binding once it is in the bucket memories
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = entries[i].valid
                  & entries[i].commit_pending
                  & ~entries[i].commit_loaded
                  & ~entries[i].write_pending;
    end
  end

  slice_age_select u_oldest_commit (
    .candidates(eligible),
    .older(older),
    .pick(pick)
  );

  // Gather the picked binding; the pick is one-hot
  always_comb begin
    pick_index = '0;
    pick_bucket = '0;
    pick_way = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_index = pick_index | ({INDEX_BITS{pick[i]}} & entries[i].index);
      pick_bucket = pick_bucket | ({BUCKET_BITS{pick[i]}} & entries[i].bucket);
      pick_way = pick_way | ({2{pick[i]}} & entries[i].way);
    end
  end

  // Hold the commit until it is taken
  assign load = |eligible & (~commit_valid | commit_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= load | (commit_valid & ~commit_ready);
    end
  end

  clock_gate u_commit_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    commit_entry <= pick;
    commit_index <= pick_index;
    commit_bucket <= pick_bucket;
    commit_way <= pick_way;
  end

  assign commit_load = load ? pick : '0;
  assign commit_done = (commit_valid && commit_ready) ? commit_entry : '0;

endmodule
