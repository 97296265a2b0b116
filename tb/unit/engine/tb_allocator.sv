// Port allocator unit testbench
module tb_allocator;
  import nat64_pkg::*;

  localparam int INDICES = 4096;
  localparam int FREE = 0;
  localparam int BUFFERED = 1;
  localparam int BOUND = 2;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [15:0]                pool_enable = '0;
  logic                       sweep_start = 1'b0;
  logic                       sweep_busy;
  logic                       flush = 1'b0;
  logic                       allocate_enable = 1'b0;
  logic                       free_enable = 1'b0;
  logic                       ports_home;
  logic                       pool_empty;
  logic [3:0]                 port_valid;
  logic [INDEX_BITS-1:0]      port_index;
  logic [3:0]                 port_taken = '0;
  logic [3:0]                 free_valid = '0;
  logic [3:0][INDEX_BITS-1:0] free_index = '0;
  logic [3:0]                 free_ack;

  int state [INDICES];
  int owner [INDICES];
  int buffer [4][$];
  int bound [4][$];
  logic [3:0] free_busy = '0;
  int bind_percent = 50;
  int free_percent = 10;
  int handed = 0;
  int freed = 0;
  int failed = 0;
  int checks = 0;
  int collisions = 0;
  int cache_frees = 0;

  port_allocator dut (.*);

  always #1 clk = ~clk;

  // Count the indices in each state
  function automatic int count_state(input int wanted);
    int total;
    total = 0;
    for (int i = 0; i < INDICES; i++) begin
      if (state[i] == wanted) begin
        total++;
      end
    end
    return total;
  endfunction

  // Count the cases of frees that meet a word load
  always @(posedge clk) begin
    if (dut.collide) begin
      collisions++;
    end
    if (dut.free_done & (dut.free_to_cache | dut.free_to_spare)) begin
      cache_frees++;
    end
  end

  // Model the slices' port buffers and bindings
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        port_taken[k] <= 1'b0;
        free_valid[k] <= 1'b0;

        // Take each hand-out into the buffer
        if (port_valid[k]) begin
          if (state[port_index] != FREE) begin
            $error("index %h handed to slice %0d while in state %0d", port_index, k, state[port_index]);
            failed++;
          end
          if (!pool_enable[port_index[11:8]]) begin
            $error("index %h handed out from a disabled pool entry", port_index);
            failed++;
          end
          if (buffer[k].size() >= 5) begin
            $error("slice %0d buffer overflow", k);
            failed++;
          end
          state[port_index] = BUFFERED;
          owner[port_index] = k;
          buffer[k].push_back(port_index);
          handed++;
          checks++;
        end

        // Bind a buffered index now and then
        if (buffer[k].size() > 0 && $urandom_range(99) < bind_percent) begin
          int index;
          index = buffer[k].pop_front();
          state[index] = BOUND;
          bound[k].push_back(index);
          port_taken[k] <= 1'b1;
        end

        // Free a bound index, one in flight
        if (free_ack[k]) begin
          free_busy[k] = 1'b0;
        end
        if (!free_busy[k] && bound[k].size() > 0 && $urandom_range(99) < free_percent) begin
          int pick;
          int index;
          pick = $urandom_range(bound[k].size() - 1);
          index = bound[k][pick];
          bound[k].delete(pick);
          state[index] = FREE;
          free_valid[k] <= 1'b1;
          free_index[k] <= INDEX_BITS'(index);
          free_busy[k] = 1'b1;
          freed++;
        end
      end
    end
  end

  // Sweep the bitmap for the given pool entries and wait for its end
  task automatic sweep(input logic [15:0] entries);
    pool_enable = entries;
    for (int i = 0; i < INDICES; i++) begin
      state[i] = pool_enable[i >> 8] ? FREE : -1;
    end
    @(negedge clk);
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    wait (!sweep_busy);
    @(negedge clk);
    allocate_enable = 1'b1;
    free_enable = 1'b1;
  endtask

  // Check that the pool-empty flag agrees with the model once traffic stops
  task automatic settle_and_check(input string phase);
    int spare;
    bind_percent = 0;
    free_percent = 0;
    repeat (100) @(negedge clk);
    spare = count_state(FREE);
    if (pool_empty !== (spare == 0)) begin
      $error("%s: pool_empty %b with %0d free indices", phase, pool_empty, spare);
      failed++;
    end
    for (int k = 0; k < 4; k++) begin
      if (spare >= 20 && buffer[k].size() != 5) begin
        $error("%s: slice %0d holds %0d indices while %0d are free", phase, k, buffer[k].size(), spare);
        failed++;
      end
    end
    checks++;
    $display("allocator: %s: %0d free, %0d buffered, %0d bound, pool_empty %b", phase, spare,
             count_state(BUFFERED), count_state(BOUND), pool_empty);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Run random traffic on three pool entries
    $display("allocator: sweep of entries 0, 3 and 7");
    sweep(16'h0089);
    bind_percent = 30;
    free_percent = 5;
    repeat (3000) @(negedge clk);
    settle_and_check("random traffic");

    // Use up the pool, then free part of it
    $display("allocator: exhaust the pool");
    bind_percent = 100;
    free_percent = 0;
    repeat (1500) @(negedge clk);
    settle_and_check("exhausted");
    if (count_state(FREE) != 0 || !pool_empty) begin
      $error("pool not exhausted");
      failed++;
    end
    bind_percent = 100;
    free_percent = 20;
    repeat (400) @(negedge clk);
    settle_and_check("after frees");

    // Flush, then sweep other entries
    $display("allocator: flush and sweep entries 1 and 15");
    allocate_enable = 1'b0;
    bind_percent = 0;
    free_percent = 0;
    repeat (10) @(negedge clk);
    free_enable = 1'b0;
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    for (int k = 0; k < 4; k++) begin
      while (buffer[k].size() > 0) begin
        void'(buffer[k].pop_front());
        port_taken[k] = 1'b1;
        @(negedge clk);
        port_taken[k] = 1'b0;
      end
      bound[k].delete();
    end
    repeat (5) @(negedge clk);
    if (!ports_home) begin
      $error("ports not home after flush");
      failed++;
    end
    checks++;
    sweep(16'h8002);
    bind_percent = 60;
    free_percent = 30;
    repeat (3000) @(negedge clk);
    settle_and_check("second run");

    // Use up the pool again, so that every index shows up once more
    bind_percent = 100;
    free_percent = 0;
    repeat (1500) @(negedge clk);
    settle_and_check("exhausted again");
    if (count_state(BOUND) != 512) begin
      $error("%0d indices bound of 512", count_state(BOUND));
      failed++;
    end

    $display("allocator: %0d hand-outs, %0d frees, %0d into a held word, %0d meeting a word load", handed, freed,
             cache_frees, collisions);
    if (failed == 0) begin
      $display("allocator: %0d passed, 0 failed", checks);
    end else begin
      $display("allocator: %0d passed, %0d failed", checks - failed, failed);
      $fatal(1, "allocator failed");
    end
    $finish;
  end

endmodule
