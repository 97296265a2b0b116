// Register FIFO
module register_fifo
  import engine_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Write side
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  // Read side
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_BITS = bits_for(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);
  localparam logic [POINTER_BITS:0] NEAR_FULL_COUNT = (POINTER_BITS + 1)'(DEPTH - 2);
  localparam logic [POINTER_BITS:0] ONE = (POINTER_BITS + 1)'(1);
  localparam int GROUPS = select_groups(WIDTH);
  localparam int SPAN = (WIDTH + GROUPS - 1) / GROUPS;

  logic [POINTER_BITS-1:0]             write_pointer;
  logic [GROUPS-1:0][POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0]             read_next;
  logic [POINTER_BITS:0]               count;
  logic                                almost_full;
  logic [DEPTH-1:0]                    entry_clock;
  logic [WIDTH-1:0]                    entry [DEPTH];

  // Step the read pointer
  // It is kept in one copy for each group of about 32 head bits, and each copy
  // drives only its group's read multiplexers. The copies always hold the
  // same value.
  assign read_next = read_pointer[0] == LAST ? '0 : read_pointer[0] + 1'b1;

  // Move the pointers and count the entries, with the flags chosen from compares of the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      full <= 1'b0;
      almost_full <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= {GROUPS{read_next}};
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
        full <= almost_full;
        almost_full <= count == NEAR_FULL_COUNT;
        head_valid <= 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
        full <= 1'b0;
        almost_full <= full;
        head_valid <= count != ONE;
      end
    end
  end

  // Entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(push & write_pointer == i[POINTER_BITS-1:0]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[i])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clock[i]) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // Read the head, each group of bits under its own pointer copy
  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      head_data[b] = entry[read_pointer[b / SPAN]][b];
    end
  end

endmodule
