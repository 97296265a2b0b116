// Bayou-NAT testbench functions
package nat64_tb_pkg;

  typedef logic [511:0] beat_t;
  typedef logic [145:0] key_t;

  // Slow-path reasons
  localparam int REASON_NONE = 0;
  localparam int REASON_DISABLED = 1;
  localparam int REASON_PARSE_ERROR = 2;
  localparam int REASON_ICMP = 3;
  localparam int REASON_FRAGMENT = 4;
  localparam int REASON_PROTOCOL = 5;
  localparam int REASON_OUTSIDE_PREFIX = 6;
  localparam int REASON_OUTSIDE_POOL = 7;
  localparam int REASON_FIRST_FRAGMENT = 8;
  localparam int REASON_OPTIONS = 9;
  localparam int REASON_HOP_LIMIT = 10;
  localparam int REASON_ZERO_CHECKSUM = 11;
  localparam int REASON_LENGTH = 12;
  localparam int REASON_BUCKET_FULL = 13;
  localparam int REASON_POOL_EMPTY = 14;
  localparam int REASON_NO_MAPPING = 15;

  // Ingress flag bits
  localparam int FLAG_FRAGMENT = 0;
  localparam int FLAG_FIRST_FRAGMENT = 1;
  localparam int FLAG_ICMP = 2;
  localparam int FLAG_OPTIONS = 3;
  localparam int FLAG_PARSE_ERROR = 4;

  // Register map
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_TICK_PERIOD = 12'h008;
  localparam logic [11:0] ADDRESS_TIMEOUT = 12'h00C;
  localparam logic [11:0] ADDRESS_NOW = 12'h010;
  localparam logic [11:0] ADDRESS_PREFIX0 = 12'h020;
  localparam logic [11:0] ADDRESS_PREFIX1 = 12'h024;
  localparam logic [11:0] ADDRESS_PREFIX2 = 12'h028;
  localparam logic [11:0] ADDRESS_POOL = 12'h100;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h200;

  // Counter numbers
  localparam int COUNTER_RX = 0;
  localparam int COUNTER_TX = 1;
  localparam int COUNTER_TRANSLATED_OUT = 2;
  localparam int COUNTER_TRANSLATED_IN = 3;
  localparam int COUNTER_SLOW_PATH = 4;
  localparam int COUNTER_BUCKET_FULL = 5;
  localparam int COUNTER_POOL_EMPTY = 6;
  localparam int COUNTER_NO_MAPPING = 7;
  localparam int COUNTER_BINDINGS_MADE = 8;
  localparam int COUNTER_BINDINGS_EXPIRED = 9;
  localparam int COUNTERS = 10;

  localparam logic [95:0] DEFAULT_PREFIX = 96'h0064_FF9B_0000_0000_0000_0000;

  // Classification of one ingress beat
  typedef struct {
    bit inbound;
    bit keyless;
    int reason;
    key_t key;
    int protocol;
    int index;
    int slice;
    int bucket;
  } class_t;

  // Every function here is pure and carries the no_inline_task pragma,
  // because Verilator otherwise copies each one into every call site of the
  // test process and the bench then takes about twenty minutes to compile.

  // Beat field access in network byte order
  function automatic logic [7:0] get8(beat_t beat, int position);
    /*verilator no_inline_task*/
    return beat[8 * position +: 8];
  endfunction

  function automatic logic [15:0] get16(beat_t beat, int position);
    /*verilator no_inline_task*/
    return {beat[8 * position +: 8], beat[8 * (position + 1) +: 8]};
  endfunction

  function automatic logic [31:0] get32(beat_t beat, int position);
    /*verilator no_inline_task*/
    return {get16(beat, position), get16(beat, position + 2)};
  endfunction

  function automatic logic [127:0] get128(beat_t beat, int position);
    /*verilator no_inline_task*/
    logic [127:0] value;
    for (int i = 0; i < 16; i++) begin
      value[127 - 8 * i -: 8] = beat[8 * (position + i) +: 8];
    end
    return value;
  endfunction

  function automatic void set8(ref beat_t beat, input int position, input logic [7:0] value);
    /*verilator no_inline_task*/
    beat[8 * position +: 8] = value;
  endfunction

  function automatic void set16(ref beat_t beat, input int position, input logic [15:0] value);
    /*verilator no_inline_task*/
    beat[8 * position +: 8] = value[15:8];
    beat[8 * (position + 1) +: 8] = value[7:0];
  endfunction

  function automatic void set32(ref beat_t beat, input int position, input logic [31:0] value);
    /*verilator no_inline_task*/
    set16(beat, position, value[31:16]);
    set16(beat, position + 2, value[15:0]);
  endfunction

  function automatic void set128(ref beat_t beat, input int position, input logic [127:0] value);
    /*verilator no_inline_task*/
    for (int i = 0; i < 16; i++) begin
      beat[8 * (position + i) +: 8] = value[127 - 8 * i -: 8];
    end
  endfunction

  // CRC of a flow key, polynomial 0x1021, initial 0xFFFF, bit 145 first
  function automatic logic [15:0] crc16(key_t key);
    /*verilator no_inline_task*/
    logic [15:0] state;
    logic feedback;
    state = 16'hFFFF;
    for (int i = 145; i >= 0; i--) begin
      feedback = state[15] ^ key[i];
      state = {state[14:0], 1'b0};
      if (feedback) begin
        state = state ^ 16'h1021;
      end
    end
    return state;
  endfunction

  function automatic int key_slice(key_t key);
    /*verilator no_inline_task*/
    logic [15:0] crc;
    crc = crc16(key);
    return int'(crc[1:0]);
  endfunction

  function automatic int key_bucket(key_t key);
    /*verilator no_inline_task*/
    logic [15:0] crc;
    crc = crc16(key);
    return int'(crc[9:2]);
  endfunction

  // One's complement sum with end-around carry
  function automatic logic [15:0] add1c(logic [15:0] a, logic [15:0] b);
    /*verilator no_inline_task*/
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  function automatic logic [15:0] sum_words32(logic [15:0] start, logic [31:0] value);
    /*verilator no_inline_task*/
    return add1c(add1c(start, value[31:16]), value[15:0]);
  endfunction

  function automatic logic [15:0] sum_words128(logic [15:0] start, logic [127:0] value);
    /*verilator no_inline_task*/
    logic [15:0] sum;
    sum = start;
    for (int i = 7; i >= 0; i--) begin
      sum = add1c(sum, value[16 * i +: 16]);
    end
    return sum;
  endfunction

  // Compute the IPv4 header checksum over bytes 0 to 19
  function automatic logic [15:0] ipv4_header_checksum(beat_t beat);
    /*verilator no_inline_task*/
    logic [15:0] sum;
    sum = 16'h0000;
    for (int i = 0; i < 10; i++) begin
      if (i != 5) begin
        sum = add1c(sum, get16(beat, 2 * i));
      end
    end
    return ~sum;
  endfunction

  function automatic int protocol_code(int protocol);
    /*verilator no_inline_task*/
    if (protocol == 6) begin
      return 1;
    end
    if (protocol == 17) begin
      return 2;
    end
    return 0;
  endfunction

  // Classify a beat by the slow-path reason table
  // The pools are given as packed arrays, entry e in slot e.
  function automatic class_t classify(beat_t beat, logic [95:0] prefix, logic [15:0][31:0] pool_address,
                                      logic [15:0][7:0] pool_block, logic [15:0] pool_enable);
    /*verilator no_inline_task*/
    class_t result;
    logic [7:0] flags;
    int version;
    int protocol;
    int ihl;
    int hop;
    int ports;
    logic [15:0] destination_port;
    logic [31:0] destination;
    int entry;
    bit [15:0] reasons;

    flags = get8(beat, 52);
    version = int'(beat[7:4]);
    ihl = int'(beat[3:0]);
    result.inbound = (version == 4);
    result.keyless = 1'b0;
    result.reason = REASON_NONE;
    result.key = '0;
    result.protocol = 0;
    result.index = -1;
    result.slice = -1;
    result.bucket = -1;
    reasons = '0;
    entry = -1;

    // Read the version-specific fields
    if (version == 6) begin
      protocol = int'(get8(beat, 6));
      hop = int'(get8(beat, 7));
      ports = 40;
    end else begin
      protocol = int'(get8(beat, 9));
      hop = int'(get8(beat, 8));
      ports = 20;
    end

    // Set every reason that holds
    if (flags[FLAG_PARSE_ERROR] || (version != 4 && version != 6)) begin
      reasons[REASON_PARSE_ERROR] = 1'b1;
    end
    if (flags[FLAG_ICMP] || (version == 6 && protocol == 58) || (version == 4 && protocol == 1)) begin
      reasons[REASON_ICMP] = 1'b1;
    end
    if (flags[FLAG_FRAGMENT] && !flags[FLAG_FIRST_FRAGMENT]) begin
      reasons[REASON_FRAGMENT] = 1'b1;
    end
    if (protocol != 6 && protocol != 17) begin
      reasons[REASON_PROTOCOL] = 1'b1;
    end
    if (version == 6 && get128(beat, 24) >> 32 != {32'd0, prefix}) begin
      reasons[REASON_OUTSIDE_PREFIX] = 1'b1;
    end
    if (version == 4) begin
      destination = get32(beat, 16);
      destination_port = get16(beat, ports + 2);
      for (int e = 15; e >= 0; e--) begin
        if (pool_enable[e] && pool_address[e] == destination && pool_block[e] == destination_port[15:8]) begin
          entry = e;
        end
      end
      if (entry < 0) begin
        reasons[REASON_OUTSIDE_POOL] = 1'b1;
      end
    end
    if (flags[FLAG_FRAGMENT] && flags[FLAG_FIRST_FRAGMENT]) begin
      reasons[REASON_FIRST_FRAGMENT] = 1'b1;
    end
    if (flags[FLAG_OPTIONS] || (version == 4 && ihl != 5)) begin
      reasons[REASON_OPTIONS] = 1'b1;
    end
    if (hop <= 1) begin
      reasons[REASON_HOP_LIMIT] = 1'b1;
    end
    if (protocol == 17 && get16(beat, 48) == 16'h0000) begin
      reasons[REASON_ZERO_CHECKSUM] = 1'b1;
    end
    if ((version == 6 && int'(get16(beat, 4)) > 65515) || (version == 4 && int'(get16(beat, 2)) < 28)) begin
      reasons[REASON_LENGTH] = 1'b1;
    end

    // Take the lowest code
    for (int code = 12; code >= 2; code--) begin
      if (reasons[code]) begin
        result.reason = code;
      end
    end
    result.keyless = (result.reason != REASON_NONE && result.reason < REASON_FIRST_FRAGMENT);

    // Build the key or the pool index
    if (!result.keyless) begin
      result.protocol = protocol_code(protocol);
      if (version == 6) begin
        result.key = {get128(beat, 8), get16(beat, ports), result.protocol[1:0]};
        result.slice = key_slice(result.key);
        result.bucket = key_bucket(result.key);
      end else begin
        result.index = entry * 256 + int'(destination_port[7:0]);
      end
    end
    return result;
  endfunction

  // Build a slow-path egress beat
  function automatic beat_t slow_beat(beat_t beat, int reason);
    /*verilator no_inline_task*/
    beat_t result;
    result = '0;
    result[415:0] = beat[415:0];
    result[8 * 52 + 0] = 1'b1;
    result[8 * 52 + 1] = (beat[7:4] == 4'd4);
    result[8 * 53 +: 8] = reason[7:0];
    return result;
  endfunction

  // Update a transport checksum for changed words (RFC 1624, equation 3)
  function automatic logic [15:0] update_checksum(logic [15:0] old_checksum, logic [15:0] removed, logic [15:0] added);
    /*verilator no_inline_task*/
    return ~add1c(add1c(~old_checksum, ~removed), added);
  endfunction

  // Translate an outbound beat (RFC 7915, section 5.1)
  function automatic beat_t translate_outbound(beat_t beat, logic [31:0] pool_address, logic [15:0] pool_port,
                                               logic [15:0] identification);
    /*verilator no_inline_task*/
    beat_t result;
    logic [127:0] source;
    logic [127:0] destination;
    logic [15:0] payload_length;
    logic [15:0] total_length;
    logic [15:0] sum;
    logic [15:0] checksum;
    logic [7:0] protocol;

    source = get128(beat, 8);
    destination = get128(beat, 24);
    payload_length = get16(beat, 4);
    total_length = payload_length + 16'd20;
    protocol = get8(beat, 6);
    result = '0;

    // Build the IPv4 header
    set8(result, 0, 8'h45);
    set8(result, 1, {beat[3:0], beat[15:12]});
    set16(result, 2, total_length);
    set16(result, 4, identification);
    set16(result, 6, (int'(total_length) > 1260) ? 16'h4000 : 16'h0000);
    set8(result, 8, get8(beat, 7) - 8'd1);
    set8(result, 9, protocol);
    set32(result, 12, pool_address);
    set32(result, 16, destination[31:0]);
    set16(result, 10, ipv4_header_checksum(result));

    // Copy the transport header with the new port
    for (int i = 0; i < 8; i++) begin
      set8(result, 20 + i, get8(beat, 40 + i));
    end
    set16(result, 20, pool_port);

    // Update the transport checksum
    sum = ~get16(beat, 48);
    for (int i = 7; i >= 0; i--) begin
      sum = add1c(sum, ~source[16 * i +: 16]);
      sum = add1c(sum, ~destination[16 * i +: 16]);
    end
    sum = add1c(sum, ~get16(beat, 40));
    sum = sum_words32(sum, pool_address);
    sum = sum_words32(sum, destination[31:0]);
    sum = add1c(sum, pool_port);
    checksum = ~sum;
    if (protocol == 8'd17 && checksum == 16'h0000) begin
      checksum = 16'hFFFF;
    end
    if (protocol == 8'd17) begin
      set16(result, 26, checksum);
    end
    set16(result, 48, checksum);
    set16(result, 50, get16(beat, 50));
    return result;
  endfunction

  // Translate an inbound beat (RFC 7915, section 4.1)
  function automatic beat_t translate_inbound(beat_t beat, logic [95:0] prefix, logic [127:0] address,
                                              logic [15:0] port);
    /*verilator no_inline_task*/
    beat_t result;
    logic [31:0] source;
    logic [31:0] destination;
    logic [127:0] new_source;
    logic [15:0] sum;
    logic [15:0] checksum;
    logic [7:0] protocol;

    source = get32(beat, 12);
    destination = get32(beat, 16);
    new_source = {prefix, source};
    protocol = get8(beat, 9);
    result = '0;

    // Build the IPv6 header
    set8(result, 0, {4'h6, beat[15:12]});
    set8(result, 1, {beat[11:8], 4'h0});
    set16(result, 4, get16(beat, 2) - 16'd20);
    set8(result, 6, protocol);
    set8(result, 7, get8(beat, 8) - 8'd1);
    set128(result, 8, new_source);
    set128(result, 24, address);

    // Copy the transport header with the new port
    for (int i = 0; i < 8; i++) begin
      set8(result, 40 + i, get8(beat, 20 + i));
    end
    set16(result, 42, port);

    // Update the transport checksum
    sum = ~get16(beat, 48);
    sum = sum_words32(sum, ~source);
    sum = sum_words32(sum, ~destination);
    sum = add1c(sum, ~get16(beat, 22));
    sum = sum_words128(sum, new_source);
    sum = sum_words128(sum, address);
    sum = add1c(sum, port);
    checksum = ~sum;
    if (protocol == 8'd17 && checksum == 16'h0000) begin
      checksum = 16'hFFFF;
    end
    if (protocol == 8'd17) begin
      set16(result, 46, checksum);
    end
    set16(result, 48, checksum);
    set16(result, 50, get16(beat, 50));
    result[8 * 52 + 1] = 1'b1;
    return result;
  endfunction

  // Build an outbound IPv6 beat
  function automatic beat_t build_outbound(logic [127:0] source, logic [15:0] source_port, int protocol,
                                           logic [127:0] destination, logic [15:0] destination_port,
                                           logic [7:0] hop_limit, logic [15:0] payload_length,
                                           logic [7:0] traffic_class, logic [15:0] checksum,
                                           logic [7:0] flags, logic [31:0] serial);
    /*verilator no_inline_task*/
    beat_t beat;
    beat = '0;
    set8(beat, 0, {4'h6, traffic_class[7:4]});
    set8(beat, 1, {traffic_class[3:0], 4'h5});
    set16(beat, 2, 16'h1234);
    set16(beat, 4, payload_length);
    set8(beat, 6, protocol[7:0]);
    set8(beat, 7, hop_limit);
    set128(beat, 8, source);
    set128(beat, 24, destination);
    set16(beat, 40, source_port);
    set16(beat, 42, destination_port);
    if (protocol == 17) begin
      set16(beat, 44, payload_length);
      set16(beat, 46, checksum);
    end else begin
      set32(beat, 44, serial);
    end
    set16(beat, 48, checksum);
    set8(beat, 52, flags);
    return beat;
  endfunction

  // Build an inbound IPv4 beat; the parser puts the transport header at byte 20
  function automatic beat_t build_inbound(logic [31:0] source, logic [15:0] source_port, int protocol,
                                          logic [31:0] destination, logic [15:0] destination_port,
                                          logic [7:0] ttl, logic [15:0] total_length, logic [7:0] tos,
                                          logic [15:0] checksum, logic [7:0] flags, logic [31:0] serial,
                                          int header_length);
    /*verilator no_inline_task*/
    beat_t beat;
    beat = '0;
    set8(beat, 0, {4'h4, header_length[3:0]});
    set8(beat, 1, tos);
    set16(beat, 2, total_length);
    set16(beat, 4, 16'hBEEF);
    set8(beat, 8, ttl);
    set8(beat, 9, protocol[7:0]);
    set16(beat, 10, 16'h0000);
    set32(beat, 12, source);
    set32(beat, 16, destination);
    set16(beat, 10, ipv4_header_checksum(beat));
    set16(beat, 20, source_port);
    set16(beat, 22, destination_port);
    if (protocol == 17) begin
      set16(beat, 24, total_length - 16'd20);
      set16(beat, 26, checksum);
    end else begin
      set32(beat, 24, serial);
    end
    set16(beat, 48, checksum);
    set8(beat, 52, flags);
    return beat;
  endfunction

  // One flow as the bench drives it
  typedef struct {
    logic [127:0] address;
    logic [15:0] port;
    int protocol;
    logic [31:0] remote;
    logic [15:0] remote_port;
  } flow_t;

  function automatic key_t flow_key(flow_t flow);
    /*verilator no_inline_task*/
    int code;
    code = protocol_code(flow.protocol);
    return {flow.address, flow.port, code[1:0]};
  endfunction

  // Compare two beats and name the first differing byte
  function automatic int first_difference(beat_t actual, beat_t expected);
    /*verilator no_inline_task*/
    for (int i = 0; i < 64; i++) begin
      if (actual[8 * i +: 8] !== expected[8 * i +: 8]) begin
        return i;
      end
    end
    return -1;
  endfunction

endpackage
