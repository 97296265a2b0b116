// Slice choice by key hash
module slice_hash
  import nat64_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  output logic [1:0]          slice
);

  logic [15:0] hash;

  // Take the low two bits of the key's CRC
  assign hash = crc16(key);
  assign slice = hash[1:0];

endmodule
