// Engine top constants and helpers
package engine_pkg;

  import nat64_pkg::*;

  // Ingress beat bits kept: bytes 0 to 52, flags bits 4 to 0
  localparam int BEAT_BITS = 421;
  localparam int HEADER_BITS = 384;

  // Dispatch destinations
  localparam logic [2:0] DESTINATION_SLOW = 3'd4;

  // Reverse map entry fields
  localparam int MAP_VALID = 15;

  // Inbound requests carry the map's fields in key bits that the slice ignores for them
  localparam int KEY_WAY = 2;
  localparam int KEY_BUCKET = 4;
  localparam int KEY_INDEX = 12;

  // Dispatch queue entry, whose slice operation follows from the reason and direction
  typedef struct packed {
    logic [2:0]             destination;
    logic                   ordered;
    logic [TAG_BITS-1:0]    tag;
    logic [KEY_BITS-1:0]    key;
    logic [3:0]             reason;
    logic                   inbound;
    logic [15:0]            l4_checksum;
    logic [15:0]            packet_context;
  } dispatch_entry_t;

  localparam int DISPATCH_BITS = 3 + 1 + TAG_BITS + KEY_BITS + 4 + 1 + 16 + 16;

  // Sideband kept per request until its response
  // Only a pass reads the reason, and every pass reason lies in 8 to 12, so
  // bit 3 is left out.
  typedef struct packed {
    logic [2:0]  pass_reason;
    logic        inbound;
    logic [15:0] l4_checksum;
    logic [15:0] packet_context;
  } sideband_t;

  localparam int SIDEBAND_BITS = 3 + 1 + 16 + 16;

  // Slow-path entry
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [3:0]          reason;
    logic                inbound;
    logic [15:0]         l4_checksum;
    logic [15:0]         packet_context;
  } slow_entry_t;

  localparam int SLOW_BITS = TAG_BITS + 4 + 1 + 16 + 16;

  // Slice response
  typedef struct packed {
    logic [TAG_BITS-1:0]   tag;
    logic [1:0]            outcome;
    logic [1:0]            reason;
    logic [INDEX_BITS-1:0] index;
    logic [127:0]          address;
    logic [15:0]           port;
  } response_t;

  localparam int RESPONSE_BITS = TAG_BITS + 2 + 2 + INDEX_BITS + 128 + 16;

  localparam int SLOW_DEPTH = 16;

  // Head bits for each copy of a buffer's select, roughly
  localparam int SELECT_GROUP_BITS = 32;

  // Count the copies of a select for a head of so many bits, rounding to the nearest
  function automatic int select_groups(input int width);
    return width < SELECT_GROUP_BITS ? 1 : (width + SELECT_GROUP_BITS / 2) / SELECT_GROUP_BITS;
  endfunction

  // Count the bits that index a number of entries
  function automatic int bits_for(input int entries);
    int bits;
    bits = 1;
    while ((1 << bits) < entries) begin
      bits++;
    end
    return bits;
  endfunction

  // Find the lowest set bit of four
  function automatic logic [1:0] lowest_of_4(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        index = i[1:0];
      end
    end
    return index;
  endfunction

  // Find the lowest set bit of eight
  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = i[2:0];
      end
    end
    return index;
  endfunction

  // Find the lowest set bit of sixteen, as two groups of eight
  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic low_any;
    logic [2:0] low_index;
    logic [2:0] high_index;
    low_any = |bits[7:0];
    low_index = lowest_of_8(bits[7:0]);
    high_index = lowest_of_8(bits[15:8]);
    return low_any ? {1'b0, low_index} : {1'b1, high_index};
  endfunction

  // Find the lowest set bit of sixty-four, as eight groups of eight
  function automatic logic [5:0] lowest_of_64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [7:0][2:0] group_index;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_index[g] = lowest_of_8(bits[8*g +: 8]);
    end
    group = lowest_of_8(group_any);
    return {group, group_index[group]};
  endfunction

endpackage
