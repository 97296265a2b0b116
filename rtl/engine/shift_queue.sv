// Shift queue with the oldest entry at position 0
module shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,

  output logic [DEPTH-1:0]            valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entries
);

  logic [DEPTH-1:0] above;
  logic [DEPTH-1:0] below;
  logic [DEPTH-1:0] fill;

  // Find the position a push lands in: the first free one, or the last held one when the head leaves
  for (genvar i = 0; i < DEPTH; i++) begin : g_fill
    if (i + 1 < DEPTH) begin : g_above
      assign above[i] = valid[i + 1];
    end else begin : g_top
      assign above[i] = 1'b0;
    end

    if (i > 0) begin : g_below
      assign below[i] = valid[i - 1];
    end else begin : g_bottom
      assign below[i] = 1'b1;
    end

    assign fill[i] = push & (pop ? valid[i] & ~above[i] : ~valid[i] & below[i]);
  end

  // Move the valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (pop) begin
      valid <= above | fill;
    end else begin
      valid <= valid | fill;
    end
  end

  // Entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk(clk),
      .enable(fill[i] | (pop & above[i])),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    if (i + 1 < DEPTH) begin : g_shift
      always_ff @(posedge entry_clock) begin
        data <= fill[i] ? push_data : entries[i + 1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clock) begin
        data <= push_data;
      end
    end

    assign entries[i] = data;
  end

endmodule
