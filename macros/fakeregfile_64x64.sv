// Simulation model of fakeregfile_64x64
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 64;

  logic [63:0] memory [WORDS];
  logic [63:0] collision;

  // Find bits that a write to the read word changes
  assign collision = (wen_in !== 1'b0 && waddr_in == raddr_in) ? wmask_in : '0;

  // Read port
  // A write offered at the read edge counts as the same cycle, because the
  // wrappers run both ports on one clock. Those bits read as unknown.
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      for (int i = 0; i < 64; i++) begin
        rdata_out[i] <= collision[i] !== 1'b0 ? 1'bx : memory[raddr_in][i];
      end
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (int j = 0; j < WORDS; j++) begin
        memory[j] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
