// Header rebuild
module header_rebuild
  import checksum_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Result stream
  input  logic              result_valid,
  output logic              result_ready,
  input  logic [5:0]        result_tag,
  input  logic              result_inbound,
  input  logic              result_slow,
  input  logic [3:0]        result_reason,
  input  logic [11:0]       result_index,
  input  logic [127:0]      result_address,
  input  logic [15:0]       result_port,
  input  logic [15:0]       result_l4_checksum,
  input  logic [15:0]       result_context,

  // Header park
  output logic              park_read_enable,
  output logic [5:0]        park_read_tag,
  input  logic [383:0]      park_read_data,

  // Settings
  input  logic [15:0][31:0] pool_address,
  input  logic [15:0][7:0]  pool_block,
  input  logic [95:0]       prefix,

  // Egress stream
  output logic              out_tvalid_raw,
  input  logic              out_tready,
  output logic [511:0]      out_tdata,

  // Tag return
  output logic              tag_free_valid,
  output logic [5:0]        tag_free_tag,

  // Counter events
  output logic              tx_event,
  output logic              translated_out_event,
  output logic              translated_in_event,
  output logic              slow_event,
  output logic              bucket_full_event,
  output logic              pool_empty_event,
  output logic              no_mapping_event
);

  // Version and IHL 0x4500, total length +20 and TTL -1 (+0xFEFF), folded
  localparam logic [15:0] HEADER_CONSTANT = 16'h4414;
  localparam logic [7:0] IP_PROTOCOL_UDP = 8'd17;

  // Egress entry: reason, inbound, slow, context, l4 checksum, header
  localparam int ENTRY_BITS = 4 + 1 + 1 + 16 + 16 + 384;

  // Registered stall and stage loads
  logic advance;
  logic load_stage2;

  // Result take
  logic accept;

  assign result_ready = advance;
  assign accept = result_valid & advance;
  assign park_read_enable = accept;
  assign park_read_tag = result_tag;

  // Look up the pool entry of the binding as the result is taken
  // Pools and prefix change only while the engine is flushed, and a result
  // holds its tag until it leaves stage 2, so both are steady meanwhile.
  logic [31:0] result_pool_source;
  logic [15:0] result_pool_port;

  assign result_pool_source = pool_address[result_index[11:8]];
  assign result_pool_port = {pool_block[result_index[11:8]], result_index[7:0]};

  // Stage 1 registers, beside the park read data
  // An outbound result carries its pool address and port in the low address
  // bits, which only an inbound result uses. The direction and path flags
  // have a copy for each mux group, because together they steer about 1,100
  // selects.
  logic         stage1_valid;
  logic [5:0]   stage1_tag;
  logic [3:0]   stage1_inbound;
  logic [1:0]   stage1_slow;
  logic [3:0]   stage1_reason;
  logic [127:0] stage1_address;
  logic [15:0]  stage1_port;
  logic [15:0]  stage1_checksum;
  logic [15:0]  stage1_context;
  logic         stage1_clock;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= result_valid;
    end
  end

  clock_gate u_stage1_gate (
    .clk(core_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_tag <= result_tag;
    stage1_inbound <= {4{result_inbound}};
    stage1_slow <= {2{result_slow}};
    stage1_reason <= result_reason;
    stage1_port <= result_port;
    stage1_checksum <= result_l4_checksum;
    stage1_context <= result_context;
    stage1_address[127:48] <= result_address[127:48];
    stage1_address[47:0] <= result_inbound ? result_address[47:0] : {result_pool_source, result_pool_port};
  end

  // Take the pool address and port of an outbound result
  logic [31:0] pool_source;
  logic [15:0] pool_port;

  assign pool_source = stage1_address[47:16];
  assign pool_port = stage1_address[15:0];

  // Split the parked header into bytes
  logic [7:0] park_byte [48];

  for (genvar n = 0; n < 48; n++) begin : g_park_byte
    assign park_byte[n] = park_read_data[8 * n +: 8];
  end

  // Count translated outbound packets for the identification
  // The clock also runs in reset, which clears the count.
  logic [15:0] identification;
  logic        outbound_leaves;
  logic        identification_clock;

  assign outbound_leaves = advance & stage1_valid & ~stage1_slow[0] & ~stage1_inbound[0];

  clock_gate u_identification_gate (
    .clk(core_clk),
    .enable(outbound_leaves | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(identification_clock)
  );

  always_ff @(posedge identification_clock) begin
    if (!rst_n) begin
      identification <= 16'd0;
    end else begin
      identification <= identification + 16'd1;
    end
  end

  // Take the header fields
  logic [7:0]  traffic_class;
  logic [15:0] payload_length;
  logic        dont_fragment;
  logic [7:0]  service_type;
  logic [15:0] total_length;

  assign traffic_class = {park_byte[0][3:0], park_byte[1][7:4]};
  assign payload_length = {park_byte[4], park_byte[5]};
  assign dont_fragment = payload_length > 16'd1240;
  assign service_type = park_byte[1];
  assign total_length = {park_byte[2], park_byte[3]};

  // Correct lengths and hop counts
  logic [15:0] outbound_length;
  logic [7:0]  outbound_hop;
  logic [15:0] inbound_length;
  logic [7:0]  inbound_hop;

  assign outbound_length = payload_length + 16'd20;
  assign outbound_hop = park_byte[7] - 8'd1;
  assign inbound_length = total_length - 16'd20;
  assign inbound_hop = park_byte[8] - 8'd1;

  // Find UDP, whose checksum sits in the beat
  logic udp;

  assign udp = stage1_inbound[0] ? (park_byte[9] == IP_PROTOCOL_UDP) : (park_byte[6] == IP_PROTOCOL_UDP);

  // Gather the IPv4 header checksum words
  // The constant folds in the fixed fields and the +20 and -1 adjustments,
  // so no adder sits in front of the sum.
  logic [15:0] header_word [9];

  assign header_word[0] = HEADER_CONSTANT;
  assign header_word[1] = {1'b0, dont_fragment, 6'b0, traffic_class};
  assign header_word[2] = payload_length;
  assign header_word[3] = identification;
  assign header_word[4] = {park_byte[7], park_byte[6]};
  assign header_word[5] = pool_source[31:16];
  assign header_word[6] = pool_source[15:0];
  assign header_word[7] = {park_byte[36], park_byte[37]};
  assign header_word[8] = {park_byte[38], park_byte[39]};

  // Compress 9 header words to 2
  logic [15:0] header_level1 [6];
  logic [15:0] header_level2 [4];
  logic [15:0] header_level3 [3];
  logic [15:0] header_level4 [2];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      {header_level1[2 * g + 1], header_level1[2 * g]} = compress(header_word[3 * g], header_word[3 * g + 1], header_word[3 * g + 2]);
    end
    {header_level2[1], header_level2[0]} = compress(header_level1[0], header_level1[1], header_level1[2]);
    {header_level2[3], header_level2[2]} = compress(header_level1[3], header_level1[4], header_level1[5]);
    {header_level3[1], header_level3[0]} = compress(header_level2[0], header_level2[1], header_level2[2]);
    header_level3[2] = header_level2[3];
    {header_level4[1], header_level4[0]} = compress(header_level3[0], header_level3[1], header_level3[2]);
  end

  // Build the IPv4 header of an outbound packet
  // The checksums are inserted at stage 2. An outbound beat is zero from
  // byte 28 on, so the header sum pair waits in bytes 28 to 31 until then.
  logic [7:0] ipv4_byte [48];

  always_comb begin
    for (int n = 0; n < 48; n++) begin
      ipv4_byte[n] = 8'h00;
    end
    ipv4_byte[0] = 8'h45;
    ipv4_byte[1] = traffic_class;
    ipv4_byte[2] = outbound_length[15:8];
    ipv4_byte[3] = outbound_length[7:0];
    ipv4_byte[4] = identification[15:8];
    ipv4_byte[5] = identification[7:0];
    ipv4_byte[6] = {1'b0, dont_fragment, 6'b0};
    ipv4_byte[8] = outbound_hop;
    ipv4_byte[9] = park_byte[6];
    ipv4_byte[12] = pool_source[31:24];
    ipv4_byte[13] = pool_source[23:16];
    ipv4_byte[14] = pool_source[15:8];
    ipv4_byte[15] = pool_source[7:0];
    for (int n = 0; n < 4; n++) begin
      ipv4_byte[16 + n] = park_byte[36 + n];
    end
    ipv4_byte[20] = pool_port[15:8];
    ipv4_byte[21] = pool_port[7:0];
    for (int n = 2; n < 8; n++) begin
      ipv4_byte[20 + n] = park_byte[40 + n];
    end
    ipv4_byte[28] = header_level4[0][15:8];
    ipv4_byte[29] = header_level4[0][7:0];
    ipv4_byte[30] = header_level4[1][15:8];
    ipv4_byte[31] = header_level4[1][7:0];
  end

  // Build the IPv6 header of an inbound packet
  logic [7:0] ipv6_byte [48];

  always_comb begin
    ipv6_byte[0] = {4'h6, service_type[7:4]};
    ipv6_byte[1] = {service_type[3:0], 4'h0};
    ipv6_byte[2] = 8'h00;
    ipv6_byte[3] = 8'h00;
    ipv6_byte[4] = inbound_length[15:8];
    ipv6_byte[5] = inbound_length[7:0];
    ipv6_byte[6] = park_byte[9];
    ipv6_byte[7] = inbound_hop;
    for (int n = 0; n < 12; n++) begin
      ipv6_byte[8 + n] = prefix[95 - 8 * n -: 8];
    end
    for (int n = 0; n < 4; n++) begin
      ipv6_byte[20 + n] = park_byte[12 + n];
    end
    for (int n = 0; n < 16; n++) begin
      ipv6_byte[24 + n] = stage1_address[127 - 8 * n -: 8];
    end
    ipv6_byte[40] = park_byte[20];
    ipv6_byte[41] = park_byte[21];
    ipv6_byte[42] = stage1_port[15:8];
    ipv6_byte[43] = stage1_port[7:0];
    for (int n = 4; n < 8; n++) begin
      ipv6_byte[40 + n] = park_byte[20 + n];
    end
  end

  // Choose the beat header
  logic [383:0] header;

  for (genvar n = 0; n < 48; n++) begin : g_header
    assign header[8 * n +: 8] = stage1_slow[n / 24] ? park_byte[n] : (stage1_inbound[2 + n / 24] ? ipv6_byte[n] : ipv4_byte[n]);
  end

  // Gather the transport checksum words
  // Words of the old header go in complemented, words of the new one plain
  // (RFC 1624, equation 3). Address words that both headers share are left
  // out, because a word and its complement add to zero.
  logic [15:0] transport_word [19];

  always_comb begin
    transport_word[0] = ~stage1_checksum;
    for (int i = 0; i < 8; i++) begin
      transport_word[1 + i] = stage1_inbound[0] ? stage1_address[127 - 16 * i -: 16] : ~{park_byte[8 + 2 * i], park_byte[9 + 2 * i]};
    end
    for (int i = 0; i < 6; i++) begin
      transport_word[9 + i] = stage1_inbound[1] ? prefix[95 - 16 * i -: 16] : ~{park_byte[24 + 2 * i], park_byte[25 + 2 * i]};
    end
    transport_word[15] = stage1_inbound[1] ? ~{park_byte[22], park_byte[23]} : ~{park_byte[40], park_byte[41]};
    transport_word[16] = stage1_inbound[1] ? ~{park_byte[16], park_byte[17]} : pool_source[31:16];
    transport_word[17] = stage1_inbound[1] ? ~{park_byte[18], park_byte[19]} : pool_source[15:0];
    transport_word[18] = stage1_inbound[1] ? stage1_port : pool_port;
  end

  // Compress 19 transport words to 3
  logic [15:0] transport_level1 [13];
  logic [15:0] transport_level2 [9];
  logic [15:0] transport_level3 [6];
  logic [15:0] transport_level4 [4];
  logic [15:0] transport_level5 [3];

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      {transport_level1[2 * g + 1], transport_level1[2 * g]} = compress(transport_word[3 * g], transport_word[3 * g + 1], transport_word[3 * g + 2]);
    end
    transport_level1[12] = transport_word[18];
    for (int g = 0; g < 4; g++) begin
      {transport_level2[2 * g + 1], transport_level2[2 * g]} = compress(transport_level1[3 * g], transport_level1[3 * g + 1], transport_level1[3 * g + 2]);
    end
    transport_level2[8] = transport_level1[12];
    for (int g = 0; g < 3; g++) begin
      {transport_level3[2 * g + 1], transport_level3[2 * g]} = compress(transport_level2[3 * g], transport_level2[3 * g + 1], transport_level2[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      {transport_level4[2 * g + 1], transport_level4[2 * g]} = compress(transport_level3[3 * g], transport_level3[3 * g + 1], transport_level3[3 * g + 2]);
    end
    {transport_level5[1], transport_level5[0]} = compress(transport_level4[0], transport_level4[1], transport_level4[2]);
    transport_level5[2] = transport_level4[3];
  end

  // Stage 2 registers
  // A slow result has no sum to finish, so its l4 checksum rides in the
  // first transport word.
  logic         stage2_valid;
  logic [5:0]   stage2_tag;
  logic         stage2_inbound;
  logic         stage2_slow;
  logic [3:0]   stage2_reason;
  logic         stage2_udp;
  logic [15:0]  stage2_context;
  logic [383:0] stage2_header;
  logic [15:0]  stage2_transport [3];
  logic         stage2_clock;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  clock_gate u_stage2_gate (
    .clk(core_clk),
    .enable(load_stage2),
    .test_enable(scan_en),
    .gated_clk(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_tag <= stage1_tag;
    stage2_inbound <= stage1_inbound[0];
    stage2_slow <= stage1_slow[0];
    stage2_reason <= stage1_reason;
    stage2_udp <= udp;
    stage2_context <= stage1_context;
    stage2_transport[0] <= stage1_slow[0] ? stage1_checksum : transport_level5[0];
    stage2_transport[1] <= transport_level5[1];
    stage2_transport[2] <= transport_level5[2];
    stage2_header <= header;
  end

  // Finish both sums
  // The last transport compress is done here, because stage 1 already
  // holds the park read and five compress levels.
  logic [15:0] transport_level6 [2];
  logic [15:0] transport_checksum;
  logic [15:0] header_checksum;

  always_comb begin
    {transport_level6[1], transport_level6[0]} = compress(stage2_transport[0], stage2_transport[1], stage2_transport[2]);
  end

  assign transport_checksum = ~end_around_add(transport_level6[0], transport_level6[1]);
  assign header_checksum = ~end_around_add({stage2_header[8 * 28 +: 8], stage2_header[8 * 29 +: 8]}, {stage2_header[8 * 30 +: 8], stage2_header[8 * 31 +: 8]});

  // Send a zero UDP checksum as 0xFFFF
  // The sum is 0xFFFF, and the checksum zero, exactly when the two words are
  // complements or both all ones. Testing that beside the adder keeps the
  // fix off the end of the carry chain.
  logic        checksum_zero;
  logic [15:0] new_checksum;

  assign checksum_zero = (&(transport_level6[0] ^ transport_level6[1])) | (&(transport_level6[0] & transport_level6[1]));
  assign new_checksum = (stage2_udp && checksum_zero) ? 16'hFFFF : transport_checksum;

  // Insert the checksums into the header
  logic [383:0] beat_header;
  logic [15:0]  beat_checksum;

  always_comb begin
    beat_header = stage2_header;
    if (!stage2_slow && !stage2_inbound) begin
      beat_header[8 * 10 +: 8] = header_checksum[15:8];
      beat_header[8 * 11 +: 8] = header_checksum[7:0];
      beat_header[8 * 28 +: 32] = 32'd0;
    end
    if (!stage2_slow && !stage2_inbound && stage2_udp) begin
      beat_header[8 * 26 +: 8] = new_checksum[15:8];
      beat_header[8 * 27 +: 8] = new_checksum[7:0];
    end
    if (!stage2_slow && stage2_inbound && stage2_udp) begin
      beat_header[8 * 46 +: 8] = new_checksum[15:8];
      beat_header[8 * 47 +: 8] = new_checksum[7:0];
    end
  end

  assign beat_checksum = stage2_slow ? stage2_transport[0] : new_checksum;

  // Egress skid buffer, head and spare entry
  // A push never meets a full spare, because the stall holds the pipeline
  // while both entries are full. The spare therefore takes every push, and
  // the head takes the spare exactly when the spare is full, so out_tready
  // reaches only the head's clock gate.
  logic                  push;
  logic                  pop;
  logic                  head_valid;
  logic                  spare_valid;
  logic [1:0]            spare_full;
  logic                  write_spare;
  logic                  load_head;
  logic                  head_clock;
  logic                  spare_clock;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] spare_entry;

  assign push = advance & stage2_valid;
  assign pop = head_valid & out_tready;
  assign load_head = (pop & spare_valid) | (push & (~head_valid | pop));
  assign push_entry = {stage2_slow ? stage2_reason : 4'd0, stage2_inbound, stage2_slow, stage2_context, beat_checksum, beat_header};

  clock_gate u_head_gate (
    .clk(core_clk),
    .enable(load_head),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry[ENTRY_BITS-1:ENTRY_BITS/2] <= spare_full[0] ? spare_entry[ENTRY_BITS-1:ENTRY_BITS/2] : push_entry[ENTRY_BITS-1:ENTRY_BITS/2];
    head_entry[ENTRY_BITS/2-1:0] <= spare_full[1] ? spare_entry[ENTRY_BITS/2-1:0] : push_entry[ENTRY_BITS/2-1:0];
  end

  clock_gate u_spare_gate (
    .clk(core_clk),
    .enable(write_spare),
    .test_enable(scan_en),
    .gated_clk(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_entry <= push_entry;
  end

  // Look one cycle ahead
  // The spare is empty after this cycle exactly when a beat can enter next
  // cycle whatever out_tready does then, so the stall and the stage loads are
  // registered from it.
  logic head_valid_next;
  logic spare_valid_next;
  logic advance_next;
  logic stage1_valid_next;
  logic stage2_valid_next;

  assign head_valid_next = push | spare_valid | (head_valid & ~pop);
  assign spare_valid_next = (push & head_valid & ~pop) | (spare_valid & ~pop);
  assign advance_next = ~spare_valid_next;
  assign stage1_valid_next = advance ? result_valid : stage1_valid;
  assign stage2_valid_next = advance ? stage1_valid : stage2_valid;

  // Register the buffer state, the stall and the stage loads
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      spare_full <= 2'b00;
      advance <= 1'b0;
      load_stage2 <= 1'b0;
      write_spare <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      spare_full <= {2{spare_valid_next}};
      advance <= advance_next;
      load_stage2 <= advance_next & stage1_valid_next;
      write_spare <= advance_next & stage2_valid_next;
    end
  end

  // Egress beat
  logic [383:0] head_header;
  logic [15:0]  head_checksum;
  logic [15:0]  head_context;
  logic         head_slow;
  logic         head_inbound;
  logic [3:0]   head_reason;

  assign out_tvalid_raw = head_valid;
  assign {head_reason, head_inbound, head_slow, head_context, head_checksum, head_header} = head_entry;
  assign out_tdata = {80'b0, 4'b0, head_reason, 6'b0, head_inbound, head_slow, head_context[7:0], head_context[15:8], head_checksum[7:0], head_checksum[15:8], head_header};

  // Free the tag as its beat enters the buffer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tag_free_valid <= 1'b0;
    end else begin
      tag_free_valid <= push;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      tag_free_tag <= stage2_tag;
    end
  end

  // Count beats that leave
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tx_event <= 1'b0;
      translated_out_event <= 1'b0;
      translated_in_event <= 1'b0;
      slow_event <= 1'b0;
      bucket_full_event <= 1'b0;
      pool_empty_event <= 1'b0;
      no_mapping_event <= 1'b0;
    end else begin
      tx_event <= pop;
      translated_out_event <= pop & ~head_slow & ~head_inbound;
      translated_in_event <= pop & ~head_slow & head_inbound;
      slow_event <= pop & head_slow;
      bucket_full_event <= pop & head_slow & (head_reason == nat64_pkg::REASON_BUCKET_FULL);
      pool_empty_event <= pop & head_slow & (head_reason == nat64_pkg::REASON_POOL_EMPTY);
      no_mapping_event <= pop & head_slow & (head_reason == nat64_pkg::REASON_NO_MAPPING);
    end
  end

endmodule
