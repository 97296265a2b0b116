// Bayou-NAT top-level testbench
module nat64_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import nat64_tb_pkg::*;
  import nat64_report_pkg::*;

  localparam real RESET_MINIMUM_NS = 12.0;
  localparam int TRACK_DEPTH = nat64_pkg::TRACK_DEPTH;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  real core_period_ns = 1.111;
  real core_high_ns;
  real core_low_ns;
  real fabric_period_ns = 2.5;

  // Streams
  logic in_tvalid;
  logic in_tready;
  beat_t in_tdata;
  logic out_tvalid;
  logic out_tready;
  beat_t out_tdata;

  // Register bus
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // Test ports, held low in functional use
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  logic checks_on = 1'b0;
  string test_name = "workload";
  int unsigned seed = 1;
  longint core_cycle = 0;
  longint watchdog_cycles = 400000;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  nat64_engine dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .in_tdata      (in_tdata),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .out_tdata     (out_tdata),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  nat64_stream_source u_source (
    .core_clk  (core_clk),
    .in_tready (in_tready),
    .in_tvalid (in_tvalid),
    .in_tdata  (in_tdata)
  );

  nat64_stream_sink u_sink (
    .core_clk   (core_clk),
    .out_tready (out_tready)
  );

  nat64_ahb_master u_ahb (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  nat64_scoreboard u_sb (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .in_tdata      (in_tdata),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .out_tdata     (out_tdata),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  nat64_assertions u_assert (
    .enable_checks (checks_on),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .out_tdata     (out_tdata),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // Count core cycles and stop at the watchdog
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle == watchdog_cycles) begin
      report_error($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
      finish_run();
    end
    if (error_count >= error_limit) begin
      $display("[%0t] stopping after %0d errors", $time, error_count);
      finish_run();
    end
  end

  // End the run with its verdict
  function automatic void finish_run();
    $display("[%0t] %s: %0d beats in, %0d out: %0d translated outbound, %0d translated inbound, %0d slow path",
             $time, test_name, u_sb.count[COUNTER_RX], u_sb.count[COUNTER_TX], u_sb.count[COUNTER_TRANSLATED_OUT],
             u_sb.count[COUNTER_TRANSLATED_IN], u_sb.count[COUNTER_SLOW_PATH]);
    $display("[%0t] %s: reasons %s", $time, test_name, reason_summary());
    $display("[%0t] %s: %0d core cycles, %0d errors", $time, test_name, core_cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
  endfunction

  function automatic string reason_summary();
    string text;
    text = "";
    for (int r = 1; r < 16; r++) begin
      if (u_sb.reason_count[r] > 0) begin
        text = {text, $sformatf(" %0d:%0d", r, u_sb.reason_count[r])};
      end
    end
    return text;
  endfunction

  function automatic void progress(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  task automatic run_core_clock();
    forever begin
      #(core_high_ns) core_clk = 1'b1;
      #(core_low_ns) core_clk = 1'b0;
    end
  endtask

  // Start the fabric clock at a random phase to the core clock
  task automatic run_fabric_clock();
    #(real'($urandom_range(2499)) / 1000.0);
    forever begin
      #(fabric_period_ns / 2.0) fabric_clk = 1'b1;
      #(fabric_period_ns / 2.0) fabric_clk = 1'b0;
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // ------------------------------------------------------------------
  // Register access

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_okay = 1'b1);
    int response;
    u_ahb.write(address, data, response);
    if (expect_okay && response != 0) begin
      report_error($sformatf("write of %08h to %03h ended with response %0d", data, address, response));
    end
    if (!expect_okay && response != 1) begin
      report_error($sformatf("write of %08h to %03h ended with response %0d, expected ERROR", data, address, response));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input bit expect_okay = 1'b1);
    int response;
    u_ahb.read(address, data, response);
    if (expect_okay && response != 0) begin
      report_error($sformatf("read of %03h ended with response %0d", address, response));
    end
    if (!expect_okay && response != 1) begin
      report_error($sformatf("read of %03h ended with response %0d, expected ERROR", address, response));
    end
  endtask

  // Wait for a STATUS bit to reach a value
  // A read may end with ERROR while the core is still in reset
  task automatic wait_status(int position, bit value, int limit_cycles, string what);
    logic [31:0] status;
    longint start;
    int response;
    start = core_cycle;
    forever begin
      u_ahb.read(ADDRESS_STATUS, status, response);
      if (response == 0 && status[position] === value) begin
        return;
      end
      if (core_cycle - start > limit_cycles) begin
        report_error($sformatf("STATUS bit %0d still %0b after %0d cycles (%s)", position, status[position],
                               core_cycle - start, what));
        return;
      end
    end
  endtask

  // Wait for the clear after a core reset
  task automatic wait_initialized();
    wait_status(2, 1'b0, 2000, "initial clear");
    wait_status(0, 1'b1, 2000, "flushed after the initial clear");
  endtask

  task automatic set_pool(int entry, logic [31:0] address, logic [7:0] block, bit enable);
    write_register(ADDRESS_POOL + 12'(8 * entry), address);
    write_register(ADDRESS_POOL + 12'(8 * entry + 4), {enable, 15'd0, block, 8'd0});
  endtask

  // Program the pools of the case files, entry e at 198.51.100.(e+1)
  task automatic set_standard_pools(logic [15:0] mask);
    for (int e = 0; e < 16; e++) begin
      if (mask[e] || u_sb.pool_enable[e]) begin
        set_pool(e, 32'hC633_6400 + 32'(e + 1), 8'(8'h40 + e), mask[e]);
      end
    end
  endtask

  task automatic set_timeouts(int tcp, int udp);
    write_register(ADDRESS_TIMEOUT, {18'd0, 6'(udp), 2'd0, 6'(tcp)});
  endtask

  task automatic enable_engine();
    write_register(ADDRESS_CTRL, 32'h1);
    wait_status(1, 1'b1, 3000, "running after enable");
  endtask

  task automatic disable_engine();
    write_register(ADDRESS_CTRL, 32'h0);
    wait_status(0, 1'b1, 5000, "flushed after disable");
  endtask

  task automatic configure_and_enable(logic [15:0] mask, int tcp, int udp, int tick);
    set_standard_pools(mask);
    set_timeouts(tcp, udp);
    write_register(ADDRESS_TICK_PERIOD, 32'(tick));
    enable_engine();
  endtask

  // Release both resets at their minimum length, in a random order
  task automatic initial_reset();
    real core_release;
    real fabric_release;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_release = RESET_MINIMUM_NS + real'($urandom_range(3000)) / 1000.0;
    fabric_release = RESET_MINIMUM_NS + real'($urandom_range(3000)) / 1000.0;
    fork
      begin
        #(core_release) core_rst_n = 1'b1;
      end
      begin
        #(fabric_release) fabric_rst_n = 1'b1;
      end
    join
    u_sb.active = 1'b1;
    checks_on = 1'b1;
    progress($sformatf("resets released at %.3f ns (core) and %.3f ns (fabric)", core_release, fabric_release));
    wait_initialized();
  endtask

  // Pulse one reset pin for a length, starting now
  task automatic pulse_core_reset(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns) core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(real length_ns);
    fabric_rst_n = 1'b0;
    #(length_ns) fabric_rst_n = 1'b1;
  endtask

  // Move off the last edge by a random part of a core cycle
  task automatic random_offset();
    #(real'($urandom_range(1, 999)) * core_period_ns / 1000.0);
  endtask

  // ------------------------------------------------------------------
  // Flows and beats

  flow_t flows [$];

  function automatic logic [127:0] random_address();
    return {32'h2001_0DB8, $urandom(), $urandom(), $urandom()};
  endfunction

  // Make a flow whose key falls in a slice and bucket (-1 for any)
  // The CRC is affine in the key bits, so the port is walked in Gray-code
  // order from a random start and the CRC follows with one XOR a step.
  function automatic flow_t make_flow(int protocol, int slice = -1, int bucket = -1);
    flow_t flow;
    logic [15:0] step [16];
    logic [15:0] base;
    logic [15:0] crc;
    int bit_number;
    flow.address = random_address();
    flow.protocol = protocol;
    flow.remote = 32'h0A00_0000 | 32'($urandom_range(32'hFFFFFF));
    flow.remote_port = 16'($urandom_range(1, 65535));
    flow.port = 16'($urandom_range(1024, 65535));
    base = crc16('0);
    for (int k = 0; k < 16; k++) begin
      step[k] = crc16(key_t'(1) << (2 + k)) ^ base;
    end
    forever begin
      crc = crc16(flow_key(flow));
      for (int i = 1; i <= 65536; i++) begin
        if ((slice < 0 || int'(crc[1:0]) == slice) && (bucket < 0 || int'(crc[9:2]) == bucket) && flow.port >= 16'd1024) begin
          if (crc != crc16(flow_key(flow))) begin
            report_error("the stepped flow CRC differs from crc16 of the key");
          end
          return flow;
        end
        bit_number = 0;
        while (bit_number < 15 && ((i >> bit_number) & 1) == 0) begin
          bit_number++;
        end
        flow.port[bit_number] = ~flow.port[bit_number];
        crc = crc ^ step[bit_number];
      end
      flow.address[31:0] = $urandom();
    end
  endfunction

  function automatic int random_protocol();
    return ($urandom_range(1) == 0) ? 6 : 17;
  endfunction

  function automatic logic [15:0] random_checksum();
    return 16'($urandom_range(1, 65535));
  endfunction

  // An ordinary outbound packet of a flow
  function automatic beat_t outbound_beat(flow_t flow, logic [7:0] hop = 8'd64, logic [15:0] checksum = 16'h0000,
                                          logic [7:0] flags = 8'h00);
    logic [15:0] length;
    length = 16'($urandom_range(20, 1480));
    if (checksum == 16'h0000) begin
      checksum = random_checksum();
    end
    return build_outbound(flow.address, flow.port, flow.protocol, {u_sb.prefix, flow.remote}, flow.remote_port, hop,
                          length, 8'($urandom_range(255)), checksum, flags, $urandom());
  endfunction

  // An ordinary inbound packet to a pool index
  function automatic beat_t inbound_beat(flow_t flow, int index, logic [7:0] ttl = 8'd64,
                                         logic [15:0] checksum = 16'h0000, logic [7:0] flags = 8'h00,
                                         int header_length = 5);
    int entry;
    entry = index / 256;
    if (checksum == 16'h0000) begin
      checksum = random_checksum();
    end
    return build_inbound(flow.remote, flow.remote_port, flow.protocol, u_sb.pool_address[entry],
                         {u_sb.pool_block[entry], 8'(index % 256)}, ttl, 16'($urandom_range(28, 1500)),
                         8'($urandom_range(255)), checksum, flags, $urandom(), header_length);
  endfunction

  function automatic int flow_index(flow_t flow);
    return u_sb.lookup_index(flow_key(flow));
  endfunction

  task automatic send(beat_t beat, int gap = 0);
    u_source.push(beat, gap);
  endtask

  // Pick a flow; bound asks for one with a binding, trying a few times
  function automatic int pick_flow(bit bound);
    int choice;
    choice = $urandom_range(flows.size() - 1);
    if (bound) begin
      for (int attempt = 0; attempt < 6; attempt++) begin
        if (flow_index(flows[choice]) >= 0) begin
          return choice;
        end
        choice = $urandom_range(flows.size() - 1);
      end
      return -1;
    end
    return choice;
  endfunction

  // Generate one beat of the traffic mix
  function automatic beat_t mix_beat(int new_percent, int inbound_percent, int slice = -1, int udp_percent = 50);
    int draw;
    int choice;
    flow_t flow;
    draw = $urandom_range(99);
    if (flows.size() == 0 || draw < new_percent) begin
      flow = make_flow(($urandom_range(99) < udp_percent) ? 17 : 6, slice);
      flows.push_back(flow);
      return outbound_beat(flow);
    end
    if (draw < new_percent + inbound_percent) begin
      choice = pick_flow(1'b1);
      if (choice >= 0) begin
        return inbound_beat(flows[choice], flow_index(flows[choice]));
      end
    end
    choice = pick_flow(1'b0);
    return outbound_beat(flows[choice]);
  endfunction

  // Offer the mix at one beat a cycle for a number of cycles
  task automatic run_mix(int cycles, int new_percent, int inbound_percent, int slice = -1, int udp_percent = 50);
    for (int i = 0; i < cycles; i++) begin
      @(posedge core_clk);
      while (u_source.queue.size() < 3) begin
        send(mix_beat(new_percent, inbound_percent, slice, udp_percent));
      end
    end
  endtask

  // Wait until every offered beat has left
  task automatic drain(int limit_cycles = 20000);
    longint start;
    start = core_cycle;
    while (u_source.pending() > 0 || u_sb.inflight_count() > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        report_error($sformatf("%0d beats offered and %0d taken beats never left within %0d cycles",
                               u_source.pending(), u_sb.inflight_count(), limit_cycles));
        return;
      end
    end
    wait_core(8);
  endtask

  // Read every counter and hold it to the model
  task automatic check_counters();
    logic [31:0] value;
    longint low;
    longint high;
    drain();
    wait_core(40);
    for (int k = 0; k < COUNTERS; k++) begin
      read_register(ADDRESS_COUNTER + 12'(4 * k), value);
      u_sb.counter_bounds(k, low, high);
      if (u_sb.unknown_register.exists(ADDRESS_COUNTER + 12'(4 * k))) begin
        report_error($sformatf("counter %0d is unknown after an access cut off by a reset", k));
      end else if (longint'(value) < low || longint'(value) > high) begin
        report_error($sformatf("counter %0d reads %0d, expected %0d to %0d", k, value, low, high));
      end
    end
    progress("counters checked");
  endtask

  // Read one counter in mid-traffic and hold it to the model's bounds over the read
  task automatic check_counter(int number, string when);
    logic [31:0] value;
    longint low_start;
    longint high_start;
    longint low_end;
    longint high_end;
    u_sb.counter_bounds(number, low_start, high_start);
    read_register(ADDRESS_COUNTER + 12'(4 * number), value);
    u_sb.counter_bounds(number, low_end, high_end);
    if (longint'(value) < low_start || longint'(value) > high_end) begin
      report_error($sformatf("counter %0d reads %0d %s, expected %0d to %0d", number, value, when, low_start, high_end));
    end
  endtask

  // Clear every counter while the engine is quiet
  task automatic clear_counters();
    drain();
    for (int k = 0; k < COUNTERS; k++) begin
      write_register(ADDRESS_COUNTER + 12'(4 * k), 32'h0);
    end
  endtask

  // ------------------------------------------------------------------
  // Cross-check of the translation functions against the case files

  beat_t case_words [0:8191];

  function automatic void clear_case_words();
    for (int i = 0; i < 8192; i++) begin
      case_words[i] = '0;
    end
  endfunction

  task automatic check_case_files();
    int file;
    int records;
    int mismatches;
    int position;
    class_t info;
    beat_t expected;
    beat_t binding;
    logic [15:0][31:0] addresses;
    logic [15:0][7:0] blocks;
    logic [15:0] enables;
    int index;
    int entry;

    for (int e = 0; e < 16; e++) begin
      addresses[e] = 32'hC633_6400 + 32'(e + 1);
      blocks[e] = 8'(8'h40 + e);
    end
    enables = 16'hFFFF;

    // Check the CRC records
    file = $fopen("tests/cases/crc.hex", "r");
    if (file == 0) begin
      report_error("tests/cases/crc.hex is missing, so the CRC function is unchecked");
    end else begin
      $fclose(file);
      clear_case_words();
      $readmemh("tests/cases/crc.hex", case_words);
      records = 0;
      mismatches = 0;
      position = 0;
      while (position < 8190 && (case_words[position] !== '0 || case_words[position + 1] !== '0)) begin
        if (crc16(case_words[position][145:0]) !== case_words[position + 1][15:0]) begin
          mismatches++;
          if (mismatches <= 5) begin
            report_error($sformatf("crc16 of %037h is %04h, the case file gives %04h", case_words[position][145:0],
                                   crc16(case_words[position][145:0]), case_words[position + 1][15:0]));
          end
        end
        records++;
        position += 2;
      end
      if (records < 64) begin
        report_error($sformatf("tests/cases/crc.hex holds %0d records, fewer than 64", records));
      end
      progress($sformatf("crc16 checked against %0d case records, %0d mismatches", records, mismatches));
    end

    // Check the translation records
    file = $fopen("tests/cases/translate.hex", "r");
    if (file == 0) begin
      report_error("tests/cases/translate.hex is missing, so the translation functions are unchecked");
      return;
    end
    $fclose(file);
    clear_case_words();
    $readmemh("tests/cases/translate.hex", case_words);
    records = 0;
    mismatches = 0;
    position = 0;
    while (position < 8189 && case_words[position] !== '0) begin
      binding = case_words[position + 1];
      info = classify(case_words[position], DEFAULT_PREFIX, addresses, blocks, enables);
      if (info.reason != REASON_NONE) begin
        expected = slow_beat(case_words[position], info.reason);
      end else if (!info.inbound) begin
        index = int'(binding[155:144]);
        entry = index / 256;
        expected = translate_outbound(case_words[position], addresses[entry], {blocks[entry], 8'(index % 256)},
                                      binding[171:156]);
      end else if (info.index == int'(binding[155:144])) begin
        expected = translate_inbound(case_words[position], DEFAULT_PREFIX, binding[127:0], binding[143:128]);
      end else begin
        expected = slow_beat(case_words[position], REASON_NO_MAPPING);
      end
      if (expected !== case_words[position + 2]) begin
        mismatches++;
        if (mismatches <= 5) begin
          report_error($sformatf("translate record %0d differs at byte %0d\n  ingress  %0128h\n  bench    %0128h\n  case     %0128h",
                                 records, first_difference(expected, case_words[position + 2]), case_words[position],
                                 expected, case_words[position + 2]));
        end
      end
      records++;
      position += 3;
    end
    if (records < 400) begin
      report_error($sformatf("tests/cases/translate.hex holds %0d records, fewer than 400", records));
    end
    progress($sformatf("translation checked against %0d case records, %0d mismatches", records, mismatches));
  endtask

  // Offer every translate record to the engine (configured as the case files)
  task automatic send_case_records();
    int position;
    int records;
    position = 0;
    records = 0;
    clear_case_words();
    $readmemh("tests/cases/translate.hex", case_words);
    while (position < 8189 && case_words[position] !== '0) begin
      send(case_words[position], $urandom_range(3) == 0 ? 1 : 0);
      position += 3;
      records++;
      if (u_source.queue.size() > 16) begin
        wait_core(12);
      end
    end
    progress($sformatf("%0d case records offered", records));
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Test constants
  localparam int COMMIT_WAIT = 300;
  int burst_sizes [3] = '{3, 5, TRACK_DEPTH};
  logic [31:0] tick_values [5] = '{32'd0, 32'd2, 32'h0000_1000, 32'hFFFF_FFFF, 32'd1};
  logic [11:0] bad_addresses [14] = '{12'h001, 12'h002, 12'h00E, 12'h014, 12'h018, 12'h01C, 12'h02C, 12'h030,
                                      12'h0FC, 12'h180, 12'h1FC, 12'h228, 12'h300, 12'hFFC};

  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] value;
  } reset_value_t;

  reset_value_t reset_values [$];

  // Fill the table of reset values
  function automatic void fill_reset_values();
    reset_values.push_back('{ADDRESS_CTRL, 32'h0000_0001, 32'h0});
    reset_values.push_back('{ADDRESS_STATUS, 32'h0000_000F, 32'h9});
    reset_values.push_back('{ADDRESS_TICK_PERIOD, 32'hFFFF_FFFF, 32'h1});
    reset_values.push_back('{ADDRESS_TIMEOUT, 32'h0000_3F3F, 32'h0000_3F3F});
    reset_values.push_back('{ADDRESS_PREFIX0, 32'hFFFF_FFFF, 32'h0064_FF9B});
    reset_values.push_back('{ADDRESS_PREFIX1, 32'hFFFF_FFFF, 32'h0});
    reset_values.push_back('{ADDRESS_PREFIX2, 32'hFFFF_FFFF, 32'h0});
    for (int e = 0; e < 16; e++) begin
      reset_values.push_back('{ADDRESS_POOL + 12'(8 * e), 32'hFFFF_FFFF, 32'h0});
      reset_values.push_back('{ADDRESS_POOL + 12'(8 * e + 4), 32'h8000_FFFF, 32'h0});
    end
    for (int k = 0; k < COUNTERS; k++) begin
      reset_values.push_back('{ADDRESS_COUNTER + 12'(4 * k), 32'hFFFF_FFFF, 32'h0});
    end
  endfunction

  // Count beats that left with one reason since a mark
  function automatic longint reasons_left(int reason);
    return u_sb.reason_count[reason];
  endfunction

  // Sustained throughput over a window after a warm-up
  task automatic measure_mix(int warm_cycles, int window_cycles, int new_percent, int inbound_percent,
                             output real per_kcycle);
    run_mix(warm_cycles, new_percent, inbound_percent);
    u_sb.egress_in_window = 0;
    u_sb.window_open = 1'b1;
    run_mix(window_cycles, new_percent, inbound_percent);
    u_sb.window_open = 1'b0;
    per_kcycle = real'(u_sb.egress_in_window) * 1000.0 / real'(window_cycles);
  endtask

  // Workload: one header a cycle, uniform flows, 10% new, 50% inbound
  task automatic test_workload();
    real figure;
    int window;
    if (!$value$plusargs("cycles=%d", window)) begin
      window = 12000;
    end
    configure_and_enable(16'hFFFF, 63, 63, 1);
    progress("engine running with 16 pool entries");
    measure_mix(3000, window, 10, 50, figure);
    drain();
    progress($sformatf("%0d flows, %0d bindings, latency up to %0d cycles", flows.size(), u_sb.bound_count(),
                       u_sb.latency_max));
    $display("FIGURE headers_per_kcycle %.1f", figure);
    $display("FIGURE tracking_depth %0d", TRACK_DEPTH);
    $display("FIGURE cycles %0d", window);
    check_throughput(figure, "workload");
  endtask

  // Hold a measured figure to the throughput clause
  task automatic check_throughput(real figure, string what);
    real floor;
    floor = (TRACK_DEPTH >= 7) ? 950.0 : 900.0;
    a_throughput: assert (figure >= floor)
      else report_error($sformatf("assertion a_throughput: %s sustained %.1f headers per 1000 cycles, below %.0f", what,
                                  figure, floor));
  endtask

  // Inbound-heavy mix: 75% inbound, 10% new
  task automatic test_inbound_heavy();
    real figure;
    configure_and_enable(16'hFFFF, 63, 63, 1);
    progress("engine running with 16 pool entries");
    run_mix(1500, 30, 0);
    measure_mix(1500, 6000, 10, 75, figure);
    drain();
    $display("FIGURE inbound_heavy_headers_per_kcycle %.1f", figure);
    check_throughput(figure, "75% inbound at 10% new");
  endtask

  // ------------------------------------------------------------------
  // Translation, slow-path reasons and same-flow order

  // Make a beat that takes one of the keyed slow paths
  function automatic beat_t keyed_slow_outbound(flow_t flow, int kind);
    beat_t beat;
    case (kind)
      0: beat = outbound_beat(flow, 8'd1);
      1: beat = outbound_beat(flow, 8'd64, 16'h0000, 8'h08);
      2: beat = outbound_beat(flow, 8'd64, 16'h0000, 8'h03);
      default: begin
        beat = outbound_beat(flow);
        set16(beat, 4, 16'd65516);
      end
    endcase
    if (kind == 4 && flow.protocol == 17) begin
      beat = outbound_beat(flow);
      set16(beat, 48, 16'h0000);
      set16(beat, 46, 16'h0000);
    end
    return beat;
  endfunction

  function automatic beat_t keyed_slow_inbound(flow_t flow, int index, int kind);
    beat_t beat;
    case (kind)
      0: beat = inbound_beat(flow, index, 8'd1);
      1: beat = inbound_beat(flow, index, 8'd64, 16'h0000, 8'h08);
      2: beat = inbound_beat(flow, index, 8'd64, 16'h0000, 8'h00, 6);
      3: beat = inbound_beat(flow, index, 8'd64, 16'h0000, 8'h03);
      default: begin
        beat = inbound_beat(flow, index);
        set16(beat, 2, 16'd27);
        set16(beat, 10, 16'h0000);
        set16(beat, 10, ipv4_header_checksum(beat));
      end
    endcase
    if (kind == 5 && flow.protocol == 17) begin
      beat = inbound_beat(flow, index);
      set16(beat, 48, 16'h0000);
      set16(beat, 26, 16'h0000);
    end
    return beat;
  endfunction

  // Damage a beat in one to four random ways, for the reason table
  function automatic beat_t mangle(beat_t beat);
    int choice;
    int rounds;
    rounds = 1;
    while (rounds < 4 && $urandom_range(2) == 0) begin
      rounds++;
    end
    for (int round = 0; round < rounds; round++) begin
      choice = $urandom_range(11);
      case (choice)
        0: beat[7:4] = 4'($urandom_range(15));
        1: beat[8 * 52 +: 8] = 8'($urandom_range(255));
        2: begin
          if (beat[7:4] == 4'd6) begin
            set8(beat, 6, 8'(($urandom_range(1) == 0) ? 58 : $urandom_range(255)));
          end else begin
            set8(beat, 9, 8'(($urandom_range(1) == 0) ? 1 : $urandom_range(255)));
          end
        end
        3: set8(beat, (beat[7:4] == 4'd6) ? 7 : 8, 8'($urandom_range(2)));
        4: beat[3:0] = (beat[7:4] == 4'd4) ? 4'($urandom_range(15)) : beat[3:0];
        5: set16(beat, 48, 16'h0000);
        6: set16(beat, 4, 16'(65512 + $urandom_range(8)));
        7: set16(beat, 2, 16'(20 + $urandom_range(12)));
        8: set8(beat, 30, 8'($urandom_range(255)));
        9: set8(beat, 18, 8'($urandom_range(255)));
        10: set8(beat, 22, 8'($urandom_range(255)));
        default: beat[8 * 52 +: 8] = 8'(1 << $urandom_range(4));
      endcase
    end
    return beat;
  endfunction

  // Solve for the transport checksum that makes the translated one zero
  function automatic logic [15:0] checksum_for_zero(beat_t beat, bit outbound, int index, key_t key);
    beat_t probe;
    beat_t result;
    int entry;
    probe = beat;
    set16(probe, 48, 16'hFFFF);
    if (outbound) begin
      set8(probe, 6, 8'd6);
      entry = index / 256;
      result = translate_outbound(probe, u_sb.pool_address[entry], {u_sb.pool_block[entry], 8'(index % 256)}, 16'h0);
    end else begin
      set8(probe, 9, 8'd6);
      result = translate_inbound(probe, u_sb.prefix, key[145:18], key[17:2]);
    end
    return ~get16(result, 48);
  endfunction

  task automatic test_translate();
    flow_t flow;
    beat_t beat;
    int index;
    int choice;
    longint mark;
    flow_t order_flows [$];

    // Disabled engine: every packet takes the slow path
    progress("disabled traffic");
    for (int i = 0; i < 200; i++) begin
      flow = make_flow(random_protocol());
      beat = ($urandom_range(1) == 0) ? outbound_beat(flow) : inbound_beat(flow, $urandom_range(4095));
      if ($urandom_range(2) == 0) begin
        beat = mangle(beat);
      end
      send(beat, $urandom_range(1));
    end
    drain();
    if (reasons_left(REASON_DISABLED) != 200) begin
      report_error($sformatf("%0d of 200 beats left DISABLED", reasons_left(REASON_DISABLED)));
    end

    // Case records
    configure_and_enable(16'hFFFF, 63, 63, 1);
    progress("case records through the engine");
    u_sink.set_mode(1, 70);
    send_case_records();
    drain();

    // Bound flows and their replies
    progress("bound flows and replies");
    for (int i = 0; i < 64; i++) begin
      flow = make_flow(random_protocol(), i % 4);
      flows.push_back(flow);
      send(outbound_beat(flow));
    end
    drain();
    for (int i = 0; i < 400; i++) begin
      choice = $urandom_range(flows.size() - 1);
      index = flow_index(flows[choice]);
      if (index >= 0 && $urandom_range(1) == 0) begin
        send(inbound_beat(flows[choice], index));
      end else begin
        send(outbound_beat(flows[choice]));
      end
    end
    drain();

    // Every reason, both directions, mixed
    progress("slow-path reasons");
    u_source.random_gap_percent = 10;
    for (int i = 0; i < 1500; i++) begin
      choice = $urandom_range(flows.size() - 1);
      index = flow_index(flows[choice]);
      if ($urandom_range(1) == 0 || index < 0) begin
        beat = outbound_beat(flows[choice]);
        if ($urandom_range(3) == 0) begin
          set128(beat, 24, {$urandom(), $urandom(), $urandom(), $urandom()});
        end
      end else begin
        beat = inbound_beat(flows[choice], ($urandom_range(7) == 0) ? $urandom_range(4095) : index);
        if ($urandom_range(7) == 0) begin
          set32(beat, 16, $urandom());
        end
      end
      if ($urandom_range(3) != 0) begin
        beat = mangle(beat);
      end
      send(beat);
      if (u_source.queue.size() > 8) begin
        wait_core(8);
      end
    end
    drain();
    u_source.random_gap_percent = 0;

    // Same-flow order over fast and keyed slow paths (R9)
    progress("same-flow order over fast and keyed slow paths");
    u_sink.set_mode(1, 40);
    for (int f = 0; f < 8; f++) begin
      flow = make_flow(random_protocol(), f % 4);
      order_flows.push_back(flow);
      for (int i = 0; i < 16; i++) begin
        if ($urandom_range(1) == 0) begin
          send(outbound_beat(flow));
        end else begin
          send(keyed_slow_outbound(flow, $urandom_range(4)));
        end
      end
    end
    drain();
    for (int round = 0; round < 4; round++) begin
      for (int f = 0; f < 8; f++) begin
        index = flow_index(order_flows[f]);
        for (int i = 0; i < 6; i++) begin
          if (index >= 0 && $urandom_range(2) != 0) begin
            send(($urandom_range(1) == 0) ? inbound_beat(order_flows[f], index)
                                          : keyed_slow_inbound(order_flows[f], index, $urandom_range(5)));
          end else begin
            send(($urandom_range(1) == 0) ? outbound_beat(order_flows[f])
                                          : keyed_slow_outbound(order_flows[f], $urandom_range(4)));
          end
        end
      end
    end
    drain();

    // IPv4 UDP with a zero checksum (R20)
    progress("IPv4 UDP with a zero checksum");
    mark = reasons_left(REASON_ZERO_CHECKSUM);
    choice = 0;
    for (int f = 0; f < flows.size(); f++) begin
      index = flow_index(flows[f]);
      if (flows[f].protocol == 17 && index >= 0) begin
        send(keyed_slow_inbound(flows[f], index, 5));
        send(keyed_slow_outbound(flows[f], 4));
        choice += 2;
      end
    end
    drain();
    if (reasons_left(REASON_ZERO_CHECKSUM) - mark != choice) begin
      report_error($sformatf("%0d of %0d zero-checksum UDP beats left with ZERO_CHECKSUM",
                             reasons_left(REASON_ZERO_CHECKSUM) - mark, choice));
    end

    // Checksum results of zero, the DF boundary and a hop limit of 2
    progress("checksum and header edge cases");
    u_sink.set_mode(0);
    for (int f = 0; f < flows.size(); f++) begin
      index = flow_index(flows[f]);
      if (index < 0) begin
        continue;
      end
      beat = outbound_beat(flows[f], 8'd2);
      set16(beat, 48, checksum_for_zero(beat, 1'b1, index, flow_key(flows[f])));
      if (flows[f].protocol == 17) begin
        set16(beat, 46, get16(beat, 48));
      end
      set16(beat, 4, 16'(1240 + (f % 2)));
      send(beat);
      beat = inbound_beat(flows[f], index, 8'd2);
      set16(beat, 48, checksum_for_zero(beat, 1'b0, index, flow_key(flows[f])));
      if (flows[f].protocol == 17) begin
        set16(beat, 26, get16(beat, 48));
      end
      send(beat);
    end
    drain();

    // Backpressure at full ingress rate
    progress("backpressure");
    u_sink.set_mode(1, 30);
    run_mix(3000, 5, 50);
    drain();
    u_sink.set_mode(0);
  endtask

  // ------------------------------------------------------------------
  // Latency, bucket words, bursts and colliding responses

  // Make a flow whose bucket holds at most one binding
  function automatic flow_t make_sparse_flow(int protocol, int slice);
    flow_t flow;
    do begin
      flow = make_flow(protocol, slice);
    end while (u_sb.bucket_members[bucket_slot_of(flow)].size() > 1);
    return flow;
  endfunction

  function automatic int bucket_slot_of(flow_t flow);
    return key_slice(flow_key(flow)) * 256 + key_bucket(flow_key(flow));
  endfunction

  // List and forget the latencies of the bounded beats
  function automatic string latency_list();
    string text;
    text = "";
    foreach (u_sb.bounded_latency[i]) begin
      text = {text, $sformatf(" %0d", u_sb.bounded_latency[i])};
    end
    u_sb.bounded_latency.delete();
    return text;
  endfunction

  function automatic string int_list(int values [$]);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, $sformatf(" %0d", values[i])};
    end
    return text;
  endfunction

  // Measure the latency of one beat in an idle engine
  task automatic idle_latency(beat_t beat, output int latency);
    drain();
    wait_core(50);
    send(beat);
    drain();
    latency = u_sb.last_latency;
  endtask

  // Keep flows of a slice out of buckets already used
  bit used_bucket [int];

  function automatic int fresh_bucket(int slice);
    int bucket;
    do begin
      bucket = $urandom_range(255);
    end while (used_bucket.exists(slice * 256 + bucket) || u_sb.bucket_members[slice * 256 + bucket].size() > 0);
    used_bucket[slice * 256 + bucket] = 1'b1;
    return bucket;
  endfunction

  task automatic test_latency();
    flow_t flow;
    flow_t word_flows [$];
    flow_t burst [$];
    flow_t hot [$];
    int latency_new;
    int latency_hit;
    int latency_in;
    int latency_slow;
    int bucket;
    int index;
    longint mark;
    bit saw_ready_low;

    configure_and_enable(16'hFFFF, 63, 63, 1);

    // Reference latencies in an idle engine
    flow = make_flow(6);
    flows.push_back(flow);
    idle_latency(outbound_beat(flow), latency_new);
    idle_latency(outbound_beat(flow), latency_hit);
    wait_core(COMMIT_WAIT);
    idle_latency(inbound_beat(flow, flow_index(flow)), latency_in);
    idle_latency(mangle(outbound_beat(flow)), latency_slow);
    progress($sformatf("idle latency: new %0d, hit %0d, inbound %0d, slow path %0d cycles", latency_new, latency_hit,
                       latency_in, latency_slow));
    $display("FIGURE idle_latency_cycles %0d", latency_hit);

    // Back-to-back new flows to one idle slice (R5)
    progress("back-to-back new flows, latency bound");
    foreach (burst_sizes[b]) begin
      for (int slice = 0; slice < 4; slice++) begin
        drain();
        wait_core(60);
        u_sb.latency_limit = latency_new + 1;
        for (int i = 0; i < burst_sizes[b]; i++) begin
          flow = make_flow(random_protocol(), slice);
          flows.push_back(flow);
          send(outbound_beat(flow));
        end
        wait_core(burst_sizes[b] + 4);
        u_sb.latency_limit = 0;
        drain();
        progress($sformatf("%0d new flows in slice %0d: latencies%s", burst_sizes[b], slice, latency_list()));
      end
    end

    // Back-to-back replies to one bound index in each slice
    progress("back-to-back inbound packets of one index, latency bound");
    for (int slice = 0; slice < 4; slice++) begin
      index = -1;
      foreach (flows[i]) begin
        if (index < 0 && key_slice(flow_key(flows[i])) == slice && flow_index(flows[i]) >= 0) begin
          flow = flows[i];
          index = flow_index(flows[i]);
        end
      end
      drain();
      wait_core(60);
      u_sb.latency_limit = latency_in + 1;
      for (int i = 0; i < 6; i++) begin
        send(inbound_beat(flow, index));
      end
      wait_core(10);
      u_sb.latency_limit = 0;
      drain();
      progress($sformatf("6 replies to index %03h in slice %0d: latencies%s", index, slice, latency_list()));
    end

    // Inserts into one bucket word 1 to 4 cycles apart, then a fifth flow (R1, R6)
    progress("inserts into one bucket word, five flows in a bucket");
    for (int spacing = 1; spacing <= 4; spacing++) begin
      for (int slice = 0; slice < 4; slice++) begin
        bucket = fresh_bucket(slice);
        word_flows.delete();
        for (int i = 0; i < 5; i++) begin
          word_flows.push_back(make_flow(random_protocol(), slice, bucket));
        end
        drain();
        wait_core(20);
        mark = reasons_left(REASON_BUCKET_FULL);
        for (int i = 0; i < 4; i++) begin
          send(outbound_beat(word_flows[i]), (i == 0) ? 0 : spacing - 1);
        end
        send(outbound_beat(word_flows[4]), spacing - 1);
        drain();
        if (reasons_left(REASON_BUCKET_FULL) - mark != 1) begin
          report_error($sformatf("the fifth flow of bucket %0d in slice %0d was not refused with BUCKET_FULL", bucket, slice));
        end
        wait_core(COMMIT_WAIT);
        for (int i = 0; i < 4; i++) begin
          index = flow_index(word_flows[i]);
          if (index < 0) begin
            report_error($sformatf("flow %0d of bucket %0d in slice %0d has no binding", i, bucket, slice));
            continue;
          end
          send(outbound_beat(word_flows[i]));
          send(inbound_beat(word_flows[i], index));
        end
        drain();
        for (int i = 0; i < 5; i++) begin
          flows.push_back(word_flows[i]);
        end
      end
    end

    // A burst of new flows spread over the slices, then replies to all
    progress("burst of 40 new flows, replies to each");
    burst.delete();
    for (int i = 0; i < 40; i++) begin
      flow = make_sparse_flow(random_protocol(), i % 4);
      burst.push_back(flow);
      send(outbound_beat(flow));
    end
    drain();
    wait_core(COMMIT_WAIT);
    mark = u_sb.inbound_translated;
    foreach (burst[i]) begin
      index = flow_index(burst[i]);
      if (index < 0) begin
        report_error($sformatf("burst flow %0d has no binding", i));
      end else begin
        send(inbound_beat(burst[i], index));
      end
      flows.push_back(burst[i]);
    end
    drain();
    if (u_sb.inbound_translated - mark != 40) begin
      report_error($sformatf("%0d of 40 replies to the burst were translated", u_sb.inbound_translated - mark));
    end

    // Same-word inserts with a pass operation between them, and insert bursts
    // held behind hits so that their writes queue (R1, R4). The rounds move
    // the pattern over every table entry.
    progress("same-word inserts around pass operations, insert bursts behind hits");
    for (int slice = 0; slice < 4; slice++) begin
      hot.delete();
      burst.delete();
      for (int i = 0; i < 8; i++) begin
        hot.push_back(make_sparse_flow(6, slice));
        send(outbound_beat(hot[i]));
      end
      drain();
      for (int round = 0; round < 24; round++) begin
        bucket = fresh_bucket(slice);
        for (int i = 0; i < 2; i++) begin
          flow = make_flow(random_protocol(), slice, bucket);
          burst.push_back(flow);
          send(outbound_beat(flow), (i == 0) ? 0 : round % 4);
          if (i == 0) begin
            send(keyed_slow_outbound(hot[round % 8], round % 4));
          end
        end
        if (round % 2 == 1) begin
          for (int i = 0; i < 3; i++) begin
            flow = make_sparse_flow(random_protocol(), slice);
            burst.push_back(flow);
            send(outbound_beat(flow));
          end
          for (int i = 0; i < 6; i++) begin
            send(outbound_beat(hot[(round + i) % 8]));
          end
        end
        wait_core(12 + round % 5);
      end
      drain();
      wait_core(COMMIT_WAIT);
      foreach (burst[i]) begin
        index = flow_index(burst[i]);
        if (index < 0) begin
          report_error($sformatf("new flow %0d of the rounds in slice %0d has no binding", i, slice));
        end else begin
          send(outbound_beat(burst[i]));
          send(inbound_beat(burst[i], index));
        end
      end
      drain();
      foreach (burst[i]) begin
        flows.push_back(burst[i]);
      end
    end

    // Commits under backpressure (second review, case 5). In each round four
    // new flows of other slices fill the reverse map's commit queue, and
    // replies keep its port busy, while three new flows of one slice wait to
    // commit, the last two with eight replies of that slice between them. The
    // rounds move the pattern over every table entry, and every new flow is
    // answered later.
    progress("commits held back by inbound reads");
    for (int slice = 0; slice < 4; slice++) begin
      hot.delete();
      word_flows.delete();
      burst.delete();
      for (int i = 0; i < 8; i++) begin
        hot.push_back(make_sparse_flow(random_protocol(), slice));
        send(outbound_beat(hot[i]));
      end
      for (int i = 0; i < 24; i++) begin
        word_flows.push_back(make_sparse_flow(random_protocol(), (slice + 1 + i % 3) % 4));
        send(outbound_beat(word_flows[i]));
      end
      drain();
      wait_core(COMMIT_WAIT);
      for (int round = 0; round < 12; round++) begin
        send(inbound_beat(hot[round % 8], flow_index(hot[round % 8])));
        for (int i = 0; i < 4; i++) begin
          flow = make_sparse_flow(random_protocol(), (slice + 1 + i % 3) % 4);
          burst.push_back(flow);
          send(outbound_beat(flow));
        end
        flow = make_sparse_flow(random_protocol(), slice);
        burst.push_back(flow);
        send(outbound_beat(flow));
        for (int k = 0; k < 2; k++) begin
          flow = make_sparse_flow(random_protocol(), slice);
          burst.push_back(flow);
          send(outbound_beat(flow));
          for (int i = 0; i < ((k == 0) ? 24 : 30); i++) begin
            if (k == 0 && i % 3 == 0) begin
              send(inbound_beat(hot[i / 3], flow_index(hot[i / 3])));
            end else begin
              send(inbound_beat(word_flows[(round + i) % 24], flow_index(word_flows[(round + i) % 24])));
            end
          end
        end
        wait_core(30);
      end
      drain();
      wait_core(COMMIT_WAIT);
      foreach (burst[i]) begin
        index = flow_index(burst[i]);
        if (index < 0) begin
          report_error($sformatf("new flow %0d of the commit rounds of slice %0d has no binding", i, slice));
        end else begin
          send(inbound_beat(burst[i], index));
        end
        flows.push_back(burst[i]);
      end
      drain();
    end

    // Colliding responses of two slices with a toggling ready (R2)
    progress("colliding responses under a toggling out_tready");
    u_sink.set_mode(1, 50);
    for (int pair = 0; pair < 2; pair++) begin
      for (int i = 0; i < 1500; i++) begin
        @(posedge core_clk);
        while (u_source.queue.size() < 3) begin
          send(mix_beat(30, 30, (($urandom_range(1) == 0) ? 1 : 3) - pair));
        end
      end
    end
    run_mix(1500, 20, 40);
    drain();

    // Egress held off until the tags run out
    progress("egress held off");
    u_sink.set_mode(2);
    saw_ready_low = 1'b0;
    for (int i = 0; i < 600; i++) begin
      @(posedge core_clk);
      if (i > 200 && in_tready === 1'b0) begin
        saw_ready_low = 1'b1;
      end
      while (u_source.queue.size() < 3) begin
        send(mix_beat(10, 50));
      end
    end
    if (!saw_ready_low) begin
      report_error("in_tready stayed high with the egress held off for 600 cycles");
    end
    u_sink.set_mode(0);
    drain();
  endtask

  // ------------------------------------------------------------------
  // Pool exhaustion, leak invariant and expiry burst

  // Send new flows to a slice in rounds of six until one is refused with POOL_EMPTY
  task automatic exhaust_slice(int slice, int protocol, int rounds);
    longint mark;
    flow_t flow;
    mark = reasons_left(REASON_POOL_EMPTY);
    for (int round = 0; round < rounds && reasons_left(REASON_POOL_EMPTY) == mark; round++) begin
      for (int i = 0; i < 6; i++) begin
        flow = make_sparse_flow(protocol, slice);
        flows.push_back(flow);
        send(outbound_beat(flow));
      end
      drain();
    end
    if (reasons_left(REASON_POOL_EMPTY) == mark) begin
      report_error($sformatf("slice %0d was never refused with POOL_EMPTY", slice));
    end
  endtask

  // Check that every index of the pool is bound
  task automatic check_pool_full(int size, string when);
    logic [31:0] status;
    a_leak_invariant: assert (u_sb.live_count() == size)
      else report_error($sformatf("assertion a_leak_invariant: %0d of %0d indices bound %s", u_sb.live_count(), size, when));
    read_register(ADDRESS_STATUS, status);
    if (status[3] !== 1'b1) begin
      report_error($sformatf("STATUS.pool_empty is %0b with every index bound", status[3]));
    end
    progress($sformatf("%0d of %0d indices bound %s", u_sb.live_count(), size, when));
  endtask

  // Fill the pool from slices 1 to 3 until each is refused, so that only slice 0's buffer holds free indices
  task automatic fill_pool_around_slice0(int protocol);
    flow_t flow;
    for (int i = 0; i < 240; i++) begin
      flow = make_flow(protocol, 1 + i % 3);
      send(outbound_beat(flow));
      if (u_source.queue.size() > 16) begin
        wait_core(12);
      end
    end
    drain();
    for (int slice = 1; slice < 4; slice++) begin
      exhaust_slice(slice, protocol, 8);
    end
  endtask

  // Build one inbound order case with the egress held off
  // After a flush every map entry is invalid, so the first packet (P1) of each
  // free index takes the slow path with NO_MAPPING behind position other
  // beats. New flows in slice 0 then bind those indices, and the second packet
  // (P2) of each index goes to slice 0, ahead of P1 in the merge. P2 must wait
  // at dispatch until P1 has left.
  task automatic order_case(int position, int movers, ref int covered [$]);
    flow_t flow;
    flow_t reply;
    flow_t pass_flow [4];
    int free_index [$];
    int slow_count;
    int slice_count [4];
    int slice;
    longint p1_serial [$];
    int p1_inside [$];
    int moved;
    int waited;
    bit late;

    // Flush, enable and fill the pool up to slice 0's buffer
    disable_engine();
    enable_engine();
    fill_pool_around_slice0(6);
    for (int index = 0; index < 256; index++) begin
      if (!u_sb.index_bound(5 * 256 + index)) begin
        free_index.push_back(5 * 256 + index);
      end
    end
    if (free_index.size() == 0 || free_index.size() > 5) begin
      report_error($sformatf("%0d indices free with slices 1 to 3 refused, expected 1 to 5 in slice 0's buffer",
                             free_index.size()));
      return;
    end

    // Bind the free indices beyond the movers from slice 0
    if (free_index.size() > movers) begin
      for (int i = movers; i < free_index.size(); i++) begin
        flow = make_flow(6, 0);
        flows.push_back(flow);
        send(outbound_beat(flow));
      end
      drain();
      free_index.delete();
      for (int index = 0; index < 256; index++) begin
        if (!u_sb.index_bound(5 * 256 + index)) begin
          free_index.push_back(5 * 256 + index);
        end
      end
    end

    // Place the fillers: slow path first, then slices 1 to 3, then a little of slice 0
    for (int k = 0; k < 4; k++) begin
      pass_flow[k] = make_flow(6, k);
      slice_count[k] = 0;
    end
    u_sink.set_mode(2);
    slow_count = (position < 16 - free_index.size()) ? position : 16 - free_index.size();
    for (int i = 0; i < slow_count; i++) begin
      send(outbound_beat(make_flow(6), 8'd64, 16'h0000, 8'h04));
    end
    for (int i = slow_count; i < position; i++) begin
      slice = 1 + (i - slow_count) % 3;
      if (slice_count[1] + slice_count[2] + slice_count[3] >= 30 && slice_count[0] < 12 - 2 * free_index.size()) begin
        slice = 0;
      end
      slice_count[slice]++;
      send(outbound_beat(pass_flow[slice], 8'd1));
    end

    // Send P1 of each free index, then the new flows that take them, then P2
    reply = make_flow(17);
    foreach (free_index[i]) begin
      p1_serial.push_back(u_sb.next_serial + longint'(u_source.pending()));
      u_sb.inside_at_serial[p1_serial[i]] = -1;
      send(inbound_beat(reply, free_index[i]));
    end
    foreach (free_index[i]) begin
      flow = make_flow(17, 0);
      flows.push_back(flow);
      send(outbound_beat(flow));
    end
    late = slice_count[0] + free_index.size() > 10 || slice_count[1] > 10;
    if (!late) begin
      foreach (free_index[i]) begin
        send(inbound_beat(reply, free_index[i]), (i == 0) ? 24 : 0);
      end
    end

    // Open the egress only if P1 cannot get in
    waited = 0;
    while (u_sb.inside_at_serial[p1_serial[p1_serial.size() - 1]] < 0 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(120);
    u_sink.set_mode(0);

    // Send P2 once the new binding is in, where slice 0 or dispatch was full
    if (late) begin
      wait_core(40);
      foreach (free_index[i]) begin
        send(inbound_beat(reply, free_index[i]));
      end
    end
    drain();

    // Count the indices that moved from the slow path to slice 0
    foreach (p1_serial[i]) begin
      p1_inside.push_back(u_sb.inside_at_serial[p1_serial[i]]);
    end
    u_sb.inside_at_serial.delete();
    moved = 0;
    foreach (free_index[i]) begin
      if (u_sb.index_bound(free_index[i]) && key_slice(u_sb.key_at(free_index[i])) == 0) begin
        moved++;
        covered.push_back(p1_inside[i]);
      end
    end
    progress($sformatf("order case at position %0d: %0d of %0d indices moved, P1 taken with %s beats inside",
                       position, moved, free_index.size(), int_list(p1_inside)));
  endtask

  task automatic test_pool();
    flow_t flow;
    flow_t movers [$];
    flow_t busy [$];
    int index;
    int moved;
    longint mark;
    logic [31:0] status;
    int mover_index [$];
    int covered [$];
    int missed [$];

    configure_and_enable(16'h0020, 63, 4, 1);
    progress("one pool entry of 256 indices");

    // 300 new flows in one slice (R6)
    u_sb.strict_aging = 1'b1;
    for (int i = 0; i < 300; i++) begin
      flow = make_flow(17, 2);
      flows.push_back(flow);
      send(outbound_beat(flow), ($urandom_range(7) == 0) ? 4 : 0);
      if (u_source.queue.size() > 16) begin
        wait_core(12);
      end
    end
    drain();
    progress($sformatf("300 new flows in slice 2: %0d bound, %0d refused with POOL_EMPTY", u_sb.bound_count(),
                       reasons_left(REASON_POOL_EMPTY)));
    if (u_sb.bound_count() + 15 < 256 || reasons_left(REASON_POOL_EMPTY) == 0) begin
      report_error("slice 2 did not use the pool up");
    end

    // Back-to-back packets of new flows with the pool used up (second review, case 1)
    progress("back-to-back packets of new flows with the pool used up");
    mark = reasons_left(REASON_POOL_EMPTY);
    for (int i = 0; i < 16; i++) begin
      flow = make_sparse_flow(17, 2);
      flows.push_back(flow);
      send(outbound_beat(flow));
      send(outbound_beat(flow));
      if (i % 2 == 0) begin
        send(outbound_beat(flow));
      end
    end
    drain();
    if (reasons_left(REASON_POOL_EMPTY) - mark != 40) begin
      report_error($sformatf("%0d of 40 back-to-back beats were refused with POOL_EMPTY",
                             reasons_left(REASON_POOL_EMPTY) - mark));
    end

    // Use up the indices buffered in the other slices (leak invariant)
    for (int slice = 0; slice < 4; slice++) begin
      exhaust_slice(slice, 17, 4);
    end
    check_pool_full(256, "after every slice was refused");

    // Expiry burst (R16): all 256 expire together
    progress("expiry burst of 256 bindings");
    wait_core(8 * 1024 + 300);
    read_register(ADDRESS_STATUS, status);
    if (status[3] !== 1'b0) begin
      report_error("STATUS.pool_empty still set after every binding expired");
    end
    check_counters();

    // Every index comes back, with movers and two busy flows in slice 0
    progress("all indices come back");
    set_timeouts(63, 63);
    for (int i = 0; i < 4; i++) begin
      flow = make_flow(17, 0);
      movers.push_back(flow);
      send(outbound_beat(flow));
    end
    for (int i = 0; i < 2; i++) begin
      busy.push_back(make_flow(6, 0));
      send(outbound_beat(busy[i]));
    end
    for (int i = 0; i < 280; i++) begin
      flow = make_flow(6, i % 4);
      flows.push_back(flow);
      send(outbound_beat(flow), ($urandom_range(3) == 0) ? 2 : 0);
      if (u_source.queue.size() > 16) begin
        wait_core(12);
      end
    end
    drain();
    for (int slice = 0; slice < 4; slice++) begin
      exhaust_slice(slice, 6, 4);
    end
    check_pool_full(256, "after the pool came back");

    // Age the movers out: a hit under a UDP timeout of one tick shortens their life
    set_timeouts(63, 1);
    foreach (movers[i]) begin
      mover_index.push_back(flow_index(movers[i]));
      send(outbound_beat(movers[i]));
    end
    drain();
    wait_core(5 * 1024 + 300);

    // Inbound packets of one index while it moves to another slice (second review, case 6).
    // With the egress held off and filled by slow-path beats, P1 of each mover index goes
    // by its stale map entry to slice 0 behind two busy hits, the freed indices are bound
    // again in slices 1 to 3, and P2 of each index follows once those commits are in.
    // P2 must wait for P1.
    progress("inbound packets of indices that move to another slice, egress held off");
    u_sink.set_mode(2);
    for (int i = 0; i < 10; i++) begin
      send(outbound_beat(make_flow(6), 8'd64, 16'h0000, 8'h04));
    end
    foreach (busy[i]) begin
      send(outbound_beat(busy[i]));
    end
    foreach (movers[i]) begin
      send(inbound_beat(movers[i], mover_index[i]));
    end
    for (int i = 0; i < 3; i++) begin
      flow = make_sparse_flow(6, 1 + i);
      flows.push_back(flow);
      send(outbound_beat(flow));
    end
    wait_core(150);
    foreach (movers[i]) begin
      flow = movers[i];
      flow.protocol = 6;
      send(inbound_beat(flow, mover_index[i]));
    end
    wait_core(60);
    u_sink.set_mode(0);
    drain();
    moved = 0;
    foreach (mover_index[i]) begin
      if (u_sb.index_bound(mover_index[i]) && key_slice(u_sb.key_at(mover_index[i])) != 0) begin
        moved++;
      end
    end
    progress($sformatf("%0d of 4 mover indices bound again in another slice", moved));
    if (moved == 0) begin
      report_error("no mover index was bound again in another slice, so the order of moving indices went unchecked");
    end

    // Inbound order with P1 behind every number of beats from 0 to 63
    progress("inbound order of indices that move, with 0 to 65 beats ahead of P1");
    set_timeouts(63, 63);
    for (int position = 0; position < 66; position++) begin
      order_case(position, 1, covered);
    end
    for (int count = 0; count < 64; count++) begin
      bit found;
      found = 1'b0;
      foreach (covered[i]) begin
        if (covered[i] == count) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        missed.push_back(count);
      end
    end
    progress($sformatf("moving indices whose P1 was taken behind every count of beats but%s", int_list(missed)));
  endtask

  // Rebuild a flow from its key, for replies
  function automatic flow_t flow_of_key(key_t key);
    flow_t flow;
    flow.address = key[145:18];
    flow.port = key[17:2];
    flow.protocol = (key[1:0] == 2'd1) ? 6 : 17;
    flow.remote = 32'h0A01_0203;
    flow.remote_port = 16'd443;
    return flow;
  endfunction

  // ------------------------------------------------------------------
  // Aging

  // Read NOW with the core cycles at the start and the end of the read
  task automatic read_now(output int now, output longint start, output longint finish);
    logic [31:0] value;
    start = core_cycle;
    read_register(ADDRESS_NOW, value);
    finish = core_cycle;
    now = int'(value[6:0]);
  endtask

  // Check the tick rate for one TICK_PERIOD
  task automatic check_tick_rate(int period, int ticks);
    int now_first;
    int now_second;
    longint start_first;
    longint finish_first;
    longint start_second;
    longint finish_second;
    int elapsed;
    int low;
    int high;
    write_register(ADDRESS_TICK_PERIOD, 32'(period));
    read_now(now_first, start_first, finish_first);
    wait_core(period * 1024 * ticks);
    read_now(now_second, start_second, finish_second);
    elapsed = (now_second - now_first + 128) % 128;
    low = int'((start_second - finish_first) / (period * 1024)) - 1;
    high = int'((finish_second - start_first) / (period * 1024)) + 1;
    if (elapsed < low || elapsed > high) begin
      report_error($sformatf("NOW advanced %0d ticks in about %0d cycles at TICK_PERIOD %0d, expected %0d to %0d",
                             elapsed, start_second - finish_first, period, low, high));
    end
    progress($sformatf("TICK_PERIOD %0d: NOW advanced %0d ticks in %0d cycles", period, elapsed,
                       start_second - start_first));
  endtask

  localparam int PORT_BUFFER_DEPTH = 5;

  task automatic test_aging();
    logic [31:0] value;
    flow_t flow;
    flow_t short_flow;
    flow_t first;
    flow_t second;
    flow_t refreshed [$];
    flow_t hot [$];
    flow_t victims [$];
    flow_t inserts [$];
    int index;
    int first_index;
    int refreshed_index [$];
    int buckets [$];
    int bucket;
    longint start;
    real figure;
    logic [31:0] long_periods [3] = '{32'd1025, 32'h0001_0400, 32'h8000_0001};

    configure_and_enable(16'h0003, 63, 63, 1);
    u_sb.strict_aging = 1'b1;

    // Tick period and timeout arithmetic (second review, case 2)
    progress("tick period and timeout registers");
    foreach (tick_values[i]) begin
      write_register(ADDRESS_TICK_PERIOD, tick_values[i]);
      read_register(ADDRESS_TICK_PERIOD, value);
      if (value !== ((tick_values[i] == 0) ? 32'd1 : tick_values[i])) begin
        report_error($sformatf("TICK_PERIOD written %08h reads %08h", tick_values[i], value));
      end
    end
    write_register(ADDRESS_TIMEOUT, 32'h0000_0000);
    read_register(ADDRESS_TIMEOUT, value);
    write_register(ADDRESS_TIMEOUT, 32'h0000_2A15);
    read_register(ADDRESS_TIMEOUT, value);
    check_tick_rate(3, 3);
    check_tick_rate(1, 4);

    // Periods above 1,024 units hold NOW still for three units (one tick may end as the period changes)
    foreach (long_periods[i]) begin
      int now_first;
      int now_second;
      longint start_first;
      longint finish_first;
      longint start_second;
      longint finish_second;
      write_register(ADDRESS_TICK_PERIOD, long_periods[i]);
      read_now(now_first, start_first, finish_first);
      wait_core(3 * 1024);
      read_now(now_second, start_second, finish_second);
      if ((now_second - now_first + 128) % 128 > 1) begin
        report_error($sformatf("NOW advanced %0d ticks in %0d cycles at TICK_PERIOD %08h",
                               (now_second - now_first + 128) % 128, start_second - finish_first, long_periods[i]));
      end
      write_register(ADDRESS_TICK_PERIOD, 32'd1);
    end
    progress("NOW holds still at TICK_PERIOD 1,025 and above");

    // Aging in every lane of one age word in every slice: bindings keep their
    // port until they expire and leave within three ticks after
    progress("aging in every slice");
    write_register(ADDRESS_TICK_PERIOD, 32'd1);
    set_timeouts(3, 2);
    write_register(ADDRESS_COUNTER + 12'(4 * COUNTER_BINDINGS_EXPIRED), 32'h0);
    refreshed.delete();
    refreshed_index.delete();
    for (int slice = 0; slice < 4; slice++) begin
      bucket = 2 * $urandom_range(127);
      for (int i = 0; i < 8; i++) begin
        flow = make_flow((i % 2 == 0) ? 17 : 6, slice, bucket + i / 4);
        refreshed.push_back(flow);
        send(outbound_beat(flow));
      end
    end
    drain();
    foreach (refreshed[i]) begin
      refreshed_index.push_back(flow_index(refreshed[i]));
    end
    wait_core(850);
    check_counter(COUNTER_BINDINGS_EXPIRED, "before the first expiry tick");
    foreach (refreshed[i]) begin
      send(outbound_beat(refreshed[i]));
    end
    drain();
    start = core_cycle;
    foreach (refreshed[i]) begin
      if (flow_index(refreshed[i]) != refreshed_index[i]) begin
        report_error($sformatf("flow %0d of slice %0d moved from index %0d to %0d within its timeout", i, i / 8,
                               refreshed_index[i], flow_index(refreshed[i])));
      end
    end
    for (int protocol = 17; protocol >= 6; protocol -= 11) begin
      wait_core(((protocol == 17) ? 6 : 7) * 1024 + 300 - int'(core_cycle - start));
      foreach (refreshed[i]) begin
        if (refreshed[i].protocol == protocol) begin
          send(inbound_beat(refreshed[i], refreshed_index[i]));
        end
      end
      drain();
      check_counter(COUNTER_BINDINGS_EXPIRED, (protocol == 17) ? "after the UDP bindings expired" : "after every binding expired");
    end
    refreshed.delete();
    refreshed_index.delete();

    // A short aging run at TICK_PERIOD 2 and a UDP timeout of 2
    progress("aging at TICK_PERIOD 2");
    write_register(ADDRESS_TICK_PERIOD, 32'd2);
    set_timeouts(63, 2);
    short_flow = make_flow(17, 1);
    send(outbound_beat(short_flow));
    drain();
    start = core_cycle;
    index = flow_index(short_flow);
    wait_core(2048 - 300);
    send(inbound_beat(short_flow, index));
    drain();
    wait_core(6 * 2048 + 400);
    send(inbound_beat(short_flow, index));
    drain();

    // One-packet flow ages out, a fresh binding in its way survives (R17, R18)
    progress("one-packet flow ages out at the minimum tick period");
    write_register(ADDRESS_TICK_PERIOD, 32'd0);
    set_timeouts(3, 1);
    first = make_flow(17, 2);
    second = make_flow(6, 2, key_bucket(flow_key(first)));
    send(outbound_beat(first));
    drain();
    first_index = flow_index(first);
    wait_core(5 * 1024 + 200);
    send(inbound_beat(first, first_index));
    send(outbound_beat(second));
    drain();
    start = core_cycle;
    wait_core(2 * 1024 - 300);
    send(inbound_beat(second, flow_index(second)));
    drain();
    wait_core(8 * 1024);
    send(inbound_beat(second, flow_index(second)));
    drain();

    // Hits just mark expiry keep the port (second review, case 3)
    progress("hits at the edge of expiry");
    set_timeouts(2, 2);
    for (int i = 0; i < 8; i++) begin
      flow = make_flow(random_protocol(), i % 4);
      refreshed.push_back(flow);
      send(outbound_beat(flow));
    end
    drain();
    foreach (refreshed[i]) begin
      refreshed_index.push_back(flow_index(refreshed[i]));
    end
    for (int round = 0; round < 6; round++) begin
      wait_core(1024 - 160);
      foreach (refreshed[i]) begin
        send(($urandom_range(1) == 0) ? outbound_beat(refreshed[i]) : inbound_beat(refreshed[i], refreshed_index[i]));
      end
      drain();
      foreach (refreshed[i]) begin
        if (flow_index(refreshed[i]) != refreshed_index[i]) begin
          report_error($sformatf("refreshed flow %0d moved from index %0d to %0d", i, refreshed_index[i],
                                 flow_index(refreshed[i])));
        end
      end
    end

    // Hits that race the eviction of an expired binding
    progress("hits racing eviction");
    for (int round = 0; round < 5; round++) begin
      wait_core(1024 + round * 300);
      foreach (refreshed[i]) begin
        send(outbound_beat(refreshed[i]), i * 37);
      end
      drain();
      wait_core(150);
      foreach (refreshed[i]) begin
        index = flow_index(refreshed[i]);
        send(outbound_beat(refreshed[i]));
        if (index >= 0) begin
          send(inbound_beat(refreshed[i], index));
        end
      end
      drain();
    end

    // Evictions and inserts in the same bucket words of one slice (R1, R4)
    progress("evictions and inserts in shared bucket words");
    set_timeouts(63, 1);
    buckets.delete();
    victims.delete();
    for (int b = 0; b < 24; b++) begin
      buckets.push_back(fresh_bucket(1));
      victims.push_back(make_flow(17, 1, buckets[b]));
      victims.push_back(make_flow(17, 1, buckets[b]));
      hot.push_back(make_flow(6, 1, buckets[b]));
    end
    foreach (victims[i]) begin
      send(outbound_beat(victims[i]));
      if (i % 2 == 1) begin
        send(outbound_beat(hot[i / 2]));
      end
    end
    drain();
    inserts.delete();
    for (int b = 0; b < 24; b++) begin
      inserts.push_back(make_flow(6, 1, buckets[b]));
      inserts.push_back(make_flow(6, 1, buckets[b]));
    end
    inserts.shuffle();
    start = core_cycle;
    foreach (inserts[i]) begin
      wait_core($urandom_range(40, 160));
      send(outbound_beat(inserts[i]));
    end
    for (int i = 0; i < 32; i++) begin
      flow = make_flow(6, 1);
      inserts.push_back(flow);
      send(outbound_beat(flow));
    end
    drain();
    wait_core(6 * 1024);
    foreach (victims[i]) begin
      send(outbound_beat(victims[i]));
    end
    foreach (hot[i]) begin
      send(outbound_beat(hot[i]));
    end
    foreach (inserts[i]) begin
      send(outbound_beat(inserts[i]));
    end
    drain();
    wait_core(COMMIT_WAIT);
    foreach (inserts[i]) begin
      index = flow_index(inserts[i]);
      if (index >= 0) begin
        send(inbound_beat(inserts[i], index));
      end
    end
    foreach (hot[i]) begin
      index = flow_index(hot[i]);
      if (index >= 0) begin
        send(inbound_beat(hot[i], index));
      end
    end
    drain();

    // Sustained traffic to one slice with expiring flows (R3)
    progress("sustained traffic to one slice with expiring flows");
    flows.delete();
    measure_one_slice(figure);
    $display("FIGURE one_slice_headers_per_kcycle %.1f", figure);
    drain();
    wait_core(6 * 1024);
    foreach (flows[i]) begin
      index = flow_index(flows[i]);
      if (flows[i].protocol == 17 && index >= 0) begin
        send(inbound_beat(flows[i], index));
      end
    end
    drain();

    // Free an index of the cached word and bind it again
    // The allocator sets such a free in its cached word and hands out the
    // lowest bit there, so the sixth new flow of slice 1 must take it.
    progress("an index freed in the cached word is handed out next");
    disable_engine();
    set_standard_pools(16'h0020);
    write_register(ADDRESS_TICK_PERIOD, 32'd1);
    set_timeouts(63, 1);
    enable_engine();
    flows.delete();
    short_flow = make_flow(17, 0);
    send(outbound_beat(short_flow));
    drain();
    first_index = flow_index(short_flow);
    wait_core(5 * 1024 + 300);
    set_timeouts(63, 63);
    inserts.delete();
    for (int i = 0; i < PORT_BUFFER_DEPTH + 1; i++) begin
      inserts.push_back(make_flow(17, 1));
      send(outbound_beat(inserts[i]));
      drain();
    end
    index = flow_index(inserts[PORT_BUFFER_DEPTH]);
    if (index != first_index) begin
      report_error($sformatf("new flow %0d of slice 1 after the free of index %0d bound index %0d", PORT_BUFFER_DEPTH + 1,
                             first_index, index));
    end
  endtask

  // Sustained traffic to slice 3, new UDP flows that expire after one tick
  task automatic measure_one_slice(output real per_kcycle);
    for (int i = 0; i < 48; i++) begin
      flows.push_back(make_flow(6, 3));
    end
    u_sb.egress_in_window = 0;
    u_sb.window_open = 1'b1;
    for (int i = 0; i < 5000; i++) begin
      @(posedge core_clk);
      while (u_source.queue.size() < 3) begin
        if ($urandom_range(9) == 0) begin
          flows.push_back(make_flow(17, 3));
          send(outbound_beat(flows[flows.size() - 1]));
        end else begin
          send(outbound_beat(flows[$urandom_range(47)]));
        end
      end
    end
    u_sb.window_open = 1'b0;
    per_kcycle = real'(u_sb.egress_in_window) * 1000.0 / 5000.0;
  endtask

  // ------------------------------------------------------------------
  // Churn with the pool used up

  // Pick one of the last flows made
  function automatic int recent_flow(int window);
    int low;
    low = (flows.size() > window) ? flows.size() - window : 0;
    return $urandom_range(low, flows.size() - 1);
  endfunction

  // New flows come back once after a fixed delay, inside their timeout
  int revisit_flow [$];
  longint revisit_due [$];

  // Offer one beat of the churn mix: pairs of new flows in one bucket, some
  // sent twice back to back, revisits, repeats, replies and keyed slow-path beats
  task automatic churn_beat(int new_percent);
    int draw;
    int choice;
    int index;
    int slice;
    int bucket;
    flow_t flow;
    draw = $urandom_range(99);
    if (revisit_due.size() > 0 && revisit_due[0] <= core_cycle) begin
      choice = revisit_flow.pop_front();
      void'(revisit_due.pop_front());
      index = flow_index(flows[choice]);
      send((index >= 0 && $urandom_range(1) == 0) ? inbound_beat(flows[choice], index) : outbound_beat(flows[choice]));
    end else if (flows.size() < 8 || draw < new_percent) begin
      slice = $urandom_range(3);
      bucket = $urandom_range(255);

      // Aim half of the pairs at the bucket of an older flow, whose binding
      // may be expiring or evicted just then
      if (flows.size() >= 8 && $urandom_range(1) == 0) begin
        choice = recent_flow(600);
        slice = key_slice(flow_key(flows[choice]));
        bucket = key_bucket(flow_key(flows[choice]));
      end
      for (int pair = 0; pair < 2; pair++) begin
        flow = make_flow(($urandom_range(3) == 0) ? 6 : 17, slice, bucket);
        flows.push_back(flow);
        revisit_flow.push_back(flows.size() - 1);
        revisit_due.push_back(core_cycle + 400);
        send(outbound_beat(flow));
        if ($urandom_range(3) == 0) begin
          send(outbound_beat(flow));
        end
      end
    end else if (draw < new_percent + 35) begin
      send(outbound_beat(flows[recent_flow(200)]));
    end else if (draw < new_percent + 62) begin
      choice = recent_flow(200);
      index = flow_index(flows[choice]);
      if (index >= 0) begin
        send(inbound_beat(flows[choice], index));
      end else begin
        send(outbound_beat(flows[choice]));
      end
    end else begin
      send(keyed_slow_outbound(flows[recent_flow(200)], $urandom_range(3)));
    end
  endtask

  task automatic test_churn();
    int cycles;
    int new_percent;
    int index;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 24000;
    end
    if (!$value$plusargs("new=%d", new_percent)) begin
      new_percent = 30;
    end
    configure_and_enable(16'h0100, 4, 2, 1);
    u_sb.strict_aging = 1'b1;
    u_sb.tolerate_failed_insert = 1'b1;
    progress("churn with one pool entry used up");
    for (int phase = 0; phase < cycles / 2000; phase++) begin
      if (phase % 2 == 0) begin
        u_sink.set_mode(0);
      end else begin
        u_sink.set_mode(1, 60);
      end
      for (int i = 0; i < 2000; i++) begin
        @(posedge core_clk);
        while (u_source.queue.size() < 3) begin
          churn_beat(new_percent);
        end
      end
      progress($sformatf("%0d flows, %0d bound, reasons%s", flows.size(), u_sb.bound_count(), reason_summary()));
    end
    u_sink.set_mode(0);
    drain();

    // Revisit every bound flow from both sides
    for (int i = 0; i < flows.size(); i++) begin
      index = flow_index(flows[i]);
      if (index >= 0) begin
        send(outbound_beat(flows[i]));
        send(inbound_beat(flows[i], index));
      end
    end
    drain();
    progress($sformatf("%0d packets decided on their own after an older insert failed", u_sb.tolerated_count));
  endtask

  // ------------------------------------------------------------------
  // Enable, disable, flush and registers

  // Slice burst size, and the cycles from a request to its credit's return
  localparam int BURST_HITS = 64;
  localparam int CREDIT_ROUND_TRIP = 11;

  task automatic test_enable();
    logic [31:0] value;
    logic [31:0] data;
    flow_t flow;
    flow_t old_flows [$];
    int index;
    longint mark;

    // Reset values
    progress("register reset values");
    foreach (reset_values[i]) begin
      read_register(reset_values[i].address, value);
      if ((value & reset_values[i].mask) !== reset_values[i].value) begin
        report_error($sformatf("register %03h resets to %08h, expected %08h under %08h", reset_values[i].address, value,
                               reset_values[i].value, reset_values[i].mask));
      end
    end

    // Writes and read-back
    progress("register writes, read-only fields, counters");
    for (int e = 0; e < 16; e++) begin
      data = $urandom();
      write_register(ADDRESS_POOL + 12'(8 * e), data);
      write_register(ADDRESS_POOL + 12'(8 * e + 4), $urandom() & 32'h7FFF_FFFF);
      read_register(ADDRESS_POOL + 12'(8 * e), value);
      read_register(ADDRESS_POOL + 12'(8 * e + 4), value);
    end
    write_register(ADDRESS_PREFIX0, 32'h2001_0DB8);
    write_register(ADDRESS_PREFIX1, 32'h0064_0000);
    write_register(ADDRESS_PREFIX2, 32'hABCD_0001);
    read_register(ADDRESS_PREFIX0, value);
    read_register(ADDRESS_PREFIX1, value);
    read_register(ADDRESS_PREFIX2, value);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    read_register(ADDRESS_STATUS, value);
    if (value[3:0] !== 4'b1001) begin
      report_error($sformatf("STATUS reads %08h after a write, expected flushed and pool_empty", value));
    end
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFE);
    read_register(ADDRESS_CTRL, value);

    // Error responses
    progress("error responses, IDLE and BUSY, bursts");
    foreach (bad_addresses[i]) begin
      write_register(bad_addresses[i], 32'h1, 1'b0);
      read_register(bad_addresses[i], value, 1'b0);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        u_ahb.clear_sequence();
        u_ahb.add_transfer(1'b0, ADDRESS_TIMEOUT, 32'h0, 2'b10, 3'(size));
        u_ahb.add_transfer(1'b1, ADDRESS_TIMEOUT, 32'h0000_0101, 2'b10, 3'(size));
        u_ahb.start_sequence();
        if (u_ahb.sequence_response[0] != 1 || u_ahb.sequence_response[1] != 1) begin
          report_error($sformatf("accesses of size %0d did not end with ERROR", size));
        end
      end
    end
    read_register(ADDRESS_TIMEOUT, value);

    // Pipelined transfers with IDLE and BUSY between them
    u_ahb.clear_sequence();
    u_ahb.add_transfer(1'b1, ADDRESS_POOL, 32'h0A0B_0C0D);
    u_ahb.add_transfer(1'b0, ADDRESS_POOL, 32'h0, 2'b00);
    u_ahb.add_transfer(1'b0, ADDRESS_POOL, 32'h0);
    u_ahb.add_transfer(1'b0, ADDRESS_POOL + 12'h4, 32'h0, 2'b01);
    u_ahb.add_transfer(1'b0, ADDRESS_POOL + 12'h4, 32'h0, 2'b11);
    u_ahb.add_transfer(1'b0, ADDRESS_POOL + 12'h8, 32'h0, 2'b11);
    u_ahb.add_transfer(1'b1, ADDRESS_POOL + 12'h18, 32'h1111_2222);
    u_ahb.add_transfer(1'b0, ADDRESS_POOL + 12'h18, 32'h0);
    u_ahb.start_sequence();
    foreach (u_ahb.sequence_response[i]) begin
      if (u_ahb.sequence_response[i] != 0) begin
        report_error($sformatf("pipelined transfer %0d ended with response %0d", i, u_ahb.sequence_response[i]));
      end
    end
    if (u_ahb.sequence_read[2] !== 32'h0A0B_0C0D || u_ahb.sequence_read[7] !== 32'h1111_2222) begin
      report_error("pipelined transfers read back the wrong data");
    end

    // Configure, enable, and refuse pool and prefix writes while running
    write_register(ADDRESS_PREFIX0, 32'h0064_FF9B);
    write_register(ADDRESS_PREFIX1, 32'h0);
    write_register(ADDRESS_PREFIX2, 32'h0);
    for (int e = 0; e < 16; e++) begin
      set_pool(e, 32'hC633_6400 + 32'(e + 1), 8'(8'h40 + e), 1'b1);
    end
    enable_engine();
    progress("pool and prefix writes while running");
    write_register(ADDRESS_POOL + 12'h4, 32'h0, 1'b0);
    write_register(ADDRESS_POOL, 32'h0101_0101, 1'b0);
    write_register(ADDRESS_PREFIX2, 32'h1, 1'b0);
    read_register(ADDRESS_POOL, value);
    read_register(ADDRESS_PREFIX2, value);

    // Disable, reprogram and enable in mid-traffic (R7)
    progress("disable, reprogram and enable in mid-traffic");
    run_mix(3000, 20, 40);
    fork
      run_mix(1500, 20, 40);
      begin
        wait_core(200);
        disable_engine();
      end
    join
    drain();
    read_register(ADDRESS_STATUS, value);
    if (value[1:0] !== 2'b01) begin
      report_error($sformatf("STATUS reads %08h after the flush", value));
    end
    write_register(ADDRESS_PREFIX0, 32'h2001_0DB8);
    write_register(ADDRESS_PREFIX1, 32'h0064_0000);
    write_register(ADDRESS_PREFIX2, 32'h0000_0000);
    for (int e = 0; e < 16; e++) begin
      set_pool(e, 32'hCB00_7100 + 32'(e + 1), 8'(8'h80 + e), e < 8);
    end
    old_flows = flows;
    fork
      run_mix(2500, 20, 40);
      begin
        wait_core(300);
        enable_engine();
      end
    join
    foreach (old_flows[i]) begin
      send(outbound_beat(old_flows[i]));
    end
    run_mix(2000, 10, 50);
    drain();

    // Disable and enable again during the drain, with the pool used up
    progress("enable during a drain, with the pool used up");
    disable_engine();
    for (int e = 0; e < 16; e++) begin
      set_pool(e, 32'hCB00_7100 + 32'(e + 1), 8'(8'h80 + e), e == 3);
    end
    enable_engine();
    flows.delete();
    for (int i = 0; i < 300; i++) begin
      send(mix_beat(100, 0));
      if (u_source.queue.size() > 16) begin
        wait_core(12);
      end
    end
    drain();
    for (int slice = 0; slice < 4; slice++) begin
      exhaust_slice(slice, 17, 4);
    end
    check_pool_full(256, "mark the quick disable and enable");
    // The enable written during the drain takes effect once the flush ends, so
    // in_tready stays low from the disable until the engine runs and no beat
    // leaves with DISABLED.
    mark = reasons_left(REASON_DISABLED);
    fork
      run_mix(1000, 30, 30);
      begin
        wait_core(100);
        write_register(ADDRESS_CTRL, 32'h0);
        write_register(ADDRESS_CTRL, 32'h1);
        wait_status(1, 1'b1, 5000, "running after the quick enable");
      end
    join
    drain();
    if (reasons_left(REASON_DISABLED) != mark) begin
      report_error($sformatf("%0d beats left with DISABLED around an enable written during the drain",
                             reasons_left(REASON_DISABLED) - mark));
    end
    flows.delete();
    for (int i = 0; i < 300; i++) begin
      send(mix_beat(100, 0));
      if (u_source.queue.size() > 16) begin
        wait_core(12);
      end
    end
    drain();
    for (int slice = 0; slice < 4; slice++) begin
      exhaust_slice(slice, 6, 4);
    end
    check_pool_full(256, "after the quick disable and enable");

    // Disable while new bindings still wait for their commits
    progress("disable while slice entries wait for their commits");
    disable_engine();
    for (int e = 0; e < 16; e++) begin
      set_pool(e, 32'hCB00_7100 + 32'(e + 1), 8'(8'h80 + e), 1'b1);
    end
    enable_engine();
    flows.delete();
    fork
      run_mix(400, 100, 0);
      begin
        wait_core(300);
        disable_engine();
      end
    join
    drain();
    enable_engine();
    check_slice_bursts("after a disable behind waiting commits");

    // Disable among aging evictions
    check_drain_sweep();
  endtask

  // ------------------------------------------------------------------
  // Disable among aging evictions, with the pool used up

  // The sweep steps the disable across the tick edge at which the pool's
  // bindings expire, while new flows wait for their indices. Every drain must
  // end within DRAIN_LIMIT cycles of the CTRL write's response. At most 64
  // beats are inside (one a tag), and each may wait behind all the others in
  // one slice at the slice's 7-cycle request latency (448 cycles). The flush
  // takes about 270 cycles and is allowed twice that, and the STATUS read
  // that sees it crosses to the core clock and back (12 fabric cycles, 27
  // core cycles).
  localparam int TICK_CYCLES = 1024;
  localparam int DRAIN_LIMIT = 64 * 7 + 2 * 270 + 27;
  localparam int SWEEP_ATTEMPTS = 20;
  localparam int SWEEP_FIRST = -40;
  localparam int SWEEP_STEP = 23;
  localparam int SWEEP_POOL_ENTRY = 6;

  // Find a tick edge from NOW reads, as a core cycle
  // The edge lies between the start of the last read of the old tick and the
  // end of the first read of the new one, so the middle is within about one
  // read of it.
  task automatic find_tick_edge(output longint tick_edge);
    logic [31:0] first;
    logic [31:0] value;
    longint old_start;
    longint start;
    old_start = core_cycle;
    read_register(ADDRESS_NOW, first);
    forever begin
      start = core_cycle;
      read_register(ADDRESS_NOW, value);
      if (value[6:0] != first[6:0]) begin
        break;
      end
      old_start = start;
    end
    tick_edge = (old_start + core_cycle) / 2;
  endtask

  // Run one attempt: fill the pool after a tick edge, keep new flows coming,
  // and write the disable offset cycles after the next edge, when the first
  // bindings expire
  task automatic drain_attempt(int attempt, int offset, longint tick_edge, output bit hung);
    longint fill_edge;
    longint disable_at;
    longint start;
    logic [31:0] status;
    int response;
    bit feeding;
    hung = 1'b0;
    enable_engine();
    flows.delete();

    // Wait for the next tick edge
    fill_edge = tick_edge + ((core_cycle - tick_edge) / TICK_CYCLES + 1) * TICK_CYCLES;
    while (core_cycle < fill_edge + 8) begin
      @(posedge core_clk);
    end
    disable_at = fill_edge + TICK_CYCLES + offset;

    // Offer new flows until the disable is written
    feeding = 1'b1;
    fork
      while (feeding) begin
        @(posedge core_clk);
        while (u_source.queue.size() < 3) begin
          send(mix_beat(100, 0));
        end
      end
      begin
        while (core_cycle < disable_at) begin
          @(posedge core_clk);
        end
        write_register(ADDRESS_CTRL, 32'h0);
        feeding = 1'b0;
      end
    join

    // Wait for the flush with the bound
    start = core_cycle;
    forever begin
      u_ahb.read(ADDRESS_STATUS, status, response);
      if (response == 0 && status[0] === 1'b1) begin
        break;
      end
      if (core_cycle - start > DRAIN_LIMIT) begin
        report_error($sformatf("drain hang: attempt %0d, disable written %0d cycles after the tick at which the pool's bindings expire, STATUS %08h (not flushed) %0d cycles after the write, bound %0d, in_tready %b, %0d taken beats inside",
                               attempt, offset, status, core_cycle - start, DRAIN_LIMIT, in_tready,
                               u_sb.inflight_count()));
        hung = 1'b1;
        return;
      end
    end
    progress($sformatf("drain attempt %0d, disable at offset %0d, flushed %0d cycles after the write", attempt, offset,
                       core_cycle - start));
    drain();
  endtask

  task automatic check_drain_sweep();
    longint tick_edge;
    int attempts;
    int first_offset;
    bit hung;
    if (!$value$plusargs("drain_attempts=%d", attempts)) begin
      attempts = SWEEP_ATTEMPTS;
    end
    if (!$value$plusargs("drain_first=%d", first_offset)) begin
      first_offset = SWEEP_FIRST;
    end
    progress("disable among aging evictions with the pool used up");
    disable_engine();
    for (int e = 0; e < 16; e++) begin
      set_pool(e, 32'hCB00_7100 + 32'(e + 1), 8'(8'h80 + e), e == SWEEP_POOL_ENTRY);
    end
    set_timeouts(1, 1);
    write_register(ADDRESS_TICK_PERIOD, 32'h1);
    find_tick_edge(tick_edge);
    for (int attempt = 0; attempt < attempts; attempt++) begin
      drain_attempt(attempt, first_offset + attempt * SWEEP_STEP, tick_edge, hung);
      if (hung) begin
        finish_run();
      end
    end
    progress($sformatf("%0d drains ended within %0d cycles", attempts, DRAIN_LIMIT));
  endtask

  // Send a burst of hits to each slice and time it
  // The bound lets the burst run at TRACK_DEPTH requests a credit round trip
  // plus the latency of its last hit and 3 cycles, so a slice that works
  // with one credit fewer misses it.
  task automatic check_slice_bursts(string when);
    flow_t burst_flows [$];
    longint start;
    longint took;
    int limit;
    limit = (BURST_HITS * CREDIT_ROUND_TRIP + TRACK_DEPTH - 1) / TRACK_DEPTH;
    if (limit < BURST_HITS) begin
      limit = BURST_HITS;
    end
    limit += 19;
    for (int slice = 0; slice < 4; slice++) begin
      burst_flows.delete();
      for (int i = 0; i < 4; i++) begin
        burst_flows.push_back(make_flow(17, slice));
        send(outbound_beat(burst_flows[i]), 4);
      end
      drain();
      start = core_cycle;
      for (int i = 0; i < BURST_HITS; i++) begin
        send(outbound_beat(burst_flows[i % 4]));
      end
      drain();
      took = core_cycle - start - 8;
      progress($sformatf("%0d hits to slice %0d took %0d cycles, bound %0d", BURST_HITS, slice, took, limit));
      if (took > limit) begin
        report_error($sformatf("%0d hits to slice %0d took %0d cycles %s, over %0d", BURST_HITS, slice, took, when,
                               limit));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Random phases of traffic, backpressure, aging and reconfiguration

  task automatic test_mixed();
    int phase;
    logic [15:0] mask;
    configure_and_enable(16'h00FF, 63, 63, 1);
    u_sb.strict_aging = 1'b1;
    for (int round = 0; round < 14; round++) begin
      phase = $urandom_range(5);
      case (phase)
        0: begin
          progress("traffic");
          u_sink.set_mode($urandom_range(1), $urandom_range(20, 90));
          run_mix($urandom_range(800, 2000), $urandom_range(30), $urandom_range(80));
        end
        1: begin
          progress("slow-path mix under backpressure");
          u_sink.set_mode(1, $urandom_range(10, 60));
          for (int i = 0; i < 400; i++) begin
            send(($urandom_range(1) == 0) ? mangle(mix_beat(10, 40)) : mix_beat(10, 40));
            if (u_source.queue.size() > 8) begin
              wait_core(6);
            end
          end
        end
        2: begin
          progress("short timeouts and aging");
          drain();
          set_timeouts($urandom_range(1, 3), $urandom_range(1, 3));
          run_mix(600, 20, 40);
          u_sink.set_mode(0);
          drain();
          wait_core($urandom_range(2, 5) * 1024);
          set_timeouts(63, 63);
        end
        3: begin
          progress("disable, new pools, enable");
          u_sink.set_mode(0);
          disable_engine();
          mask = 16'($urandom_range(1, 16'hFFFF));
          set_standard_pools(mask);
          enable_engine();
          run_mix(800, 20, 40);
        end
        4: begin
          progress("counter clears");
          clear_counters();
          run_mix(500, 10, 50);
        end
        default: begin
          progress("egress stalls");
          u_sink.set_mode(2);
          run_mix($urandom_range(50, 300), 10, 50);
          u_sink.set_mode(0);
          run_mix(300, 10, 50);
        end
      endcase
    end
    u_sink.set_mode(0);
    drain();
  endtask

  // ------------------------------------------------------------------
  // Resets

  // Bring the engine back to running after a core reset
  task automatic recover_from_core_reset();
    wait_initialized();
    configure_and_enable(16'h0001, 63, 63, 1);
  endtask

  // Offer traffic continuously in the background
  bit background_on = 1'b0;
  int background_new = 10;
  int background_inbound = 40;

  task automatic run_background();
    forever begin
      @(posedge core_clk);
      if (background_on) begin
        while (u_source.queue.size() < 3) begin
          send(mix_beat(background_new, background_inbound));
        end
      end
    end
  endtask

  // Start an access and assert a reset at its k-th fabric edge
  task automatic reset_during_access(bit core, bit fabric, int edge_number, bit write, logic [11:0] address,
                                     logic [31:0] data, output int response, output logic [31:0] read_value);
    real offset;
    offset = real'($urandom_range(1, 2400)) / 1000.0;
    fork
      begin
        if (write) begin
          u_ahb.write(address, data, response);
        end else begin
          u_ahb.read(address, read_value, response);
        end
      end
      begin
        @(negedge fabric_clk);
        repeat (edge_number + 1) @(posedge fabric_clk);
        #(offset);
        fork
          if (core) pulse_core_reset(RESET_MINIMUM_NS);
          if (fabric) pulse_fabric_reset(RESET_MINIMUM_NS + (core ? real'($urandom_range(2000)) / 1000.0 : 0.0));
        join
      end
    join
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int response;
    configure_and_enable(16'h0001, 63, 63, 1);
    fork
      run_background();
    join_none
    background_on = 1'b1;

    // Core reset alone in mid-traffic, with beats offered throughout (R8, R19)
    progress("core reset alone in mid-traffic");
    for (int i = 0; i < 6; i++) begin
      wait_core($urandom_range(200, 600));
      random_offset();
      pulse_core_reset(RESET_MINIMUM_NS + ((i % 2 == 0) ? 0.0 : real'($urandom_range(20000)) / 1000.0));

      // Access in the first fabric cycle after the reset ends
      u_ahb.read(ADDRESS_TIMEOUT, value, response);
      recover_from_core_reset();
      read_register(ADDRESS_TIMEOUT, value);
    end

    // Core reset in each cycle of a register transfer
    progress("core reset in each cycle of a register transfer");
    for (int k = 0; k < 16; k++) begin
      reset_during_access(1'b1, 1'b0, k, k % 3 != 2, ADDRESS_TIMEOUT, 32'h0000_0515, response, value);
      wait_initialized();
      read_register(ADDRESS_TIMEOUT, value);
      if (value[13:0] !== 14'h3F3F) begin
        report_error($sformatf("TIMEOUT reads %08h after a core reset at fabric edge %0d of a write", value, k));
      end
    end
    recover_from_core_reset();
    wait_core(500);
    background_on = 1'b0;
    drain();
  endtask

  task automatic test_reset_fabric();
    logic [31:0] value;
    logic [31:0] counter;
    int response;
    longint rx_before_access;
    longint rx_at_completion;
    longint rx_before_read;
    longint clear_low;
    longint clear_high;
    bit performed;
    bit skipped;
    real offset;
    configure_and_enable(16'h0001, 63, 63, 1);
    fork
      run_background();
    join_none
    background_new = 0;
    background_inbound = 0;
    flows.push_back(make_flow(6));
    background_on = 1'b1;

    // Fabric reset alone with an idle bus, traffic undisturbed
    progress("fabric reset alone in mid-traffic");
    for (int i = 0; i < 6; i++) begin
      wait_core($urandom_range(100, 400));
      random_offset();
      pulse_fabric_reset(RESET_MINIMUM_NS + ((i % 2 == 0) ? 0.0 : real'($urandom_range(20000)) / 1000.0));
      read_register(ADDRESS_PREFIX0, value);
    end

    // Fabric reset in each cycle of a counter clear: the clear happens once or
    // not at all. Traffic stops at the reset, so a clear repeated after it
    // would leave the counter at zero.
    progress("fabric reset in each cycle of a register transfer");
    clear_low = u_sb.next_serial;
    write_register(ADDRESS_COUNTER, 32'h0);
    clear_high = u_sb.next_serial;
    for (int k = 0; k < 16; k++) begin
      background_on = 1'b1;
      wait_core(60);
      rx_before_access = u_sb.next_serial;
      rx_at_completion = -1;
      offset = real'($urandom_range(1, 2400)) / 1000.0;
      fork
        begin
          u_ahb.write(ADDRESS_COUNTER, 32'h0, response);
          if (response == 0) begin
            rx_at_completion = u_sb.next_serial;
          end
        end
        begin
          @(negedge fabric_clk);
          repeat (k + 1) @(posedge fabric_clk);
          #(offset);
          background_on = 1'b0;
          pulse_fabric_reset(RESET_MINIMUM_NS);
        end
      join
      rx_before_read = u_sb.next_serial;
      read_register(ADDRESS_COUNTER, counter);
      performed = longint'(counter) <= rx_before_read - rx_before_access &&
                  longint'(counter) >= rx_before_read - ((rx_at_completion >= 0) ? rx_at_completion : rx_before_read);
      skipped = rx_at_completion < 0 && longint'(counter) >= rx_before_read - clear_high &&
                longint'(counter) <= rx_before_read - clear_low;
      if (!performed && !skipped) begin
        report_error($sformatf("RX_PACKETS reads %0d after a fabric reset at edge %0d of its clear (response %0d): %0d beats came after the clear began, %0d after it ended",
                               counter, k, response, rx_before_read - rx_before_access,
                               (rx_at_completion >= 0) ? rx_before_read - rx_at_completion : 0));
      end
      if (performed) begin
        clear_low = rx_before_access;
        clear_high = (rx_at_completion >= 0) ? rx_at_completion : rx_before_read;
      end
      progress($sformatf("fabric reset at edge %0d of a counter clear: response %0d, counter %0d, %0d beats since the clear began, %0d to %0d since the one before",
                         k, response, counter, rx_before_read - rx_before_access, rx_before_read - clear_high,
                         rx_before_read - clear_low));
      u_sb.unknown_register.delete(ADDRESS_COUNTER);
    end
    background_on = 1'b1;

    // Fabric reset during writes of a setting: old or new value, never another
    for (int k = 0; k < 16; k++) begin
      reset_during_access(1'b0, 1'b1, k, 1'b1, ADDRESS_TICK_PERIOD, 32'(k + 2), response, value);
      read_register(ADDRESS_TICK_PERIOD, value);
      if (value != 32'(k + 2) && value != 32'(k + 1) && !(k == 0 && value == 32'd1)) begin
        report_error($sformatf("TICK_PERIOD reads %0d after a fabric reset during a write of %0d", value, k + 2));
      end
      write_register(ADDRESS_TICK_PERIOD, 32'(k + 2));
    end
    write_register(ADDRESS_TICK_PERIOD, 32'd1);
    background_on = 1'b0;
    drain();
    clear_counters();
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    int response;
    int order;
    configure_and_enable(16'h0001, 63, 63, 1);
    fork
      run_background();
    join_none
    background_on = 1'b1;
    progress("both resets, minimum length, in each cycle of a register transfer and in random order");
    for (int i = 0; i < 22; i++) begin
      wait_core($urandom_range(100, 500));
      order = (i < 16) ? 0 : 1 + i % 3;
      if (order == 0) begin
        reset_during_access(1'b1, 1'b1, i, i % 2 == 0, ADDRESS_TIMEOUT, 32'h0000_0707, response, value);
      end else begin
        random_offset();
        fork
          begin
            if (order == 2) begin
              #(real'($urandom_range(1, 8000)) / 1000.0);
            end
            pulse_core_reset(RESET_MINIMUM_NS);
          end
          begin
            if (order == 1) begin
              #(real'($urandom_range(1, 8000)) / 1000.0);
            end
            pulse_fabric_reset(RESET_MINIMUM_NS + ((order == 3) ? 6.0 : 0.0));
          end
        join
      end

      // Access in the first fabric cycle after both resets end
      u_ahb.read(ADDRESS_TIMEOUT, value, response);
      if (response == 0 && value[13:0] !== 14'h3F3F) begin
        report_error($sformatf("TIMEOUT reads %08h right after both resets", value));
      end
      recover_from_core_reset();
    end
    wait_core(500);
    background_on = 1'b0;
    drain();
  endtask

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core clock period %.3f ns", core_period_ns);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    core_high_ns = real'(int'(core_period_ns * 500.0)) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    fork
      run_core_clock();
      run_fabric_clock();
    join_none

    progress("start");
    fill_reset_values();
    check_case_files();
    initial_reset();
    progress("engine initialized");

    case (test_name)
      "workload": test_workload();
      "inbound_heavy": test_inbound_heavy();
      "translate": test_translate();
      "latency": test_latency();
      "pool": test_pool();
      "aging": test_aging();
      "enable": test_enable();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "mixed": test_mixed();
      "churn": test_churn();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    check_counters();
    finish_run();
  end

endmodule
