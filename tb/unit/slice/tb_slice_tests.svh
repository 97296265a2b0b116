// Directed tests of the session slice unit testbench

  // Keep nominated evictions out of the pipeline until the bench lets them in
  task automatic hold_evictions();
    force u_dut.evict_offer = 1'b0;
  endtask

  task automatic let_evictions_in();
    release u_dut.evict_offer;
  endtask

  task automatic wait_for_nomination();
    int guard = 0;
    while (!u_dut.u_aging.evict_waiting && guard < 3000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 3000) begin
      fail("no eviction was nominated");
    end
  endtask

  task automatic wait_for_frees(input int count);
    int guard = 0;
    while (frees_seen < count && guard < 3000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 3000) begin
      fail($sformatf("expected %0d frees, saw %0d", count, frees_seen));
    end
  endtask

  // Sweep after reset and after a flush
  task automatic test_sweep();
    int count = 0;
    int unsigned id;
    logic [KEY_BITS-1:0] key;
    start_test("sweep");
    while (busy) begin
      @(negedge clk);
      count++;
    end
    if (count < 254 || count > 258) begin
      fail($sformatf("busy for %0d cycles after reset", count));
    end
    idle(10);
    key = random_key(PROTOCOL_TCP);
    send(OP_OUTBOUND, key, id);
    drain();
    expect_result(id, OUTCOME_NEW);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    count = 0;
    @(negedge clk);
    while (busy) begin
      @(negedge clk);
      count++;
    end
    if (count < 254 || count > 258) begin
      fail($sformatf("busy for %0d cycles after a flush", count));
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d indices left in the port buffer after the flush", outstanding));
    end
    bound_index.delete();
    index_owner.delete();
    committed_bucket.delete();
    committed_way.delete();
    foreach (bucket_bindings[bucket]) begin
      bucket_bindings[bucket] = 0;
    end
    idle(10);
    send(OP_OUTBOUND, key, id);
    drain();
    expect_result(id, OUTCOME_NEW);
    end_test("sweep");
  endtask

  // Requests to one slice as fast as the credits allow
  task automatic test_credit_rate();
    int unsigned id;
    int unsigned start;
    int unsigned cycles;
    int unsigned round_trip;
    logic [KEY_BITS-1:0] key;
    start_test("credit rate");
    key = random_key(PROTOCOL_TCP);
    send(OP_OUTBOUND, key, id);
    drain();
    start = cycle;
    for (int i = 0; i < 180; i++) begin
      send(i % 2 == 0 ? OP_OUTBOUND : OP_PASS, key, id);
    end
    cycles = cycle - start;
    $display("  180 requests in %0d cycles", cycles);

    // Allow a credit back 9 cycles after its request went out
    round_trip = TRACK_DEPTH < 9 ? 9 : TRACK_DEPTH;
    if (cycles > 180 * round_trip / TRACK_DEPTH + 4) begin
      fail("credits come back later than the round trip of the pipeline");
    end
    drain();
    end_test("credit rate");
  endtask

  // Hit, miss, no-binding and pass latency
  task automatic test_latency();
    int unsigned id_new;
    int unsigned id_hit;
    int unsigned id_in;
    int unsigned id_miss;
    int unsigned id_pass;
    int unsigned ids[3];
    logic [KEY_BITS-1:0] key;
    start_test("latency");
    flush_slice();
    key = random_key(PROTOCOL_UDP);
    send(OP_OUTBOUND, key, id_new);
    drain();
    send(OP_OUTBOUND, key, id_hit);
    drain();
    send(OP_INBOUND, {144'b0, key[1:0]}, id_in, results[id_new].index, bucket_of(key), committed_way[int'(results[id_new].index)]);
    drain();
    send(OP_INBOUND, {144'b0, key[1:0]}, id_miss, results[id_new].index + 12'd1, bucket_of(key), committed_way[int'(results[id_new].index)]);
    drain();
    send(OP_PASS, '0, id_pass);
    drain();
    expect_result(id_new, OUTCOME_NEW);
    expect_result(id_hit, OUTCOME_HIT);
    expect_result(id_in, OUTCOME_HIT);
    expect_result(id_miss, OUTCOME_NO_BINDING, SLICE_REASON_NO_MAPPING);
    expect_result(id_pass, OUTCOME_PASS);
    expect_latency(id_new, 6);
    expect_latency(id_hit, 6);
    expect_latency(id_in, 6);
    expect_latency(id_miss, 6);
    expect_latency(id_pass, 6);

    // Three new flows back to back find the buffer full
    for (int i = 0; i < 3; i++) begin
      send(OP_OUTBOUND, random_key(PROTOCOL_TCP), ids[i]);
    end
    drain();
    for (int i = 0; i < 3; i++) begin
      expect_result(ids[i], OUTCOME_NEW);
      expect_latency(ids[i], 6);
    end
    end_test("latency");
  endtask

  // Back-to-back packets of one new flow share one binding
  task automatic test_same_flow();
    int unsigned ids[4];
    logic [KEY_BITS-1:0] key;
    int commits_before;
    start_test("same flow");
    for (int gap = 0; gap < 5; gap++) begin
      flush_slice();
      commits_before = commits_seen;
      key = random_key(gap % 2 == 0 ? PROTOCOL_TCP : PROTOCOL_UDP);
      for (int i = 0; i < 4; i++) begin
        send(OP_OUTBOUND, key, ids[i]);
        idle(gap);
      end
      drain();
      expect_result(ids[0], OUTCOME_NEW);
      for (int i = 1; i < 4; i++) begin
        expect_result(ids[i], OUTCOME_HIT);
        expect_latency(ids[i], 6);
        if (results[ids[i]].index != results[ids[0]].index) begin
          fail($sformatf("gap %0d: packet %0d got index %0d, the first %0d", gap, i, results[ids[i]].index, results[ids[0]].index));
        end
      end
      if (commits_seen != commits_before + 1) begin
        fail($sformatf("gap %0d: %0d commits for one flow", gap, commits_seen - commits_before));
      end
    end
    end_test("same flow");
  endtask

  // Five flows in one bucket: the fifth finds it full
  task automatic test_bucket_full();
    int unsigned ids[5];
    logic [KEY_BITS-1:0] keys[5];
    logic [BUCKET_BITS-1:0] bucket;
    start_test("bucket full");
    for (int round = 0; round < 2; round++) begin
      flush_slice();
      bucket = BUCKET_BITS'($urandom);
      for (int i = 0; i < 5; i++) begin
        keys[i] = key_in_bucket(bucket, PROTOCOL_TCP);
      end
      for (int i = 0; i < 5; i++) begin
        send(OP_OUTBOUND, keys[i], ids[i]);
        idle(round);
      end
      drain();
      for (int i = 0; i < 4; i++) begin
        expect_result(ids[i], OUTCOME_NEW);
      end
      expect_result(ids[4], OUTCOME_NO_BINDING, SLICE_REASON_BUCKET_FULL);
      expect_latency(ids[4], 6);
      for (int i = 0; i < 5; i++) begin
        send(OP_OUTBOUND, keys[i], ids[i]);
      end
      drain();
      for (int i = 0; i < 4; i++) begin
        expect_result(ids[i], OUTCOME_HIT);
      end
      expect_result(ids[4], OUTCOME_NO_BINDING, SLICE_REASON_BUCKET_FULL);
      for (int w = 0; w < 4; w++) begin
        if (!way_valid(bucket, 2'(w))) begin
          fail($sformatf("way %0d of the full bucket is not valid", w));
        end
      end
    end
    end_test("bucket full");
  endtask

  // Pool empty: a failed insert and the packets merged with it leave nothing behind
  task automatic test_pool_empty();
    int unsigned first;
    int unsigned second;
    int unsigned third;
    logic [KEY_BITS-1:0] key;
    int commits_before;
    int frees_before;
    start_test("pool empty");
    for (int gap = 0; gap < 3; gap++) begin
      allocator_on = 1'b0;
      flush_slice();
      pool.delete();
      idle(4);
      commits_before = commits_seen;
      frees_before = frees_seen;
      key = random_key(PROTOCOL_TCP);
      send(OP_OUTBOUND, key, first);
      idle(gap);
      send(OP_OUTBOUND, key, second);
      send(OP_OUTBOUND, key, third);
      drain();
      expect_result(first, OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
      expect_result(second, OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
      expect_result(third, OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
      expect_latency(first, 6);
      expect_latency(second, 6);
      for (int w = 0; w < 4; w++) begin
        if (stamp_of(bucket_of(key), 2'(w)) != 8'h00) begin
          fail($sformatf("gap %0d: stamp written on way %0d after a failed insert", gap, w));
        end
        if (way_valid(bucket_of(key), 2'(w))) begin
          fail($sformatf("gap %0d: way %0d valid after a failed insert", gap, w));
        end
      end
      if (commits_seen != commits_before) begin
        fail("commit of a failed insert");
      end

      // Let the scanner pass over the bucket long after any expiry
      now = now + 7'd70;
      idle(400);
      if (frees_seen != frees_before) begin
        fail("free after a failed insert");
      end
      refill_pool(256, 0);
      allocator_on = 1'b1;
      idle(10);
      send(OP_OUTBOUND, key, first);
      drain();
      expect_result(first, OUTCOME_NEW);
    end
    end_test("pool empty");
  endtask

  // A pool of 256 indices used up while traffic keeps flowing
  task automatic test_pool_exhausted();
    logic [KEY_BITS-1:0] keys[320];
    int unsigned ids[320];
    int bound = 0;
    int empty = 0;
    int full = 0;
    start_test("pool used up");
    allocator_on = 1'b0;
    flush_slice();
    refill_pool(256, 2048);
    allocator_on = 1'b1;
    idle(10);
    for (int i = 0; i < 320; i++) begin
      keys[i] = random_key(i % 2 == 0 ? PROTOCOL_TCP : PROTOCOL_UDP);
      send(OP_OUTBOUND, keys[i], ids[i]);
    end
    drain();
    for (int i = 0; i < 320; i++) begin
      if (results[ids[i]].outcome == OUTCOME_NEW) begin
        bound++;
      end else if (results[ids[i]].reason == SLICE_REASON_POOL_EMPTY) begin
        empty++;
      end else begin
        full++;
      end
    end
    if (bound + full > 256 + full || bound > 256) begin
      fail($sformatf("%0d bindings from 256 indices", bound));
    end
    if (bound < 256 - 5 && empty > 0) begin
      fail($sformatf("pool empty after %0d bindings", bound));
    end
    $display("  %0d bound, %0d pool empty, %0d bucket full", bound, empty, full);

    // Bound flows still hit
    for (int i = 0; i < 320; i++) begin
      send(OP_OUTBOUND, keys[i], ids[i]);
    end
    drain();
    check_memory();
    check_accounting();
    refill_pool(256, 0);
    end_test("pool used up");
  endtask

  // Inserts that wait for an index, with a merged packet and a neighbour in the same word
  task automatic test_index_wait();
    int unsigned ids[4];
    logic [KEY_BITS-1:0] first_key;
    logic [KEY_BITS-1:0] second_key;
    logic [KEY_BITS-1:0] other_key;
    logic [BUCKET_BITS-1:0] bucket;
    int commits_before;
    start_test("index wait");
    for (int fail_round = 0; fail_round < 2; fail_round++) begin
      allocator_on = 1'b0;
      flush_slice();
      idle(4);
      commits_before = commits_seen;
      bucket = BUCKET_BITS'($urandom);
      first_key = key_in_bucket(bucket, PROTOCOL_TCP);
      second_key = key_in_bucket(bucket, PROTOCOL_UDP);
      other_key = key_in_bucket(bucket + 8'd1, PROTOCOL_UDP);
      send(OP_OUTBOUND, first_key, ids[0]);
      send(OP_OUTBOUND, first_key, ids[1]);
      send(OP_OUTBOUND, second_key, ids[2]);
      send(OP_OUTBOUND, other_key, ids[3]);
      idle(12);
      if (in_flight.size() != 4) begin
        fail("responses came before any index");
      end
      if (fail_round == 0) begin
        allocator_on = 1'b1;
        drain();
        expect_result(ids[0], OUTCOME_NEW);
        expect_result(ids[1], OUTCOME_HIT);
        expect_result(ids[2], OUTCOME_NEW);
        expect_result(ids[3], OUTCOME_NEW);
        if (results[ids[1]].index != results[ids[0]].index) begin
          fail("merged packet got another index");
        end
        if (!way_valid(bucket, 2'd0) || !way_valid(bucket, 2'd1)) begin
          fail("an insert of the word was lost");
        end
        if (stamp_of(bucket, 2'd0)[7] != 1'b1 || stamp_of(bucket, 2'd1)[7] != 1'b1) begin
          fail("stamp missing after a late index");
        end
        if (commits_seen != commits_before + 3) begin
          fail($sformatf("%0d commits for three bindings", commits_seen - commits_before));
        end
        send(OP_OUTBOUND, first_key, ids[0]);
        send(OP_OUTBOUND, second_key, ids[1]);
        drain();
        expect_result(ids[0], OUTCOME_HIT);
        expect_result(ids[1], OUTCOME_HIT);
      end else begin
        pool.delete();
        drain();
        for (int i = 0; i < 4; i++) begin
          expect_result(ids[i], OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
        end
        for (int w = 0; w < 4; w++) begin
          if (way_valid(bucket, 2'(w)) || stamp_of(bucket, 2'(w)) != 8'h00) begin
            fail($sformatf("way %0d left behind by a failed insert", w));
          end
        end
        if (commits_seen != commits_before) begin
          fail("commit of a failed insert");
        end
        refill_pool(256, 0);
        allocator_on = 1'b1;
      end
    end
    end_test("index wait");
  endtask

  // Two inserts in one other-fields word, 1 to 5 cycles apart
  task automatic test_insert_pairs();
    int unsigned first;
    int unsigned second;
    logic [KEY_BITS-1:0] first_key;
    logic [KEY_BITS-1:0] second_key;
    logic [BUCKET_BITS-1:0] bucket;
    int unsigned id;
    start_test("inserts in one word");
    for (int filler = 0; filler < 2; filler++) begin
      for (int distance = 1; distance <= 5; distance++) begin
        flush_slice();
        bucket = BUCKET_BITS'($urandom);
        first_key = key_in_bucket(bucket, PROTOCOL_TCP);
        second_key = key_in_bucket(bucket, PROTOCOL_UDP);
        send(OP_OUTBOUND, first_key, first);
        for (int i = 1; i < distance; i++) begin
          if (filler == 0) begin
            idle(1);
          end else begin
            send(OP_PASS, '0, id);
          end
        end
        send(OP_OUTBOUND, second_key, second);
        drain();
        expect_result(first, OUTCOME_NEW);
        expect_result(second, OUTCOME_NEW);
        if (!way_valid(bucket, 2'd0) || !way_valid(bucket, 2'd1)) begin
          fail($sformatf("distance %0d: an insert of the word was lost", distance));
        end
        send(OP_OUTBOUND, first_key, first);
        send(OP_OUTBOUND, second_key, second);
        drain();
        expect_result(first, OUTCOME_HIT);
        expect_result(second, OUTCOME_HIT);
      end
    end
    end_test("inserts in one word");
  endtask

  // An insert 1 to 5 cycles after an eviction in the same other-fields word
  task automatic test_evict_insert();
    int unsigned ids[4];
    int unsigned id;
    int unsigned inserted;
    logic [KEY_BITS-1:0] keys[4];
    logic [KEY_BITS-1:0] new_key;
    logic [BUCKET_BITS-1:0] bucket;
    int frees_before;
    start_test("insert after an eviction");
    for (int distance = 1; distance <= 5; distance++) begin
      flush_slice();
      now = '0;
      tcp_timeout = 6'd1;
      udp_timeout = 6'd20;
      bucket = BUCKET_BITS'($urandom);
      keys[0] = key_in_bucket(bucket, PROTOCOL_TCP);
      keys[1] = key_in_bucket(bucket, PROTOCOL_TCP);
      keys[2] = key_in_bucket(bucket, PROTOCOL_UDP);
      keys[3] = key_in_bucket(bucket, PROTOCOL_UDP);
      new_key = key_in_bucket(bucket, PROTOCOL_UDP);
      for (int i = 0; i < 4; i++) begin
        send(OP_OUTBOUND, keys[i], ids[i]);
      end
      drain();
      frees_before = frees_seen;

      // Evict way 0, then hold the eviction of way 1 and let it in just before the insert
      now = 7'd2;
      wait_for_frees(frees_before + 1);
      hold_evictions();
      wait_for_nomination();
      if (u_dut.u_aging.evict_way != 2'd1) begin
        fail($sformatf("eviction of way %0d, expected way 1", u_dut.u_aging.evict_way));
      end
      // The stage A slot is empty, so the eviction enters in this cycle
      let_evictions_in();
      for (int i = 1; i < distance; i++) begin
        send(OP_PASS, '0, id);
      end
      send(OP_OUTBOUND, new_key, inserted);
      @(negedge clk);
      if (request_entered - evict_entered != distance) begin
        fail($sformatf("insert entered stage A %0d cycles after the eviction, not %0d", request_entered - evict_entered, distance));
      end
      drain();
      if (frees_seen != frees_before + 2) begin
        fail($sformatf("distance %0d: %0d frees, expected 2", distance, frees_seen - frees_before));
      end
      expect_result(inserted, OUTCOME_NEW);
      if (commits_seen == 0 || committed_way[int'(results[inserted].index)] != 2'd0) begin
        fail($sformatf("distance %0d: insert went to way %0d, expected the freed way 0", distance, committed_way[int'(results[inserted].index)]));
      end
      if (way_valid(bucket, 2'd1)) begin
        fail($sformatf("distance %0d: the evicted way came back", distance));
      end
      tcp_timeout = 6'd63;
      udp_timeout = 6'd63;
      for (int i = 0; i < 4; i++) begin
        send(OP_OUTBOUND, keys[i], ids[i]);
      end
      send(OP_OUTBOUND, new_key, inserted);
      drain();
      expect_result(ids[2], OUTCOME_HIT);
      expect_result(ids[3], OUTCOME_HIT);
      expect_result(inserted, OUTCOME_HIT);
      expect_result(ids[0], OUTCOME_NEW);
      expect_result(ids[1], OUTCOME_NO_BINDING, SLICE_REASON_BUCKET_FULL);
    end
    end_test("insert after an eviction");
  endtask

  // Commits held back: credits stop, nothing is dropped
  bit sender_done;

  task automatic test_commit_backpressure();
    int unsigned first_id;
    int commits_before;
    int new_before;
    int count = 3 * TRACK_DEPTH;
    start_test("commit backpressure");
    flush_slice();
    commits_before = commits_seen;
    new_before = new_seen;
    first_id = next_id;
    commit_mode = 1;
    sender_done = 1'b0;
    fork
      begin
        int unsigned id;
        for (int i = 0; i < count; i++) begin
          send(OP_OUTBOUND, random_key(PROTOCOL_TCP), id);
        end
        sender_done = 1'b1;
      end
    join_none
    repeat (200) @(negedge clk);
    if (next_id - first_id != TRACK_DEPTH) begin
      fail($sformatf("%0d requests went in with every commit held, expected %0d", next_id - first_id, TRACK_DEPTH));
    end
    if (!commit_valid) begin
      fail("no commit offered");
    end
    if (in_flight.size() != 0) begin
      fail("responses held behind the commits");
    end
    commit_mode = 2;
    while (!sender_done) begin
      @(negedge clk);
    end
    commit_mode = 0;
    drain();
    if (new_seen - new_before != count || commits_seen - commits_before != count) begin
      fail($sformatf("%0d new bindings, %0d commits", new_seen - new_before, commits_seen - commits_before));
    end
    end_test("commit backpressure");
  endtask

  // An eviction never removes a binding that a hit has just refreshed
  task automatic test_evict_hit_race();
    int unsigned first;
    int unsigned hit;
    int unsigned id;
    logic [KEY_BITS-1:0] key;
    int frees_before;
    start_test("eviction against a hit");
    for (int distance = 1; distance <= 6; distance++) begin
      flush_slice();
      now = '0;
      tcp_timeout = 6'd1;
      key = random_key(PROTOCOL_TCP);
      send(OP_OUTBOUND, key, first);
      drain();
      frees_before = frees_seen;
      hold_evictions();
      now = 7'd5;
      wait_for_nomination();

      // Hit, then give the eviction its slot so many cycles later
      watch_tag = next_tag;
      send(OP_OUTBOUND, key, hit);
      for (int i = 1; i < distance; i++) begin
        send(OP_PASS, '0, id);
      end
      let_evictions_in();
      idle(1);
      @(negedge clk);
      if (evict_entered - watch_entered != distance) begin
        fail($sformatf("eviction entered stage A %0d cycles after the hit, not %0d", evict_entered - watch_entered, distance));
      end
      drain();
      idle(300);
      expect_result(hit, OUTCOME_HIT);
      if (frees_seen != frees_before) begin
        fail($sformatf("distance %0d: refreshed binding evicted", distance));
      end
      if (stamp_of(bucket_of(key), committed_way[int'(results[first].index)]) != {1'b1, 7'd6}) begin
        fail($sformatf("distance %0d: stamp %h after the hit", distance, stamp_of(bucket_of(key), committed_way[int'(results[first].index)])));
      end
      send(OP_OUTBOUND, key, hit);
      drain();
      expect_result(hit, OUTCOME_HIT);
    end

    // The eviction first: the later packet misses and binds again
    for (int distance = 1; distance <= 4; distance++) begin
      flush_slice();
      now = '0;
      tcp_timeout = 6'd1;
      key = random_key(PROTOCOL_TCP);
      send(OP_OUTBOUND, key, first);
      drain();
      frees_before = frees_seen;
      hold_evictions();
      now = 7'd5;
      wait_for_nomination();
      let_evictions_in();
      for (int i = 1; i < distance; i++) begin
        send(OP_PASS, '0, id);
      end
      send(OP_OUTBOUND, key, hit);
      @(negedge clk);
      if (request_entered - evict_entered != distance) begin
        fail($sformatf("hit entered stage A %0d cycles after the eviction, not %0d", request_entered - evict_entered, distance));
      end
      drain();
      expect_result(hit, OUTCOME_NEW);
      if (frees_seen != frees_before + 1) begin
        fail($sformatf("distance %0d: eviction did not happen", distance));
      end
    end
    tcp_timeout = 6'd63;
    end_test("eviction against a hit");
  endtask

  // A one-packet flow ages out; fresh and refreshed bindings survive a scan
  task automatic test_aging();
    int unsigned first;
    int unsigned id;
    logic [KEY_BITS-1:0] key;
    int frees_before;
    start_test("aging");
    flush_slice();
    now = '0;
    udp_timeout = 6'd2;
    key = random_key(PROTOCOL_UDP);
    frees_before = frees_seen;
    send(OP_OUTBOUND, key, first);
    drain();
    now = 7'd1;
    idle(400);
    if (frees_seen != frees_before) begin
      fail("binding evicted before its expiry");
    end
    now = 7'd2;
    idle(400);
    if (frees_seen != frees_before + 1) begin
      fail("one-packet flow did not age out");
    end

    // Fresh binding at tick 2 expires at tick 4
    key = random_key(PROTOCOL_UDP);
    send(OP_OUTBOUND, key, first);
    drain();
    now = 7'd3;
    idle(400);
    if (frees_seen != frees_before + 1) begin
      fail("fresh binding evicted");
    end

    // A hit at tick 3 moves the expiry to tick 5
    send(OP_OUTBOUND, key, id);
    drain();
    expect_result(id, OUTCOME_HIT);
    now = 7'd4;
    idle(400);
    if (frees_seen != frees_before + 1) begin
      fail("refreshed binding evicted");
    end
    now = 7'd5;
    idle(400);
    if (frees_seen != frees_before + 2) begin
      fail("refreshed binding did not age out");
    end

    // Stamps wrap modulo 128
    now = 7'd126;
    udp_timeout = 6'd3;
    send(OP_OUTBOUND, key, id);
    drain();
    now = 7'd0;
    idle(400);
    if (frees_seen != frees_before + 2) begin
      fail("binding evicted across the wrap before its expiry");
    end
    now = 7'd1;
    idle(400);
    if (frees_seen != frees_before + 3) begin
      fail("binding did not age out across the wrap");
    end
    udp_timeout = 6'd63;
    end_test("aging");
  endtask

  // A live stamp on a free way is cleared and frees nothing
  task automatic test_stray_stamp();
    int unsigned id;
    logic [KEY_BITS-1:0] key;
    logic [BUCKET_BITS-1:0] bucket;
    logic [63:0] word;
    int frees_before;
    start_test("live stamp on a free way");
    flush_slice();
    now = '0;
    bucket = BUCKET_BITS'($urandom);
    word = u_dut.u_age.u_macro.memory[bucket[7:1]];
    word[8 * {bucket[0], 2'd2} +: 8] = {1'b1, 7'd1};
    u_dut.u_age.u_macro.memory[bucket[7:1]] = word;
    frees_before = frees_seen;
    now = 7'd5;
    idle(400);
    if (frees_seen != frees_before) begin
      fail("free from a way that holds no binding");
    end
    if (stamp_of(bucket, 2'd2) != 8'h00) begin
      fail("live stamp on a free way left in place");
    end

    // Aging goes on past it
    tcp_timeout = 6'd1;
    key = key_in_bucket(bucket, PROTOCOL_TCP);
    send(OP_OUTBOUND, key, id);
    drain();
    now = 7'd7;
    idle(400);
    if (frees_seen != frees_before + 1) begin
      fail("no eviction after the stray stamp");
    end
    tcp_timeout = 6'd63;
    end_test("live stamp on a free way");
  endtask

  // A flush drops a waiting eviction; the free credit survives it
  task automatic test_flush_eviction();
    int unsigned first;
    logic [KEY_BITS-1:0] key;
    int frees_before;
    start_test("flush with an eviction waiting");
    flush_slice();
    now = '0;
    tcp_timeout = 6'd1;
    key = random_key(PROTOCOL_TCP);
    send(OP_OUTBOUND, key, first);
    drain();
    frees_before = frees_seen;
    hold_evictions();
    now = 7'd5;
    wait_for_nomination();
    flush_slice();
    let_evictions_in();
    idle(300);
    if (frees_seen != frees_before) begin
      fail("free of a flushed binding");
    end
    if (u_dut.u_aging.evict_waiting || !u_dut.u_aging.free_credit) begin
      fail("eviction state left over after the flush");
    end

    // Let the next eviction run to its free
    send(OP_OUTBOUND, key, first);
    drain();
    expect_result(first, OUTCOME_NEW);
    now = 7'd10;
    idle(400);
    if (frees_seen != frees_before + 1) begin
      fail("no eviction after the flush");
    end
    tcp_timeout = 6'd63;
    end_test("flush with an eviction waiting");
  endtask

  // Random traffic over a few buckets, with ready toggling on responses and commits
  task automatic run_traffic(input int count, input bit aging, input int bucket_count);
    logic [KEY_BITS-1:0] keys[48];
    logic [BUCKET_BITS-1:0] base;
    int unsigned id;
    int choice;
    base = BUCKET_BITS'($urandom);
    for (int i = 0; i < 48; i++) begin
      logic [BUCKET_BITS-1:0] target;
      target = base + BUCKET_BITS'(i % bucket_count);
      keys[i] = key_in_bucket(target, (i % 3 == 0) ? PROTOCOL_TCP : PROTOCOL_UDP);
      if (bucket_of(keys[i]) != target) begin
        fail($sformatf("key %0d drawn in bucket %0d, not %0d", i, bucket_of(keys[i]), target));
      end
    end
    for (int n = 0; n < count; n++) begin
      if (aging && n % 40 == 0) begin
        now = now + 7'd1;
      end
      choice = $urandom % 100;
      if (choice < 60) begin
        send(OP_OUTBOUND, keys[$urandom % 48], id);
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
      if (n % 250 == 249) begin
        drain();
        check_memory();
        check_accounting();
      end
    end
    drain();
    check_memory();
    check_accounting();
  endtask

  task automatic test_response_backpressure();
    start_test("response backpressure");
    flush_slice();
    refill_pool(64, 512);
    response_mode = 1;
    commit_mode = 2;
    run_traffic(2000, 1'b0, 6);
    response_mode = 0;
    commit_mode = 0;
    end_test("response backpressure");
  endtask

  task automatic test_random();
    start_test("random traffic with aging");
    flush_slice();
    refill_pool(64, 1024);
    tcp_timeout = 6'd1;
    udp_timeout = 6'd2;
    response_mode = 1;
    commit_mode = 2;
    run_traffic(8000, 1'b1, 4);
    response_mode = 0;
    commit_mode = 0;
    tcp_timeout = 6'd63;
    udp_timeout = 6'd63;
    end_test("random traffic with aging");
  endtask
