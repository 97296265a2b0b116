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
  input  logic [1:0]             bypass_outcome,
  input  logic [1:0]             bypass_reason,
  input  logic [INDEX_BITS-1:0]  bypass_index,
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

  logic [ENTRIES-1:0]    candidate;
  logic [ENTRIES-1:0]    skipped;
  logic [ENTRIES-1:0]    evict_entry;
  logic [ENTRIES-1:0]    finished;
  logic [ENTRIES-1:0]    response_entry;
  logic [ENTRIES-1:0]    step;
  logic                  skip_here;
  logic                  skip_next;
  logic [ENTRIES-1:0]    candidate_hold;
  logic [ENTRIES-1:0]    candidate_move;
  logic                  bypass;
  logic                  available;
  logic                  load;
  logic [TAG_BITS-1:0]   pick_tag;
  logic [1:0]            pick_outcome;
  logic [1:0]            pick_reason;
  logic [INDEX_BITS-1:0] pick_index;
  logic [KEY_BITS-1:0]   pick_key;
  logic                  response_clock;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      evict_entry[i] = entries[i].valid & (entries[i].op == OP_EVICT) & ~entries[i].response_sent;
      finished[i] = entries[i].valid & entries[i].done & ~entries[i].response_sent & (entries[i].op != OP_EVICT);
    end
  end

  // Gather the candidate's response; the candidate register is one-hot
  assign bypass = |(candidate & response_bypass);

  always_comb begin
    pick_tag = '0;
    pick_outcome = '0;
    pick_reason = '0;
    pick_index = '0;
    pick_key = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_tag = pick_tag | ({TAG_BITS{candidate[i]}} & entries[i].tag);
      pick_outcome = pick_outcome | ({2{candidate[i]}} & entries[i].outcome);
      pick_reason = pick_reason | ({2{candidate[i]}} & entries[i].reason);
      pick_index = pick_index | ({INDEX_BITS{candidate[i]}} & entries[i].index);
      pick_key = pick_key | ({KEY_BITS{candidate[i]}} & entries[i].key);
    end
    if (bypass) begin
      pick_outcome = bypass_outcome;
      pick_reason = bypass_reason;
      pick_index = bypass_index;
    end
  end

  // Offer the next response in request order
  // resp_ready comes late from the top, so it enters each next state last.
  assign available = |(candidate & finished) | bypass;
  assign load = available & (~resp_valid | resp_ready);

  // Step the candidate over an eviction, which has no response, and mark it
  // as passed. When the next entry is an eviction already, a load steps over
  // both at once, so the response mux is selected straight from a register.
  // An eviction allocated into the candidate's own slot, while it waits at
  // the youngest entry, is stepped over in the next cycle, before any younger
  // response can be finished. Past the youngest entry the candidate can meet
  // the oldest, which has been passed or answered already; it waits there
  // until the slot is taken again.
  assign step = {candidate[ENTRIES-2:0], candidate[ENTRIES-1]};
  assign skip_here = |(candidate & evict_entry);
  assign skip_next = |(step & evict_entry);
  assign candidate_hold = skip_here ? step : candidate;
  assign candidate_move = skip_next ? {step[ENTRIES-2:0], step[ENTRIES-1]} : step;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      candidate <= ENTRIES'(1);
      skipped <= '0;
      resp_valid <= 1'b0;
    end else begin
      candidate <= load ? candidate_move : candidate_hold;
      skipped <= (load && skip_next) ? step : '0;
      resp_valid <= available | (resp_valid & ~resp_ready);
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

  assign response_load = ((load | skip_here) ? candidate : '0) | skipped;
  assign response_done = (resp_valid && resp_ready) ? response_entry : '0;

endmodule
