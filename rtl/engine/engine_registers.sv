// Engine register map
module engine_registers (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Register access
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [11:0]       access_address,
  input  logic [31:0]       access_write_data,
  output logic              access_done,
  output logic [31:0]       access_read_data,
  output logic              access_error,

  // Settings
  output logic              enable,
  output logic [31:0]       tick_period,
  output logic [5:0]        tcp_timeout,
  output logic [5:0]        udp_timeout,
  output logic [95:0]       prefix,
  output logic [15:0][31:0] pool_address,
  output logic [15:0][7:0]  pool_block,
  output logic [15:0]       pool_enable,

  // Status
  input  logic              flushed,
  input  logic              running,
  input  logic              init_busy,
  input  logic              pool_empty,
  input  logic [6:0]        now,

  // Counter events
  input  logic              rx_event,
  input  logic              tx_event,
  input  logic              translated_out_event,
  input  logic              translated_in_event,
  input  logic              slow_event,
  input  logic              bucket_full_event,
  input  logic              pool_empty_event,
  input  logic              no_mapping_event,
  input  logic              binding_made_event,
  input  logic [3:0]        binding_expired_events
);

  localparam int COUNTERS = 10;

  // Decode the address
  logic [9:0] word;
  logic       select_control;
  logic       select_status;
  logic       select_tick;
  logic       select_timeout;
  logic       select_now;
  logic [2:0] select_prefix;
  logic       select_pool;
  logic [3:0] pool_entry;
  logic       pool_port_word;
  logic       select_counter;
  logic [3:0] counter_index;
  logic       mapped;
  logic       protected_word;

  assign word = access_address[11:2];
  assign select_control = word == 10'h000;
  assign select_status = word == 10'h001;
  assign select_tick = word == 10'h002;
  assign select_timeout = word == 10'h003;
  assign select_now = word == 10'h004;
  assign select_prefix[0] = word == 10'h008;
  assign select_prefix[1] = word == 10'h009;
  assign select_prefix[2] = word == 10'h00A;
  assign select_pool = word[9:5] == 5'b00010;
  assign pool_entry = word[4:1];
  assign pool_port_word = word[0];
  assign select_counter = (word[9:4] == 6'b001000) & (word[3:0] < 4'(COUNTERS));
  assign counter_index = word[3:0];
  assign mapped = (access_address[1:0] == 2'b00) & (select_control | select_status | select_tick | select_timeout | select_now | (|select_prefix) | select_pool | select_counter);
  assign protected_word = (|select_prefix) | select_pool;

  // Refuse unmapped words, and pool or prefix writes unless flushed
  logic refused;
  logic write_strobe;

  assign refused = ~mapped | (access_write & protected_word & ~flushed);
  assign write_strobe = access_valid & access_write & ~refused;

  // Control register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_strobe && select_control) begin
      enable <= access_write_data[0];
    end
  end

  // Tick period register
  // Every gated group below has a synchronous reset value, so each gate also
  // opens while the reset is asserted.
  logic tick_clock;

  clock_gate u_tick_gate (
    .clk(core_clk),
    .enable(~rst_n | (write_strobe & select_tick)),
    .test_enable(scan_en),
    .gated_clk(tick_clock)
  );

  always_ff @(posedge tick_clock) begin
    if (!rst_n) begin
      tick_period <= 32'd1;
    end else begin
      tick_period <= (access_write_data == 32'd0) ? 32'd1 : access_write_data;
    end
  end

  // Timeout register
  logic timeout_clock;

  clock_gate u_timeout_gate (
    .clk(core_clk),
    .enable(~rst_n | (write_strobe & select_timeout)),
    .test_enable(scan_en),
    .gated_clk(timeout_clock)
  );

  always_ff @(posedge timeout_clock) begin
    if (!rst_n) begin
      tcp_timeout <= 6'd63;
      udp_timeout <= 6'd63;
    end else begin
      tcp_timeout <= (access_write_data[5:0] == 6'd0) ? 6'd1 : access_write_data[5:0];
      udp_timeout <= (access_write_data[13:8] == 6'd0) ? 6'd1 : access_write_data[13:8];
    end
  end

  // Prefix registers, one gate a word
  localparam logic [95:0] PREFIX_RESET = {32'h0064FF9B, 64'd0};

  for (genvar i = 0; i < 3; i++) begin : g_prefix
    logic        prefix_clock;
    logic [31:0] prefix_word;

    clock_gate u_gate (
      .clk(core_clk),
      .enable(~rst_n | (write_strobe & select_prefix[i])),
      .test_enable(scan_en),
      .gated_clk(prefix_clock)
    );

    always_ff @(posedge prefix_clock) begin
      if (!rst_n) begin
        prefix_word <= PREFIX_RESET[95 - 32 * i -: 32];
      end else begin
        prefix_word <= access_write_data;
      end
    end

    assign prefix[95 - 32 * i -: 32] = prefix_word;
  end

  // Pool registers, one gate for each word of an entry
  for (genvar e = 0; e < 16; e++) begin : g_pool
    logic        entry_write;
    logic        address_clock;
    logic        port_clock;
    logic [31:0] address_word;
    logic [7:0]  block_value;
    logic        enable_value;

    assign entry_write = write_strobe & select_pool & (pool_entry == 4'(e));

    clock_gate u_address_gate (
      .clk(core_clk),
      .enable(~rst_n | (entry_write & ~pool_port_word)),
      .test_enable(scan_en),
      .gated_clk(address_clock)
    );

    always_ff @(posedge address_clock) begin
      if (!rst_n) begin
        address_word <= 32'd0;
      end else begin
        address_word <= access_write_data;
      end
    end

    clock_gate u_port_gate (
      .clk(core_clk),
      .enable(~rst_n | (entry_write & pool_port_word)),
      .test_enable(scan_en),
      .gated_clk(port_clock)
    );

    always_ff @(posedge port_clock) begin
      if (!rst_n) begin
        block_value <= 8'd0;
        enable_value <= 1'b0;
      end else begin
        block_value <= access_write_data[15:8];
        enable_value <= access_write_data[31];
      end
    end

    assign pool_address[e] = address_word;
    assign pool_block[e] = block_value;
    assign pool_enable[e] = enable_value;
  end

  // Count binding expiries, up to one from each slice
  // Every event arrives from a register of its own unit, so the counters
  // take the pulses as they come.
  logic [2:0] expired_count;

  assign expired_count = 3'(binding_expired_events[0]) + 3'(binding_expired_events[1]) + 3'(binding_expired_events[2]) + 3'(binding_expired_events[3]);

  // Event counters, each behind its own gate
  // A clearing write wins over an event of the same cycle.
  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0][31:0] counter;

  assign event_pulse = {expired_count != 3'd0, binding_made_event, no_mapping_event, pool_empty_event, bucket_full_event, slow_event, translated_in_event, translated_out_event, tx_event, rx_event};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        clear;
    logic [31:0] step;
    logic        counter_clock;
    logic [31:0] count;

    assign clear = write_strobe & select_counter & (counter_index == 4'(k));
    assign step = (k == COUNTERS - 1) ? 32'(expired_count) : 32'd1;

    clock_gate u_gate (
      .clk(core_clk),
      .enable(~rst_n | clear | event_pulse[k]),
      .test_enable(scan_en),
      .gated_clk(counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n || clear) begin
        count <= 32'd0;
      end else begin
        count <= count + step;
      end
    end

    assign counter[k] = count;
  end

  // Select the read data by group
  // An unmapped word ends with ERROR whatever its data, so each group
  // selects by its own address bits alone.
  logic [31:0] misc_read;
  logic [31:0] pool_read;
  logic [3:0]  counter_pick;
  logic [31:0] counter_read;
  logic [31:0] read_value;

  always_comb begin
    case (word[3:0])
      4'h0: misc_read = {31'd0, enable};
      4'h1: misc_read = {28'd0, pool_empty, init_busy, running, flushed};
      4'h2: misc_read = tick_period;
      4'h3: misc_read = {18'd0, udp_timeout, 2'd0, tcp_timeout};
      4'h4: misc_read = {25'd0, now};
      4'h8: misc_read = prefix[95:64];
      4'h9: misc_read = prefix[63:32];
      4'hA: misc_read = prefix[31:0];
      default: misc_read = 32'd0;
    endcase
  end

  assign pool_read = pool_port_word ? {pool_enable[pool_entry], 15'd0, pool_block[pool_entry], 8'd0} : pool_address[pool_entry];

  // Fold the refused indices 10 to 15 onto 8 and 9
  assign counter_pick = counter_index[3] ? {3'b100, counter_index[0]} : counter_index;
  assign counter_read = counter[counter_pick];

  assign read_value = word[7] ? counter_read : (word[6] ? pool_read : misc_read);

  // Answer one cycle after the access
  logic answer_clock;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

  clock_gate u_answer_gate (
    .clk(core_clk),
    .enable(access_valid),
    .test_enable(scan_en),
    .gated_clk(answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    access_read_data <= read_value;
    access_error <= refused;
  end

endmodule
