// Ingress classify
module ingress_classify
  import nat64_pkg::*;
  import engine_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Ingress head
  input  logic [BEAT_BITS-1:0]   head_data,
  input  logic                   pop,
  input  logic [TAG_BITS-1:0]    pop_tag,
  input  logic                   disabled,

  // Settings
  input  logic [95:0]            prefix,
  input  logic [15:0][31:0]      pool_address,
  input  logic [15:0][7:0]       pool_block,
  input  logic [15:0]            pool_enable,

  // Map read from the classify stage
  output logic                   map_read,
  output logic [INDEX_BITS-1:0]  map_read_index,

  // Map stage
  output logic                   map_valid,
  output logic [TAG_BITS-1:0]    map_tag,
  output logic                   map_inbound,
  output logic                   map_lookup,
  output logic                   map_keyless,
  output logic                   map_keyed_slow,
  output logic [3:0]             map_reason,
  output logic [1:0]             map_slice,
  output logic [INDEX_BITS-1:0]  map_index,
  output logic [KEY_BITS-1:0]    map_key,
  output logic [15:0]            map_l4_checksum,
  output logic [15:0]            map_context
);

  // Head fields
  logic [3:0]   version;
  logic [3:0]   header_length;
  logic [15:0]  payload_length;
  logic [15:0]  total_length;
  logic [7:0]   next_header;
  logic [7:0]   hop_limit;
  logic [7:0]   time_to_live;
  logic [7:0]   protocol;
  logic [127:0] source_address;
  logic [95:0]  destination_prefix;
  logic [15:0]  source_port;
  logic [31:0]  destination_address;
  logic [15:0]  destination_port;
  logic [15:0]  l4_checksum;
  logic [15:0]  packet_context;
  logic [4:0]   flags;

  // Head checks
  logic         is_outbound;
  logic         is_inbound;
  logic [7:0]   transport;
  logic [7:0]   hop_count;
  logic [1:0]   protocol_code;
  logic [KEY_BITS-1:0] outbound_key;
  logic [15:0]  pool_hits;
  logic [1:0]   key_slice;
  logic [10:0]  head_conditions;

  // Classify stage
  logic                  classify_valid;
  logic                  classify_clock;
  logic [TAG_BITS-1:0]   classify_tag;
  logic                  classify_inbound;
  logic [10:0]           classify_conditions;
  logic [15:0]           classify_pool_hits;
  logic [1:0]            classify_slice;
  logic [KEY_BITS-1:0]   classify_key;
  logic [KEY_BITS-1:0]   inbound_key;
  logic [15:0]           classify_l4_checksum;
  logic [15:0]           classify_context;

  // Classify results
  logic                  pool_found;
  logic [3:0]            pool_entry;
  logic                  keyless;
  logic [3:0]            reason;
  logic [INDEX_BITS-1:0] pool_index;
  logic                  map_clock;

  // Condition bits, by reason code
  localparam int C_DISABLED = 0;
  localparam int C_PARSE_ERROR = 1;
  localparam int C_ICMP = 2;
  localparam int C_FRAGMENT = 3;
  localparam int C_PROTOCOL = 4;
  localparam int C_OUTSIDE_PREFIX = 5;
  localparam int C_FIRST_FRAGMENT = 6;
  localparam int C_OPTIONS = 7;
  localparam int C_HOP_LIMIT = 8;
  localparam int C_ZERO_CHECKSUM = 9;
  localparam int C_LENGTH = 10;

  // Extract the fields, most significant byte first
  always_comb begin
    version = head_data[7:4];
    header_length = head_data[3:0];
    payload_length = {head_data[8*4 +: 8], head_data[8*5 +: 8]};
    total_length = {head_data[8*2 +: 8], head_data[8*3 +: 8]};
    next_header = head_data[8*6 +: 8];
    hop_limit = head_data[8*7 +: 8];
    time_to_live = head_data[8*8 +: 8];
    protocol = head_data[8*9 +: 8];
    for (int n = 0; n < 16; n++) begin
      source_address[127 - 8*n -: 8] = head_data[8*(8 + n) +: 8];
    end
    for (int n = 0; n < 12; n++) begin
      destination_prefix[95 - 8*n -: 8] = head_data[8*(24 + n) +: 8];
    end
    source_port = {head_data[8*40 +: 8], head_data[8*41 +: 8]};
    for (int n = 0; n < 4; n++) begin
      destination_address[31 - 8*n -: 8] = head_data[8*(16 + n) +: 8];
    end
    destination_port = {head_data[8*22 +: 8], head_data[8*23 +: 8]};
    l4_checksum = {head_data[8*48 +: 8], head_data[8*49 +: 8]};
    packet_context = {head_data[8*50 +: 8], head_data[8*51 +: 8]};
    flags = head_data[8*52 +: 5];
  end

  // Decode the direction and transport
  assign is_outbound = version == 4'd6;
  assign is_inbound = version == 4'd4;
  assign transport = is_outbound ? next_header : protocol;
  assign hop_count = is_outbound ? hop_limit : time_to_live;

  always_comb begin
    if (transport == 8'd6) begin
      protocol_code = PROTOCOL_TCP;
    end else if (transport == 8'd17) begin
      protocol_code = PROTOCOL_UDP;
    end else begin
      protocol_code = 2'd0;
    end
  end

  // Build the key and hash it to a slice
  assign outbound_key = {source_address, source_port, protocol_code};

  slice_hash u_slice_hash (
    .key(outbound_key),
    .slice(key_slice)
  );

  // Match the inbound destination with the pool
  pool_match u_pool_match (
    .address(destination_address),
    .port_block(destination_port[15:8]),
    .pool_address(pool_address),
    .pool_block(pool_block),
    .pool_enable(pool_enable),
    .match(pool_hits)
  );

  // Check the slow-path conditions that need no pool entry
  always_comb begin
    head_conditions = '0;
    head_conditions[C_DISABLED] = disabled;
    head_conditions[C_PARSE_ERROR] = flags[4] | ~(is_outbound | is_inbound);
    head_conditions[C_ICMP] = flags[2] | (is_outbound & next_header == 8'd58) | (is_inbound & protocol == 8'd1);
    head_conditions[C_FRAGMENT] = flags[0] & ~flags[1];
    head_conditions[C_PROTOCOL] = protocol_code == 2'd0;
    head_conditions[C_OUTSIDE_PREFIX] = is_outbound & destination_prefix != prefix;
    head_conditions[C_FIRST_FRAGMENT] = flags[0] & flags[1];
    head_conditions[C_OPTIONS] = flags[3] | (is_inbound & header_length != 4'd5);
    head_conditions[C_HOP_LIMIT] = hop_count[7:1] == 7'd0;
    head_conditions[C_ZERO_CHECKSUM] = protocol_code == PROTOCOL_UDP & l4_checksum == 16'd0;
    head_conditions[C_LENGTH] = (is_outbound & payload_length > 16'd65515) | (is_inbound & total_length < 16'd28);
  end

  // Carry an inbound packet's port offset, and later its pool index, in key bits that its request ignores
  always_comb begin
    inbound_key = '0;
    inbound_key[1:0] = protocol_code;
    inbound_key[KEY_INDEX +: 8] = destination_port[7:0];
  end

  // Register the popped beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      classify_valid <= 1'b0;
    end else begin
      classify_valid <= pop;
    end
  end

  clock_gate u_classify_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(classify_clock)
  );

  always_ff @(posedge classify_clock) begin
    classify_tag <= pop_tag;
    classify_inbound <= is_inbound;
    classify_conditions <= head_conditions;
    classify_pool_hits <= pool_hits;
    classify_slice <= key_slice;
    classify_key <= is_outbound ? outbound_key : inbound_key;
    classify_l4_checksum <= l4_checksum;
    classify_context <= packet_context;
  end

  // Choose the lowest matching pool entry
  assign pool_found = |classify_pool_hits;
  assign pool_entry = lowest_of_16(classify_pool_hits);
  assign pool_index = {pool_entry, classify_key[KEY_INDEX +: 8]};

  // Sort keyless from keyed packets
  assign keyless = |classify_conditions[C_OUTSIDE_PREFIX:C_DISABLED] | (classify_inbound & ~pool_found);

  // Give the lowest reason code that holds
  always_comb begin
    if (classify_conditions[C_DISABLED]) begin
      reason = REASON_DISABLED;
    end else if (classify_conditions[C_PARSE_ERROR]) begin
      reason = REASON_PARSE_ERROR;
    end else if (classify_conditions[C_ICMP]) begin
      reason = REASON_ICMP;
    end else if (classify_conditions[C_FRAGMENT]) begin
      reason = REASON_FRAGMENT;
    end else if (classify_conditions[C_PROTOCOL]) begin
      reason = REASON_PROTOCOL;
    end else if (classify_conditions[C_OUTSIDE_PREFIX]) begin
      reason = REASON_OUTSIDE_PREFIX;
    end else if (classify_inbound & ~pool_found) begin
      reason = REASON_OUTSIDE_POOL;
    end else if (classify_conditions[C_FIRST_FRAGMENT]) begin
      reason = REASON_FIRST_FRAGMENT;
    end else if (classify_conditions[C_OPTIONS]) begin
      reason = REASON_OPTIONS;
    end else if (classify_conditions[C_HOP_LIMIT]) begin
      reason = REASON_HOP_LIMIT;
    end else if (classify_conditions[C_ZERO_CHECKSUM]) begin
      reason = REASON_ZERO_CHECKSUM;
    end else if (classify_conditions[C_LENGTH]) begin
      reason = REASON_LENGTH;
    end else begin
      reason = REASON_NONE;
    end
  end

  // Read the reverse map for keyed inbound packets
  assign map_read = classify_valid & classify_inbound & ~keyless;
  assign map_read_index = pool_index;

  // Register the map stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= classify_valid;
    end
  end

  clock_gate u_map_gate (
    .clk(clk),
    .enable(classify_valid),
    .test_enable(scan_en),
    .gated_clk(map_clock)
  );

  always_ff @(posedge map_clock) begin
    map_tag <= classify_tag;
    map_inbound <= classify_inbound;
    map_reason <= reason;
    map_slice <= classify_slice;
    map_key <= classify_key;
    if (classify_inbound) begin
      map_key[KEY_INDEX +: INDEX_BITS] <= pool_index;
    end
    map_l4_checksum <= classify_l4_checksum;
    map_context <= classify_context;
  end

  // Decode the sort from the reason: keyless reasons are 1 to 7 and keyed ones 8 to 12
  assign map_keyless = map_reason != REASON_NONE & ~map_reason[3];
  assign map_keyed_slow = map_reason[3];
  assign map_lookup = map_inbound & ~map_keyless;
  assign map_index = map_key[KEY_INDEX +: INDEX_BITS];

endmodule
