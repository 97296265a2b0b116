// Inbound order hold
module order_hold
  import nat64_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Dispatch head under check
  input  logic                  check_ordered,
  input  logic [INDEX_BITS-1:0] check_index,
  input  logic [2:0]            check_destination,
  output logic                  hold,

  // Record of a dispatched inbound packet
  input  logic                  record_write,
  input  logic [TAG_BITS-1:0]   record_tag,

  // Release as the tag leaves
  input  logic                  release_valid,
  input  logic [TAG_BITS-1:0]   release_tag
);

  localparam int TAGS = 1 << TAG_BITS;

  logic [TAGS-1:0]       record_valid;
  logic [INDEX_BITS-1:0] record_index [TAGS];
  logic [2:0]            record_destination [TAGS];
  logic [TAGS-1:0]       record_clock;
  logic [TAGS-1:0]       conflict;

  // Set a record at dispatch and clear it as its tag leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (release_valid & release_tag == TAG_BITS'(t)) begin
          record_valid[t] <= 1'b0;
        end
        if (record_write & record_tag == TAG_BITS'(t)) begin
          record_valid[t] <= 1'b1;
        end
      end
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_record
    clock_gate u_gate (
      .clk(clk),
      .enable(record_write & record_tag == TAG_BITS'(t)),
      .test_enable(scan_en),
      .gated_clk(record_clock[t])
    );

    logic [INDEX_BITS-1:0] index;
    logic [2:0]            destination;

    always_ff @(posedge record_clock[t]) begin
      index <= check_index;
      destination <= check_destination;
    end

    assign record_index[t] = index;
    assign record_destination[t] = destination;

    // Find an earlier packet of the index on another path
    assign conflict[t] = record_valid[t] & record_index[t] == check_index & record_destination[t] != check_destination;
  end

  assign hold = check_ordered & |conflict;

endmodule
