// Bayou-NAT shared constants
package nat64_pkg;

  // Sizes
  localparam int TRACK_DEPTH = 10;
  localparam int KEY_BITS = 146;
  localparam int TAG_BITS = 6;
  localparam int INDEX_BITS = 12;
  localparam int BUCKET_BITS = 8;
  localparam int POOL_ENTRIES = 16;

  // Protocol codes in the key
  localparam logic [1:0] PROTOCOL_TCP = 2'd1;
  localparam logic [1:0] PROTOCOL_UDP = 2'd2;

  // Slice request operations
  localparam logic [1:0] OP_OUTBOUND = 2'd0;
  localparam logic [1:0] OP_INBOUND = 2'd1;
  localparam logic [1:0] OP_PASS = 2'd2;

  // Slice response outcomes
  localparam logic [1:0] OUTCOME_PASS = 2'd0;
  localparam logic [1:0] OUTCOME_HIT = 2'd1;
  localparam logic [1:0] OUTCOME_NEW = 2'd2;
  localparam logic [1:0] OUTCOME_NO_BINDING = 2'd3;

  // Slice no-binding reasons
  localparam logic [1:0] SLICE_REASON_BUCKET_FULL = 2'd0;
  localparam logic [1:0] SLICE_REASON_POOL_EMPTY = 2'd1;
  localparam logic [1:0] SLICE_REASON_NO_MAPPING = 2'd2;

  // Slow-path reasons on the egress stream
  localparam logic [3:0] REASON_NONE = 4'd0;
  localparam logic [3:0] REASON_DISABLED = 4'd1;
  localparam logic [3:0] REASON_PARSE_ERROR = 4'd2;
  localparam logic [3:0] REASON_ICMP = 4'd3;
  localparam logic [3:0] REASON_FRAGMENT = 4'd4;
  localparam logic [3:0] REASON_PROTOCOL = 4'd5;
  localparam logic [3:0] REASON_OUTSIDE_PREFIX = 4'd6;
  localparam logic [3:0] REASON_OUTSIDE_POOL = 4'd7;
  localparam logic [3:0] REASON_FIRST_FRAGMENT = 4'd8;
  localparam logic [3:0] REASON_OPTIONS = 4'd9;
  localparam logic [3:0] REASON_HOP_LIMIT = 4'd10;
  localparam logic [3:0] REASON_ZERO_CHECKSUM = 4'd11;
  localparam logic [3:0] REASON_LENGTH = 4'd12;
  localparam logic [3:0] REASON_BUCKET_FULL = 4'd13;
  localparam logic [3:0] REASON_POOL_EMPTY = 4'd14;
  localparam logic [3:0] REASON_NO_MAPPING = 4'd15;

  // CRC-16 of a key, polynomial 0x1021, initial 0xFFFF, bit 145 first
  function automatic logic [15:0] crc16(input logic [KEY_BITS-1:0] key);
    logic [15:0] state;
    logic feedback;
    state = 16'hFFFF;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = state[15] ^ key[i];
      state = {state[14:0], 1'b0};
      if (feedback) begin
        state = state ^ 16'h1021;
      end
    end
    return state;
  endfunction

endpackage
