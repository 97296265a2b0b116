// Slice port buffer
module slice_port_buffer
  import nat64_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  busy,

  // Allocator pins
  input  logic                  port_valid,
  input  logic [INDEX_BITS-1:0] port_index,
  input  logic                  pool_empty_in,
  output logic                  port_taken,

  // Hand-out at stage E
  input  logic                  take,
  output logic                  ready,
  output logic [INDEX_BITS-1:0] head_index,
  output logic                  pool_empty
);

  localparam int DEPTH = 5;

  logic [DEPTH-1:0][INDEX_BITS-1:0] storage;
  logic [DEPTH-1:0]                 write_pointer;
  logic [DEPTH-1:0]                 read_pointer;
  logic [2:0]                       count;
  logic [2:0]                       count_up;
  logic [2:0]                       count_down;
  logic                             pop;

  // Drop every buffered index while the tables are cleared
  assign pop = take | (busy & ready);

  always_comb begin
    head_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer[i]) begin
        head_index = head_index | storage[i];
      end
    end
  end

  // Write hand-outs straight from the pins
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (port_valid && write_pointer[i]) begin
        storage[i] <= port_index;
      end
    end
  end

  // Count the indices, with the take of stage E chosen last
  // ready is kept as a register of its own beside the count, because the
  // whole of stage E hangs on it.
  assign count_up = count + 3'd1;
  assign count_down = count - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      ready <= 1'b0;
      port_taken <= 1'b0;
      pool_empty <= 1'b0;
    end else begin
      if (port_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      if (port_valid && !pop) begin
        count <= count_up;
      end else if (!port_valid && pop) begin
        count <= count_down;
      end
      ready <= port_valid | (pop ? (count != 3'd1) : ready);
      port_taken <= pop;
      pool_empty <= pool_empty_in;
    end
  end

endmodule
