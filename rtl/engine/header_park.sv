// Header park
module header_park (
  input  logic         clk,

  // Write port, at the ingress
  input  logic         write_enable,
  input  logic [5:0]   write_tag,
  input  logic [383:0] write_data,

  // Read port, for the rebuild
  input  logic         read_enable,
  input  logic [5:0]   read_tag,
  output logic [383:0] read_data
);

  // Lanes of eight bytes each, lane j holding bytes 8j to 8j+7
  for (genvar j = 0; j < 6; j++) begin : g_lane
    regfile_1r1w_64x64 u_lane (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_tag),
      .read_data(read_data[64*j +: 64]),
      .write_enable(write_enable),
      .write_address(write_tag),
      .write_data(write_data[64*j +: 64]),
      .write_mask('1)
    );
  end

endmodule
