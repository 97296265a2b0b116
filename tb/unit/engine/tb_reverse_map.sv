// Reverse map unit testbench
module tb_reverse_map;
  import nat64_pkg::*;

  localparam int INDICES = 4096;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        scan_en = 1'b0;
  logic                        read = 1'b0;
  logic [INDEX_BITS-1:0]       read_index = '0;
  logic [INDEX_BITS-1:0]       lookup_index = '0;
  logic                        lookup_valid;
  logic [1:0]                  lookup_slice;
  logic [BUCKET_BITS-1:0]      lookup_bucket;
  logic [1:0]                  lookup_way;
  logic [3:0]                  commit_valid = '0;
  logic [3:0][INDEX_BITS-1:0]  commit_index = '0;
  logic [3:0][BUCKET_BITS-1:0] commit_bucket = '0;
  logic [3:0][1:0]             commit_way = '0;
  logic [3:0]                  commit_ready;
  logic [3:0]                  taken = '0;
  logic                        binding_made;
  logic                        commit_idle;
  logic                        clear_start = 1'b0;
  logic                        clear_busy;

  // Reference map: valid, slice, bucket, way
  logic [12:0] reference [INDICES];
  logic [12:0] expected;
  logic        expected_pending = 1'b0;
  logic [INDEX_BITS-1:0] expected_index;

  // Traffic settings
  int inbound_percent = 50;
  int commit_percent = 10;
  int index_span = 64;
  logic traffic = 1'b0;
  logic next_inbound = 1'b0;
  logic [INDEX_BITS-1:0] next_index = '0;

  int reads = 0;
  int forwarded = 0;
  int commits_offered = 0;
  int commits_taken = 0;
  int made = 0;
  int failed = 0;

  reverse_map dut (.*);

  always #1 clk = ~clk;

  // Follow each edge: the lookup of the last read, commits taken and reads issued
  always @(posedge clk) begin
    if (rst_n) begin
      if (expected_pending) begin
        if ({lookup_valid, lookup_slice, lookup_bucket, lookup_way} !==
            (expected[12] ? expected : {1'b0, lookup_slice, lookup_bucket, lookup_way})) begin
          $error("index %h: map gives %b %0d %h %0d, expected %b %0d %h %0d", expected_index, lookup_valid,
                 lookup_slice, lookup_bucket, lookup_way, expected[12], expected[11:10], expected[9:2],
                 expected[1:0]);
          failed++;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (commit_valid[k] & commit_ready[k]) begin
          reference[commit_index[k]] = {1'b1, 2'(k), commit_bucket[k], commit_way[k]};
          commits_taken++;
          taken[k] <= 1'b1;
        end else begin
          taken[k] <= 1'b0;
        end
      end
      if (dut.word_write & read) begin
        $error("inbound read meets a commit write");
        failed++;
      end
      if (binding_made) begin
        made++;
      end
      expected_pending <= read;
      if (read) begin
        expected = reference[read_index];
        expected_index <= read_index;
        reads++;
        if (|dut.forward_match) begin
          forwarded++;
        end
      end
    end
  end

  // Offer commits from each slice and hold them until taken
  for (genvar k = 0; k < 4; k++) begin : g_slice
    always @(negedge clk) begin
      if (rst_n) begin
        if (taken[k]) begin
          commit_valid[k] = 1'b0;
        end
        if (!commit_valid[k] && traffic && $urandom_range(99) < commit_percent) begin
          commit_valid[k] = 1'b1;
          commit_index[k] = INDEX_BITS'($urandom_range(index_span - 1) * 64 + k);
          commit_bucket[k] = 8'($urandom);
          commit_way[k] = 2'($urandom);
          commits_offered++;
        end
      end
    end
  end

  // Present the last read to the lookup, then drive the next read
  always @(negedge clk) begin
    if (rst_n) begin
      lookup_index = expected_index;

      // The item entering classify now reads at the next edge
      read = next_inbound;
      read_index = next_index;
      next_inbound = traffic && $urandom_range(99) < inbound_percent;
      next_index = INDEX_BITS'($urandom_range(index_span - 1) * 64 + $urandom_range(3));
    end
  end

  // Run traffic for a while and report the commit rate it allowed
  task automatic run(input int cycles);
    int taken_before;
    taken_before = commits_taken;
    traffic = 1'b1;
    repeat (cycles) @(negedge clk);
    $display("reverse map: %0d commits in %0d cycles at %0d%% inbound", commits_taken - taken_before, cycles,
             inbound_percent);
    traffic = 1'b0;
    repeat (40) @(negedge clk);
  endtask

  initial begin
    int reads_before;
    for (int i = 0; i < INDICES; i++) begin
      reference[i] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Clear the map
    $display("reverse map: clear");
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    wait (!clear_busy);
    repeat (2) @(negedge clk);

    // Mixed traffic with commits to a few words, so that reads meet queued commits
    $display("reverse map: 50%% inbound, commits on 4 words");
    index_span = 4;
    run(4000);
    $display("reverse map: 75%% inbound, commits on 64 words");
    inbound_percent = 75;
    commit_percent = 5;
    index_span = 64;
    run(4000);
    $display("reverse map: 90%% inbound, commit backlog");
    inbound_percent = 90;
    commit_percent = 30;
    run(2000);
    $display("reverse map: 50%% inbound, commit backlog");
    inbound_percent = 50;
    commit_percent = 30;
    run(2000);

    // Read back every index that a commit wrote
    $display("reverse map: read back");
    if (!commit_idle) begin
      $error("commits still pending after the traffic");
      failed++;
    end
    reads_before = reads;
    for (int i = 0; i < INDICES; i++) begin
      if (reference[i][12]) begin
        @(negedge clk);
        next_inbound = 1'b1;
        next_index = INDEX_BITS'(i);
      end
    end
    @(negedge clk);
    next_inbound = 1'b0;
    repeat (4) @(negedge clk);

    $display("reverse map: %0d reads (%0d forwarded, %0d read back), %0d commits offered, %0d taken, %0d counted",
             reads, forwarded, reads - reads_before, commits_offered, commits_taken, made);
    if (made != commits_taken) begin
      $error("binding events %0d, commits %0d", made, commits_taken);
      failed++;
    end
    if (failed == 0) begin
      $display("reverse map: %0d passed, 0 failed", reads + 1);
    end else begin
      $display("reverse map: %0d passed, %0d failed", reads - failed, failed);
      $fatal(1, "reverse map failed");
    end
    $finish;
  end

endmodule
