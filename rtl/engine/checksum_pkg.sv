// Ones' complement checksum arithmetic
package checksum_pkg;

  // Compress three words to a sum and a carry word
  // The carry out of bit 15 wraps to bit 0, which keeps the pair equal to the
  // three inputs modulo 0xFFFF, the end-around carry of a ones' complement sum.
  function automatic logic [31:0] compress(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third);
    logic [15:0] sum;
    logic [15:0] majority;
    sum = first ^ second ^ third;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[14:0], majority[15], sum};
  endfunction

  // Add two words with end-around carry
  function automatic logic [15:0] end_around_add(input logic [15:0] first, input logic [15:0] second);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain = {1'b0, first} + {1'b0, second};
    plus_one = first + second + 16'd1;
    return plain[16] ? plus_one : plain[15:0];
  endfunction

endpackage
