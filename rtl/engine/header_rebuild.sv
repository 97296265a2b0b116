// Header rebuild
module header_rebuild
  import checksum_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,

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

  logic advance;
  logic accept;

  // Result take
  assign accept = result_valid & advance;
  assign result_ready = advance;
  assign park_read_enable = accept;
  assign park_read_tag = result_tag;

  // Stage 1 registers, beside the park read data
  logic         stage1_valid;
  logic [5:0]   stage1_tag;
  logic         stage1_inbound;
  logic         stage1_slow;
  logic [3:0]   stage1_reason;
  logic [11:0]  stage1_index;
  logic [127:0] stage1_address;
  logic [15:0]  stage1_port;
  logic [15:0]  stage1_checksum;
  logic [15:0]  stage1_context;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= result_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      stage1_tag <= result_tag;
      stage1_inbound <= result_inbound;
      stage1_slow <= result_slow;
      stage1_reason <= result_reason;
      stage1_index <= result_index;
      stage1_address <= result_address;
      stage1_port <= result_port;
      stage1_checksum <= result_l4_checksum;
      stage1_context <= result_context;
    end
  end

  // Split the parked header into bytes
  logic [7:0] park_byte [48];

  for (genvar n = 0; n < 48; n++) begin : g_park_byte
    assign park_byte[n] = park_read_data[8 * n +: 8];
  end

  // Select the pool entry of the binding
  logic [31:0] pool_source;
  logic [15:0] pool_port;

  assign pool_source = pool_address[stage1_index[11:8]];
  assign pool_port = {pool_block[stage1_index[11:8]], stage1_index[7:0]};

  // Count translated outbound packets for the identification
  logic [15:0] identification;
  logic        outbound_leaves;

  assign outbound_leaves = advance & stage1_valid & ~stage1_slow & ~stage1_inbound;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      identification <= 16'd0;
    end else if (outbound_leaves) begin
      identification <= identification + 16'd1;
    end
  end

  // Take the header fields
  logic [7:0]  traffic_class;
  logic [15:0] payload_length;
  logic        dont_fragment;
  logic [7:0]  service_type;

  assign traffic_class = {park_byte[0][3:0], park_byte[1][7:4]};
  assign payload_length = {park_byte[4], park_byte[5]};
  assign dont_fragment = payload_length > 16'd1240;
  assign service_type = park_byte[1];

  // Find UDP, whose checksum sits in the beat
  logic udp;

  assign udp = stage1_inbound ? (park_byte[9] == IP_PROTOCOL_UDP) : (park_byte[6] == IP_PROTOCOL_UDP);

  // Build the IPv4 header of an outbound packet
  // Lengths and hop counts go in unadjusted and are corrected at stage 2,
  // the checksums are inserted at stage 3.
  logic [7:0] ipv4_byte [48];

  always_comb begin
    for (int n = 0; n < 48; n++) begin
      ipv4_byte[n] = 8'h00;
    end
    ipv4_byte[0] = 8'h45;
    ipv4_byte[1] = traffic_class;
    ipv4_byte[2] = park_byte[4];
    ipv4_byte[3] = park_byte[5];
    ipv4_byte[4] = identification[15:8];
    ipv4_byte[5] = identification[7:0];
    ipv4_byte[6] = {1'b0, dont_fragment, 6'b0};
    ipv4_byte[8] = park_byte[7];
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
  end

  // Build the IPv6 header of an inbound packet
  logic [7:0] ipv6_byte [48];

  always_comb begin
    ipv6_byte[0] = {4'h6, service_type[7:4]};
    ipv6_byte[1] = {service_type[3:0], 4'h0};
    ipv6_byte[2] = 8'h00;
    ipv6_byte[3] = 8'h00;
    ipv6_byte[4] = park_byte[2];
    ipv6_byte[5] = park_byte[3];
    ipv6_byte[6] = park_byte[9];
    ipv6_byte[7] = park_byte[8];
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
    assign header[8 * n +: 8] = stage1_slow ? park_byte[n] : (stage1_inbound ? ipv6_byte[n] : ipv4_byte[n]);
  end

  // Gather the transport checksum words
  // Words of the old header go in complemented, words of the new one plain
  // (RFC 1624, equation 3). Address words that both headers share are left
  // out, because a word and its complement add to zero.
  logic [15:0] transport_word [19];

  always_comb begin
    transport_word[0] = ~stage1_checksum;
    for (int i = 0; i < 8; i++) begin
      transport_word[1 + i] = stage1_inbound ? stage1_address[127 - 16 * i -: 16] : ~{park_byte[8 + 2 * i], park_byte[9 + 2 * i]};
    end
    for (int i = 0; i < 6; i++) begin
      transport_word[9 + i] = stage1_inbound ? prefix[95 - 16 * i -: 16] : ~{park_byte[24 + 2 * i], park_byte[25 + 2 * i]};
    end
    transport_word[15] = stage1_inbound ? ~{park_byte[22], park_byte[23]} : ~{park_byte[40], park_byte[41]};
    transport_word[16] = stage1_inbound ? ~{park_byte[16], park_byte[17]} : pool_source[31:16];
    transport_word[17] = stage1_inbound ? ~{park_byte[18], park_byte[19]} : pool_source[15:0];
    transport_word[18] = stage1_inbound ? stage1_port : pool_port;
  end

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

  // Compress 19 transport words to 9
  logic [15:0] transport_level1 [13];
  logic [15:0] transport_level2 [9];

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      {transport_level1[2 * g + 1], transport_level1[2 * g]} = compress(transport_word[3 * g], transport_word[3 * g + 1], transport_word[3 * g + 2]);
    end
    transport_level1[12] = transport_word[18];
    for (int g = 0; g < 4; g++) begin
      {transport_level2[2 * g + 1], transport_level2[2 * g]} = compress(transport_level1[3 * g], transport_level1[3 * g + 1], transport_level1[3 * g + 2]);
    end
    transport_level2[8] = transport_level1[12];
  end

  // Compress 9 header words to 4
  logic [15:0] header_level1 [6];
  logic [15:0] header_level2 [4];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      {header_level1[2 * g + 1], header_level1[2 * g]} = compress(header_word[3 * g], header_word[3 * g + 1], header_word[3 * g + 2]);
    end
    {header_level2[1], header_level2[0]} = compress(header_level1[0], header_level1[1], header_level1[2]);
    {header_level2[3], header_level2[2]} = compress(header_level1[3], header_level1[4], header_level1[5]);
  end

  // Stage 2 registers
  logic         stage2_valid;
  logic [5:0]   stage2_tag;
  logic         stage2_inbound;
  logic         stage2_slow;
  logic [3:0]   stage2_reason;
  logic         stage2_udp;
  logic [15:0]  stage2_checksum;
  logic [15:0]  stage2_context;
  logic [383:0] stage2_header;
  logic [15:0]  stage2_transport [9];
  logic [15:0]  stage2_header_sum [4];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance & stage1_valid) begin
      stage2_tag <= stage1_tag;
      stage2_inbound <= stage1_inbound;
      stage2_slow <= stage1_slow;
      stage2_reason <= stage1_reason;
      stage2_udp <= udp;
      stage2_checksum <= stage1_checksum;
      stage2_context <= stage1_context;
      stage2_header <= header;
      stage2_transport <= transport_level2;
      stage2_header_sum <= header_level2;
    end
  end

  // Correct lengths and hop counts
  logic [383:0] adjusted_header;
  logic [15:0]  outbound_length;
  logic [7:0]   outbound_hop;
  logic [15:0]  inbound_length;
  logic [7:0]   inbound_hop;

  assign outbound_length = {stage2_header[8 * 2 +: 8], stage2_header[8 * 3 +: 8]} + 16'd20;
  assign outbound_hop = stage2_header[8 * 8 +: 8] - 8'd1;
  assign inbound_length = {stage2_header[8 * 4 +: 8], stage2_header[8 * 5 +: 8]} - 16'd20;
  assign inbound_hop = stage2_header[8 * 7 +: 8] - 8'd1;

  always_comb begin
    adjusted_header = stage2_header;
    if (!stage2_slow && !stage2_inbound) begin
      adjusted_header[8 * 2 +: 8] = outbound_length[15:8];
      adjusted_header[8 * 3 +: 8] = outbound_length[7:0];
      adjusted_header[8 * 8 +: 8] = outbound_hop;
    end
    if (!stage2_slow && stage2_inbound) begin
      adjusted_header[8 * 4 +: 8] = inbound_length[15:8];
      adjusted_header[8 * 5 +: 8] = inbound_length[7:0];
      adjusted_header[8 * 7 +: 8] = inbound_hop;
    end
  end

  // Compress 9 transport words to 2
  logic [15:0] transport_level3 [6];
  logic [15:0] transport_level4 [4];
  logic [15:0] transport_level5 [3];
  logic [15:0] transport_level6 [2];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      {transport_level3[2 * g + 1], transport_level3[2 * g]} = compress(stage2_transport[3 * g], stage2_transport[3 * g + 1], stage2_transport[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      {transport_level4[2 * g + 1], transport_level4[2 * g]} = compress(transport_level3[3 * g], transport_level3[3 * g + 1], transport_level3[3 * g + 2]);
    end
    {transport_level5[1], transport_level5[0]} = compress(transport_level4[0], transport_level4[1], transport_level4[2]);
    transport_level5[2] = transport_level4[3];
    {transport_level6[1], transport_level6[0]} = compress(transport_level5[0], transport_level5[1], transport_level5[2]);
  end

  // Compress 4 header words to 2
  logic [15:0] header_level3 [3];
  logic [15:0] header_level4 [2];

  always_comb begin
    {header_level3[1], header_level3[0]} = compress(stage2_header_sum[0], stage2_header_sum[1], stage2_header_sum[2]);
    header_level3[2] = stage2_header_sum[3];
    {header_level4[1], header_level4[0]} = compress(header_level3[0], header_level3[1], header_level3[2]);
  end

  // Stage 3 registers
  logic         stage3_valid;
  logic [5:0]   stage3_tag;
  logic         stage3_inbound;
  logic         stage3_slow;
  logic [3:0]   stage3_reason;
  logic         stage3_udp;
  logic [15:0]  stage3_checksum;
  logic [15:0]  stage3_context;
  logic [383:0] stage3_header;
  logic [15:0]  stage3_transport [2];
  logic [15:0]  stage3_header_sum [2];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance & stage2_valid) begin
      stage3_tag <= stage2_tag;
      stage3_inbound <= stage2_inbound;
      stage3_slow <= stage2_slow;
      stage3_reason <= stage2_reason;
      stage3_udp <= stage2_udp;
      stage3_checksum <= stage2_checksum;
      stage3_context <= stage2_context;
      stage3_header <= adjusted_header;
      stage3_transport <= transport_level6;
      stage3_header_sum <= header_level4;
    end
  end

  // Finish both sums
  logic [15:0] transport_checksum;
  logic [15:0] header_checksum;

  assign transport_checksum = ~end_around_add(stage3_transport[0], stage3_transport[1]);
  assign header_checksum = ~end_around_add(stage3_header_sum[0], stage3_header_sum[1]);

  // Send a zero UDP checksum as 0xFFFF
  // The sum is 0xFFFF, and the checksum zero, exactly when the two words are
  // complements or both all ones. Testing that beside the adder keeps the
  // fix off the end of the carry chain.
  logic        checksum_zero;
  logic [15:0] new_checksum;

  assign checksum_zero = (&(stage3_transport[0] ^ stage3_transport[1])) | (&(stage3_transport[0] & stage3_transport[1]));
  assign new_checksum = (stage3_udp && checksum_zero) ? 16'hFFFF : transport_checksum;

  // Insert the checksums into the header
  logic [383:0] beat_header;
  logic [15:0]  beat_checksum;

  always_comb begin
    beat_header = stage3_header;
    if (!stage3_slow && !stage3_inbound) begin
      beat_header[8 * 10 +: 8] = header_checksum[15:8];
      beat_header[8 * 11 +: 8] = header_checksum[7:0];
    end
    if (!stage3_slow && !stage3_inbound && stage3_udp) begin
      beat_header[8 * 26 +: 8] = new_checksum[15:8];
      beat_header[8 * 27 +: 8] = new_checksum[7:0];
    end
    if (!stage3_slow && stage3_inbound && stage3_udp) begin
      beat_header[8 * 46 +: 8] = new_checksum[15:8];
      beat_header[8 * 47 +: 8] = new_checksum[7:0];
    end
  end

  assign beat_checksum = stage3_slow ? stage3_checksum : new_checksum;

  // Egress skid buffer, head and spare entry
  logic         push;
  logic         pop;
  logic         head_valid;
  logic         spare_valid;
  logic [383:0] head_header;
  logic [15:0]  head_checksum;
  logic [15:0]  head_context;
  logic         head_slow;
  logic         head_inbound;
  logic [3:0]   head_reason;
  logic [383:0] spare_header;
  logic [15:0]  spare_checksum;
  logic [15:0]  spare_context;
  logic         spare_slow;
  logic         spare_inbound;
  logic [3:0]   spare_reason;

  assign push = advance & stage3_valid;
  assign pop = head_valid & out_tready;

  // Choose what each entry loads
  logic head_from_spare;
  logic head_from_push;
  logic spare_from_push;

  assign head_from_spare = pop & spare_valid;
  assign head_from_push = push & (pop ? ~spare_valid : ~head_valid);
  assign spare_from_push = push & head_valid & (pop ? spare_valid : 1'b1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_from_spare | head_from_push | (head_valid & ~pop);
      spare_valid <= spare_from_push | (spare_valid & ~pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_from_spare) begin
      head_header <= spare_header;
      head_checksum <= spare_checksum;
      head_context <= spare_context;
      head_slow <= spare_slow;
      head_inbound <= spare_inbound;
      head_reason <= spare_reason;
    end else if (head_from_push) begin
      head_header <= beat_header;
      head_checksum <= beat_checksum;
      head_context <= stage3_context;
      head_slow <= stage3_slow;
      head_inbound <= stage3_inbound;
      head_reason <= stage3_slow ? stage3_reason : 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (spare_from_push) begin
      spare_header <= beat_header;
      spare_checksum <= beat_checksum;
      spare_context <= stage3_context;
      spare_slow <= stage3_slow;
      spare_inbound <= stage3_inbound;
      spare_reason <= stage3_slow ? stage3_reason : 4'd0;
    end
  end

  // Advance only with room for the next push
  // The buffer count after this cycle is below two exactly when a beat can
  // enter next cycle whatever out_tready does then.
  logic [1:0] occupancy_next;

  assign occupancy_next = {1'b0, head_valid} + {1'b0, spare_valid} + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= occupancy_next != 2'd2;
    end
  end

  // Egress beat
  assign out_tvalid_raw = head_valid;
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
      tag_free_tag <= stage3_tag;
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
