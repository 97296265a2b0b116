// Header rebuild unit testbench
module tb_header_rebuild;

  localparam int RESULTS = 4000;

  logic              core_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              result_valid = 1'b0;
  logic              result_ready;
  logic [5:0]        result_tag = '0;
  logic              result_inbound = 1'b0;
  logic              result_slow = 1'b0;
  logic [3:0]        result_reason = '0;
  logic [11:0]       result_index = '0;
  logic [127:0]      result_address = '0;
  logic [15:0]       result_port = '0;
  logic [15:0]       result_l4_checksum = '0;
  logic [15:0]       result_context = '0;
  logic              park_read_enable;
  logic [5:0]        park_read_tag;
  logic [383:0]      park_read_data;
  logic [15:0][31:0] pool_address;
  logic [15:0][7:0]  pool_block;
  logic [95:0]       prefix;
  logic              out_tvalid_raw;
  logic              out_tready = 1'b0;
  logic [511:0]      out_tdata;
  logic              tag_free_valid;
  logic [5:0]        tag_free_tag;
  logic              tx_event;
  logic              translated_out_event;
  logic              translated_in_event;
  logic              slow_event;
  logic              bucket_full_event;
  logic              pool_empty_event;
  logic              no_mapping_event;

  header_rebuild dut (.*);

  always #500 core_clk = ~core_clk;

  // Header park model, read data after the edge
  logic [383:0] park_memory [64];

  always @(posedge core_clk) begin
    if (park_read_enable) begin
      park_read_data <= park_memory[park_read_tag];
    end
  end

  // Ones' complement helpers
  function automatic logic [15:0] fold(input logic [31:0] total);
    logic [31:0] value;
    value = total;
    while (value[31:16] != 16'd0) begin
      value = {16'd0, value[15:0]} + {16'd0, value[31:16]};
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] byte_word(input logic [7:0] bytes [48], input int first);
    return {bytes[first], bytes[first + 1]};
  endfunction

  function automatic logic [31:0] sum_bytes(input logic [7:0] bytes [48], input int first, input int count);
    logic [31:0] total;
    total = 0;
    for (int n = first; n < first + count; n += 2) begin
      total += {16'd0, bytes[n], bytes[n + 1]};
    end
    return total;
  endfunction

  function automatic logic [31:0] sum_vector128(input logic [127:0] value);
    logic [31:0] total;
    total = 0;
    for (int i = 0; i < 8; i++) begin
      total += {16'd0, value[127 - 16 * i -: 16]};
    end
    return total;
  endfunction

  // Scoreboard
  logic [511:0] expected_beats [$];
  logic [5:0]   pending_tags [$];
  logic         tag_busy [64];
  int           expected_counts [7];
  int           seen_counts [7];
  int           errors = 0;
  int           accepted = 0;
  int           received = 0;
  int           udp_zero_cases = 0;
  int           tcp_zero_cases = 0;
  int           fragment_cases = 0;
  logic [15:0]  identification = 16'd0;

  // Stimulus fields of the result being offered
  logic [7:0]   packet [48];
  logic [511:0] expected_beat;

  task automatic make_outbound();
    logic [7:0] traffic_class;
    logic [19:0] flow_label;
    logic [15:0] payload;
    logic [7:0] next_header;
    logic [7:0] hop;
    logic [15:0] rest;
    logic [15:0] old_sum;
    logic [15:0] checksum;
    logic [15:0] new_sum;
    logic [15:0] new_checksum;
    logic [31:0] pool;
    logic [15:0] new_port;
    logic [7:0] out [48];
    logic [31:0] total;
    logic [15:0] header_checksum;
    logic [15:0] total_length;
    bit udp;
    bit force_zero;

    traffic_class = 8'($urandom);
    flow_label = 20'($urandom);
    case ($urandom_range(0, 3))
      0: payload = 16'(1240 + $urandom_range(0, 1));
      1: payload = 16'($urandom_range(8, 65515));
      default: payload = 16'($urandom_range(8, 1500));
    endcase
    udp = $urandom_range(0, 1) == 1;
    next_header = udp ? 8'd17 : 8'd6;
    hop = 8'($urandom_range(2, 255));
    for (int n = 0; n < 48; n++) begin
      packet[n] = 8'($urandom);
    end
    packet[0] = {4'h6, traffic_class[7:4]};
    packet[1] = {traffic_class[3:0], flow_label[19:16]};
    packet[2] = flow_label[15:8];
    packet[3] = flow_label[7:0];
    packet[4] = payload[15:8];
    packet[5] = payload[7:0];
    packet[6] = next_header;
    packet[7] = hop;
    for (int n = 0; n < 12; n++) begin
      packet[24 + n] = prefix[95 - 8 * n -: 8];
    end
    result_index = 12'($urandom);
    pool = pool_address[result_index[11:8]];
    new_port = {pool_block[result_index[11:8]], result_index[7:0]};

    // Choose the rest of the segment, sometimes so that the new sum is zero
    force_zero = $urandom_range(0, 9) == 0;
    total = {16'd0, pool[31:16]} + {16'd0, pool[15:0]} + sum_bytes(packet, 36, 4) + {16'd0, new_port};
    rest = force_zero ? ~fold(total) : 16'($urandom);
    new_sum = fold(total + {16'd0, rest});
    old_sum = fold(sum_bytes(packet, 8, 32) + {16'd0, byte_word(packet, 40)} + {16'd0, rest});
    checksum = ~old_sum;
    if (udp && checksum == 16'h0000) begin
      checksum = 16'hFFFF;
    end
    if (udp) begin
      packet[46] = checksum[15:8];
      packet[47] = checksum[7:0];
    end
    new_checksum = ~new_sum;
    if (new_checksum == 16'h0000) begin
      if (udp) begin
        new_checksum = 16'hFFFF;
        udp_zero_cases++;
      end else begin
        tcp_zero_cases++;
      end
    end
    if (payload + 16'd20 > 16'd1260) begin
      fragment_cases++;
    end

    // Build the expected IPv4 header from scratch
    total_length = payload + 16'd20;
    for (int n = 0; n < 48; n++) begin
      out[n] = 8'h00;
    end
    out[0] = 8'h45;
    out[1] = traffic_class;
    out[2] = total_length[15:8];
    out[3] = total_length[7:0];
    out[4] = identification[15:8];
    out[5] = identification[7:0];
    out[6] = total_length > 16'd1260 ? 8'h40 : 8'h00;
    out[8] = hop - 8'd1;
    out[9] = next_header;
    out[12] = pool[31:24];
    out[13] = pool[23:16];
    out[14] = pool[15:8];
    out[15] = pool[7:0];
    for (int n = 0; n < 4; n++) begin
      out[16 + n] = packet[36 + n];
    end
    out[20] = new_port[15:8];
    out[21] = new_port[7:0];
    for (int n = 22; n < 28; n++) begin
      out[n] = packet[n + 20];
    end
    if (udp) begin
      out[26] = new_checksum[15:8];
      out[27] = new_checksum[7:0];
    end
    header_checksum = ~fold(sum_bytes(out, 0, 20));
    out[10] = header_checksum[15:8];
    out[11] = header_checksum[7:0];
    identification++;

    result_inbound = 1'b0;
    result_slow = 1'b0;
    result_reason = 4'd0;
    result_address = {$urandom, $urandom, $urandom, $urandom};
    result_port = 16'($urandom);
    result_l4_checksum = checksum;
    result_context = 16'($urandom);
    expected_beat = '0;
    for (int n = 0; n < 48; n++) begin
      expected_beat[8 * n +: 8] = out[n];
    end
    expected_beat[8 * 48 +: 8] = new_checksum[15:8];
    expected_beat[8 * 49 +: 8] = new_checksum[7:0];
    expected_beat[8 * 50 +: 8] = result_context[15:8];
    expected_beat[8 * 51 +: 8] = result_context[7:0];
    expected_counts[1]++;
  endtask

  task automatic make_inbound();
    logic [7:0] service;
    logic [15:0] total_length;
    logic [7:0] protocol;
    logic [7:0] ttl;
    logic [15:0] rest;
    logic [15:0] old_sum;
    logic [15:0] checksum;
    logic [15:0] new_sum;
    logic [15:0] new_checksum;
    logic [7:0] out [48];
    logic [31:0] total;
    logic [15:0] payload;
    bit udp;
    bit force_zero;

    service = 8'($urandom);
    total_length = 16'($urandom_range(28, 65535));
    udp = $urandom_range(0, 1) == 1;
    protocol = udp ? 8'd17 : 8'd6;
    ttl = 8'($urandom_range(2, 255));
    for (int n = 0; n < 48; n++) begin
      packet[n] = 8'($urandom);
    end
    packet[0] = 8'h45;
    packet[1] = service;
    packet[2] = total_length[15:8];
    packet[3] = total_length[7:0];
    packet[8] = ttl;
    packet[9] = protocol;
    result_address = {$urandom, $urandom, $urandom, $urandom};
    result_port = 16'($urandom);

    // Choose the rest of the segment, sometimes so that the new sum is zero
    force_zero = $urandom_range(0, 9) == 0;
    total = sum_vector128({prefix, 32'd0}) + sum_bytes(packet, 12, 4) + sum_vector128(result_address) + {16'd0, result_port};
    rest = force_zero ? ~fold(total) : 16'($urandom);
    new_sum = fold(total + {16'd0, rest});
    old_sum = fold(sum_bytes(packet, 12, 8) + {16'd0, byte_word(packet, 22)} + {16'd0, rest});
    checksum = ~old_sum;
    if (udp && checksum == 16'h0000) begin
      checksum = 16'hFFFF;
    end
    if (udp) begin
      packet[26] = checksum[15:8];
      packet[27] = checksum[7:0];
    end
    new_checksum = ~new_sum;
    if (new_checksum == 16'h0000) begin
      if (udp) begin
        new_checksum = 16'hFFFF;
        udp_zero_cases++;
      end else begin
        tcp_zero_cases++;
      end
    end

    // Build the expected IPv6 header from scratch
    payload = total_length - 16'd20;
    out[0] = {4'h6, service[7:4]};
    out[1] = {service[3:0], 4'h0};
    out[2] = 8'h00;
    out[3] = 8'h00;
    out[4] = payload[15:8];
    out[5] = payload[7:0];
    out[6] = protocol;
    out[7] = ttl - 8'd1;
    for (int n = 0; n < 12; n++) begin
      out[8 + n] = prefix[95 - 8 * n -: 8];
    end
    for (int n = 0; n < 4; n++) begin
      out[20 + n] = packet[12 + n];
    end
    for (int n = 0; n < 16; n++) begin
      out[24 + n] = result_address[127 - 8 * n -: 8];
    end
    out[40] = packet[20];
    out[41] = packet[21];
    out[42] = result_port[15:8];
    out[43] = result_port[7:0];
    for (int n = 44; n < 48; n++) begin
      out[n] = packet[n - 20];
    end
    if (udp) begin
      out[46] = new_checksum[15:8];
      out[47] = new_checksum[7:0];
    end

    result_inbound = 1'b1;
    result_slow = 1'b0;
    result_reason = 4'd0;
    result_index = 12'($urandom);
    result_l4_checksum = checksum;
    result_context = 16'($urandom);
    expected_beat = '0;
    for (int n = 0; n < 48; n++) begin
      expected_beat[8 * n +: 8] = out[n];
    end
    expected_beat[8 * 48 +: 8] = new_checksum[15:8];
    expected_beat[8 * 49 +: 8] = new_checksum[7:0];
    expected_beat[8 * 50 +: 8] = result_context[15:8];
    expected_beat[8 * 51 +: 8] = result_context[7:0];
    expected_beat[8 * 52 +: 8] = 8'h02;
    expected_counts[2]++;
  endtask

  task automatic make_slow();
    for (int n = 0; n < 48; n++) begin
      packet[n] = 8'($urandom);
    end
    result_inbound = 1'($urandom);
    result_slow = 1'b1;
    result_reason = 4'($urandom_range(1, 15));
    result_index = 12'($urandom);
    result_address = {$urandom, $urandom, $urandom, $urandom};
    result_port = 16'($urandom);
    result_l4_checksum = 16'($urandom);
    result_context = 16'($urandom);
    expected_beat = '0;
    for (int n = 0; n < 48; n++) begin
      expected_beat[8 * n +: 8] = packet[n];
    end
    expected_beat[8 * 48 +: 8] = result_l4_checksum[15:8];
    expected_beat[8 * 49 +: 8] = result_l4_checksum[7:0];
    expected_beat[8 * 50 +: 8] = result_context[15:8];
    expected_beat[8 * 51 +: 8] = result_context[7:0];
    expected_beat[8 * 52 +: 8] = {6'd0, result_inbound, 1'b1};
    expected_beat[8 * 53 +: 8] = {4'd0, result_reason};
    expected_counts[3]++;
    if (result_reason == 4'd13) expected_counts[4]++;
    if (result_reason == 4'd14) expected_counts[5]++;
    if (result_reason == 4'd15) expected_counts[6]++;
  endtask

  // Take a free tag
  function automatic int free_tag();
    int start;
    start = $urandom_range(0, 63);
    for (int i = 0; i < 64; i++) begin
      if (!tag_busy[(start + i) % 64]) begin
        return (start + i) % 64;
      end
    end
    return -1;
  endfunction

  // Driver
  int tag;
  int backpressure_mode;

  initial begin
    for (int e = 0; e < 16; e++) begin
      pool_address[e] = $urandom;
      pool_block[e] = 8'($urandom);
    end
    prefix = {32'h0064FF9B, $urandom, $urandom};
    for (int t = 0; t < 64; t++) begin
      tag_busy[t] = 1'b0;
    end
    for (int k = 0; k < 7; k++) begin
      expected_counts[k] = 0;
      seen_counts[k] = 0;
    end
    // Drive on the falling edge, so the rising edge samples settled values
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    $display("driving %0d results", RESULTS);
    @(negedge core_clk);
    for (int r = 0; r < RESULTS; r++) begin
      while ($urandom_range(0, 9) == 0) begin
        result_valid = 1'b0;
        @(negedge core_clk);
      end
      tag = free_tag();
      while (tag < 0) begin
        result_valid = 1'b0;
        @(negedge core_clk);
        tag = free_tag();
      end
      case ($urandom_range(0, 4))
        0, 1: make_outbound();
        2, 3: make_inbound();
        default: make_slow();
      endcase
      for (int n = 0; n < 48; n++) begin
        park_memory[tag][8 * n +: 8] = packet[n];
      end
      tag_busy[tag] = 1'b1;
      result_tag = 6'(tag);
      result_valid = 1'b1;
      expected_beats.push_back(expected_beat);
      pending_tags.push_back(6'(tag));
      expected_counts[0]++;
      while (!result_ready) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
      accepted++;
      if (r % 1000 == 999) begin
        $display("  %0d results taken", r + 1);
      end
    end
    result_valid = 1'b0;
    repeat (200) @(posedge core_clk);
    finish_test();
  end

  // Egress backpressure, in phases, driven on the falling edge
  always @(negedge core_clk) begin
    if ($urandom_range(0, 199) == 0) begin
      backpressure_mode = $urandom_range(0, 3);
    end
    case (backpressure_mode)
      0: out_tready = 1'b1;
      1: out_tready = $urandom_range(0, 1) == 1;
      2: out_tready = $urandom_range(0, 9) == 0;
      default: out_tready = $urandom_range(0, 9) != 0;
    endcase
  end

  // Monitor the egress
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic         last_reset_n = 1'b0;
  logic [511:0] last_data;
  logic [511:0] expected_head;
  logic [5:0]   expected_tag;

  always @(posedge core_clk) begin
    if (rst_n) begin
      if (last_valid && !last_ready && (!out_tvalid_raw || out_tdata !== last_data)) begin
        errors++;
        $display("FAIL: beat changed or dropped while waiting at %0t", $time);
      end
      if (last_ready && last_reset_n && !result_ready) begin
        errors++;
        $display("FAIL: result stream held after a cycle with out_tready high at %0t", $time);
      end
      if (out_tvalid_raw && out_tready) begin
        if (expected_beats.size() == 0) begin
          errors++;
          $display("FAIL: unexpected beat at %0t", $time);
        end else begin
          expected_head = expected_beats.pop_front();
          received++;
          if (out_tdata !== expected_head) begin
            errors++;
            if (errors < 10) begin
              $display("FAIL: beat %0d mismatch at %0t", received, $time);
              for (int n = 0; n < 64; n++) begin
                if (out_tdata[8 * n +: 8] !== expected_head[8 * n +: 8]) begin
                  $display("  byte %0d: got %02h expected %02h", n, out_tdata[8 * n +: 8], expected_head[8 * n +: 8]);
                end
              end
            end
          end
        end
      end
      if (tag_free_valid) begin
        if (pending_tags.size() == 0) begin
          errors++;
          $display("FAIL: tag %0d freed with none pending", tag_free_tag);
        end else begin
          expected_tag = pending_tags.pop_front();
          if (tag_free_tag !== expected_tag) begin
            errors++;
            $display("FAIL: tag %0d freed, expected %0d", tag_free_tag, expected_tag);
          end
          tag_busy[tag_free_tag] = 1'b0;
        end
      end
      if (tx_event) seen_counts[0]++;
      if (translated_out_event) seen_counts[1]++;
      if (translated_in_event) seen_counts[2]++;
      if (slow_event) seen_counts[3]++;
      if (bucket_full_event) seen_counts[4]++;
      if (pool_empty_event) seen_counts[5]++;
      if (no_mapping_event) seen_counts[6]++;
    end
    last_valid <= out_tvalid_raw;
    last_ready <= out_tready;
    last_reset_n <= rst_n;
    last_data <= out_tdata;
  end

  // Report
  task automatic finish_test();
    if (received != RESULTS) begin
      errors++;
      $display("FAIL: %0d beats left, %0d results taken", received, accepted);
    end
    if (pending_tags.size() != 0) begin
      errors++;
      $display("FAIL: %0d tags never freed", pending_tags.size());
    end
    for (int k = 0; k < 7; k++) begin
      if (seen_counts[k] != expected_counts[k]) begin
        errors++;
        $display("FAIL: event %0d counted %0d, expected %0d", k, seen_counts[k], expected_counts[k]);
      end
    end
    $display("beats %0d, outbound %0d, inbound %0d, slow %0d, zero UDP sums %0d, zero TCP sums %0d, DF set %0d",
      received, expected_counts[1], expected_counts[2], expected_counts[3], udp_zero_cases, tcp_zero_cases, fragment_cases);
    if (errors == 0) begin
      $display("header_rebuild: 1 passed, 0 failed");
    end else begin
      $display("header_rebuild: 0 passed, 1 failed (%0d errors)", errors);
      $error("header_rebuild test failed");
    end
    $finish;
  endtask

endmodule
