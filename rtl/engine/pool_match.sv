// Pool entry match
module pool_match (
  input  logic [31:0]       address,
  input  logic [7:0]        port_block,
  input  logic [15:0][31:0] pool_address,
  input  logic [15:0][7:0]  pool_block,
  input  logic [15:0]       pool_enable,
  output logic [15:0]       match
);

  // Compare the address and port block with every enabled entry
  for (genvar e = 0; e < 16; e++) begin : g_entry
    assign match[e] = pool_enable[e] & address == pool_address[e] & port_block == pool_block[e];
  end

endmodule
