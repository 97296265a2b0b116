// Classify unit testbench
module tb_classify;
  import nat64_pkg::*;
  import engine_pkg::*;

  localparam int WORDS = 8192;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic [BEAT_BITS-1:0]  head_data = '0;
  logic                  pop = 1'b0;
  logic [TAG_BITS-1:0]   pop_tag = '0;
  logic                  disabled = 1'b0;
  logic [95:0]           prefix;
  logic [15:0][31:0]     pool_address;
  logic [15:0][7:0]      pool_block;
  logic [15:0]           pool_enable;
  logic                  map_read;
  logic [INDEX_BITS-1:0] map_read_index;
  logic                  map_valid;
  logic [TAG_BITS-1:0]   map_tag;
  logic                  map_inbound;
  logic                  map_lookup;
  logic                  map_keyless;
  logic                  map_keyed_slow;
  logic [3:0]            map_reason;
  logic [1:0]            map_slice;
  logic [INDEX_BITS-1:0] map_index;
  logic [KEY_BITS-1:0]   map_key;
  logic [15:0]           map_l4_checksum;
  logic [15:0]           map_context;

  logic [511:0] cases [WORDS];
  logic [511:0] crcs [WORDS];
  string        folder;
  int           checked;
  int           failed;
  int           by_reason [16];

  logic [KEY_BITS-1:0]   hash_key = '0;
  logic [1:0]            hash_slice;

  ingress_classify dut (.*);

  slice_hash u_hash (
    .key(hash_key),
    .slice(hash_slice)
  );

  always #1 clk = ~clk;

  // Configure the pool and prefix of the case files
  initial begin
    prefix = {32'h0064FF9B, 64'd0};
    for (int e = 0; e < 16; e++) begin
      pool_address[e] = 32'hC6336400 + 32'(e) + 32'd1;
      pool_block[e] = 8'h40 + 8'(e);
    end
    pool_enable = '1;
  end

  // Check one beat against its expected reason
  task automatic check(input logic [511:0] beat, input logic [3:0] reason, input logic [INDEX_BITS-1:0] index,
                       input logic expect_disabled, input int record);
    logic inbound;
    logic keyless;
    logic [KEY_BITS-1:0] key;
    logic [127:0] source;
    logic [15:0] crc;

    // Offer the beat and catch the map read of the next cycle
    @(negedge clk);
    head_data = beat[BEAT_BITS-1:0];
    disabled = expect_disabled;
    pop = 1'b1;
    pop_tag = TAG_BITS'(record);
    @(negedge clk);
    pop = 1'b0;
    inbound = beat[7:4] == 4'd4;
    keyless = reason != REASON_NONE & reason < REASON_FIRST_FRAGMENT;
    if (map_read !== (inbound & ~keyless)) begin
      $error("record %0d: map read %b, expected %b", record, map_read, inbound & ~keyless);
      failed++;
    end
    if (map_read & reason == REASON_NONE & map_read_index !== index) begin
      $error("record %0d: map read index %h, expected %h", record, map_read_index, index);
      failed++;
    end
    @(negedge clk);

    // Compare the map stage
    if (map_valid !== 1'b1 || map_tag !== TAG_BITS'(record) || map_reason !== reason || map_keyless !== keyless ||
        map_inbound !== inbound) begin
      $error("record %0d: reason %0d keyless %b inbound %b, expected %0d %b %b", record, map_reason, map_keyless,
             map_inbound, reason, keyless, inbound);
      failed++;
    end
    if (!keyless && map_keyed_slow !== (reason >= REASON_FIRST_FRAGMENT)) begin
      $error("record %0d: keyed slow %b for reason %0d", record, map_keyed_slow, reason);
      failed++;
    end
    if (beat[7:4] == 4'd6 && !keyless) begin
      for (int n = 0; n < 16; n++) begin
        source[127 - 8*n -: 8] = beat[8*(8 + n) +: 8];
      end
      key = {source, beat[8*40 +: 8], beat[8*41 +: 8], beat[8*6 +: 8] == 8'd6 ? PROTOCOL_TCP : PROTOCOL_UDP};
      crc = crc16(key);
      if (map_key !== key || map_slice !== crc[1:0]) begin
        $error("record %0d: key or slice differs (slice %0d, expected %0d)", record, map_slice, crc[1:0]);
        failed++;
      end
    end
    if (inbound && reason == REASON_NONE && map_index !== index) begin
      $error("record %0d: index %h, expected %h", record, map_index, index);
      failed++;
    end
    if ({map_l4_checksum, map_context} !== {beat[8*48 +: 8], beat[8*49 +: 8], beat[8*50 +: 8], beat[8*51 +: 8]}) begin
      $error("record %0d: sideband differs", record);
      failed++;
    end
    checked++;
    by_reason[reason]++;
  endtask

  initial begin
    int records;
    logic [3:0] reason;
    logic [INDEX_BITS-1:0] index;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    $readmemh({folder, "/translate.hex"}, cases);
    $readmemh({folder, "/crc.hex"}, crcs);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Run every translate record
    $display("classify: translate records");
    records = 0;
    while (cases[3 * records] != '0) begin
      reason = cases[3 * records + 2][416] ? cases[3 * records + 2][8*53 +: 4] : REASON_NONE;
      index = cases[3 * records + 1][155:144];
      check(cases[3 * records], reason, index, 1'b0, records);
      records++;
    end
    $display("classify: %0d records, %0d failures so far", records, failed);

    // Run them again with the engine disabled
    $display("classify: disabled");
    for (int r = 0; r < 64; r++) begin
      check(cases[3 * r], REASON_DISABLED, '0, 1'b1, r);
    end

    // Check the slice hash on the CRC records
    $display("classify: crc records");
    for (int r = 0; r == 0 || crcs[2 * r] != '0 || crcs[2 * r + 1] != '0; r++) begin
      hash_key = crcs[2 * r][KEY_BITS-1:0];
      #1;
      if (hash_slice !== crcs[2 * r + 1][1:0]) begin
        $error("crc record %0d: slice %0d, expected %0d", r, hash_slice, crcs[2 * r + 1][1:0]);
        failed++;
      end
      checked++;
    end

    for (int c = 0; c < 16; c++) begin
      if (by_reason[c] != 0) begin
        $display("classify: reason %0d seen %0d times", c, by_reason[c]);
      end
    end
    if (failed == 0) begin
      $display("classify: %0d passed, 0 failed", checked);
    end else begin
      $display("classify: %0d passed, %0d failed", checked - failed, failed);
      $fatal(1, "classify failed");
    end
    $finish;
  end

endmodule
