// Slice stage B to D registers
module slice_pipeline
  import nat64_pkg::*;
  import slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  // Stage A
  input  logic                   a_valid,
  input  logic [1:0]             a_op,
  input  logic [ENTRIES-1:0]     a_entry,
  input  logic [KEY_BITS-1:0]    a_key,
  input  logic [BUCKET_BITS-1:0] a_bucket,
  input  logic [1:0]             a_way,
  input  logic [INDEX_BITS-1:0]  a_index,
  input  logic [ENTRIES-1:0]     a_bucket_match,

  // Stage B
  output logic                   b_valid,
  output logic [1:0]             b_op,
  output logic [BUCKET_BITS-1:0] b_bucket,
  output logic                   b_read,
  input  logic [ENTRIES-1:0]     b_key_match,

  // Stage D
  output logic                   d_valid,
  output logic [1:0]             d_op,
  output logic [ENTRIES-1:0]     d_entry,
  output logic [KEY_BITS-1:0]    d_key,
  output logic [BUCKET_BITS-1:0] d_bucket,
  output logic [1:0]             d_way,
  output logic [INDEX_BITS-1:0]  d_index,
  output logic [ENTRIES-1:0]     d_key_match,
  output logic [ENTRIES-1:0]     d_bucket_match,

  // Stages B to E, for the retirement rule
  output logic [ENTRIES-1:0]     pipe_bucket_match,
  output logic [ENTRIES-1:0]     pipe_evict_match
);

  logic                   c_valid;
  logic [1:0]             c_op;
  logic [ENTRIES-1:0]     b_entry;
  logic [ENTRIES-1:0]     c_entry;
  logic [KEY_BITS-1:0]    b_key;
  logic [KEY_BITS-1:0]    c_key;
  logic [BUCKET_BITS-1:0] c_bucket;
  logic [1:0]             b_way;
  logic [1:0]             c_way;
  logic [INDEX_BITS-1:0]  b_index;
  logic [INDEX_BITS-1:0]  c_index;
  logic [ENTRIES-1:0]     c_key_match;
  logic [ENTRIES-1:0]     b_bucket_match;
  logic [ENTRIES-1:0]     c_bucket_match;
  logic                   b_clock;
  logic                   c_clock;
  logic                   d_clock;
  logic [ENTRIES-1:0]     later_bucket_match;
  logic [ENTRIES-1:0]     later_evict_match;

  // Advance the stage valids
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  // Stage B
  clock_gate u_b_gate (
    .clk(clk),
    .enable(a_valid),
    .test_enable(scan_en),
    .gated_clk(b_clock)
  );

  always_ff @(posedge b_clock) begin
    b_op <= a_op;
    b_entry <= a_entry;
    b_key <= a_key;
    b_bucket <= a_bucket;
    b_way <= a_way;
    b_index <= a_index;
    b_bucket_match <= a_bucket_match;
  end

  assign b_read = b_valid & (b_op != OP_PASS);

  // Stage C
  clock_gate u_c_gate (
    .clk(clk),
    .enable(b_valid),
    .test_enable(scan_en),
    .gated_clk(c_clock)
  );

  always_ff @(posedge c_clock) begin
    c_op <= b_op;
    c_entry <= b_entry;
    c_key <= b_key;
    c_bucket <= b_bucket;
    c_way <= b_way;
    c_index <= b_index;
    c_key_match <= b_key_match;
    c_bucket_match <= b_bucket_match;
  end

  // Stage D
  clock_gate u_d_gate (
    .clk(clk),
    .enable(c_valid),
    .test_enable(scan_en),
    .gated_clk(d_clock)
  );

  always_ff @(posedge d_clock) begin
    d_op <= c_op;
    d_entry <= c_entry;
    d_key <= c_key;
    d_bucket <= c_bucket;
    d_way <= c_way;
    d_index <= c_index;
    d_key_match <= c_key_match;
    d_bucket_match <= c_bucket_match;
  end

  // Collect the older entries that requests and evictions in stages B to E
  // still depend on. The part of stages C to E is built a cycle ahead from
  // the stage before each, so that the retirement rule starts from registers.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      later_bucket_match <= '0;
      later_evict_match <= '0;
    end else begin
      later_bucket_match <= (b_valid ? b_bucket_match : '0)
                          | (c_valid ? c_bucket_match : '0)
                          | (d_valid ? d_bucket_match : '0);
      later_evict_match <= ((b_valid && b_op == OP_EVICT) ? b_bucket_match : '0)
                         | ((c_valid && c_op == OP_EVICT) ? c_bucket_match : '0)
                         | ((d_valid && d_op == OP_EVICT) ? d_bucket_match : '0);
    end
  end

  assign pipe_bucket_match = later_bucket_match | (b_valid ? b_bucket_match : '0);
  assign pipe_evict_match = later_evict_match | ((b_valid && b_op == OP_EVICT) ? b_bucket_match : '0);

endmodule
