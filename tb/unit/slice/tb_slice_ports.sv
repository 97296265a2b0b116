// Session slice port testbench
module tb_slice_ports;
  timeunit 1ns;
  timeprecision 1ps;

  import nat64_pkg::*;

  localparam int BUFFER_DEPTH = 5;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   req_valid = 1'b0;
  logic [1:0]             req_op = '0;
  logic [TAG_BITS-1:0]    req_tag = '0;
  logic [KEY_BITS-1:0]    req_key = '0;
  logic [INDEX_BITS-1:0]  req_index = '0;
  logic [BUCKET_BITS-1:0] req_bucket = '0;
  logic [1:0]             req_way = '0;
  logic                   credit;
  logic                   resp_valid;
  logic                   resp_ready = 1'b1;
  logic [TAG_BITS-1:0]    resp_tag;
  logic [1:0]             resp_outcome;
  logic [1:0]             resp_reason;
  logic [INDEX_BITS-1:0]  resp_index;
  logic [127:0]           resp_address;
  logic [15:0]            resp_port;
  logic                   port_valid = 1'b0;
  logic [INDEX_BITS-1:0]  port_index = '0;
  logic                   port_taken;
  logic                   pool_empty = 1'b0;
  logic                   commit_valid;
  logic                   commit_ready = 1'b1;
  logic [INDEX_BITS-1:0]  commit_index;
  logic [BUCKET_BITS-1:0] commit_bucket;
  logic [1:0]             commit_way;
  logic                   free_valid;
  logic [INDEX_BITS-1:0]  free_index;
  logic                   free_ack = 1'b0;
  logic [6:0]             now = '0;
  logic [5:0]             tcp_timeout = 6'd63;
  logic [5:0]             udp_timeout = 6'd63;
  logic                   flush = 1'b0;
  logic                   busy;
  logic                   slot_want;
  logic [3:0]             scan_out;

  // Clock from +period_ns
  real period_ns = 1.111;
  real high_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  nat64_slice dut (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_tag(req_tag),
    .req_key(req_key),
    .req_index(req_index),
    .req_bucket(req_bucket),
    .req_way(req_way),
    .credit(credit),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_tag(resp_tag),
    .resp_outcome(resp_outcome),
    .resp_reason(resp_reason),
    .resp_index(resp_index),
    .resp_address(resp_address),
    .resp_port(resp_port),
    .port_valid(port_valid),
    .port_index(port_index),
    .port_taken(port_taken),
    .pool_empty(pool_empty),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_index(commit_index),
    .commit_bucket(commit_bucket),
    .commit_way(commit_way),
    .free_valid(free_valid),
    .free_index(free_index),
    .free_ack(free_ack),
    .now(now),
    .tcp_timeout(tcp_timeout),
    .udp_timeout(udp_timeout),
    .flush(flush),
    .busy(busy),
    .slot_want(slot_want)
  );

  // Bench state
  int unsigned cycle = 0;
  int          errors = 0;
  int          checks = 0;
  int          passed = 0;
  int          failed = 0;
  int          test_errors = 0;

  // Top-side model settings
  bit          allocator_on = 1'b1;
  int          commit_mode = 0;
  int          response_mode = 0;
  int          free_ack_delay = 2;
  bit          hold_free_ack = 1'b0;
  int          port_gap = 0;
  bit          other_slices = 1'b0;

  // Top-side model state
  int          credits = TRACK_DEPTH;
  int          outstanding = 0;
  logic [INDEX_BITS-1:0] pool[$];
  int          free_ack_timer = -1;
  logic [INDEX_BITS-1:0] free_pending_index;

  // Requests waiting for their response
  typedef struct {
    int unsigned           id;
    logic [1:0]            op;
    logic [TAG_BITS-1:0]   tag;
    logic [KEY_BITS-1:0]   key;
    logic [INDEX_BITS-1:0] index;
    logic [BUCKET_BITS-1:0] bucket;
    logic [1:0]            way;
    int unsigned           sent;
  } request_t;

  typedef struct {
    logic [1:0]            outcome;
    logic [1:0]            reason;
    logic [INDEX_BITS-1:0] index;
    int unsigned           latency;
  } result_t;

  request_t    in_flight[$];
  result_t     results[int unsigned];
  int unsigned next_id = 0;
  logic [TAG_BITS-1:0] next_tag = '0;

  // Binding scoreboard
  logic [INDEX_BITS-1:0]  bound_index[logic [KEY_BITS-1:0]];
  logic [KEY_BITS-1:0]    index_owner[int];
  logic [BUCKET_BITS-1:0] committed_bucket[int];
  logic [1:0]             committed_way[int];
  int          commits_seen = 0;
  int          frees_seen = 0;
  int          new_seen = 0;
  int          max_latency = 0;

  // Report a failed check
  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
    test_errors++;
  endtask

  function automatic logic [BUCKET_BITS-1:0] bucket_of(input logic [KEY_BITS-1:0] key);
    logic [15:0] hash;
    hash = crc16(key);
    return hash[9:2];
  endfunction

  // Draw a key of a protocol, in a given bucket
  function automatic logic [KEY_BITS-1:0] key_in_bucket(input logic [BUCKET_BITS-1:0] bucket, input logic [1:0] protocol);
    logic [KEY_BITS-1:0] key;
    do begin
      key = {$urandom, $urandom, $urandom, $urandom, 16'($urandom), protocol};
    end while (bucket_of(key) != bucket);
    return key;
  endfunction

  function automatic logic [KEY_BITS-1:0] random_key(input logic [1:0] protocol);
    return {$urandom, $urandom, $urandom, $urandom, 16'($urandom), protocol};
  endfunction

  // Bindings of each bucket in the scoreboard
  int bucket_bindings[256];

  function automatic int bound_in_bucket(input logic [BUCKET_BITS-1:0] bucket);
    return bucket_bindings[bucket];
  endfunction

  // Cycle counter
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Tick every 1024 cycles from the start, as TICK_PERIOD's reset value gives
  bit tick_from_cycle = 1'b0;

  always @(negedge clk) begin
    if (tick_from_cycle) begin
      now <= 7'(cycle / 1024);
    end
  end

  // Print the port traffic with +trace
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (req_valid) begin
        $display("%0d request op %0d tag %0d key %h", cycle, req_op, req_tag, req_key);
      end
      if (resp_valid && resp_ready) begin
        $display("%0d response tag %0d outcome %0d reason %0d index %0d", cycle, resp_tag, resp_outcome, resp_reason, resp_index);
      end
      if (port_valid) begin
        $display("%0d port %0d", cycle, port_index);
      end
      if (commit_valid && commit_ready) begin
        $display("%0d commit %0d bucket %0d way %0d", cycle, commit_index, commit_bucket, commit_way);
      end
      if (free_valid) begin
        $display("%0d free %0d", cycle, free_index);
      end
      if (slot_want) begin
        $display("%0d slot wanted", cycle);
      end
    end
  end

  // Credits
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= TRACK_DEPTH;
    end else begin
      credits <= credits - int'(req_valid) + int'(credit);
    end
  end

  // Port allocator with five indices outstanding at most, one every
  // port_gap cycles when that is set
  always @(negedge clk) begin
    port_valid <= 1'b0;
    if (rst_n && allocator_on && !busy && outstanding < BUFFER_DEPTH && pool.size() > 0 && (port_gap == 0 || cycle % port_gap == 0)) begin
      port_valid <= 1'b1;
      port_index <= pool[0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 0;
    end else begin
      if (port_valid) begin
        void'(pool.pop_front());
      end
      outstanding <= outstanding + int'(port_valid) - int'(port_taken);
    end
  end

  always @(negedge clk) begin
    pool_empty <= pool.size() == 0;
  end

  // Let the other slices take a free index two cycles after it came back,
  // while this slice gets none
  int elsewhere_age = 0;

  always @(posedge clk) begin
    if (other_slices && !allocator_on && pool.size() > 0) begin
      if (elsewhere_age == 2) begin
        void'(pool.pop_front());
        elsewhere_age <= 0;
      end else begin
        elsewhere_age <= elsewhere_age + 1;
      end
    end else begin
      elsewhere_age <= 0;
    end
  end

  // Follow the buffer, and return dropped indices to the pool as the bitmap sweep would
  logic [INDEX_BITS-1:0] handed[$];

  always @(posedge clk) begin
    if (rst_n) begin
      logic [INDEX_BITS-1:0] taken;
      if (port_taken) begin
        taken = handed.pop_front();
        if (busy) begin
          pool.push_back(taken);
        end
      end
      if (port_valid) begin
        handed.push_back(port_index);
      end
    end
  end

  // Acknowledge frees
  always @(posedge clk) begin
    free_ack <= 1'b0;
    if (free_ack_timer == 0 && !hold_free_ack) begin
      free_ack <= 1'b1;
      pool.push_back(free_pending_index);
    end
    if (free_ack_timer >= 0 && !hold_free_ack) begin
      free_ack_timer <= free_ack_timer - 1;
    end
    if (free_valid) begin
      if (free_ack_timer >= 0) begin
        fail("a second free came before the first was acknowledged");
      end
      free_ack_timer <= free_ack_delay;
      free_pending_index <= free_index;
    end
  end

  // Count the cycles that a commit has waited
  int commit_wait = 0;

  always @(posedge clk) begin
    commit_wait <= (commit_valid && !commit_ready) ? commit_wait + 1 : 0;
  end

  // Commit and response readiness
  // Mode 3 takes each commit in its third cycle, as the reverse map's
  // read-modify-write queue did on average in the engine's workload.
  always @(negedge clk) begin
    case (commit_mode)
      0: commit_ready <= 1'b1;
      1: commit_ready <= 1'b0;
      3: commit_ready <= commit_valid && commit_wait >= 2;
      default: commit_ready <= ($urandom % 4) != 0;
    endcase
    case (response_mode)
      0: resp_ready <= 1'b1;
      default: resp_ready <= ($urandom % 3) != 0;
    endcase
  end

  // Frees leave the scoreboard
  int unsigned last_free[int];
  int unsigned last_pool_empty[int];

  always @(posedge clk) begin
    if (rst_n && free_valid) begin
      frees_seen++;
      if (!index_owner.exists(int'(free_index))) begin
        fail($sformatf("free of index %0d, which is not bound", free_index));
      end else begin
        last_free[int'(bucket_of(index_owner[int'(free_index)]))] = cycle;
        bucket_bindings[bucket_of(index_owner[int'(free_index)])]--;
        bound_index.delete(index_owner[int'(free_index)]);
        index_owner.delete(int'(free_index));
        committed_bucket.delete(int'(free_index));
        committed_way.delete(int'(free_index));
      end
    end
  end

  // Expiry ticks that a test follows; a free before its tick fails
  int expiry_tick[int];

  always @(posedge clk) begin
    if (rst_n && free_valid && expiry_tick.exists(int'(free_index))) begin
      if (7'(now - 7'(expiry_tick[int'(free_index)])) >= 7'd64) begin
        fail($sformatf("free of index %0d at tick %0d, before its expiry tick %0d", free_index, now, expiry_tick[int'(free_index)]));
      end
      expiry_tick.delete(int'(free_index));
    end
  end

  // Commits, one for each binding
  always @(posedge clk) begin
    if (rst_n && commit_valid && commit_ready) begin
      commits_seen++;
      if (committed_bucket.exists(int'(commit_index))) begin
        fail($sformatf("second commit of index %0d", commit_index));
      end
      committed_bucket[int'(commit_index)] = commit_bucket;
      committed_way[int'(commit_index)] = commit_way;
    end
  end

  // Check each response against the scoreboard
  always @(posedge clk) begin
    if (rst_n && resp_valid && resp_ready) begin
      request_t request;
      result_t  result;
      checks++;
      if (in_flight.size() == 0) begin
        fail("response with no request in flight");
      end else begin
        request = in_flight.pop_front();
        if (resp_tag != request.tag) begin
          fail($sformatf("response tag %0d, expected %0d", resp_tag, request.tag));
        end
        result.outcome = resp_outcome;
        result.reason = resp_reason;
        result.index = resp_index;
        result.latency = cycle - request.sent;
        if (int'(result.latency) > max_latency) begin
          max_latency = int'(result.latency);
        end
        results[request.id] = result;
        check_response(request, result);
      end
    end
  end

  task automatic check_response(input request_t request, input result_t result);
    case (request.op)
      OP_PASS: begin
        if (result.outcome != OUTCOME_PASS) begin
          fail("pass operation without the pass outcome");
        end
      end
      OP_OUTBOUND: begin
        case (result.outcome)
          OUTCOME_HIT: begin
            if (!bound_index.exists(request.key)) begin
              fail($sformatf("hit on an unbound key, index %0d", result.index));
            end else if (bound_index[request.key] != result.index) begin
              fail($sformatf("hit with index %0d, bound to %0d", result.index, bound_index[request.key]));
            end
          end
          OUTCOME_NEW: begin
            new_seen++;
            if (bound_in_bucket(bucket_of(request.key)) >= 4) begin
              fail($sformatf("fifth binding in bucket %0d", bucket_of(request.key)));
            end
            if (bound_index.exists(request.key)) begin
              fail($sformatf("second binding of a key: %0d, already %0d", result.index, bound_index[request.key]));
            end
            if (index_owner.exists(int'(result.index))) begin
              fail($sformatf("index %0d bound twice", result.index));
            end
            bound_index[request.key] = result.index;
            index_owner[int'(result.index)] = request.key;
            bucket_bindings[bucket_of(request.key)]++;
          end
          OUTCOME_NO_BINDING: begin
            if (bound_index.exists(request.key)) begin
              fail("no binding for a bound key");
            end
            // Accept a full bucket that an eviction has since emptied, or
            // whose way was claimed by an older insert that later found the
            // pool empty
            if (result.reason == SLICE_REASON_BUCKET_FULL && bound_in_bucket(bucket_of(request.key)) != 4) begin
              bit freed_since;
              freed_since = 1'b0;
              if (last_free.exists(int'(bucket_of(request.key)))) begin
                freed_since = last_free[int'(bucket_of(request.key))] >= request.sent;
              end
              if (last_pool_empty.exists(int'(bucket_of(request.key)))) begin
                freed_since |= last_pool_empty[int'(bucket_of(request.key))] >= request.sent;
              end
              if (!freed_since) begin
                fail($sformatf("bucket full with %0d bindings", bound_in_bucket(bucket_of(request.key))));
              end
            end
            if (result.reason == SLICE_REASON_NO_MAPPING) begin
              fail("no mapping on an outbound lookup");
            end
            if (result.reason == SLICE_REASON_POOL_EMPTY) begin
              last_pool_empty[int'(bucket_of(request.key))] = cycle;
            end
          end
          default: begin
            fail("pass outcome on an outbound lookup");
          end
        endcase
      end
      OP_INBOUND: begin
        bit expected_hit;
        int slot;
        slot = int'(request.index);
        expected_hit = 1'b0;
        if (index_owner.exists(slot) && committed_bucket.exists(slot)) begin
          if (committed_bucket[slot] == request.bucket && committed_way[slot] == request.way && index_owner[slot][1:0] == request.key[1:0]) begin
            expected_hit = 1'b1;
          end
        end
        if (result.outcome == OUTCOME_HIT) begin
          if (!expected_hit) begin
            fail($sformatf("inbound hit on index %0d, which is not bound there", request.index));
          end else if (resp_address != index_owner[slot][145:18] || resp_port != index_owner[slot][17:2]) begin
            fail("inbound hit with the wrong address or port");
          end
        end else if (result.outcome == OUTCOME_NO_BINDING && result.reason == SLICE_REASON_NO_MAPPING) begin
          if (expected_hit) begin
            fail($sformatf("inbound miss on bound index %0d", request.index));
          end
        end else begin
          fail("inbound lookup with an outcome other than hit or no mapping");
        end
      end
      default: begin
        fail("unknown operation");
      end
    endcase
  endtask

  // Drive one request in the next cycle, waiting for a credit
  task automatic send(
    input  logic [1:0]             op,
    input  logic [KEY_BITS-1:0]    key,
    output int unsigned            id,
    input  logic [INDEX_BITS-1:0]  index = '0,
    input  logic [BUCKET_BITS-1:0] bucket = '0,
    input  logic [1:0]             way = '0
  );
    request_t request;
    while (credits - int'(req_valid) <= 0) begin
      @(negedge clk);
      req_valid = 1'b0;
    end
    req_valid = 1'b1;
    req_op = op;
    req_tag = next_tag;
    req_key = key;
    req_index = index;
    req_bucket = bucket;
    req_way = way;
    request.id = next_id;
    request.op = op;
    request.tag = next_tag;
    request.key = key;
    request.index = index;
    request.bucket = bucket;
    request.way = way;
    request.sent = cycle;
    in_flight.push_back(request);
    id = next_id;
    next_id++;
    next_tag++;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic idle(input int count);
    req_valid = 1'b0;
    repeat (count) @(negedge clk);
  endtask

  // Wait until every request has its response and the table is empty
  task automatic drain();
    int guard = 0;
    idle(1);
    while ((in_flight.size() != 0 || credits != TRACK_DEPTH || commit_valid || free_ack_timer >= 0 || slot_want) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 5000) begin
      fail("the slice did not drain");
      // Name a model that keeps free indices back with the pool not empty
      if (!allocator_on && !pool_empty && pool.size() > 0 && outstanding < BUFFER_DEPTH) begin
        fail($sformatf("the allocator model holds %0d free indices with pool_empty low and hands none out", pool.size()));
      end
    end
    idle(2);
  endtask

  task automatic expect_result(input int unsigned id, input logic [1:0] outcome, input logic [1:0] reason = '0);
    if (!results.exists(id)) begin
      fail($sformatf("request %0d has no response", id));
    end else if (results[id].outcome != outcome || (outcome == OUTCOME_NO_BINDING && results[id].reason != reason)) begin
      fail($sformatf("request %0d: outcome %0d reason %0d, expected %0d reason %0d", id, results[id].outcome, results[id].reason, outcome, reason));
    end
  endtask

  task automatic expect_latency(input int unsigned id, input int unsigned latency);
    if (results.exists(id) && results[id].latency != latency) begin
      fail($sformatf("request %0d answered after %0d cycles, expected %0d", id, results[id].latency, latency));
    end
  endtask

  // Clear the slice and the scoreboard with a flush
  task automatic flush_slice();
    drain();
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    @(negedge clk);
    @(negedge clk);
    while (busy) begin
      @(negedge clk);
    end
    idle(8);
    foreach (index_owner[index]) begin
      pool.push_back(INDEX_BITS'(index));
    end
    foreach (bucket_bindings[bucket]) begin
      bucket_bindings[bucket] = 0;
    end
    bound_index.delete();
    index_owner.delete();
    committed_bucket.delete();
    committed_way.delete();
  endtask

  // Fill the pool with fresh indices; the buffered and bound ones count as the pool's too
  int pool_total = 0;

  task automatic refill_pool(input int count, input int first);
    pool.delete();
    for (int i = 0; i < count; i++) begin
      pool.push_back(INDEX_BITS'(first + i));
    end
    pool_total = count + outstanding + index_owner.size();
  endtask

  // Every index is free, buffered or bound
  task automatic check_accounting();
    if (pool.size() + outstanding + index_owner.size() != pool_total) begin
      fail($sformatf("indices lost: %0d free, %0d buffered, %0d bound, of %0d", pool.size(), outstanding, index_owner.size(), pool_total));
    end
  endtask

  task automatic start_test(input string name);
    $display("[%0d] %s", cycle, name);
    test_errors = 0;
  endtask

  task automatic end_test(input string name);
    if (test_errors == 0) begin
      passed++;
      $display("[%0d] %s: passed", cycle, name);
    end else begin
      failed++;
      $display("[%0d] %s: FAILED with %0d errors", cycle, name, test_errors);
    end
  endtask

  // Outputs seen in the cycle after a reset edge
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && (free_valid || resp_valid || commit_valid)) begin
      fail($sformatf("output pulse while in reset: free %0d response %0d commit %0d", free_valid, resp_valid, commit_valid));
    end
    reset_seen <= !rst_n;
  end

  // Responses in request order
  assert property (@(posedge clk) disable iff (!rst_n) resp_valid && resp_ready |-> in_flight.size() > 0 && resp_tag == in_flight[0].tag)
    else fail("response out of request order");

  // A response or commit stays offered, unchanged, until taken
  assert property (@(posedge clk) disable iff (!rst_n) resp_valid && !resp_ready |=> resp_valid && $stable(resp_tag) && $stable(resp_outcome) && $stable(resp_index))
    else fail("response changed before it was taken");
  assert property (@(posedge clk) disable iff (!rst_n) commit_valid && !commit_ready |=> commit_valid && $stable(commit_index) && $stable(commit_bucket) && $stable(commit_way))
    else fail("commit changed before it was taken");

  // Credits come back once for each request
  assert property (@(posedge clk) disable iff (!rst_n) credits <= TRACK_DEPTH)
    else fail("more credits returned than requests sent");

  // No request while the tables are cleared
  assert property (@(posedge clk) disable iff (!rst_n) !(req_valid && busy))
    else fail("request sent while busy");

  // Port buffer holds five indices at most
  assert property (@(posedge clk) disable iff (!rst_n) outstanding <= BUFFER_DEPTH)
    else fail("port buffer overflow");

  // A free is sent only with the free credit
  assert property (@(posedge clk) disable iff (!rst_n) free_valid |-> free_ack_timer < 0)
    else fail("free without the credit");

  // No unknown control output after reset, nor unknown data while offered
  assert property (@(posedge clk) disable iff (!rst_n)
    !$isunknown({credit, resp_valid, port_taken, commit_valid, free_valid, busy, slot_want}))
    else fail("unknown control output");
  assert property (@(posedge clk) disable iff (!rst_n)
    resp_valid |-> !$isunknown({resp_tag, resp_outcome, resp_reason, resp_index}))
    else fail("unknown response");
  assert property (@(posedge clk) disable iff (!rst_n)
    commit_valid |-> !$isunknown({commit_index, commit_bucket, commit_way}))
    else fail("unknown commit");
  assert property (@(posedge clk) disable iff (!rst_n) free_valid |-> !$isunknown(free_index))
    else fail("unknown free index");

  // Every binding answers an outbound and an inbound lookup with its own index and place
  task automatic probe_bindings(input bit strict = 1'b1);
    int unsigned id;
    logic [KEY_BITS-1:0] keys[$];
    int indices[$];
    int unsigned outbound_ids[$];
    int unsigned inbound_ids[$];
    foreach (index_owner[index]) begin
      if (!committed_way.exists(index)) begin
        fail($sformatf("index %0d bound but never committed", index));
        continue;
      end
      keys.push_back(index_owner[index]);
      indices.push_back(index);
    end
    // Skip a binding that aged out while the probe ran
    foreach (keys[i]) begin
      send(OP_OUTBOUND, keys[i], id);
      outbound_ids.push_back(id);
      if (committed_bucket.exists(indices[i]) && committed_way.exists(indices[i])) begin
        send(OP_INBOUND, {144'b0, keys[i][1:0]}, id, INDEX_BITS'(indices[i]), committed_bucket[indices[i]], committed_way[indices[i]]);
      end
      inbound_ids.push_back(id);
    end
    drain();
    if (!strict) begin
      return;
    end
    foreach (keys[i]) begin
      expect_result(outbound_ids[i], OUTCOME_HIT);
      expect_result(inbound_ids[i], OUTCOME_HIT);
      if (results.exists(outbound_ids[i]) && results[outbound_ids[i]].index != INDEX_BITS'(indices[i])) begin
        fail($sformatf("probe of index %0d answered index %0d", indices[i], results[outbound_ids[i]].index));
      end
    end
  endtask

  // Reset the slice with a request offered in given cycles of the reset, and restart the model
  task automatic reset_slice(input int length = 4, input bit offer_first = 1'b0, input bit offer_last = 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      req_valid = (i == 0 && offer_first) || (i == length - 1 && offer_last);
      req_op = OP_OUTBOUND;
      req_tag = TAG_BITS'(63);
      req_key = random_key(PROTOCOL_TCP);
      @(negedge clk);
    end
    req_valid = 1'b0;
    in_flight.delete();
    handed.delete();
    free_ack_timer = -1;
    hold_free_ack = 1'b0;
    foreach (bucket_bindings[bucket]) begin
      bucket_bindings[bucket] = 0;
    end
    bound_index.delete();
    index_owner.delete();
    committed_bucket.delete();
    committed_way.delete();
    expiry_tick.delete();
    last_free.delete();
    last_pool_empty.delete();
    refill_pool(256, 0);
    pool_total = 256;
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    while (busy) begin
      @(negedge clk);
    end
    idle(4);
  endtask

  `include "tb_slice_ports_tests.svh"

  // Run the tests that +test names
  string test_name = "all";
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("slice port bench: test %s, seed %0d", test_name, seed);
    refill_pool(256, 0);

    // Keep the pool empty through the clear, as a disabled engine does
    if (test_name == "workload") begin
      allocator_on = 1'b0;
      pool.delete();
      tick_from_cycle = 1'b1;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    while (busy !== 1'b0) begin
      @(negedge clk);
    end
    idle(4);
    if (test_name == "all" || test_name == "directed") begin
      test_basic();
      test_reset_request();
      test_reset_free();
      test_hit_race();
      test_wait_pair();
      test_wait_evict();
      test_commit_pick();
      test_wait_far();
      test_expiry_steps();
      test_follow();
      test_word_gaps();
      test_word_evictions();
      test_neighbor_wait();
      test_commit_hold();
    end
    if (test_name == "all" || test_name == "random") begin
      test_random_ports();
    end
    if (test_name == "workload") begin
      test_workload();
    end
    if (test_name == "copy_race_empty") begin
      test_copy_race_empty();
    end
    drain();
    $display("checked %0d responses, %0d new bindings, %0d commits, %0d frees, longest latency %0d", checks, new_seen, commits_seen, frees_seen, max_latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0 || passed == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "slice port bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $display("BENCH FAIL");
    $fatal(1, "timeout");
  end

endmodule
