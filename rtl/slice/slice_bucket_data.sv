// Slice stage C bucket registers
module slice_bucket_data
  import slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Read issued at stage B
  input  logic                         b_read,

  // Memory outputs
  input  logic [3:0][127:0]            source_data,
  input  logic [1:0][127:0]            other_data,

  // Registered bucket
  output logic [3:0][127:0]            way_address,
  output logic [3:0][FIELD_BITS-1:0]   way_fields
);

  logic read_pending;
  logic bucket_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= b_read;
    end
  end

  // Register the memory outputs before any logic
  clock_gate u_bucket_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(bucket_clock)
  );

  // Each way keeps its fields in the top 31 bits of its half word
  always_ff @(posedge bucket_clock) begin
    for (int w = 0; w < 4; w++) begin
      way_address[w] <= source_data[w];
      way_fields[w] <= other_data[w / 2][64 * (w % 2) + 33 +: FIELD_BITS];
    end
  end

endmodule
