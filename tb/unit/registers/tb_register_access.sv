// Register path unit testbench with random clock ratios
module tb_register_access;

  localparam int TRANSFERS_FLUSHED = 800;
  localparam int TRANSFERS_RUNNING = 300;
  localparam int RESET_ROUNDS = 60;
  localparam logic [6:0] NOW_VALUE = 7'h2A;

  // Clocks with random periods and phase
  int   fabric_half;
  int   core_half;
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    fabric_half = $urandom_range(700, 2500);
    core_half = $urandom_range(350, 2500);
    $display("fabric period %0d ps, core period %0d ps", 2 * fabric_half, 2 * core_half);
    forever begin
      #(fabric_half);
      fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    #($urandom_range(0, 5000));
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  // Reset pins and their synchronizers, as at the top
  logic fabric_pin_n = 1'b0;
  logic core_pin_n = 1'b0;
  logic fabric_rst_n;
  logic core_rst_n;
  logic core_reset_seen_n;

  reset_sync u_fabric_reset (.clk(fabric_clk), .reset_in_n(fabric_pin_n), .test_mode(1'b0), .reset_out_n(fabric_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .reset_in_n(core_pin_n), .test_mode(1'b0), .reset_out_n(core_rst_n));
  reset_sync u_core_seen (.clk(fabric_clk), .reset_in_n(core_pin_n), .test_mode(1'b0), .reset_out_n(core_reset_seen_n));

  // Bus and core-side signals
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        flushed = 1'b1;
  logic        pool_empty = 1'b0;
  logic        enable;
  logic [31:0] tick_period;
  logic [5:0]  tcp_timeout;
  logic [5:0]  udp_timeout;
  logic [95:0] prefix;
  logic [15:0][31:0] pool_address;
  logic [15:0][7:0]  pool_block;
  logic [15:0] pool_enable;

  register_access u_access (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .core_reset_seen_n(core_reset_seen_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  engine_registers u_registers (
    .core_clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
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
    .running(1'b0),
    .init_busy(1'b0),
    .pool_empty(pool_empty),
    .now(NOW_VALUE),
    .rx_event(1'b0),
    .tx_event(1'b0),
    .translated_out_event(1'b0),
    .translated_in_event(1'b0),
    .slow_event(1'b0),
    .bucket_full_event(1'b0),
    .pool_empty_event(1'b0),
    .no_mapping_event(1'b0),
    .binding_made_event(1'b0),
    .binding_expired_events(4'd0)
  );

  typedef struct {
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] data;
    int          id;
    bit          uncertain;
    bit          core_down;
  } transfer_t;

  int errors = 0;
  int next_id = 0;
  int completed = 0;
  int okay_count = 0;
  int error_count = 0;
  int performed = 0;

  // Register model
  logic [31:0] model [int];
  bit          known [int];

  function automatic bit is_mapped(input logic [11:0] address);
    if (address[1:0] != 2'b00) return 0;
    if (address <= 12'h010) return 1;
    if (address >= 12'h020 && address <= 12'h028) return 1;
    if (address >= 12'h100 && address <= 12'h17C) return 1;
    if (address >= 12'h200 && address <= 12'h224) return 1;
    return 0;
  endfunction

  function automatic bit is_protected(input logic [11:0] address);
    return (address >= 12'h020 && address <= 12'h028) || (address >= 12'h100 && address <= 12'h17C);
  endfunction

  task automatic reset_model();
    model.delete();
    known.delete();
    for (int a = 0; a < 4096; a += 4) begin
      if (is_mapped(12'(a))) begin
        model[a] = 32'd0;
        known[a] = 1;
      end
    end
    model[12'h008] = 32'd1;
    model[12'h00C] = 32'h0000_3F3F;
    model[12'h020] = 32'h0064_FF9B;
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] address);
    if (address == 12'h004) return {28'd0, pool_empty, 1'b0, 1'b0, flushed};
    if (address == 12'h010) return {25'd0, NOW_VALUE};
    return model[int'(address)];
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    logic [5:0] tcp;
    logic [5:0] udp;
    if (address == 12'h000) begin
      model[int'(address)] = {31'd0, data[0]};
    end else if (address == 12'h008) begin
      model[int'(address)] = data == 32'd0 ? 32'd1 : data;
    end else if (address == 12'h00C) begin
      tcp = data[5:0] == 6'd0 ? 6'd1 : data[5:0];
      udp = data[13:8] == 6'd0 ? 6'd1 : data[13:8];
      model[int'(address)] = {18'd0, udp, 2'd0, tcp};
    end else if (address >= 12'h020 && address <= 12'h028) begin
      model[int'(address)] = data;
    end else if (address >= 12'h100 && address <= 12'h17C && address[2] == 1'b0) begin
      model[int'(address)] = data;
    end else if (address >= 12'h100 && address <= 12'h17C) begin
      model[int'(address)] = {data[31], 15'd0, data[15:8], 8'd0};
    end else if (address >= 12'h200) begin
      model[int'(address)] = 32'd0;
    end
  endtask

  // Make a random transfer
  function automatic transfer_t make_transfer();
    transfer_t t;
    int kind;
    t.id = next_id;
    next_id++;
    t.write = $urandom_range(0, 1) == 1;
    t.size = 3'd2;
    t.data = {16'(t.id), 16'($urandom)};
    t.uncertain = 0;
    t.core_down = 0;
    kind = $urandom_range(0, 19);
    if (kind < 12) begin
      case ($urandom_range(0, 4))
        0: t.address = 12'(4 * $urandom_range(0, 4));
        1: t.address = 12'(12'h020 + 4 * $urandom_range(0, 2));
        2, 3: t.address = 12'(12'h100 + 4 * $urandom_range(0, 31));
        default: t.address = 12'(12'h200 + 4 * $urandom_range(0, 9));
      endcase
      if (t.address == 12'h008 && $urandom_range(0, 3) == 0) t.data = 32'd0;
      if (t.address == 12'h00C && $urandom_range(0, 3) == 0) t.data[13:8] = 6'd0;
    end else if (kind < 15) begin
      t.address = 12'($urandom) & 12'hFFC;
      while (is_mapped(t.address)) begin
        t.address = 12'($urandom) & 12'hFFC;
      end
    end else if (kind < 17) begin
      t.address = 12'($urandom);
      if (t.address[1:0] == 2'b00) t.address[0] = 1'b1;
    end else begin
      t.address = 12'($urandom);
      t.size = 3'($urandom_range(0, 1));
      if ($urandom_range(0, 3) == 0) t.size = 3'($urandom_range(3, 7));
    end
    return t;
  endfunction

  // Bus master, one address phase and one data phase in flight
  transfer_t queue [$];
  transfer_t address_transfer;
  transfer_t data_transfer;
  bit        address_active = 0;
  bit        data_active = 0;
  transfer_t issued [$];
  bit        previous_error_first = 0;
  int        master_load = 10;

  task automatic complete(input transfer_t t, input logic response, input logic [31:0] read_data);
    bit expected_error;
    completed++;
    if (response) error_count++; else okay_count++;
    expected_error = t.size != 3'd2 || !is_mapped(t.address) || (t.write && is_protected(t.address) && !flushed) || t.core_down;
    // A transfer near a reset is checked only if it met the core in reset
    if (t.uncertain && !t.core_down) begin
      if (!response && t.write) begin
        known[int'(t.address)] = 0;
      end
      return;
    end
    if (response != expected_error) begin
      errors++;
      $display("FAIL: transfer %0d at %03h write %0d size %0d: response %0d, expected %0d", t.id, t.address, t.write, t.size, response, expected_error);
      return;
    end
    if (response) return;
    if (t.write) begin
      model_write(t.address, t.data);
      known[int'(t.address)] = 1;
    end else if (!known.exists(int'(t.address)) || known[int'(t.address)]) begin
      if (read_data !== model_read(t.address)) begin
        errors++;
        $display("FAIL: read %03h gave %08h, expected %08h", t.address, read_data, model_read(t.address));
      end
    end else begin
      model[int'(t.address)] = read_data;
      known[int'(t.address)] = 1;
    end
  endtask

  // Drop the bus at once when the master's reset asserts
  always @(negedge fabric_pin_n) begin
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
  end

  always @(posedge fabric_clk) begin
    if (!fabric_pin_n) begin
      address_active = 0;
      data_active = 0;
      previous_error_first = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'd0;
    end else begin
      // Check the two-cycle ERROR
      if (previous_error_first && !(ahb_hresp && ahb_hreadyout)) begin
        errors++;
        $display("FAIL: ERROR response without its second cycle at %0t", $time);
      end
      if (ahb_hresp && ahb_hreadyout && !previous_error_first) begin
        errors++;
        $display("FAIL: ERROR response without its first cycle at %0t", $time);
      end
      previous_error_first = ahb_hresp && !ahb_hreadyout;
      if (ahb_hreadyout) begin
        if (data_active) begin
          complete(data_transfer, ahb_hresp, ahb_hrdata);
        end
        data_active = address_active;
        if (address_active) begin
          data_transfer = address_transfer;
          data_transfer.core_down = !core_reset_seen_n;
          if (data_transfer.size == 3'd2 && data_transfer.address[1:0] == 2'b00) begin
            issued.push_back(data_transfer);
          end
          ahb_hwdata <= data_transfer.write ? data_transfer.data : 32'($urandom);
        end
        address_active = 0;
        if (queue.size() > 0 && $urandom_range(0, 9) < master_load) begin
          address_transfer = queue.pop_front();
          address_active = 1;
          ahb_hsel <= 1'b1;
          ahb_htrans <= $urandom_range(0, 1) == 1 ? 2'd2 : 2'd3;
          ahb_haddr <= address_transfer.address;
          ahb_hwrite <= address_transfer.write;
          ahb_hsize <= address_transfer.size;
        end else begin
          ahb_hsel <= $urandom_range(0, 1) == 1;
          ahb_htrans <= 2'($urandom_range(0, 1));
          ahb_haddr <= 12'($urandom);
          ahb_hwrite <= 1'($urandom);
        end
      end
    end
  end

  // Check every core access against the transfers issued
  // Transfers ahead of the match were dropped by a reset and are never
  // performed later. A second access for one transfer finds no match.
  always @(posedge core_clk) begin
    if (core_rst_n && access_valid) begin
      performed++;
      while (issued.size() > 0 && !(issued[0].address == access_address && issued[0].write == access_write && (!access_write || issued[0].data == access_write_data))) begin
        void'(issued.pop_front());
      end
      if (issued.size() == 0) begin
        errors++;
        $display("FAIL: core access at %03h write %0d matches no transfer at %0t", access_address, access_write, $time);
      end else begin
        void'(issued.pop_front());
      end
    end
  end

  // Wait until the master has nothing in flight
  task automatic drain();
    int limit;
    limit = 0;
    while ((queue.size() > 0 || address_active || data_active) && limit < 200000) begin
      @(posedge fabric_clk);
      limit++;
    end
    if (limit >= 200000) begin
      errors++;
      $display("FAIL: bus hung with %0d transfers queued", queue.size());
    end
  endtask

  // Mark the transfers that a reset may cut
  // A write cut by a fabric reset may or may not have been performed.
  task automatic mark_uncertain();
    if (address_active) begin
      address_transfer.uncertain = 1;
    end
    if (data_active) begin
      data_transfer.uncertain = 1;
      if (data_transfer.write) begin
        known[int'(data_transfer.address)] = 0;
      end
    end
    for (int i = 0; i < queue.size(); i++) begin
      queue[i].uncertain = 1;
    end
  endtask

  // Run a burst of traffic with one or both resets somewhere inside it
  // Minimum lengths follow the specification's derivation, counted in the
  // clocks of this run: the core reset covers four fabric cycles and four
  // core cycles, the fabric reset four fabric cycles and three core cycles.
  task automatic reset_round(input int round);
    int which;
    int delay;
    int fabric_length;
    int core_length;
    int fabric_minimum;
    int core_minimum;
    fabric_minimum = 8 * fabric_half + 6 * core_half;
    core_minimum = 8 * fabric_half + 8 * core_half;
    which = round % 3;
    for (int i = 0; i < 6; i++) begin
      queue.push_back(make_transfer());
    end
    delay = $urandom_range(0, 40 * fabric_half);
    #(delay);
    if ($urandom_range(0, 2) == 0) begin
      fabric_length = fabric_minimum;
      core_length = core_minimum;
    end else begin
      fabric_length = $urandom_range(fabric_minimum, 2 * fabric_minimum);
      core_length = $urandom_range(core_minimum, 2 * core_minimum);
    end
    mark_uncertain();
    if (which == 0 || which == 2) begin
      fabric_pin_n = 1'b0;
    end
    if (which == 1 || which == 2) begin
      core_pin_n = 1'b0;
      flushed = 1'b1;
    end
    if (which == 2) begin
      // Release the two in either order, each after its own length
      if ($urandom_range(0, 1) == 1) begin
        #(fabric_length);
        fabric_pin_n = 1'b1;
        #($urandom_range(0, core_length));
        core_pin_n = 1'b1;
      end else begin
        #(core_length);
        core_pin_n = 1'b1;
        #($urandom_range(0, fabric_length));
        fabric_pin_n = 1'b1;
      end
    end else if (which == 1) begin
      // Keep transfers coming across the whole reset and its release
      master_load = 10;
      for (int i = 0; i < 40; i++) begin
        queue.push_back(make_transfer());
        queue[queue.size() - 1].uncertain = 1;
      end
      #(core_length);
      core_pin_n = 1'b1;
    end else begin
      #(fabric_length);
      fabric_pin_n = 1'b1;
    end
    if (which != 0) begin
      reset_model();
    end

    // Offer an access in the first cycle after the release
    queue.push_back(make_transfer());
    drain();
    #(core_minimum);
    for (int i = 0; i < 4; i++) begin
      queue.push_back(make_transfer());
    end
    drain();
  endtask

  initial begin
    reset_model();
    #($urandom_range(5000, 20000));
    fabric_pin_n = 1'b1;
    #($urandom_range(0, 4000));
    core_pin_n = 1'b1;
    repeat (10) @(posedge fabric_clk);

    $display("traffic while flushed: %0d transfers", TRANSFERS_FLUSHED);
    for (int i = 0; i < TRANSFERS_FLUSHED; i++) begin
      queue.push_back(make_transfer());
      if (i % 200 == 199) begin
        master_load = $urandom_range(2, 10);
        drain();
        $display("  %0d done, %0d errors", completed, errors);
      end
    end
    drain();

    $display("traffic while not flushed: %0d transfers", TRANSFERS_RUNNING);
    flushed = 1'b0;
    for (int i = 0; i < TRANSFERS_RUNNING; i++) begin
      queue.push_back(make_transfer());
    end
    drain();
    flushed = 1'b1;

    $display("reset rounds: %0d", RESET_ROUNDS);
    for (int r = 0; r < RESET_ROUNDS; r++) begin
      reset_round(r);
      if (r % 20 == 19) begin
        $display("  %0d rounds done, %0d errors", r + 1, errors);
      end
    end

    // Read every known register back
    for (int a = 0; a < 12'h230; a += 4) begin
      if (is_mapped(12'(a))) begin
        transfer_t t;
        t.id = next_id;
        next_id++;
        t.address = 12'(a);
        t.write = 0;
        t.size = 3'd2;
        t.data = 0;
        t.uncertain = 0;
        t.core_down = 0;
        queue.push_back(t);
      end
    end
    drain();

    $display("transfers %0d, okay %0d, error %0d, core accesses %0d", completed, okay_count, error_count, performed);
    if (errors == 0) begin
      $display("register_access: 1 passed, 0 failed");
    end else begin
      $display("register_access: 0 passed, 1 failed (%0d errors)", errors);
      $error("register_access test failed");
    end
    $finish;
  end

endmodule
