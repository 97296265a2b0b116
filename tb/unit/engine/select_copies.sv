// Read select copy checks
module select_copies_check #(
  parameter int COPIES = 1,
  parameter int BITS = 1
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic [COPIES-1:0][BITS-1:0] copies
);

  // Fail on the first cycle in which a copy differs from the first one
  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 1; c < COPIES; c++) begin
        if (copies[c] !== copies[0]) begin
          $error("%m: read select copy %0d is %h, copy 0 is %h", c, copies[c], copies[0]);
        end
      end
    end
  end

endmodule

// Every skid buffer and register FIFO carries the check
bind skid_buffer select_copies_check #(
  .COPIES(GROUPS),
  .BITS(1)
) u_select_copies_check (
  .clk(clk),
  .rst_n(rst_n),
  .copies(select)
);

bind register_fifo select_copies_check #(
  .COPIES(GROUPS),
  .BITS(POINTER_BITS)
) u_select_copies_check (
  .clk(clk),
  .rst_n(rst_n),
  .copies(read_pointer)
);
