// Directed cases of the model cross-check

  // Coverage of the RTL's own forms of the model rules
  int cover_evict_neighbor_wait = 0;
  int cover_retire_with_waiting = 0;
  int cover_deferred_behind_e = 0;
  int cover_take_with_e_stamp = 0;
  int cover_follow_fail_same_cycle = 0;
  int cover_follow_take_same_cycle = 0;
  int cover_commit_overtake = 0;
  int cover_writer_source_waiting = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (u_dut.u_table.entries[i].valid && u_dut.u_table.entries[i].op == OP_EVICT && u_dut.u_table.entries[i].neighbor_wait) begin
          cover_evict_neighbor_wait++;
        end
      end
      if (|u_dut.u_table.retire && |waiting_vector) begin
        cover_retire_with_waiting++;
      end
      if (u_dut.u_update.stamp_valid && u_dut.u_aging.deferred_any) begin
        cover_deferred_behind_e++;
      end
      if (u_dut.u_update.stamp_valid && |u_dut.u_update.take_vector) begin
        cover_take_with_e_stamp++;
      end
      if (u_dut.u_update.e_valid && u_dut.u_update.e_follow && |(u_dut.u_update.e_leader & u_dut.u_update.fail_vector)) begin
        cover_follow_fail_same_cycle++;
      end
      if (u_dut.u_update.e_valid && u_dut.u_update.e_follow && |(u_dut.u_update.e_leader & u_dut.u_update.take_vector)) begin
        cover_follow_take_same_cycle++;
      end
      if (u_dut.u_update.e_valid && |(u_dut.u_update.e_source & waiting_vector)) begin
        cover_writer_source_waiting++;
      end
      if (|u_dut.u_commit.commit_load) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (u_dut.u_commit.commit_load[i]) begin
            for (int j = 0; j < ENTRIES; j++) begin
              if (u_dut.u_table.older[i][j] && u_dut.u_table.entries[j].valid && u_dut.u_table.entries[j].commit_pending && !u_dut.u_table.entries[j].commit_loaded) begin
                cover_commit_overtake++;
              end
            end
          end
        end
      end
    end
  end

  // Use up the buffered indices with new flows outside a bucket
  task automatic empty_buffer(input logic [BUCKET_BITS-1:0] avoid);
    int unsigned id;
    logic [KEY_BITS-1:0] key;
    allocator_on = 1'b0;
    idle(4);
    while (outstanding > 0) begin
      do begin
        key = random_key(PROTOCOL_UDP);
      end while (bucket_of(key) == avoid || bucket_of(key) == (avoid ^ 8'd1));
      send(OP_OUTBOUND, key, id);
      drain();
    end
  endtask

  // Give the port buffer exactly this many indices
  task automatic grant(input int count);
    grant_limit = count;
    allocator_on = 1'b1;
    while (grant_limit != 0) begin
      @(negedge clk);
    end
    idle(3);
    allocator_on = 1'b0;
    grant_limit = -1;
  endtask

  // P7 in the RTL's form: an insert waits, and an eviction of the other way
  // of its word passes stage E; the eviction's neighbour waits for the
  // insert's index and the two writes go oldest first
  task automatic test_waiting_insert_then_evict();
    int unsigned first;
    int unsigned waiter;
    int unsigned id;
    logic [KEY_BITS-1:0] expired_key;
    logic [KEY_BITS-1:0] new_key;
    logic [BUCKET_BITS-1:0] bucket;
    int frees_before;
    int distance;
    start_test("P7: waiting insert, then an eviction in its word");
    for (int gap = 1; gap <= 4; gap++) begin
      for (int late = 0; late <= 8; late += 2) begin
        allocator_on = 1'b1;
        flush_slice();
        now = '0;
        tcp_timeout = 6'd1;
        udp_timeout = 6'd63;
        bucket = BUCKET_BITS'($urandom);
        expired_key = key_in_bucket(bucket, PROTOCOL_TCP);
        new_key = key_in_bucket(bucket, PROTOCOL_UDP);
        send(OP_OUTBOUND, expired_key, first);
        drain();
        if (committed_way[int'(results[first].index)] != 2'd0) begin
          fail("first binding not on way 0");
        end
        empty_buffer(bucket);
        frees_before = frees_seen;
        hold_evictions();
        now = 7'd2;
        wait_for_nomination();
        if (u_dut.u_aging.evict_bucket != bucket || u_dut.u_aging.evict_way != 2'd0) begin
          fail("nominated another way");
        end
        send(OP_OUTBOUND, new_key, waiter);
        idle(gap - 1);
        let_evictions_in();
        idle(late);
        allocator_on = 1'b1;
        drain();
        distance = int'(evict_entered) - int'(request_entered);
        expect_result(waiter, OUTCOME_NEW);
        if (frees_seen != frees_before + 1) begin
          fail($sformatf("gap %0d late %0d: %0d frees, expected 1", gap, late, frees_seen - frees_before));
        end
        if (way_valid(bucket, 2'd0)) begin
          fail($sformatf("gap %0d late %0d: the evicted way came back", gap, late));
        end
        if (!way_valid(bucket, 2'd1)) begin
          fail($sformatf("gap %0d late %0d: the waiting insert was lost", gap, late));
        end
        check_memory();
        check_accounting();
        tcp_timeout = 6'd63;
        send(OP_OUTBOUND, expired_key, id);
        send(OP_OUTBOUND, new_key, waiter);
        drain();
        expect_result(id, OUTCOME_NEW);
        expect_result(waiter, OUTCOME_HIT);
        $display("  gap %0d late %0d: eviction entered %0d cycles after the insert", gap, late, distance);
      end
    end
    allocator_on = 1'b1;
    end_test("P7: waiting insert, then an eviction in its word");
  endtask

  // P6 in the RTL's form: the first insert of a word takes the last index and
  // retires while the second still waits
  task automatic test_retire_with_waiting_insert();
    int unsigned first;
    int unsigned second;
    logic [KEY_BITS-1:0] first_key;
    logic [KEY_BITS-1:0] second_key;
    logic [BUCKET_BITS-1:0] bucket;
    start_test("P6: head retires while a younger insert of its word waits");
    for (int gap = 0; gap <= 2; gap++) begin
      for (int late = 0; late <= 12; late += 3) begin
        allocator_on = 1'b0;
        flush_slice();
        grant(1);
        bucket = BUCKET_BITS'($urandom);
        first_key = key_in_bucket(bucket, PROTOCOL_TCP);
        second_key = key_in_bucket(bucket, PROTOCOL_UDP);
        send(OP_OUTBOUND, first_key, first);
        idle(gap);
        send(OP_OUTBOUND, second_key, second);
        idle(late);
        allocator_on = 1'b1;
        drain();
        expect_result(first, OUTCOME_NEW);
        expect_result(second, OUTCOME_NEW);
        if (!way_valid(bucket, 2'd0) || !way_valid(bucket, 2'd1)) begin
          fail($sformatf("gap %0d late %0d: an insert of the word was lost", gap, late));
        end
        check_memory();
        send(OP_OUTBOUND, first_key, first);
        send(OP_OUTBOUND, second_key, second);
        drain();
        expect_result(first, OUTCOME_HIT);
        expect_result(second, OUTCOME_HIT);
      end
    end
    allocator_on = 1'b1;
    end_test("P6: head retires while a younger insert of its word waits");
  endtask

  // P10 in the RTL's form: a waiting insert takes its index while a hit
  // writes its stamp at stage E; the insert's stamp is written later
  task automatic test_index_meets_hit();
    int unsigned id;
    int unsigned waiter;
    int unsigned hit;
    logic [KEY_BITS-1:0] hit_key;
    logic [KEY_BITS-1:0] new_key;
    logic [BUCKET_BITS-1:0] bucket;
    int frees_before;
    start_test("P10: index arrives as a hit reaches stage E");
    for (int same = 0; same < 2; same++) begin
      for (int late = 0; late <= 7; late++) begin
        allocator_on = 1'b1;
        flush_slice();
        now = '0;
        udp_timeout = 6'd2;
        tcp_timeout = 6'd2;
        bucket = BUCKET_BITS'($urandom);
        hit_key = key_in_bucket(bucket, PROTOCOL_TCP);
        new_key = key_in_bucket(same ? bucket : bucket ^ 8'd1, PROTOCOL_UDP);
        send(OP_OUTBOUND, hit_key, id);
        drain();
        empty_buffer(bucket);
        frees_before = frees_seen;
        send(OP_OUTBOUND, new_key, waiter);
        for (int i = 0; i < 6; i++) begin
          send(OP_OUTBOUND, hit_key, hit);
        end
        allocator_on = 1'b1;
        idle(late);
        drain();
        expect_result(waiter, OUTCOME_NEW);
        expect_result(hit, OUTCOME_HIT);
        if (stamp_of(bucket_of(new_key), committed_way[int'(results[waiter].index)]) != {1'b1, 7'd2}) begin
          fail($sformatf("late %0d: stamp %h on the late insert", late, stamp_of(bucket_of(new_key), committed_way[int'(results[waiter].index)])));
        end
        if (stamp_of(bucket, committed_way[int'(results[hit].index)]) != {1'b1, 7'd2}) begin
          fail($sformatf("late %0d: stamp %h on the hit binding", late, stamp_of(bucket, committed_way[int'(results[hit].index)])));
        end
        now = 7'd1;
        idle(300);
        if (frees_seen != frees_before) begin
          fail($sformatf("late %0d: a binding was evicted before its expiry", late));
        end
        udp_timeout = 6'd63;
        tcp_timeout = 6'd63;
      end
    end
    end_test("P10: index arrives as a hit reaches stage E");
  endtask

  // P8 in the RTL's form: the leader waits and fails in the cycle its
  // follower is at stage E
  task automatic test_leader_fails_at_follower_e();
    int unsigned leader;
    int unsigned follower;
    logic [KEY_BITS-1:0] key;
    int commits_before;
    start_test("P8: leader fails as its follower reaches stage E");
    for (int gap = 0; gap <= 1; gap++) begin
      for (int late = 0; late <= 8; late++) begin
        allocator_on = 1'b0;
        flush_slice();
        commits_before = commits_seen;
        key = random_key(PROTOCOL_TCP);
        send(OP_OUTBOUND, key, leader);
        idle(gap);
        send(OP_OUTBOUND, key, follower);
        idle(late);
        pool.delete();
        drain();
        expect_result(leader, OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
        expect_result(follower, OUTCOME_NO_BINDING, SLICE_REASON_POOL_EMPTY);
        for (int w = 0; w < 4; w++) begin
          if (way_valid(bucket_of(key), 2'(w)) || stamp_of(bucket_of(key), 2'(w)) != 8'h00) begin
            fail($sformatf("late %0d: way %0d left behind", late, w));
          end
        end
        if (commits_seen != commits_before) begin
          fail("commit of a failed insert");
        end
        refill_pool(256, 0);
      end
    end
    allocator_on = 1'b1;
    end_test("P8: leader fails as its follower reaches stage E");
  endtask

  // Same, with the index arriving in the cycle the follower is at stage E
  task automatic test_leader_takes_at_follower_e();
    int unsigned leader;
    int unsigned follower;
    logic [KEY_BITS-1:0] key;
    start_test("leader takes its index as its follower reaches stage E");
    for (int late = 0; late <= 8; late++) begin
      allocator_on = 1'b0;
      flush_slice();
      key = random_key(PROTOCOL_TCP);
      send(OP_OUTBOUND, key, leader);
      send(OP_OUTBOUND, key, follower);
      idle(late);
      allocator_on = 1'b1;
      drain();
      expect_result(leader, OUTCOME_NEW);
      expect_result(follower, OUTCOME_HIT);
      if (results[follower].index != results[leader].index) begin
        fail($sformatf("late %0d: follower index %0d, leader %0d", late, results[follower].index, results[leader].index));
      end
      check_memory();
    end
    end_test("leader takes its index as its follower reaches stage E");
  endtask


  // Inbound lookups of a binding around its eviction
  task automatic test_inbound_around_evict();
    int unsigned first;
    int unsigned lookup;
    int unsigned id;
    logic [KEY_BITS-1:0] key;
    logic [BUCKET_BITS-1:0] bucket;
    logic [INDEX_BITS-1:0] index;
    logic [1:0] way;
    int frees_before;
    int order;
    start_test("inbound lookups around an eviction");
    for (int distance = -3; distance <= 3; distance++) begin
      flush_slice();
      now = '0;
      tcp_timeout = 6'd1;
      key = random_key(PROTOCOL_TCP);
      bucket = bucket_of(key);
      send(OP_OUTBOUND, key, first);
      drain();
      index = results[first].index;
      way = committed_way[int'(index)];
      frees_before = frees_seen;
      hold_evictions();
      now = 7'd5;
      wait_for_nomination();
      if (distance < 0) begin
        send(OP_INBOUND, {144'b0, key[1:0]}, lookup, index, bucket, way);
        for (int i = 1; i < -distance; i++) begin
          send(OP_PASS, '0, id);
        end
        let_evictions_in();
        idle(2);
      end else begin
        let_evictions_in();
        for (int i = 1; i < distance; i++) begin
          send(OP_PASS, '0, id);
        end
        if (distance == 0) begin
          idle(1);
        end
        send(OP_INBOUND, {144'b0, key[1:0]}, lookup, index, bucket, way);
      end
      @(negedge clk);
      order = int'(request_entered) - int'(evict_entered);
      drain();
      if (order < 0) begin
        expect_result(lookup, OUTCOME_HIT);
        if (frees_seen != frees_before) begin
          fail($sformatf("distance %0d: binding evicted after an older inbound hit", distance));
        end
      end else begin
        expect_result(lookup, OUTCOME_NO_BINDING, SLICE_REASON_NO_MAPPING);
        if (frees_seen != frees_before + 1) begin
          fail($sformatf("distance %0d: eviction did not happen", distance));
        end
      end
      $display("  distance %0d: lookup entered %0d cycles after the eviction", distance, order);
      idle(400);
    end
    tcp_timeout = 6'd63;
    end_test("inbound lookups around an eviction");
  endtask

  task automatic test_crosscheck();
    // Start the index accounting afresh
    allocator_on = 1'b0;
    flush_slice();
    refill_pool(256, 1024);
    allocator_on = 1'b1;
    test_waiting_insert_then_evict();
    test_retire_with_waiting_insert();
    test_index_meets_hit();
    test_leader_fails_at_follower_e();
    test_leader_takes_at_follower_e();
    test_inbound_around_evict();
    $display("cover: eviction neighbour waits %0d, retire with a waiting insert %0d, deferred stamp behind stage E %0d, take with a stage E stamp %0d",
             cover_evict_neighbor_wait, cover_retire_with_waiting, cover_deferred_behind_e, cover_take_with_e_stamp);
    $display("cover: follower fails with its leader at E %0d, follower takes with its leader at E %0d, forward from a waiting source %0d, commit ahead of an older one %0d",
             cover_follow_fail_same_cycle, cover_follow_take_same_cycle, cover_writer_source_waiting, cover_commit_overtake);
  endtask
