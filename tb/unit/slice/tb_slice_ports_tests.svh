// Tests of the session slice port testbench

  // Wait for a number of frees in all
  task automatic wait_frees(input int count, input int limit = 3000);
    int guard = 0;
    while (frees_seen < count && guard < limit) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= limit) begin
      fail($sformatf("expected %0d frees, saw %0d", count, frees_seen));
    end
  endtask

  // Wait for the slice to ask for an idle slot
  task automatic wait_slot_want(input int limit = 1000);
    int guard = 0;
    while (!slot_want && guard < limit) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= limit) begin
      fail("the slice never asked for a slot");
    end
  endtask

  // Rotate the table by pass ops, so a later request lands on another entry
  task automatic rotate(input int count);
    int unsigned id;
    for (int i = 0; i < count; i++) begin
      send(OP_PASS, '0, id);
    end
    drain();
  endtask

  // Fill a bucket to four bindings, then expect it full
  task automatic fill_bucket(input logic [BUCKET_BITS-1:0] bucket);
    int unsigned id;
    int unsigned ids[$];
    int room;
    room = 4 - bound_in_bucket(bucket);
    for (int i = 0; i <= room; i++) begin
      send(OP_OUTBOUND, key_in_bucket(bucket, PROTOCOL_UDP), id);
      ids.push_back(id);
    end
    drain();
    foreach (ids[i]) begin
      if (i < room) begin
        expect_result(ids[i], OUTCOME_NEW);
      end else begin
        expect_result(ids[i], OUTCOME_NO_BINDING, SLICE_REASON_BUCKET_FULL);
      end
    end
  endtask

  // Lookups, inserts, a full bucket, an empty pool and inbound answers
  task automatic test_basic();
    int unsigned ids[6];
    logic [KEY_BITS-1:0] key;
    logic [BUCKET_BITS-1:0] bucket;
    start_test("basic lookups");
    allocator_on = 1'b1;
    key = random_key(PROTOCOL_TCP);
    send(OP_OUTBOUND, key, ids[0]);
    send(OP_OUTBOUND, key, ids[1]);
    send(OP_PASS, '0, ids[2]);
    drain();
    expect_result(ids[0], OUTCOME_NEW);
    expect_result(ids[1], OUTCOME_HIT);
    expect_result(ids[2], OUTCOME_PASS);
    expect_latency(ids[0], 6);
    send(OP_OUTBOUND, key, ids[0]);
    send(OP_INBOUND, {144'b0, PROTOCOL_UDP}, ids[1], results[ids[1]].index, bucket_of(key), committed_way[int'(results[ids[1]].index)]);
    drain();
    expect_result(ids[0], OUTCOME_HIT);
    expect_result(ids[1], OUTCOME_NO_BINDING, SLICE_REASON_NO_MAPPING);
    bucket = BUCKET_BITS'($urandom);
    fill_bucket(bucket);
    probe_bindings();

    // Empty pool
    allocator_on = 1'b0;
    idle(4);
    for (int i = 0; i < 6; i++) begin
      send(OP_OUTBOUND, random_key(PROTOCOL_UDP), ids[i]);
    end
    idle(2);
    pool.delete();
    drain();
    refill_pool(256, 1024);
    allocator_on = 1'b1;
    idle(10);
    probe_bindings();

    // Flush: every binding goes, and the buffered indices come back
    flush_slice();
    send(OP_OUTBOUND, key, ids[0]);
    drain();
    expect_result(ids[0], OUTCOME_NEW);
    check_accounting();
    probe_bindings();
    end_test("basic lookups");
  endtask

  // A request offered while the slice is in reset is never taken
  task automatic test_reset_request();
    int unsigned ids[8];
    logic [KEY_BITS-1:0] keys[8];
    start_test("request during reset");
    allocator_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++) begin
        keys[i] = random_key(PROTOCOL_TCP);
        send(OP_OUTBOUND, keys[i], ids[i]);
      end
      if (round == 2) begin
        drain();
      end
      reset_slice(3 + round, round != 1, 1'b1);
      idle(40);
      if (in_flight.size() != 0) begin
        fail("response model not empty after reset");
      end
      for (int i = 0; i < 8; i++) begin
        send(OP_OUTBOUND, keys[i], ids[i]);
      end
      drain();
      for (int i = 0; i < 8; i++) begin
        expect_result(ids[i], OUTCOME_NEW);
      end
      probe_bindings();
    end
    end_test("request during reset");
  endtask

  // A reset in each cycle around a free ends it; no free leaves in reset
  task automatic age_one(input logic [KEY_BITS-1:0] key);
    int unsigned id;
    reset_slice();
    allocator_on = 1'b1;
    now = 7'd0;
    tcp_timeout = 6'd1;
    idle(8);
    send(OP_OUTBOUND, key, id);
    drain();
    expect_result(id, OUTCOME_NEW);
  endtask

  task automatic test_reset_free();
    logic [KEY_BITS-1:0] key;
    int unsigned start;
    int free_cycle;
    int frees_before;
    start_test("reset around a free");
    key = random_key(PROTOCOL_TCP);

    // Time the free from the tick
    age_one(key);
    frees_before = frees_seen;
    start = cycle;
    now = 7'd2;
    wait_frees(frees_before + 1);
    free_cycle = int'(cycle - start);
    drain();

    for (int delay = free_cycle - 6; delay <= free_cycle + 1; delay++) begin
      age_one(key);
      start = cycle;
      now = 7'd2;
      while (int'(cycle - start) < delay) begin
        @(negedge clk);
      end
      reset_slice(3);
    end
    now = 7'd0;
    tcp_timeout = 6'd63;
    idle(10);
    end_test("reset around a free");
  endtask

  // A hit races the eviction of its binding, the eviction entering 1 to 10 cycles later
  task automatic expired_one(input logic [KEY_BITS-1:0] key, input logic [KEY_BITS-1:0] fillers[3], input int way);
    int unsigned id;
    reset_slice();
    allocator_on = 1'b1;
    tcp_timeout = 6'd1;
    udp_timeout = 6'd63;
    now = 7'd29;
    idle(8);
    for (int i = 0; i < way; i++) begin
      send(OP_OUTBOUND, fillers[i], id);
    end
    send(OP_OUTBOUND, key, id);
    drain();
    expect_result(id, OUTCOME_NEW);
  endtask

  task automatic test_hit_race();
    logic [KEY_BITS-1:0] key;
    logic [KEY_BITS-1:0] fillers[3];
    int unsigned start;
    int unsigned id;
    int unsigned hit;
    int want_cycle;
    int frees_before;
    start_test("hit against an eviction");
    for (int way = 0; way < 4; way++) begin
      key = random_key(PROTOCOL_TCP);
      for (int i = 0; i < 3; i++) begin
        fillers[i] = key_in_bucket(bucket_of(key), PROTOCOL_UDP);
      end

      // Time the request for a slot from the tick
      expired_one(key, fillers, way);
      start = cycle;
      now = 7'd31;
      wait_slot_want();
      want_cycle = int'(cycle - start);
      drain();

      // The hit moves the expiry to tick 32, whose bit 5 alone differs from the old stamp's
      for (int lead = 0; lead <= 4; lead++) begin
        for (int distance = 0; distance < ((way == 0) ? TRACK_DEPTH : 3); distance++) begin
          expired_one(key, fillers, way);
          frees_before = frees_seen;
          start = cycle;
          now = 7'd31;
          while (int'(cycle - start) < want_cycle - lead) begin
            @(negedge clk);
          end
          send(OP_OUTBOUND, key, hit);
          for (int i = 0; i < distance; i++) begin
            send(OP_PASS, '0, id);
          end
          idle(300);
          drain();
          if (results[hit].outcome == OUTCOME_HIT && frees_seen != frees_before) begin
            fail($sformatf("way %0d lead %0d distance %0d: refreshed binding evicted", way, lead, distance));
          end
          if (lead >= 2 && results[hit].outcome != OUTCOME_HIT) begin
            fail($sformatf("way %0d lead %0d distance %0d: hit lost to the eviction", way, lead, distance));
          end
          send(OP_OUTBOUND, key, id);
          drain();
          expect_result(id, OUTCOME_HIT);
        end
      end
    end
    now = 7'd0;
    tcp_timeout = 6'd63;
    end_test("hit against an eviction");
  endtask

  // Two inserts of one word wait for their index, which comes or fails later
  task automatic test_wait_pair();
    int unsigned id;
    int unsigned first;
    int unsigned second;
    logic [KEY_BITS-1:0] first_key;
    logic [KEY_BITS-1:0] second_key;
    logic [BUCKET_BITS-1:0] bucket;
    start_test("inserts of one word waiting for an index");
    for (int offset = 0; offset <= TRACK_DEPTH; offset++) begin
      for (int resolve = 0; resolve < 2; resolve++) begin
        for (int delay = 0; delay <= 8; delay += 4) begin
          allocator_on = 1'b0;
          reset_slice();
          rotate(offset);
          bucket = BUCKET_BITS'($urandom);
          first_key = key_in_bucket(bucket, PROTOCOL_TCP);
          second_key = key_in_bucket(bucket, PROTOCOL_UDP);
          send(OP_OUTBOUND, first_key, first);
          send(OP_OUTBOUND, second_key, second);

          // A later request ages the pair's order in the table
          if (delay == 4) begin
            send(OP_PASS, '0, id);
          end
          idle(delay);
          if (resolve == 0) begin
            allocator_on = 1'b1;
          end else begin
            pool.delete();
          end
          drain();
          if (resolve == 0) begin
            expect_result(first, OUTCOME_NEW);
            expect_result(second, OUTCOME_NEW);
          end else begin
            expect_result(first, OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
            expect_result(second, OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
            refill_pool(256, 256);
            allocator_on = 1'b1;
            idle(10);
          end
          fill_bucket(bucket);
          probe_bindings();
        end
      end
    end
    end_test("inserts of one word waiting for an index");
  endtask

  // An insert waits for its index while an eviction and a second insert of the
  // same word copy its fields. The race resolves in one of four ways:
  // 0 the index is handed out, 1 the pool is found empty and the freed index
  // returns to it, 2 the pool is found empty and stays so while the other
  // slices take the freed index, 3 as 1 with the allocator handing the
  // returned index out 8 cycles later, as the engine's allocator does.
  localparam int RESOLVE_HANDED = 0;
  localparam int RESOLVE_RETURNED = 1;
  localparam int RESOLVE_ELSEWHERE = 2;
  localparam int RESOLVE_LATE = 3;

  task automatic copy_race(input int offset, input int resolve, input int run);
    int unsigned id;
    int unsigned waiting;
    int unsigned copying;
    logic [KEY_BITS-1:0] keys[2];
    logic [KEY_BITS-1:0] waiting_key;
    logic [KEY_BITS-1:0] copying_key;
    logic [BUCKET_BITS-1:0] bucket;
    int frees_before;
    int variant;
    int returned;

    // Runs 3 to 7 repeat variant 1 with the race resolved 0 to 4 cycles
    // after the second insert, as that insert copies its fields
    variant = (run < 3) ? run : 1;
    allocator_on = 1'b0;
    reset_slice();
    now = 7'd0;
    tcp_timeout = 6'd1;
    bucket = BUCKET_BITS'($urandom);
    keys[0] = key_in_bucket(bucket, PROTOCOL_TCP);
    keys[1] = key_in_bucket(bucket, PROTOCOL_TCP);
    waiting_key = key_in_bucket(bucket, PROTOCOL_TCP);
    copying_key = key_in_bucket(bucket, PROTOCOL_TCP);

    // Bind two ways with the last two indices of the pool
    refill_pool(2, 16);
    allocator_on = 1'b1;
    rotate(offset);
    send(OP_OUTBOUND, keys[0], id);
    send(OP_OUTBOUND, keys[1], id);
    drain();
    allocator_on = 1'b0;
    refill_pool(256, 512);

    // Age both out, and hold the second eviction back by the free credit
    frees_before = frees_seen;
    hold_free_ack = 1'b1;
    now = 7'd2;
    wait_frees(frees_before + 1);

    // Insert into the freed way, then let the second eviction in
    send(OP_OUTBOUND, waiting_key, waiting);
    idle(8);

    // Variant 2 fills the table behind the waiting insert, so the
    // eviction takes the entry just before it in the ring
    if (variant == 2) begin
      for (int i = 0; i < TRACK_DEPTH - 1; i++) begin
        send(OP_PASS, '0, id);
      end
      idle(4);
    end
    hold_free_ack = 1'b0;
    if (variant == 0) begin
      wait_slot_want();
    end else begin
      wait_frees(frees_before + 2);
    end
    if (variant < 2) begin
      send(OP_OUTBOUND, copying_key, copying);
    end
    idle((run < 3) ? 6 : run - 3);
    if (resolve == RESOLVE_HANDED) begin
      allocator_on = 1'b1;
    end else begin
      pool.delete();
      other_slices = resolve == RESOLVE_ELSEWHERE;
    end
    if (variant == 2) begin
      idle(10);
      send(OP_OUTBOUND, copying_key, copying);
    end

    // Hand out what came back to the pool
    returned = 0;
    if (resolve == RESOLVE_LATE) begin
      idle(8);
      returned = pool.size();
      allocator_on = 1'b1;
    end
    drain();
    other_slices = 1'b0;
    if (frees_seen != frees_before + 2) begin
      fail($sformatf("offset %0d: %0d frees, expected 2", offset, frees_seen - frees_before));
    end
    if (resolve >= RESOLVE_ELSEWHERE && results.exists(waiting) && results.exists(copying)) begin
      $display("[%0d] waiting insert outcome %0d, copying insert outcome %0d, %0d indices returned", cycle, results[waiting].outcome, results[copying].outcome, returned);
    end
    if (resolve == RESOLVE_HANDED) begin
      expect_result(waiting, OUTCOME_NEW);
      expect_result(copying, OUTCOME_NEW);
    end else if (resolve == RESOLVE_LATE && returned > 0) begin
      expect_result(waiting, OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
      if (results.exists(copying) && results[copying].outcome != OUTCOME_NEW) begin
        expect_result(copying, OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
      end
    end else begin
      expect_result(waiting, OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
      expect_result(copying, OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
    end
    if (resolve != RESOLVE_HANDED) begin
      refill_pool(256, 1024);
      allocator_on = 1'b1;
      idle(10);
    end
    send(OP_OUTBOUND, waiting_key, id);
    drain();
    fill_bucket(bucket);
    probe_bindings();
  endtask

  task automatic test_wait_evict();
    start_test("eviction and insert copying a waiting insert");
    for (int offset = 0; offset <= TRACK_DEPTH; offset++) begin
      for (int resolve = RESOLVE_HANDED; resolve <= RESOLVE_RETURNED; resolve++) begin
        for (int run = 0; run < ((resolve == RESOLVE_HANDED) ? 8 : 3); run++) begin
          copy_race(offset, resolve, run);
        end
      end
    end
    now = 7'd0;
    tcp_timeout = 6'd63;
    end_test("eviction and insert copying a waiting insert");
  endtask

  // The copy race with the pool found empty at every cycle around the
  // copying insert's stage E. The freed index either goes to the other
  // slices, so the pool stays empty, or returns and is handed out later.
  // +copy_race_withhold instead keeps the returned index in the pool with
  // the allocator stopped, which no allocator does, and is expected to fail.
  task automatic test_copy_race_empty();
    int resolves[$];
    start_test("copy race with the pool found empty");
    if ($test$plusargs("copy_race_withhold")) begin
      resolves = '{RESOLVE_RETURNED};
    end else begin
      resolves = '{RESOLVE_ELSEWHERE, RESOLVE_LATE};
    end
    for (int offset = 0; offset <= TRACK_DEPTH; offset++) begin
      foreach (resolves[i]) begin
        for (int run = 0; run < 8; run++) begin
          $display("[%0d] offset %0d resolve %0d run %0d", cycle, offset, resolves[i], run);
          copy_race(offset, resolves[i], run);
        end
      end
    end
    now = 7'd0;
    tcp_timeout = 6'd63;
    end_test("copy race with the pool found empty");
  endtask

  // Two inserts nine entries apart wait for an index, with an eviction
  // allocated after the younger one
  task automatic test_wait_far();
    int unsigned id;
    int unsigned ids[2];
    logic [KEY_BITS-1:0] aged[2];
    logic [BUCKET_BITS-1:0] bucket;
    int frees_before;
    start_test("inserts nine entries apart waiting for an index");
    for (int offset = 0; offset <= TRACK_DEPTH; offset++) begin
      allocator_on = 1'b0;
      reset_slice();
      now = 7'd0;
      tcp_timeout = 6'd1;
      bucket = BUCKET_BITS'($urandom);
      aged[0] = key_in_bucket(bucket, PROTOCOL_TCP);
      aged[1] = key_in_bucket(bucket, PROTOCOL_TCP);

      // Bind two ways with the only two indices of the pool
      refill_pool(2, 32);
      allocator_on = 1'b1;
      rotate(offset);
      send(OP_OUTBOUND, aged[0], id);
      send(OP_OUTBOUND, aged[1], id);
      drain();
      allocator_on = 1'b0;
      refill_pool(256, 512);

      // Age both out, and hold the second eviction back by the free credit
      frees_before = frees_seen;
      hold_free_ack = 1'b1;
      now = 7'd2;
      wait_frees(frees_before + 1);

      // Fill the table around two waiting inserts, then let the eviction in
      send(OP_OUTBOUND, key_in_bucket(bucket + 8'd1, PROTOCOL_UDP), ids[0]);
      for (int i = 0; i < TRACK_DEPTH - 2; i++) begin
        send(OP_PASS, '0, id);
      end
      send(OP_OUTBOUND, key_in_bucket(bucket + 8'd2, PROTOCOL_UDP), ids[1]);
      idle(2);
      hold_free_ack = 1'b0;
      wait_frees(frees_before + 2);
      idle(4);
      allocator_on = 1'b1;
      drain();
      expect_result(ids[0], OUTCOME_NEW);
      expect_result(ids[1], OUTCOME_NEW);
      probe_bindings();
    end
    now = 7'd0;
    tcp_timeout = 6'd63;
    end_test("inserts nine entries apart waiting for an index");
  endtask

  // Two finished inserts nine entries apart wait for the commit port, with
  // only pass ops and one eviction between them
  task automatic test_commit_pick();
    int unsigned id;
    int unsigned ids[3];
    logic [KEY_BITS-1:0] aged[2];
    logic [BUCKET_BITS-1:0] bucket;
    int frees_before;
    start_test("commits of entries nine apart");
    for (int offset = 0; offset <= TRACK_DEPTH; offset++) begin
      allocator_on = 1'b1;
      reset_slice();
      now = 7'd0;
      tcp_timeout = 6'd1;
      bucket = BUCKET_BITS'($urandom);
      aged[0] = key_in_bucket(bucket, PROTOCOL_TCP);
      aged[1] = key_in_bucket(bucket, PROTOCOL_TCP);
      rotate(offset);
      send(OP_OUTBOUND, aged[0], id);
      send(OP_OUTBOUND, aged[1], id);
      drain();

      // Age both out, and hold the second eviction back by the free credit
      frees_before = frees_seen;
      hold_free_ack = 1'b1;
      now = 7'd2;
      wait_frees(frees_before + 1);

      // Hold the commit port, then fill the table around one eviction
      commit_mode = 1;
      idle(2);
      send(OP_OUTBOUND, key_in_bucket(bucket + 8'd1, PROTOCOL_UDP), ids[0]);
      send(OP_OUTBOUND, key_in_bucket(bucket + 8'd2, PROTOCOL_UDP), ids[1]);
      idle(6);
      hold_free_ack = 1'b0;
      wait_frees(frees_before + 2);
      for (int i = 0; i < TRACK_DEPTH - 3; i++) begin
        send(OP_PASS, '0, id);
      end
      send(OP_OUTBOUND, key_in_bucket(bucket + 8'd3, PROTOCOL_UDP), ids[2]);
      idle(20);
      commit_mode = 0;
      drain();
      for (int i = 0; i < 3; i++) begin
        expect_result(ids[i], OUTCOME_NEW);
      end
      if (frees_seen != frees_before + 2) begin
        fail($sformatf("offset %0d: %0d frees, expected 2", offset, frees_seen - frees_before));
      end
      probe_bindings();
    end
    now = 7'd0;
    tcp_timeout = 6'd63;
    end_test("commits of entries nine apart");
  endtask

  // Random traffic with aging and back-pressure, checked at the ports
  task automatic run_traffic(input int count, input bit aging, input int bucket_count, input int key_count = 48, input int tick_every = 40);
    logic [KEY_BITS-1:0] keys[48];
    logic [BUCKET_BITS-1:0] base;
    int unsigned id;
    int choice;
    base = BUCKET_BITS'($urandom);
    if (key_count < 48) begin
      base[0] = 1'b0;
    end
    for (int i = 0; i < 48; i++) begin
      keys[i] = key_in_bucket(base + BUCKET_BITS'(i % bucket_count), (i % 3 == 0) ? PROTOCOL_TCP : PROTOCOL_UDP);
    end
    for (int n = 0; n < count; n++) begin
      if (aging && n % tick_every == 0) begin
        now = now + 7'd1;
      end
      choice = $urandom % 100;
      if (choice < 60) begin
        send(OP_OUTBOUND, keys[$urandom % key_count], id);
      end else if (choice < 80) begin
        int picks[$];
        foreach (committed_bucket[index]) begin
          if (index_owner.exists(index)) begin
            picks.push_back(index);
          end
        end
        if (picks.size() > 0) begin
          int index;
          index = picks[$urandom % picks.size()];
          if ($urandom % 8 == 0) begin
            send(OP_INBOUND, {144'b0, 2'($urandom % 3)}, id, INDEX_BITS'(index), committed_bucket[index], committed_way[index]);
          end else begin
            send(OP_INBOUND, {144'b0, index_owner[index][1:0]}, id, INDEX_BITS'(index), committed_bucket[index], committed_way[index]);
          end
        end
      end else if (choice < 90) begin
        send(OP_PASS, '0, id);
      end else begin
        idle(1 + $urandom % 3);
      end
      if (n % 500 == 499) begin
        drain();
        probe_bindings(!aging);
        check_accounting();
      end
    end
    drain();
    probe_bindings(!aging);
    check_accounting();
  endtask

  task automatic test_random_ports();
    start_test("random traffic");
    reset_slice();
    allocator_on = 1'b1;
    refill_pool(64, 2048);
    response_mode = 1;
    commit_mode = 2;
    run_traffic(2000, 1'b0, 6);
    tcp_timeout = 6'd1;
    udp_timeout = 6'd2;
    run_traffic(4000, 1'b1, 4);

    // Churn the two buckets of one age word with few flows, a slow
    // allocator and a small pool, so inserts wait for indices or fail while
    // evictions and hits of the same words run close behind them
    now = now + 7'd4;
    idle(2000);
    drain();
    port_gap = 7;
    refill_pool(6, 3072);
    run_traffic(6000, 1'b1, 2, 12, 12);
    port_gap = 0;
    response_mode = 0;
    commit_mode = 0;
    tcp_timeout = 6'd63;
    udp_timeout = 6'd63;
    end_test("random traffic");
  endtask

  // Sustained workload at the load that one slice sees in the engine's workload
  // The engine's run gives u_slice0 a request in 26.2% of the cycles from
  // cycle 1,021 to 16,015, half of them inbound and 10% of them the first
  // packet of a new flow. Its bitmap is swept by cycle 935, and the run ends
  // at cycle 16,271. The shared request bus carries the other slices'
  // requests in the remaining cycles.
  localparam int WORKLOAD_PORTS_CYCLE = 935;
  localparam int WORKLOAD_START_CYCLE = 1021;
  localparam int WORKLOAD_CYCLES = 14995;
  localparam int WORKLOAD_END_CYCLE = 16271;
  localparam int WORKLOAD_SHARE = 2624;
  localparam int WORKLOAD_NEW_PERCENT = 10;
  localparam int WORKLOAD_INBOUND_PERCENT = 50;

  task automatic wait_cycle(input int unsigned target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Draw a flow's key from the documentation prefix, with a port of 1024 or above
  function automatic logic [KEY_BITS-1:0] flow_key();
    logic [1:0] protocol;
    protocol = ($urandom % 2 == 0) ? PROTOCOL_TCP : PROTOCOL_UDP;
    return {32'h2001_0DB8, $urandom, $urandom, $urandom, 16'(1024 + $urandom % 64512), protocol};
  endfunction

  // Put one request on the shared bus; the engine carries the index, bucket
  // and way of an inbound request in key bits that the request ignores
  task automatic bus_request(input bit own, input logic [1:0] op, input logic [KEY_BITS-1:0] key);
    request_t request;
    req_valid = own;
    req_op = op;
    req_tag = next_tag;
    req_key = key;
    req_index = key[23:12];
    req_bucket = key[11:4];
    req_way = key[3:2];
    if (own) begin
      request.id = next_id;
      request.op = op;
      request.tag = next_tag;
      request.key = key;
      request.index = key[23:12];
      request.bucket = key[11:4];
      request.way = key[3:2];
      request.sent = cycle;
      in_flight.push_back(request);
      next_id++;
    end
    next_tag++;
  endtask

  function automatic logic [KEY_BITS-1:0] inbound_key(input logic [1:0] protocol, input int index, input logic [BUCKET_BITS-1:0] bucket, input logic [1:0] way);
    return {122'b0, INDEX_BITS'(index), bucket, way, protocol};
  endfunction

  task automatic test_workload();
    logic [KEY_BITS-1:0] flows[$];
    logic [KEY_BITS-1:0] key;
    int draw;
    int choice;
    int own_count = 0;
    int new_count = 0;
    int inbound_count = 0;
    int ports_before;
    real end_ns;
    start_test("sustained workload");
    tcp_timeout = 6'd63;
    udp_timeout = 6'd63;

    // Hand out indices once the bitmap is swept, every fourth one to this slice
    wait_cycle(WORKLOAD_PORTS_CYCLE);
    pool.delete();
    for (int i = 0; i < 1024; i++) begin
      pool.push_back(INDEX_BITS'(4 * i));
    end
    pool_total = 1024;
    allocator_on = 1'b1;
    commit_mode = 3;
    wait_cycle(WORKLOAD_START_CYCLE);
    $display("[%0d] workload: %0d cycles, %0d requests in 10,000 cycles", cycle, WORKLOAD_CYCLES, WORKLOAD_SHARE);

    // Offer one request a cycle, this slice's at its share
    for (int n = 0; n < WORKLOAD_CYCLES; n++) begin
      if (int'($urandom % 10000) < WORKLOAD_SHARE && credits - int'(req_valid) > 0) begin
        draw = $urandom % 100;
        choice = -1;
        if (draw >= WORKLOAD_NEW_PERCENT && draw < WORKLOAD_NEW_PERCENT + WORKLOAD_INBOUND_PERCENT && flows.size() > 0) begin
          for (int attempt = 0; attempt < 6 && choice < 0; attempt++) begin
            choice = $urandom % flows.size();
            if (!bound_index.exists(flows[choice]) || !committed_bucket.exists(int'(bound_index[flows[choice]]))) begin
              choice = -1;
            end
          end
        end
        if (flows.size() == 0 || draw < WORKLOAD_NEW_PERCENT) begin
          key = flow_key();
          flows.push_back(key);
          bus_request(1'b1, OP_OUTBOUND, key);
          new_count++;
        end else if (choice >= 0) begin
          int index;
          index = int'(bound_index[flows[choice]]);
          bus_request(1'b1, OP_INBOUND, inbound_key(flows[choice][1:0], index, committed_bucket[index], committed_way[index]));
          inbound_count++;
        end else begin
          bus_request(1'b1, OP_OUTBOUND, flows[$urandom % flows.size()]);
        end
        own_count++;
      end else if ($urandom % 2 == 0) begin
        bus_request(1'b0, OP_OUTBOUND, flow_key());
      end else begin
        bus_request(1'b0, OP_INBOUND, inbound_key(($urandom % 2 == 0) ? PROTOCOL_TCP : PROTOCOL_UDP, $urandom % 4096, BUCKET_BITS'($urandom), 2'($urandom)));
      end
      @(negedge clk);
      if (n % 5000 == 4999) begin
        $display("[%0d] workload: %0d requests, %0d responses, %0d new bindings", cycle, own_count, checks, new_seen);
      end
    end
    req_valid = 1'b0;
    drain();
    wait_cycle(WORKLOAD_END_CYCLE);
    end_ns = $realtime;

    // Hold the load to its figures and the responses to the stated latency
    $display("[%0d] workload: %0d requests (%0d inbound, %0d of new flows), %0d new bindings, %0d commits, %0d indices taken, %0d frees",
             cycle, own_count, inbound_count, new_count, new_seen, commits_seen, pool_total - pool.size() - outstanding, frees_seen);
    $display("FIGURE slice_requests_per_kcycle %.1f", 1000.0 * real'(own_count) / real'(WORKLOAD_CYCLES));
    $display("FIGURE slice_latency_cycles %0d", max_latency);
    $display("FIGURE workload_end_ns %.3f", end_ns);
    if (checks != own_count) begin
      fail($sformatf("%0d responses to %0d requests", checks, own_count));
    end
    if (commits_seen != new_seen) begin
      fail($sformatf("%0d commits for %0d new bindings", commits_seen, new_seen));
    end
    if (max_latency > 6) begin
      fail($sformatf("a response took %0d cycles, more than 6", max_latency));
    end
    if (frees_seen != 0) begin
      fail($sformatf("%0d frees of bindings that cannot have expired", frees_seen));
    end
    check_accounting();

    // Look every binding up from both sides after the measured run
    commit_mode = 0;
    probe_bindings();
    end_test("sustained workload");
  endtask

  // Bindings in every lane of one age word, stepped through their expiry one
  // tick at a time, then looked up inbound by their stale map entries
  task automatic test_expiry_steps();
    int starts[3] = '{0, 100, 120};
    int tcp_ticks[3] = '{11, 20, 10};
    int udp_ticks[3] = '{13, 17, 14};
    logic [BUCKET_BITS-1:0] bucket;
    logic [1:0] protocol;
    int unsigned id;
    int unsigned ids[$];
    int indices[$];
    logic [BUCKET_BITS-1:0] buckets[$];
    logic [1:0] ways[$];
    logic [1:0] protocols[$];
    int last;
    start_test("expiry stepped one tick at a time");
    for (int round = 0; round < 3; round++) begin
      reset_slice();
      allocator_on = 1'b1;
      now = 7'(starts[round]);
      tcp_timeout = 6'(tcp_ticks[round]);
      udp_timeout = 6'(udp_ticks[round]);
      idle(8);

      // Bind four ways of an even and an odd bucket
      bucket = {7'($urandom), 1'b0};
      for (int b = 0; b < 2; b++) begin
        for (int way = 0; way < 4; way++) begin
          send(OP_OUTBOUND, key_in_bucket(bucket + 8'(b), (way % 2 == 0) ? PROTOCOL_TCP : PROTOCOL_UDP), id);
        end
      end
      drain();
      if (index_owner.size() != 8) begin
        fail($sformatf("round %0d: %0d bindings made, expected 8", round, index_owner.size()));
      end

      // Note each binding's place and expiry tick
      indices.delete();
      buckets.delete();
      ways.delete();
      protocols.delete();
      foreach (index_owner[index]) begin
        protocol = index_owner[index][1:0];
        expiry_tick[index] = (starts[round] + ((protocol == PROTOCOL_TCP) ? tcp_ticks[round] : udp_ticks[round])) % 128;
        indices.push_back(index);
        buckets.push_back(committed_bucket[index]);
        ways.push_back(committed_way[index]);
        protocols.push_back(protocol);
      end
      probe_bindings();

      // Step the tick to three past the last expiry
      last = (tcp_ticks[round] > udp_ticks[round]) ? tcp_ticks[round] : udp_ticks[round];
      $display("[%0d] round %0d: ticks %0d to %0d, expiry at %0d and %0d", cycle, round, starts[round], (starts[round] + last + 3) % 128, (starts[round] + tcp_ticks[round]) % 128, (starts[round] + udp_ticks[round]) % 128);
      for (int step = 1; step <= last + 3; step++) begin
        now = 7'(starts[round] + step);
        idle(400);
        foreach (expiry_tick[index]) begin
          if (7'(now - 7'(expiry_tick[index])) >= 7'd3 && 7'(now - 7'(expiry_tick[index])) < 7'd64) begin
            fail($sformatf("index %0d still bound at tick %0d, expiry tick %0d", index, now, expiry_tick[index]));
            expiry_tick.delete(index);
          end
        end
      end
      drain();

      // Look the removed bindings up by their stale map entries
      ids.delete();
      foreach (indices[i]) begin
        send(OP_INBOUND, {144'b0, protocols[i]}, id, INDEX_BITS'(indices[i]), buckets[i], ways[i]);
        ids.push_back(id);
      end
      drain();
      foreach (ids[i]) begin
        expect_result(ids[i], OUTCOME_NO_BINDING, SLICE_REASON_NO_MAPPING);
      end

      // Bind new flows in the same ways, then look the old indices up again
      for (int b = 0; b < 2; b++) begin
        for (int way = 0; way < 4; way++) begin
          send(OP_OUTBOUND, key_in_bucket(bucket + 8'(b), (way % 2 == 0) ? PROTOCOL_TCP : PROTOCOL_UDP), id);
        end
      end
      drain();
      ids.delete();
      foreach (indices[i]) begin
        protocol = protocols[i];
        foreach (committed_way[index]) begin
          if (index_owner.exists(index) && committed_bucket[index] == buckets[i] && committed_way[index] == ways[i]) begin
            protocol = index_owner[index][1:0];
          end
        end
        send(OP_INBOUND, {144'b0, protocol}, id, INDEX_BITS'(indices[i]), buckets[i], ways[i]);
        ids.push_back(id);
      end
      drain();
      foreach (ids[i]) begin
        expect_result(ids[i], OUTCOME_NO_BINDING, SLICE_REASON_NO_MAPPING);
      end
      probe_bindings();
    end
    now = 7'd0;
    tcp_timeout = 6'd63;
    udp_timeout = 6'd63;
    end_test("expiry stepped one tick at a time");
  endtask

  // Later packets of a new flow follow its first, which takes an index at
  // once, waits and takes one, or waits and finds the pool empty
  task automatic test_follow();
    int unsigned ids[3];
    int unsigned id;
    logic [KEY_BITS-1:0] key;
    int count;
    int commits_before;
    start_test("packets of a new flow behind its first");
    for (int offset = 0; offset <= TRACK_DEPTH; offset++) begin
      for (int resolve = 0; resolve < 3; resolve++) begin
        for (int pattern = 0; pattern < 3; pattern++) begin
          allocator_on = 1'b0;
          reset_slice();

          // Keep index 0 out, so a follower that answers too early shows
          refill_pool(256, 512 + 16 * offset);
          allocator_on = resolve == 0;
          idle(8);
          rotate(offset);
          key = random_key((pattern == 1) ? PROTOCOL_UDP : PROTOCOL_TCP);
          count = (pattern == 2) ? 3 : 2;
          commits_before = commits_seen;
          send(OP_OUTBOUND, key, ids[0]);
          if (pattern == 1) begin
            send(OP_PASS, '0, id);
          end
          for (int i = 1; i < count; i++) begin
            send(OP_OUTBOUND, key, ids[i]);
          end

          // Give the first its index, or empty the pool
          idle(6);
          if (resolve == 1) begin
            allocator_on = 1'b1;
          end
          if (resolve == 2) begin
            pool.delete();
          end
          drain();
          if (commits_seen - commits_before != int'(resolve < 2)) begin
            fail($sformatf("offset %0d: %0d commits for %0d bindings", offset, commits_seen - commits_before, int'(resolve < 2)));
          end
          if (resolve < 2) begin
            expect_result(ids[0], OUTCOME_NEW);
            for (int i = 1; i < count; i++) begin
              expect_result(ids[i], OUTCOME_HIT);
            end
          end else begin
            for (int i = 0; i < count; i++) begin
              expect_result(ids[i], OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
            end
            refill_pool(256, 1024);
            allocator_on = 1'b1;
            idle(10);
          end

          // The flow has one binding now
          send(OP_OUTBOUND, key, id);
          drain();
          expect_result(id, (resolve < 2) ? OUTCOME_HIT : OUTCOME_NEW);
          check_accounting();
          probe_bindings();
        end
      end
    end
    end_test("packets of a new flow behind its first");
  endtask

  // Inserts and hits of one bucket a few cycles apart, so each insert finds
  // the older writer of its other-fields word in the table
  task automatic test_word_gaps();
    int unsigned id;
    int unsigned ids[$];
    logic [KEY_BITS-1:0] keys[4];
    logic [BUCKET_BITS-1:0] bucket;
    start_test("inserts and hits of one word with gaps");
    for (int offset = 0; offset <= TRACK_DEPTH; offset++) begin
      for (int gap = 0; gap < 3; gap++) begin
        for (int pattern = 0; pattern < 2; pattern++) begin
          allocator_on = 1'b1;
          reset_slice();
          rotate(offset);
          bucket = BUCKET_BITS'($urandom);
          for (int way = 0; way < 4; way++) begin
            keys[way] = key_in_bucket(bucket, (way % 2 == 0) ? PROTOCOL_TCP : PROTOCOL_UDP);
          end

          // Bind the first way ahead when each insert follows a hit
          if (pattern == 1) begin
            send(OP_OUTBOUND, keys[0], id);
            drain();
          end
          ids.delete();
          for (int way = pattern; way < 4; way++) begin
            if (pattern == 1) begin
              send(OP_OUTBOUND, keys[way - 1], id);
              for (int i = 0; i < gap; i++) begin
                send(OP_PASS, '0, id);
              end
            end
            send(OP_OUTBOUND, keys[way], id);
            ids.push_back(id);
            for (int i = 0; i < gap; i++) begin
              send(OP_PASS, '0, id);
            end
          end
          drain();
          foreach (ids[i]) begin
            expect_result(ids[i], OUTCOME_NEW);
          end
          fill_bucket(bucket);
          probe_bindings();
        end
      end
    end
    end_test("inserts and hits of one word with gaps");
  endtask

  // Two evictions of one word, then inserts into both freed ways right
  // behind them, so three writers of the word meet in the table
  task automatic test_word_evictions();
    int unsigned id;
    int unsigned ids[2];
    logic [KEY_BITS-1:0] keys[4];
    logic [KEY_BITS-1:0] fresh[2];
    logic [BUCKET_BITS-1:0] bucket;
    int frees_before;
    start_test("evictions and inserts of one word");
    for (int pair = 0; pair < 2; pair++) begin
      for (int lead = 0; lead < 3; lead++) begin
        for (int gap = 0; gap < 3; gap++) begin
          allocator_on = 1'b1;
          reset_slice();
          now = 7'd0;
          tcp_timeout = 6'd1;
          udp_timeout = 6'd63;
          idle(8);

          // Bind four ways, the two of one word with the short timeout
          bucket = BUCKET_BITS'($urandom);
          for (int way = 0; way < 4; way++) begin
            keys[way] = key_in_bucket(bucket, (way / 2 == pair) ? PROTOCOL_TCP : PROTOCOL_UDP);
            send(OP_OUTBOUND, keys[way], id);
          end
          fresh[0] = key_in_bucket(bucket, PROTOCOL_UDP);
          fresh[1] = key_in_bucket(bucket, PROTOCOL_UDP);
          drain();

          // Age the word out, and hold the second eviction back by the free credit
          frees_before = frees_seen;
          hold_free_ack = 1'b1;
          now = 7'd2;
          wait_frees(frees_before + 1);
          idle(6);
          hold_free_ack = 1'b0;
          wait_slot_want();

          // Let the second eviction in, then insert right behind it
          idle(1 + lead);
          send(OP_OUTBOUND, fresh[0], ids[0]);
          for (int i = 0; i < gap; i++) begin
            send(OP_PASS, '0, id);
          end
          send(OP_OUTBOUND, fresh[1], ids[1]);
          drain();
          for (int i = 0; i < 2; i++) begin
            if (results[ids[i]].outcome != OUTCOME_NEW && !(results[ids[i]].outcome == OUTCOME_NO_BINDING && results[ids[i]].reason == SLICE_REASON_BUCKET_FULL)) begin
              fail($sformatf("pair %0d lead %0d gap %0d: insert %0d got outcome %0d", pair, lead, gap, i, results[ids[i]].outcome));
            end
          end
          fill_bucket(bucket);
          probe_bindings();
        end
      end
    end
    now = 7'd0;
    tcp_timeout = 6'd63;
    end_test("evictions and inserts of one word");
  endtask

  // Commits held back: an entry keeps its credit until its commit is taken,
  // and every binding is committed once
  task automatic test_commit_hold();
    int unsigned id;
    start_test("commits held back");
    for (int offset = 0; offset <= TRACK_DEPTH; offset++) begin
      allocator_on = 1'b1;
      reset_slice();
      rotate(offset);
      commit_mode = 1;
      for (int i = 0; i < TRACK_DEPTH; i++) begin
        send(OP_OUTBOUND, random_key(PROTOCOL_TCP), id);
      end
      idle(40);
      if (credits != 0) begin
        fail($sformatf("%0d credits back while every commit is held", credits));
      end
      commit_mode = 2;
      for (int i = 0; i < TRACK_DEPTH; i++) begin
        send(OP_OUTBOUND, random_key(PROTOCOL_UDP), id);
      end
      commit_mode = 0;
      drain();
      probe_bindings();
    end
    end_test("commits held back");
  endtask

  // Two inserts wait for indices in different buckets while a third insert
  // takes its neighbor from the younger, which must not take the older's index
  task automatic test_neighbor_wait();
    int unsigned ids[3];
    logic [KEY_BITS-1:0] keys[3];
    logic [BUCKET_BITS-1:0] bucket;
    start_test("neighbor fields waiting behind another bucket");
    for (int offset = 0; offset <= TRACK_DEPTH; offset++) begin
      for (int resolve = 0; resolve < 2; resolve++) begin
        allocator_on = 1'b0;
        reset_slice();
        refill_pool(256, 768);
        rotate(offset);
        bucket = BUCKET_BITS'($urandom);
        keys[0] = key_in_bucket(bucket + 8'd1, PROTOCOL_TCP);
        keys[1] = key_in_bucket(bucket, PROTOCOL_TCP);
        keys[2] = key_in_bucket(bucket, PROTOCOL_UDP);
        for (int i = 0; i < 3; i++) begin
          send(OP_OUTBOUND, keys[i], ids[i]);
        end
        idle(6);
        if (resolve == 0) begin
          allocator_on = 1'b1;
        end else begin
          pool.delete();
        end
        drain();
        for (int i = 0; i < 3; i++) begin
          if (resolve == 0) begin
            expect_result(ids[i], OUTCOME_NEW);
          end else begin
            expect_result(ids[i], OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
          end
        end
        if (resolve == 1) begin
          refill_pool(256, 1024);
          allocator_on = 1'b1;
          idle(10);
        end
        fill_bucket(bucket);
        probe_bindings();
      end
    end
    end_test("neighbor fields waiting behind another bucket");
  endtask
