// Register map, counters and tick unit testbench
module tb_engine_registers;

  logic              core_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              access_valid = 1'b0;
  logic              access_write = 1'b0;
  logic [11:0]       access_address = '0;
  logic [31:0]       access_write_data = '0;
  logic              access_done;
  logic [31:0]       access_read_data;
  logic              access_error;
  logic              enable;
  logic [31:0]       tick_period;
  logic [5:0]        tcp_timeout;
  logic [5:0]        udp_timeout;
  logic [95:0]       prefix;
  logic [15:0][31:0] pool_address;
  logic [15:0][7:0]  pool_block;
  logic [15:0]       pool_enable;
  logic              flushed = 1'b1;
  logic              running = 1'b0;
  logic              init_busy = 1'b1;
  logic              pool_empty = 1'b0;
  logic [6:0]        now;
  logic [8:0]        events = '0;
  logic [3:0]        expired = '0;

  engine_registers dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .enable(enable),
    .tick_period(tick_period),
    .tcp_timeout(tcp_timeout),
    .udp_timeout(udp_timeout),
    .prefix(prefix),
    .pool_address(pool_address),
    .pool_block(pool_block),
    .pool_enable(pool_enable),
    .flushed(flushed),
    .running(running),
    .init_busy(init_busy),
    .pool_empty(pool_empty),
    .now(now),
    .rx_event(events[0]),
    .tx_event(events[1]),
    .translated_out_event(events[2]),
    .translated_in_event(events[3]),
    .slow_event(events[4]),
    .bucket_full_event(events[5]),
    .pool_empty_event(events[6]),
    .no_mapping_event(events[7]),
    .binding_made_event(events[8]),
    .binding_expired_events(expired)
  );

  tick_counter u_tick (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .tick_period(tick_period),
    .now(now)
  );

  always #500 core_clk = ~core_clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // One access; drive on the falling edge, answer one cycle later
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data, output logic error);
    @(negedge core_clk);
    access_valid = 1'b1;
    access_write = write;
    access_address = address;
    access_write_data = data;
    @(negedge core_clk);
    access_valid = 1'b0;
    if (!access_done) begin
      errors++;
      $display("FAIL: no answer for %03h", address);
    end
    read_data = access_read_data;
    error = access_error;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    access(1'b0, address, 32'd0, data, error);
    if (error || data !== value) begin
      errors++;
      $display("FAIL: read %03h gave %08h error %0d, expected %08h", address, data, error, value);
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic refused);
    logic [31:0] data;
    logic error;
    access(1'b1, address, value, data, error);
    if (error !== refused) begin
      errors++;
      $display("FAIL: write %03h error %0d, expected %0d", address, error, refused);
    end
  endtask

  task automatic expect_refused_read(input logic [11:0] address);
    logic [31:0] data;
    logic error;
    access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b1) begin
      errors++;
      $display("FAIL: read %03h was not refused", address);
    end
  endtask

  // Drive random events and count them
  int expected_count [10];

  task automatic random_events(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(negedge core_clk);
      events = 9'($urandom);
      expired = 4'($urandom);
      for (int k = 0; k < 9; k++) begin
        expected_count[k] += events[k];
      end
      expected_count[9] += expired[0] + expired[1] + expired[2] + expired[3];
    end
    @(negedge core_clk);
    events = '0;
    expired = '0;
    repeat (2) @(negedge core_clk);
  endtask

  // Measure the cycles between two steps of NOW
  task automatic measure_tick(input int expected_cycles);
    int start;
    int limit;
    logic [6:0] last;
    limit = cycle + 4 * expected_cycles + 8192;
    last = now;
    while (now == last && cycle < limit) @(posedge core_clk);
    start = cycle;
    last = now;
    while (now == last && cycle < limit) @(posedge core_clk);
    if (cycle - start != expected_cycles) begin
      errors++;
      $display("FAIL: tick every %0d cycles, expected %0d", cycle - start, expected_cycles);
    end else begin
      $display("  tick every %0d cycles", expected_cycles);
    end
  endtask

  logic [31:0] data;
  logic        error;

  initial begin
    // Release the reset on the falling edge, like every other input
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;

    $display("reset values");
    expect_read(12'h000, 32'd0);
    expect_read(12'h004, 32'h0000_0005);
    expect_read(12'h008, 32'd1);
    expect_read(12'h00C, 32'h0000_3F3F);
    expect_read(12'h020, 32'h0064_FF9B);
    expect_read(12'h024, 32'd0);
    expect_read(12'h028, 32'd0);
    for (int e = 0; e < 16; e++) begin
      expect_read(12'(12'h100 + 8 * e), 32'd0);
      expect_read(12'(12'h104 + 8 * e), 32'd0);
    end
    for (int k = 0; k < 10; k++) begin
      expect_read(12'(12'h200 + 4 * k), 32'd0);
    end
    if (prefix !== {32'h0064FF9B, 64'd0} || tick_period !== 32'd1 || tcp_timeout !== 6'd63 || udp_timeout !== 6'd63 || enable !== 1'b0) begin
      errors++;
      $display("FAIL: reset outputs");
    end

    $display("writes and zero rules");
    expect_write(12'h000, 32'hFFFF_FFFF, 1'b0);
    expect_read(12'h000, 32'd1);
    expect_write(12'h008, 32'd0, 1'b0);
    expect_read(12'h008, 32'd1);
    expect_write(12'h008, 32'd7, 1'b0);
    expect_read(12'h008, 32'd7);
    expect_write(12'h00C, 32'hFFFF_C0C0, 1'b0);
    expect_read(12'h00C, 32'h0000_0101);
    expect_write(12'h00C, 32'h0000_2A15, 1'b0);
    expect_read(12'h00C, 32'h0000_2A15);
    if (tcp_timeout !== 6'h15 || udp_timeout !== 6'h2A) begin
      errors++;
      $display("FAIL: timeout outputs");
    end
    expect_write(12'h004, 32'hFFFF_FFFF, 1'b0);
    expect_write(12'h010, 32'hFFFF_FFFF, 1'b0);
    expect_read(12'h004, 32'h0000_0005);
    expect_read(12'h010, {25'd0, now});

    $display("pool and prefix writes while flushed");
    expect_write(12'h024, 32'h1234_5678, 1'b0);
    expect_write(12'h028, 32'h9ABC_DEF0, 1'b0);
    expect_read(12'h024, 32'h1234_5678);
    if (prefix !== {32'h0064FF9B, 32'h12345678, 32'h9ABCDEF0}) begin
      errors++;
      $display("FAIL: prefix output %h", prefix);
    end
    for (int e = 0; e < 16; e++) begin
      expect_write(12'(12'h100 + 8 * e), 32'hC000_0200 + e, 1'b0);
      expect_write(12'(12'h104 + 8 * e), 32'hFFFF_FFFF ^ (e << 31), 1'b0);
    end
    for (int e = 0; e < 16; e++) begin
      expect_read(12'(12'h100 + 8 * e), 32'hC000_0200 + e);
      expect_read(12'(12'h104 + 8 * e), (e % 2 == 0) ? 32'h8000_FF00 : 32'h0000_FF00);
      if (pool_address[e] !== 32'hC000_0200 + e || pool_block[e] !== 8'hFF || pool_enable[e] !== (e % 2 == 0)) begin
        errors++;
        $display("FAIL: pool %0d outputs", e);
      end
    end

    $display("pool and prefix writes while not flushed");
    flushed = 1'b0;
    expect_write(12'h020, 32'h0, 1'b1);
    expect_write(12'h100, 32'h0, 1'b1);
    expect_write(12'h17C, 32'h0, 1'b1);
    expect_read(12'h020, 32'h0064_FF9B);
    expect_read(12'h100, 32'hC000_0200);
    expect_write(12'h000, 32'd0, 1'b0);
    expect_read(12'h004, 32'h0000_0004);
    flushed = 1'b1;

    $display("unmapped and unaligned addresses");
    expect_refused_read(12'h014);
    expect_refused_read(12'h01C);
    expect_refused_read(12'h02C);
    expect_refused_read(12'h0FC);
    expect_refused_read(12'h180);
    expect_refused_read(12'h228);
    expect_refused_read(12'h23C);
    expect_refused_read(12'h240);
    expect_refused_read(12'hFFC);
    expect_refused_read(12'h001);
    expect_refused_read(12'h102);
    expect_refused_read(12'h203);
    expect_write(12'h014, 32'd0, 1'b1);
    expect_write(12'h230, 32'd0, 1'b1);

    $display("counters");
    for (int k = 0; k < 10; k++) begin
      expected_count[k] = 0;
    end
    random_events(3000);
    for (int k = 0; k < 10; k++) begin
      expect_read(12'(12'h200 + 4 * k), 32'(expected_count[k]));
    end

    // Clear each counter with an event in the access cycle, which the clear
    // loses, then with one in the cycle after, which counts after the clear
    for (int k = 0; k < 10; k++) begin
      @(negedge core_clk);
      if (k < 9) events[k] = 1'b1; else expired = 4'b1011;
      access_valid = 1'b1;
      access_write = 1'b1;
      access_address = 12'(12'h200 + 4 * k);
      access_write_data = 32'hFFFF_FFFF;
      @(negedge core_clk);
      access_valid = 1'b0;
      events = '0;
      expired = '0;
      repeat (2) @(negedge core_clk);
      expect_read(12'(12'h200 + 4 * k), 32'd0);
      @(negedge core_clk);
      access_valid = 1'b1;
      access_write = 1'b1;
      access_address = 12'(12'h200 + 4 * k);
      @(negedge core_clk);
      access_valid = 1'b0;
      if (k < 9) events[k] = 1'b1; else expired = 4'b1011;
      @(negedge core_clk);
      events = '0;
      expired = '0;
      repeat (2) @(negedge core_clk);
      expect_read(12'(12'h200 + 4 * k), k < 9 ? 32'd1 : 32'd3);
    end

    $display("tick counter");
    measure_tick(7 * 1024);
    expect_write(12'h008, 32'd1, 1'b0);
    measure_tick(1024);
    expect_write(12'h008, 32'd3, 1'b0);
    measure_tick(3 * 1024);
    expect_write(12'h008, 32'hFFFF_FFFF, 1'b0);
    repeat (3 * 1024) @(posedge core_clk);
    expect_write(12'h008, 32'd2, 1'b0);
    measure_tick(2 * 1024);
    expect_read(12'h010, {25'd0, now});

    if (errors == 0) begin
      $display("engine_registers: 1 passed, 0 failed");
    end else begin
      $display("engine_registers: 0 passed, 1 failed (%0d errors)", errors);
      $error("engine_registers test failed");
    end
    $finish;
  end

endmodule
