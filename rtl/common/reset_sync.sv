// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Sample the reset pin
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // Bypass the stages in scan test
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
