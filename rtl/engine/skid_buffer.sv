// Two-entry skid buffer
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Input side
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,

  // Output side
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [1:0]       count;
  logic             load_head;
  logic             load_spare;
  logic             head_clock;
  logic             spare_clock;
  logic [WIDTH-1:0] spare_data;

  // Choose the register that takes each beat
  assign load_head = (push & (count == 2'd0 | (count == 2'd1 & pop))) | (pop & count == 2'd2);
  assign load_spare = push & ~pop & count == 2'd1;

  // Count the beats held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      room <= 1'b1;
      head_valid <= 1'b0;
    end else if (push & ~pop) begin
      count <= count + 2'd1;
      room <= count == 2'd0;
      head_valid <= 1'b1;
    end else if (pop & ~push) begin
      count <= count - 2'd1;
      room <= 1'b1;
      head_valid <= count == 2'd2;
    end
  end

  // Head register
  clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= count == 2'd2 ? spare_data : push_data;
  end

  // Spare register
  clock_gate u_spare_gate (
    .clk(clk),
    .enable(load_spare),
    .test_enable(scan_en),
    .gated_clk(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= push_data;
  end

endmodule
