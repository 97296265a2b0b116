// Slice response hold
module slice_response
  import nat64_pkg::*;
  import slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  // Table and the stage E result
  input  entry_t [ENTRIES-1:0]   entries,
  input  logic [ENTRIES-1:0]     response_bypass,
  input  entry_update_t          update_data,
  output logic [ENTRIES-1:0]     response_load,
  output logic [ENTRIES-1:0]     response_done,

  // Response pins
  output logic                   resp_valid,
  input  logic                   resp_ready,
  output logic [TAG_BITS-1:0]    resp_tag,
  output logic [1:0]             resp_outcome,
  output logic [1:0]             resp_reason,
  output logic [INDEX_BITS-1:0]  resp_index,
  output logic [127:0]           resp_address,
  output logic [15:0]            resp_port
);

  logic [ENTRIES-1:0]    pointer;
  logic [ENTRIES-1:0]    candidate;
  logic [ENTRIES-1:0]    evict_entry;
  logic                  skip;
  logic [ENTRIES-1:0]    finished;
  logic [ENTRIES-1:0]    response_entry;
  logic                  bypass;
  logic                  load;
  logic [TAG_BITS-1:0]   pick_tag;
  logic [1:0]            pick_outcome;
  logic [1:0]            pick_reason;
  logic [INDEX_BITS-1:0] pick_index;
  logic [KEY_BITS-1:0]   pick_key;
  logic                  response_clock;

  // Step over an eviction, which has no response, and mark it as passed.
  // Past the youngest entry the pointer can meet the oldest, which has been
  // passed or answered already; it waits there until the slot is taken again.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      evict_entry[i] = entries[i].valid & (entries[i].op == OP_EVICT) & ~entries[i].response_sent;
      finished[i] = entries[i].valid & entries[i].done & ~entries[i].response_sent & (entries[i].op != OP_EVICT);
    end
  end

  assign skip = |(pointer & evict_entry);
  assign candidate = skip ? {pointer[ENTRIES-2:0], pointer[ENTRIES-1]} : pointer;
  assign bypass = |(candidate & response_bypass);

  always_comb begin
    pick_tag = '0;
    pick_outcome = '0;
    pick_reason = '0;
    pick_index = '0;
    pick_key = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (candidate[i]) begin
        pick_tag = entries[i].tag;
        pick_outcome = entries[i].outcome;
        pick_reason = entries[i].reason;
        pick_index = entries[i].index;
        pick_key = entries[i].key;
      end
    end
    if (bypass) begin
      pick_outcome = update_data.outcome;
      pick_reason = update_data.reason;
      pick_index = update_data.index;
    end
  end

  // Offer the next response in request order
  assign load = (|(candidate & finished) | bypass) & (~resp_valid | resp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pointer <= ENTRIES'(1);
      resp_valid <= 1'b0;
    end else begin
      pointer <= load ? {candidate[ENTRIES-2:0], candidate[ENTRIES-1]} : candidate;
      resp_valid <= load | (resp_valid & ~resp_ready);
    end
  end

  clock_gate u_response_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_entry <= candidate;
    resp_tag <= pick_tag;
    resp_outcome <= pick_outcome;
    resp_reason <= pick_reason;
    resp_index <= pick_index;
    resp_address <= pick_key[145:18];
    resp_port <= pick_key[17:2];
  end

  assign response_load = (load ? candidate : '0) | (skip ? pointer : '0);
  assign response_done = (resp_valid && resp_ready) ? response_entry : '0;

endmodule
