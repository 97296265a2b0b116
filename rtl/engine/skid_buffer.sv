// Two-entry skid buffer
module skid_buffer
  import engine_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter bit HEAD_REGISTER = 1'b1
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

  localparam int GROUPS = select_groups(WIDTH);
  localparam int SPAN = (WIDTH + GROUPS - 1) / GROUPS;

  // The select of the head bits is kept in one copy for each group of about
  // 32 bits, and each copy drives only its own group, so that no select net
  // spans the whole buffer. The copies always hold the same value.
  logic [GROUPS-1:0] select;
  logic              select_next;

  if (HEAD_REGISTER) begin : g_head_register
    logic             load_head;
    logic             load_spare;
    logic             head_clock;
    logic             spare_clock;
    logic [WIDTH-1:0] head;
    logic [WIDTH-1:0] spare;

    // Choose the register that takes each beat
    assign load_head = (push & (~head_valid | pop)) | (pop & ~room);
    assign load_spare = push & ~pop & head_valid;

    // Count the beats held, with the select copies marking a full spare
    assign select_next = (select[0] & ~pop) | load_spare;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room <= 1'b1;
        head_valid <= 1'b0;
        select <= '0;
      end else begin
        room <= ~select_next;
        head_valid <= (head_valid & ~pop) | push | select[0];
        select <= {GROUPS{select_next}};
      end
    end

    // Head register, loaded from the input or from the spare
    clock_gate u_head_gate (
      .clk(clk),
      .enable(load_head),
      .test_enable(scan_en),
      .gated_clk(head_clock)
    );

    always_ff @(posedge head_clock) begin
      for (int b = 0; b < WIDTH; b++) begin
        head[b] <= select[b / SPAN] ? spare[b] : push_data[b];
      end
    end

    // Spare register
    clock_gate u_spare_gate (
      .clk(clk),
      .enable(load_spare),
      .test_enable(scan_en),
      .gated_clk(spare_clock)
    );

    always_ff @(posedge spare_clock) begin
      spare <= push_data;
    end

    assign head_data = head;
  end else begin : g_alternate
    // Without a head register the two entries are loaded in turn straight
    // from the input, and the head is read through a multiplexer, which a
    // reader that multiplexes anyway takes into its own.
    logic             write_select;
    logic [1:0]       entry_clock;
    logic [WIDTH-1:0] entry [2];

    // Alternate the entries, with the select copies pointing at the head
    assign select_next = select[0] ^ pop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= 1'b0;
        select <= '0;
      end else begin
        write_select <= write_select ^ push;
        select <= {GROUPS{select_next}};
      end
    end

    // Count the beats held as two flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room <= 1'b1;
        head_valid <= 1'b0;
      end else if (push & ~pop) begin
        room <= ~head_valid;
        head_valid <= 1'b1;
      end else if (pop & ~push) begin
        room <= 1'b1;
        head_valid <= ~room;
      end
    end

    // Entries, each behind its own clock gate
    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic             gate_enable;
      logic [WIDTH-1:0] data;

      assign gate_enable = push & write_select == 1'(i);

      clock_gate u_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(entry_clock[i])
      );

      always_ff @(posedge entry_clock[i]) begin
        data <= push_data;
      end

      assign entry[i] = data;
    end

    // Read the head, each group of bits under its own select copy
    always_comb begin
      for (int b = 0; b < WIDTH; b++) begin
        head_data[b] = select[b / SPAN] ? entry[1][b] : entry[0][b];
      end
    end
  end

endmodule
