// Port refill unit testbench
module tb_refill;
  import nat64_pkg::*;

  // Slice cycles from the request at the pins to its response
  localparam int LATENCY_LIMIT = 7;
  localparam int PORT_BUFFER = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Allocator
  logic [15:0]                pool_enable = 16'h000F;
  logic                       sweep_start = 1'b0;
  logic                       sweep_busy;
  logic                       allocate_enable = 1'b0;
  logic                       free_enable = 1'b0;
  logic                       ports_home;
  logic                       pool_empty;
  logic [3:0]                 port_valid;
  logic [INDEX_BITS-1:0]      port_index;
  logic [3:0]                 port_taken;
  logic [3:0]                 free_valid;
  logic [3:0][INDEX_BITS-1:0] free_index;
  logic [3:0]                 free_ack;

  port_allocator u_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .pool_enable(pool_enable),
    .sweep_start(sweep_start),
    .sweep_busy(sweep_busy),
    .flush(1'b0),
    .allocate_enable(allocate_enable),
    .free_enable(free_enable),
    .ports_home(ports_home),
    .pool_empty(pool_empty),
    .port_valid(port_valid),
    .port_index(port_index),
    .port_taken(port_taken),
    .free_valid(free_valid),
    .free_index(free_index),
    .free_ack(free_ack)
  );

  // Reverse map, which takes the slice's commits
  logic                        clear_start = 1'b0;
  logic                        clear_busy;
  logic [3:0]                  commit_valid;
  logic [3:0][INDEX_BITS-1:0]  commit_index;
  logic [3:0][BUCKET_BITS-1:0] commit_bucket;
  logic [3:0][1:0]             commit_way;
  logic [3:0]                  commit_ready;
  logic                        lookup_valid;
  logic [1:0]                  lookup_slice;
  logic [BUCKET_BITS-1:0]      lookup_bucket;
  logic [1:0]                  lookup_way;
  logic                        binding_made;
  logic                        commit_idle;

  reverse_map u_reverse_map (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .read(1'b0),
    .read_index('0),
    .lookup_index('0),
    .lookup_valid(lookup_valid),
    .lookup_slice(lookup_slice),
    .lookup_bucket(lookup_bucket),
    .lookup_way(lookup_way),
    .commit_valid(commit_valid),
    .commit_index(commit_index),
    .commit_bucket(commit_bucket),
    .commit_way(commit_way),
    .commit_ready(commit_ready),
    .binding_made(binding_made),
    .commit_idle(commit_idle),
    .clear_start(clear_start),
    .clear_busy(clear_busy)
  );

  // Slice 0 under test; slices 1 to 3 sit idle and keep their indices
  logic                   req_valid = 1'b0;
  logic [1:0]             req_op = OP_OUTBOUND;
  logic [TAG_BITS-1:0]    req_tag = '0;
  logic [KEY_BITS-1:0]    req_key = '0;
  logic                   credit;
  logic                   resp_valid;
  logic [TAG_BITS-1:0]    resp_tag;
  logic [1:0]             resp_outcome;
  logic [1:0]             resp_reason;
  logic [INDEX_BITS-1:0]  resp_index;
  logic [127:0]           resp_address;
  logic [15:0]            resp_port;
  logic                   slice_busy;
  logic                   slot_want;
  logic [3:0]             scan_out;

  assign port_taken[3:1] = '0;
  assign free_valid[3:1] = '0;
  assign free_index[3:1] = '0;
  assign commit_valid[3:1] = '0;
  assign commit_index[3:1] = '0;
  assign commit_bucket[3:1] = '0;
  assign commit_way[3:1] = '0;

  nat64_slice u_slice (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_tag(req_tag),
    .req_key(req_key),
    .req_index('0),
    .req_bucket('0),
    .req_way('0),
    .credit(credit),
    .resp_valid(resp_valid),
    .resp_ready(1'b1),
    .resp_tag(resp_tag),
    .resp_outcome(resp_outcome),
    .resp_reason(resp_reason),
    .resp_index(resp_index),
    .resp_address(resp_address),
    .resp_port(resp_port),
    .port_valid(port_valid[0]),
    .port_index(port_index),
    .port_taken(port_taken[0]),
    .pool_empty(pool_empty),
    .commit_valid(commit_valid[0]),
    .commit_ready(commit_ready[0]),
    .commit_index(commit_index[0]),
    .commit_bucket(commit_bucket[0]),
    .commit_way(commit_way[0]),
    .free_valid(free_valid[0]),
    .free_index(free_index[0]),
    .free_ack(free_ack[0]),
    .now(7'd0),
    .tcp_timeout(6'd63),
    .udp_timeout(6'd63),
    .flush(1'b0),
    .busy(slice_busy),
    .slot_want(slot_want)
  );

  // Count cycles at the rising edge and sample in mid-cycle
  longint cycle = 0;
  int     checks = 0;
  int     failed = 0;
  bit     trace = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Requests in flight by tag, recorded by the driver
  longint sent_cycle [64];
  bit     in_flight [64];
  int     burst_latency [$];
  int     worst = 0;
  int     outcome_count [4];

  always @(negedge clk) begin
    if (rst_n) begin
      if (resp_valid) begin
        int latency;
        if (!in_flight[resp_tag]) begin
          $error("response for tag %0d, which is not in flight", resp_tag);
          failed++;
        end
        in_flight[resp_tag] = 1'b0;
        latency = int'(cycle - sent_cycle[resp_tag]);
        burst_latency.push_back(latency);
        outcome_count[resp_outcome]++;
        checks++;
        if (resp_outcome != OUTCOME_NEW) begin
          $error("tag %0d: outcome %0d, expected a new binding", resp_tag, resp_outcome);
          failed++;
        end
        if (latency > LATENCY_LIMIT) begin
          $error("tag %0d answered after %0d slice cycles, above %0d", resp_tag, latency, LATENCY_LIMIT);
          failed++;
        end
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
  end

  // Check the allocator's hand-outs against the buffer size
  int buffer_count = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      buffer_count = buffer_count + int'(port_valid[0]) - int'(u_slice.u_port_buffer.pop);
      if (buffer_count > PORT_BUFFER) begin
        $error("slice 0 holds %0d indices, above %0d", buffer_count, PORT_BUFFER);
        failed++;
      end
    end
  end

  // Measure each refill from the take to the cycle its replacement can be taken
  // The buffer is full before every burst, so hand-outs pair with takes in order.
  longint take_cycle [$];
  int     round_trip_worst = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (port_valid[0] && take_cycle.size() > 0) begin
        int round_trip;
        round_trip = int'(cycle + 1 - take_cycle.pop_front());
        if (round_trip > round_trip_worst) begin
          round_trip_worst = round_trip;
        end
        if (round_trip > PORT_BUFFER - 1) begin
          $error("refill took %0d cycles, above the %0d that the buffer covers with one to spare", round_trip,
                 PORT_BUFFER - 1);
          failed++;
        end
        checks++;
      end
      if (u_slice.u_port_buffer.pop) begin
        take_cycle.push_back(cycle);
      end
    end
  end

  // Print the refill signals cycle by cycle while tracing
  always @(negedge clk) begin
    if (rst_n && trace) begin
      $display("refill: cycle %0d req %b tag %2d | take %b ready %b count %0d | port_taken %b port_valid %b | outstanding %0d handout %b to %0d | resp %b tag %2d",
               cycle, req_valid, req_tag, u_slice.u_port_buffer.pop, u_slice.u_port_buffer.ready,
               u_slice.u_port_buffer.count, port_taken[0], port_valid[0], u_allocator.outstanding[0],
               u_allocator.handout, u_allocator.handout_slice, resp_valid, resp_tag);
    end
  end

  // Keep the credits as dispatch does
  int credits = TRACK_DEPTH;
  int run_length = 0;

  always @(posedge clk) begin
    if (credit) begin
      credits++;
    end
  end

  // Make a key for a new flow whose bucket has a free way
  int key_count = 0;
  int bucket_fill [256];

  function automatic logic [KEY_BITS-1:0] new_key();
    logic [KEY_BITS-1:0] key;
    logic [15:0]         hash;
    do begin
      key_count++;
      key = {32'h20010DB8, 32'($urandom), 32'($urandom), 16'(key_count), 16'($urandom), 2'd0};
      key[1:0] = ($urandom_range(1) == 1) ? PROTOCOL_TCP : PROTOCOL_UDP;
      hash = crc16(key);
    end while (bucket_fill[hash[9:2]] >= 4);
    bucket_fill[hash[9:2]]++;
    return key;
  endfunction

  // Send a burst of new flows back to back, holding only for credits and idle slots
  int tag_next = 0;

  task automatic burst(input int flows, input string label);
    int sent;
    sent = 0;
    burst_latency.delete();
    while (sent < flows) begin
      @(negedge clk);
      if (credits > 0 && !(slot_want && run_length >= 15)) begin
        req_valid = 1'b1;
        req_tag = 6'(tag_next);
        req_key = new_key();
        sent_cycle[tag_next] = cycle;
        in_flight[tag_next] = 1'b1;
        tag_next = (tag_next + 1) % 64;
        credits--;
        run_length++;
        sent++;
      end else begin
        req_valid = 1'b0;
        run_length = 0;
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
    run_length = 0;
    repeat (60) @(negedge clk);
    begin
      string text;
      text = "";
      foreach (burst_latency[i]) begin
        text = {text, $sformatf(" %0d", burst_latency[i])};
      end
      $display("refill: %s: latencies%s", label, text);
    end
    if (burst_latency.size() != flows) begin
      $error("%s: %0d responses of %0d", label, burst_latency.size(), flows);
      failed++;
    end
  endtask

  initial begin
    for (int i = 0; i < 4; i++) begin
      outcome_count[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      bucket_fill[i] = 0;
    end
    if ($test$plusargs("trace")) begin
      trace = 1'b1;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Clear the map, wait for the slice's sweep, then fill the bitmap
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    wait (!clear_busy && !slice_busy);
    @(negedge clk);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    wait (!sweep_busy);
    @(negedge clk);
    allocate_enable = 1'b1;
    free_enable = 1'b1;
    repeat (40) @(negedge clk);

    // Bursts of new flows, so that word loads fall at every place in a burst
    for (int b = 0; b < 12; b++) begin
      burst(TRACK_DEPTH, $sformatf("burst %0d of %0d new flows", b, TRACK_DEPTH));
    end
    for (int b = 0; b < 8; b++) begin
      burst(2 * TRACK_DEPTH, $sformatf("burst %0d of %0d new flows", b, 2 * TRACK_DEPTH));
    end

    $display("refill: %0d new bindings, worst latency %0d slice cycles against %0d, worst refill %0d cycles against %0d",
             outcome_count[OUTCOME_NEW], worst, LATENCY_LIMIT, round_trip_worst, PORT_BUFFER - 1);
    if (failed == 0) begin
      $display("refill: %0d passed, 0 failed", checks);
    end else begin
      $display("refill: %0d passed, %0d failed", checks - failed, failed);
      $fatal(1, "refill failed");
    end
    $finish;
  end

endmodule
