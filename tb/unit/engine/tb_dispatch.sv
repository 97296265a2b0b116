// Dispatch unit testbench
module tb_dispatch;
  import nat64_pkg::*;
  import engine_pkg::*;

  localparam int INDICES = 16;

  typedef struct {
    int                  tag;
    logic                inbound;
    logic                lookup;
    logic                keyless;
    logic                keyed_slow;
    logic [3:0]          reason;
    logic [1:0]          slice;
    logic [11:0]         index;
    logic [KEY_BITS-1:0] key;
    logic [15:0]         l4_checksum;
    logic [15:0]         packet_context;
    int                  destination;
    logic [12:0]         map_entry;
    int                  arrival;
    int                  due;
  } packet_t;

  typedef struct {
    int tag;
    int due;
  } event_t;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   pop = 1'b0;
  logic                   room;
  logic                   pipeline_empty;
  logic                   map_valid = 1'b0;
  logic [TAG_BITS-1:0]    map_tag = '0;
  logic                   map_inbound = 1'b0;
  logic                   map_lookup = 1'b0;
  logic                   map_keyless = 1'b0;
  logic                   map_keyed_slow = 1'b0;
  logic [3:0]             map_reason = '0;
  logic [1:0]             map_slice = '0;
  logic [INDEX_BITS-1:0]  map_index = '0;
  logic [KEY_BITS-1:0]    map_key = '0;
  logic [15:0]            map_l4_checksum = '0;
  logic [15:0]            map_context = '0;
  logic                   lookup_valid = 1'b0;
  logic [1:0]             lookup_slice = '0;
  logic [BUCKET_BITS-1:0] lookup_bucket = '0;
  logic [1:0]             lookup_way = '0;
  logic                   release_valid = 1'b0;
  logic [TAG_BITS-1:0]    release_tag = '0;
  logic [3:0]             credit = '0;
  logic [3:0]             slot_want = '0;
  logic                   credits_home;
  logic [3:0]             req_valid;
  logic [1:0]             req_op;
  logic [TAG_BITS-1:0]    req_tag;
  logic [KEY_BITS-1:0]    req_key;
  logic [INDEX_BITS-1:0]  req_index;
  logic [BUCKET_BITS-1:0] req_bucket;
  logic [1:0]             req_way;
  sideband_t [3:0]        sideband_head;
  logic [3:0]             sideband_pop = '0;
  logic                   slow_valid;
  slow_entry_t            slow_head;
  logic                   slow_pop = 1'b0;

  dispatch dut (.*);

  always #1 clk = ~clk;

  // Bench state
  packet_t     packets [64];
  logic [63:0] tag_busy = '0;
  logic [12:0] map [INDICES];
  packet_t     stage_classify;
  logic        stage_classify_valid = 1'b0;
  packet_t     stage_map;
  logic        stage_map_valid = 1'b0;
  int          arrivals [$];
  int          in_flight [4][$];
  event_t      credits [$];
  event_t      releases [$];
  int          slow_seen [$];
  int          last_leave [INDICES];
  int          outstanding [4];
  int          run [4];
  int          longest_run [4];
  int          cycle = 0;
  int          arrival_count = 0;
  int          sent_count = 0;
  int          left_count = 0;
  int          holds = 0;
  int          failed = 0;

  // Traffic settings
  logic traffic = 1'b0;
  int keyless_percent = 10;
  int inbound_percent = 40;
  int pass_percent = 10;
  int remap_percent = 2;
  int slice_mask = 15;
  int latency_least = 7;
  int latency_spread = 5;
  int slow_percent = 70;
  int credit_delay = 2;

  // Make a random packet with a free tag
  function automatic packet_t new_packet(input int tag);
    packet_t packet;
    int index;
    packet.tag = tag;
    packet.arrival = arrival_count;
    packet.keyless = $urandom_range(99) < keyless_percent;
    packet.inbound = $urandom_range(99) < inbound_percent;
    packet.keyed_slow = !packet.keyless && $urandom_range(99) < pass_percent;
    packet.lookup = packet.inbound && !packet.keyless;
    packet.reason = packet.keyless ? 4'($urandom_range(1, 7)) : (packet.keyed_slow ? 4'($urandom_range(8, 12)) : 4'd0);
    packet.slice = 2'($urandom_range(3)) & 2'(slice_mask == 1 ? 0 : 3);
    index = $urandom_range(INDICES - 1);
    packet.index = 12'(index * 257);
    packet.key = {$urandom, $urandom, $urandom, $urandom, $urandom};
    if (packet.inbound) begin
      packet.key = {{(KEY_BITS - 2){1'b0}}, packet.key[1:0]};
    end
    packet.l4_checksum = 16'($urandom);
    packet.packet_context = 16'($urandom);

    // Change a binding's place now and then
    if ($urandom_range(99) < remap_percent) begin
      map[index] = $urandom_range(3) == 0 ? 13'd0 : {1'b1, 2'($urandom_range(3)), 8'($urandom), 2'($urandom)};
    end
    packet.map_entry = map[index];
    if (packet.keyless) begin
      packet.destination = 4;
    end else if (!packet.inbound) begin
      packet.destination = packet.slice;
    end else if (packet.map_entry[12]) begin
      packet.destination = packet.map_entry[11:10];
    end else begin
      packet.destination = 4;
      if (!packet.keyed_slow) begin
        packet.reason = REASON_NO_MAPPING;
      end
    end
    return packet;
  endfunction

  // Leave: the response or slow-path entry reaches the rebuild
  task automatic leave(input int tag);
    packet_t packet;
    packet = packets[tag];
    if (packet.lookup) begin
      if (last_leave[packet.index / 257] > packet.arrival) begin
        $error("tag %0d of index %h leaves after a later packet of its index", tag, packet.index);
        failed++;
      end
      last_leave[packet.index / 257] = packet.arrival;
    end
    releases.push_back('{tag, cycle + 3});
    left_count++;
  endtask

  // Sample the request bus and the FIFO heads at each edge
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      for (int k = 0; k < 4; k++) begin
        if (req_valid[k]) begin
          packet_t packet;
          packet = packets[req_tag];
          if (packet.destination != k || !tag_busy[req_tag]) begin
            $error("request for tag %0d on slice %0d, expected %0d", req_tag, k, packet.destination);
            failed++;
          end
          if (req_op != (packet.keyed_slow ? OP_PASS : (packet.inbound ? OP_INBOUND : OP_OUTBOUND))) begin
            $error("tag %0d: op %0d", req_tag, req_op);
            failed++;
          end
          if (packet.inbound && {req_index, req_bucket, req_way, req_key[1:0]} !==
              {packet.index, packet.map_entry[9:2], packet.map_entry[1:0], packet.key[1:0]}) begin
            $error("tag %0d: inbound fields differ", req_tag);
            failed++;
          end
          if (!packet.inbound && req_key !== packet.key) begin
            $error("tag %0d: key differs", req_tag);
            failed++;
          end
          packets[req_tag].due = cycle + latency_least + $urandom_range(latency_spread);
          in_flight[k].push_back(req_tag);
          outstanding[k]++;
          if (outstanding[k] > TRACK_DEPTH) begin
            $error("slice %0d holds %0d requests", k, outstanding[k]);
            failed++;
          end
          sent_count++;
          run[k]++;
          if (run[k] > longest_run[k]) begin
            longest_run[k] = run[k];
          end
        end else begin
          run[k] = 0;
        end
      end
      if (dut.head_valid & dut.hold) begin
        holds++;
      end

      // Check that packets leave dispatch in arrival order
      if (dut.go) begin
        if (arrivals.size() == 0 || arrivals[0] != dut.head.tag) begin
          $error("tag %0d dispatched out of arrival order", dut.head.tag);
          failed++;
        end else begin
          void'(arrivals.pop_front());
        end
      end
    end
  end

  // Drive the inputs between edges
  always @(negedge clk) begin
    if (rst_n) begin
      int free_tag;

      // Return the due credits and tag releases
      credit = '0;
      for (int i = 0; i < credits.size(); i++) begin
        if (credits[i].due <= cycle && !credit[credits[i].tag]) begin
          credit[credits[i].tag] = 1'b1;
          outstanding[credits[i].tag]--;
          credits.delete(i);
          i--;
        end
      end
      release_valid = 1'b0;
      if (releases.size() > 0 && releases[0].due <= cycle) begin
        release_valid = 1'b1;
        release_tag = TAG_BITS'(releases[0].tag);
        tag_busy[releases[0].tag] = 1'b0;
        void'(releases.pop_front());
      end

      // Let each slice answer in request order
      sideband_pop = '0;
      for (int k = 0; k < 4; k++) begin
        if (in_flight[k].size() > 0 && packets[in_flight[k][0]].due <= cycle) begin
          int tag;
          tag = in_flight[k].pop_front();
          if (sideband_head[k] !== {packets[tag].reason[2:0], packets[tag].inbound, packets[tag].l4_checksum,
                                    packets[tag].packet_context}) begin
            $error("slice %0d: sideband of tag %0d differs", k, tag);
            failed++;
          end
          sideband_pop[k] = 1'b1;
          leave(tag);
          credits.push_back('{k, cycle + credit_delay});
        end
      end

      // Take the slow path now and then
      slow_pop = 1'b0;
      if (slow_valid && $urandom_range(99) < slow_percent) begin
        int tag;
        tag = slow_head.tag;
        if (packets[tag].destination != 4 || {slow_head.reason, slow_head.inbound, slow_head.l4_checksum,
            slow_head.packet_context} !== {packets[tag].reason, packets[tag].inbound, packets[tag].l4_checksum,
            packets[tag].packet_context}) begin
          $error("slow path: entry of tag %0d differs", tag);
          failed++;
        end
        slow_pop = 1'b1;
        leave(tag);
      end

      // Move the beats through the classify and map stages
      map_valid = stage_classify_valid;
      if (stage_classify_valid) begin
        stage_map = stage_classify;
        map_tag = TAG_BITS'(stage_map.tag);
        map_inbound = stage_map.inbound;
        map_lookup = stage_map.lookup;
        map_keyless = stage_map.keyless;
        map_keyed_slow = stage_map.keyed_slow;
        map_reason = stage_map.keyless | stage_map.keyed_slow ? stage_map.reason : 4'd0;
        map_slice = stage_map.slice;
        map_index = stage_map.index;
        map_key = stage_map.key;
        map_l4_checksum = stage_map.l4_checksum;
        map_context = stage_map.packet_context;
        lookup_valid = stage_map.map_entry[12];
        lookup_slice = stage_map.map_entry[11:10];
        lookup_bucket = stage_map.map_entry[9:2];
        lookup_way = stage_map.map_entry[1:0];
      end

      // Pop a new beat where room and a tag allow
      free_tag = -1;
      for (int t = 0; t < 64; t++) begin
        if (!tag_busy[t] && free_tag < 0) begin
          free_tag = t;
        end
      end
      pop = traffic & room & free_tag >= 0;
      stage_classify_valid = pop;
      if (pop) begin
        stage_classify = new_packet(free_tag);
        packets[free_tag] = stage_classify;
        tag_busy[free_tag] = 1'b1;
        arrivals.push_back(free_tag);
        arrival_count++;
      end
    end
  end

  // Run traffic and report the dispatch rate
  task automatic run_phase(input string name, input int cycles);
    int sent_before;
    sent_before = sent_count + left_count;
    for (int k = 0; k < 4; k++) begin
      longest_run[k] = 0;
    end
    sent_before = arrival_count;
    traffic = 1'b1;
    repeat (cycles) @(negedge clk);
    traffic = 1'b0;
    $display("dispatch: %s: %0d beats in %0d cycles, longest runs %0d %0d %0d %0d, %0d cycles held", name,
             arrival_count - sent_before, cycles, longest_run[0], longest_run[1], longest_run[2], longest_run[3],
             holds);
    repeat (200) @(negedge clk);
    if (arrivals.size() != 0 || !credits_home || !pipeline_empty) begin
      $error("%s: traffic did not drain", name);
      failed++;
    end
  endtask

  initial begin
    for (int i = 0; i < INDICES; i++) begin
      map[i] = '0;
      last_leave[i] = -1;
    end
    for (int k = 0; k < 4; k++) begin
      outstanding[k] = 0;
      run[k] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Mixed traffic with bindings that move between slices
    run_phase("mixed", 5000);

    // All traffic to slice 0 with a waiting slot and quick answers
    keyless_percent = 0;
    inbound_percent = 0;
    pass_percent = 0;
    slice_mask = 1;
    latency_least = 0;
    latency_spread = 0;
    slot_want = 4'b0001;
    run_phase("one slice, slot wanted", 2000);
    if (longest_run[0] != 15) begin
      $error("longest run %0d to a slice that wants a slot, expected 15", longest_run[0]);
      failed++;
    end
    slot_want = '0;
    run_phase("one slice, no slot wanted", 2000);

    // Late credits, so that they and not the sideband set the rate
    latency_least = 4;
    credit_delay = 30;
    run_phase("one slice, late credits", 2000);
    credit_delay = 2;

    // Keyless traffic only, as while disabled
    keyless_percent = 100;
    slow_percent = 100;
    run_phase("slow path only", 2000);

    if (failed == 0) begin
      $display("dispatch: %0d passed, 0 failed", sent_count + left_count);
    end else begin
      $display("dispatch: %0d passed, %0d failed", sent_count + left_count - failed, failed);
      $fatal(1, "dispatch failed");
    end
    $finish;
  end

endmodule
