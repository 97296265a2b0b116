// Skid buffer and register FIFO testbench
module tb_buffers;
  import nat64_pkg::*;
  import engine_pkg::*;

  localparam int SKIDS = 6;
  localparam int SKID_WIDTH [SKIDS] = '{8, 37, 166, 421, 37, 166};
  localparam bit SKID_HEAD_REGISTER [SKIDS] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
  localparam int FIFOS = 3;
  localparam int FIFO_WIDTH [FIFOS] = '{SIDEBAND_BITS, SLOW_BITS, DISPATCH_BITS};
  localparam int FIFO_DEPTH [FIFOS] = '{TRACK_DEPTH, SLOW_DEPTH, 4};
  localparam int PHASE_CYCLES = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  // Offer and take rates in percent, set by phase
  int push_percent = 0;
  int pop_percent = 0;
  int cycle = 0;

  int skid_checked [SKIDS];
  int skid_failed [SKIDS];
  int skid_moved [SKIDS];
  int fifo_checked [FIFOS];
  int fifo_failed [FIFOS];
  int fifo_moved [FIFOS];

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
  end

  // Skid buffers against a queue
  for (genvar s = 0; s < SKIDS; s++) begin : g_skid
    localparam int WIDTH = SKID_WIDTH[s];

    logic             push = 1'b0;
    logic [WIDTH-1:0] push_data = '0;
    logic             room;
    logic             head_valid;
    logic [WIDTH-1:0] head_data;
    logic             pop = 1'b0;
    logic [WIDTH-1:0] model [$];
    logic [WIDTH+63:0] random_bits;

    skid_buffer #(
      .WIDTH(WIDTH),
      .HEAD_REGISTER(SKID_HEAD_REGISTER[s])
    ) dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(push),
      .push_data(push_data),
      .room(room),
      .head_valid(head_valid),
      .head_data(head_data),
      .pop(pop)
    );

    // Check the flags and the head, then move the model
    always @(posedge clk) begin
      if (rst_n) begin
        if (room !== (model.size() < 2) || head_valid !== (model.size() > 0)) begin
          $error("skid %0d: room %b head valid %b with %0d held", WIDTH, room, head_valid, model.size());
          skid_failed[s]++;
        end
        if (model.size() > 0 && head_data !== model[0]) begin
          $error("skid %0d: head differs at cycle %0d", WIDTH, cycle);
          skid_failed[s]++;
        end
        skid_checked[s]++;
        if (pop) begin
          void'(model.pop_front());
          skid_moved[s]++;
        end
        if (push) begin
          model.push_back(push_data);
        end
      end
    end

    // Offer and take at random, within the handshake
    always @(negedge clk) begin
      push = rst_n & room & $urandom_range(99) < push_percent;
      for (int b = 0; b < WIDTH + 32; b += 32) begin
        random_bits[b +: 32] = $urandom;
      end
      push_data = random_bits[WIDTH-1:0];
      pop = rst_n & head_valid & $urandom_range(99) < pop_percent;
    end
  end

  // Register FIFOs against a queue
  for (genvar f = 0; f < FIFOS; f++) begin : g_fifo
    localparam int WIDTH = FIFO_WIDTH[f];
    localparam int DEPTH = FIFO_DEPTH[f];

    logic             push = 1'b0;
    logic [WIDTH-1:0] push_data = '0;
    logic             full;
    logic             head_valid;
    logic [WIDTH-1:0] head_data;
    logic             pop = 1'b0;
    logic [WIDTH-1:0] model [$];
    logic [WIDTH+63:0] random_bits;

    register_fifo #(
      .WIDTH(WIDTH),
      .DEPTH(DEPTH)
    ) dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(push),
      .push_data(push_data),
      .full(full),
      .head_valid(head_valid),
      .head_data(head_data),
      .pop(pop)
    );

    always @(posedge clk) begin
      if (rst_n) begin
        if (full !== (model.size() == DEPTH) || head_valid !== (model.size() > 0)) begin
          $error("fifo %0dx%0d: full %b head valid %b with %0d held", DEPTH, WIDTH, full, head_valid, model.size());
          fifo_failed[f]++;
        end
        if (model.size() > 0 && head_data !== model[0]) begin
          $error("fifo %0dx%0d: head differs at cycle %0d", DEPTH, WIDTH, cycle);
          fifo_failed[f]++;
        end
        fifo_checked[f]++;
        if (pop) begin
          void'(model.pop_front());
          fifo_moved[f]++;
        end
        if (push) begin
          model.push_back(push_data);
        end
      end
    end

    always @(negedge clk) begin
      push = rst_n & ~full & $urandom_range(99) < push_percent;
      for (int b = 0; b < WIDTH + 32; b += 32) begin
        random_bits[b +: 32] = $urandom;
      end
      push_data = random_bits[WIDTH-1:0];
      pop = rst_n & head_valid & $urandom_range(99) < pop_percent;
    end
  end

  // Run one phase and report how many beats went through each buffer
  task automatic run_phase(input string name, input int push_rate, input int pop_rate, input logic full_rate);
    int skid_before [SKIDS];
    int fifo_before [FIFOS];
    skid_before = skid_moved;
    fifo_before = fifo_moved;
    push_percent = push_rate;
    pop_percent = pop_rate;
    repeat (PHASE_CYCLES) @(negedge clk);
    $display("buffers: %s: skids moved %0d %0d %0d %0d %0d %0d, fifos moved %0d %0d %0d in %0d cycles", name,
             skid_moved[0] - skid_before[0], skid_moved[1] - skid_before[1], skid_moved[2] - skid_before[2],
             skid_moved[3] - skid_before[3], skid_moved[4] - skid_before[4], skid_moved[5] - skid_before[5],
             fifo_moved[0] - fifo_before[0], fifo_moved[1] - fifo_before[1], fifo_moved[2] - fifo_before[2],
             PHASE_CYCLES);

    // Expect one beat a cycle from a buffer offered and taken every cycle
    if (full_rate) begin
      for (int s = 0; s < SKIDS; s++) begin
        if (skid_moved[s] - skid_before[s] < PHASE_CYCLES - 2) begin
          $error("skid %0d moved %0d beats at full rate", SKID_WIDTH[s], skid_moved[s] - skid_before[s]);
          skid_failed[s]++;
        end
      end
      for (int f = 0; f < FIFOS; f++) begin
        if (fifo_moved[f] - fifo_before[f] < PHASE_CYCLES - 2) begin
          $error("fifo %0d moved %0d beats at full rate", FIFO_DEPTH[f], fifo_moved[f] - fifo_before[f]);
          fifo_failed[f]++;
        end
      end
    end
  endtask

  initial begin
    int checked;
    int failed;

    for (int s = 0; s < SKIDS; s++) begin
      skid_checked[s] = 0;
      skid_failed[s] = 0;
      skid_moved[s] = 0;
    end
    for (int f = 0; f < FIFOS; f++) begin
      fifo_checked[f] = 0;
      fifo_failed[f] = 0;
      fifo_moved[f] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("buffers: skids of 8, 37, 166 and 421 bits with a head register, 37 and 166 without; fifos %0dx%0d, %0dx%0d, %0dx%0d",
             FIFO_DEPTH[0], FIFO_WIDTH[0], FIFO_DEPTH[1], FIFO_WIDTH[1], FIFO_DEPTH[2], FIFO_WIDTH[2]);

    // Fill, drain, mix, then stream at full rate
    run_phase("filling", 90, 30, 1'b0);
    run_phase("draining", 30, 90, 1'b0);
    run_phase("mixed", 60, 60, 1'b0);
    run_phase("full rate", 100, 100, 1'b1);

    // Reset in mid-traffic, empty the models and run again
    push_percent = 70;
    pop_percent = 70;
    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    g_skid[0].model.delete();
    g_skid[1].model.delete();
    g_skid[2].model.delete();
    g_skid[3].model.delete();
    g_skid[4].model.delete();
    g_skid[5].model.delete();
    g_fifo[0].model.delete();
    g_fifo[1].model.delete();
    g_fifo[2].model.delete();
    @(negedge clk);
    rst_n = 1'b1;
    run_phase("after reset", 70, 70, 1'b0);

    checked = 0;
    failed = 0;
    for (int s = 0; s < SKIDS; s++) begin
      checked += skid_checked[s];
      failed += skid_failed[s];
    end
    for (int f = 0; f < FIFOS; f++) begin
      checked += fifo_checked[f];
      failed += fifo_failed[f];
    end
    if (failed == 0) begin
      $display("buffers: %0d passed, 0 failed", checked);
    end else begin
      $display("buffers: %0d passed, %0d failed", checked - failed, failed);
      $fatal(1, "buffers failed");
    end
    $finish;
  end

endmodule
