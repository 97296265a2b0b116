// Slice request stage
module slice_request
  import nat64_pkg::*;
  import slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  // Request pins
  input  logic                   req_valid,
  input  logic [1:0]             req_op,
  input  logic [TAG_BITS-1:0]    req_tag,
  input  logic [KEY_BITS-1:0]    req_key,
  input  logic [INDEX_BITS-1:0]  req_index,
  input  logic [BUCKET_BITS-1:0] req_bucket,
  input  logic [1:0]             req_way,

  // Eviction waiting for a slot
  input  logic                   evict_offer,
  input  logic [BUCKET_BITS-1:0] evict_bucket,
  input  logic [1:0]             evict_way,
  output logic                   evict_taken,

  // Stage A
  output logic                   a_valid,
  output logic [1:0]             a_op,
  output logic [TAG_BITS-1:0]    a_tag,
  output logic [KEY_BITS-1:0]    a_key,
  output logic [INDEX_BITS-1:0]  a_index,
  output logic [BUCKET_BITS-1:0] a_bucket,
  output logic                   a_hashed,
  output logic [BUCKET_BITS-1:0] a_hash,
  output logic [BUCKET_BITS-1:0] a_given_bucket,
  output logic [1:0]             a_way
);

  logic                   request_valid;
  logic [1:0]             request_op;
  logic [TAG_BITS-1:0]    request_tag;
  logic [KEY_BITS-1:0]    request_key;
  logic [INDEX_BITS-1:0]  request_index;
  logic [BUCKET_BITS-1:0] request_bucket;
  logic [1:0]             request_way;
  logic                   payload_clock;
  logic [7:0]             key_hash;

  // Register the request at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid & ~clear;
    end
  end

  clock_gate u_payload_gate (
    .clk(clk),
    .enable(req_valid),
    .test_enable(scan_en),
    .gated_clk(payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    request_op <= req_op;
    request_tag <= req_tag;
    request_key <= req_key;
    request_index <= req_index;
    request_bucket <= req_bucket;
    request_way <= req_way;
  end

  // Fill an idle slot with the waiting eviction
  // The fields choose between the two by the request alone, because the
  // offer comes late and a slot with neither allocates nothing.
  assign evict_taken = evict_offer & ~request_valid;
  assign a_valid = request_valid | evict_offer;
  assign a_op = request_valid ? request_op : OP_EVICT;
  assign a_tag = request_tag;
  assign a_key = request_key;
  assign a_index = request_index;
  assign a_way = request_valid ? request_way : evict_way;

  // Hash outbound keys to their bucket
  // The hash is linear in the key apart from its start value, so each bucket
  // bit is built as one parity tree of the key bits that reach it. The loop of
  // the hash function would give a chain of some 26 gates.
  localparam logic [15:0] HASH_BASE = crc16('0);

  function automatic logic [7:0][KEY_BITS-1:0] hash_masks();
    logic [7:0][KEY_BITS-1:0] masks;
    logic [15:0] single_hash;
    for (int i = 0; i < KEY_BITS; i++) begin
      single_hash = crc16(KEY_BITS'(1) << i) ^ HASH_BASE;
      for (int b = 0; b < 8; b++) begin
        masks[b][i] = single_hash[b + 2];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][KEY_BITS-1:0] HASH_MASKS = hash_masks();

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      key_hash[b] = ^(request_key & HASH_MASKS[b]) ^ HASH_BASE[b + 2];
    end
  end

  // Offer the hash and the given bucket apart too, so that the table
  // compares both at once
  assign a_hashed = request_valid & (request_op == OP_OUTBOUND);
  assign a_hash = key_hash;
  assign a_given_bucket = request_valid ? request_bucket : evict_bucket;
  assign a_bucket = a_hashed ? key_hash : a_given_bucket;

endmodule
