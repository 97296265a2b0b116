// Reverse map with its commit queue
module reverse_map
  import nat64_pkg::*;
  import engine_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Inbound reads
  input  logic                        read,
  input  logic [INDEX_BITS-1:0]       read_index,

  // Lookup result in the map stage
  input  logic [INDEX_BITS-1:0]       lookup_index,
  output logic                        lookup_valid,
  output logic [1:0]                  lookup_slice,
  output logic [BUCKET_BITS-1:0]      lookup_bucket,
  output logic [1:0]                  lookup_way,

  // Commits from the slices
  input  logic [3:0]                  commit_valid,
  input  logic [3:0][INDEX_BITS-1:0]  commit_index,
  input  logic [3:0][BUCKET_BITS-1:0] commit_bucket,
  input  logic [3:0][1:0]             commit_way,
  output logic [3:0]                  commit_ready,
  output logic                        binding_made,
  output logic                        commit_idle,

  // Clear after reset and flush
  input  logic                        clear_start,
  output logic                        clear_busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_BITS = INDEX_BITS + 2 + BUCKET_BITS + 2;

  // Commit intake
  logic [3:0]            commit_seen;
  logic [3:0]            ready_last;
  logic [3:0]            eligible;
  logic [3:0]            eligible_above;
  logic                  grant_any;
  logic [1:0]            grant;
  logic [1:0]            grant_pointer;
  logic [1:0]            taken_slice;
  logic                  push;
  logic [ENTRY_BITS-1:0] push_entry;

  // Queue, oldest at position 0
  logic [QUEUE_DEPTH-1:0]                 queue_valid;
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic                                   pop;

  // Map port
  logic                  start;
  logic                  word_read;
  logic                  word_held;
  logic                  word_write;
  logic                  held_clock;
  logic [255:0]          held_word;
  logic                  ram_enable;
  logic                  ram_write;
  logic [7:0]            ram_address;
  logic [255:0]          ram_write_data;
  logic [255:0]          ram_read_data;
  logic [255:0]          merged_word;
  logic [INDEX_BITS-1:0] head_index;
  logic [15:0]           head_map_entry;
  logic [7:0]            clear_address;

  // Forwarding
  logic [QUEUE_DEPTH-1:0] forward_match;
  logic                   forward_any;
  logic [15:0]            forward_entry;
  logic [15:0]            read_entry;
  logic [15:0]            lookup_entry;

  // Sample the commit offers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_seen <= '0;
      ready_last <= '0;
    end else begin
      commit_seen <= commit_valid;
      ready_last <= commit_ready;
    end
  end

  // Skip a slice whose sampled offer may be the one just taken
  assign eligible = commit_seen & ~commit_ready & ~ready_last;

  // Grant round robin while the queue has room for every grant in flight
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eligible_above[k] = eligible[k] & 2'(k) >= grant_pointer;
    end
    grant_any = |eligible & ~(|commit_ready ? queue_valid[QUEUE_DEPTH-2] : queue_valid[QUEUE_DEPTH-1]);
    grant = |eligible_above ? lowest_of_4(eligible_above) : lowest_of_4(eligible);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ready <= '0;
      grant_pointer <= 2'd0;
      taken_slice <= 2'd0;
      binding_made <= 1'b0;
    end else begin
      commit_ready <= grant_any ? 4'd1 << grant : 4'd0;
      if (grant_any) begin
        grant_pointer <= grant + 2'd1;
        taken_slice <= grant;
      end
      binding_made <= push;
    end
  end

  // Take the granted commit
  assign push = |(commit_ready & commit_valid);
  assign push_entry = {commit_index[taken_slice], taken_slice, commit_bucket[taken_slice], commit_way[taken_slice]};

  // Queue the commits until the map port has two free edges
  shift_queue #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_entry),
    .pop(pop),
    .valid(queue_valid),
    .entries(queue_entry)
  );

  // Read the head's word at an edge with no inbound read
  assign start = queue_valid[0] & ~word_read & ~word_held & ~clear_busy & ~read;

  // Hold the word, since inbound reads may take the port before its write
  clock_gate u_held_gate (
    .clk(clk),
    .enable(word_read),
    .test_enable(scan_en),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_word <= ram_read_data;
  end

  // Write it back with the head's entry at the next edge with no inbound read
  assign head_index = queue_entry[0][ENTRY_BITS-1 -: INDEX_BITS];
  assign head_map_entry = {1'b1, queue_entry[0][BUCKET_BITS+3:0], 3'b000};
  assign word_write = word_held & ~read;
  assign pop = word_write;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      merged_word[16*e +: 16] = head_index[3:0] == 4'(e) ? head_map_entry : held_word[16*e +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_read <= 1'b0;
      word_held <= 1'b0;
      commit_idle <= 1'b1;
    end else begin
      word_read <= start;
      word_held <= word_read | (word_held & ~word_write);
      commit_idle <= ~|queue_valid & ~start & ~word_read & ~word_held & ~|commit_ready & ~push;
    end
  end

  // Clear every word after reset and flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_busy <= clear_address != 8'd255;
      clear_address <= clear_address + 8'd1;
    end
  end

  // Drive the map port
  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b0;
    ram_address = read_index[11:4];
    ram_write_data = merged_word;
    if (clear_busy) begin
      ram_write = 1'b1;
      ram_address = clear_address;
      ram_write_data = '0;
    end else if (word_write) begin
      ram_write = 1'b1;
      ram_address = head_index[11:4];
    end else if (start) begin
      ram_address = head_index[11:4];
    end else if (~read) begin
      ram_enable = 1'b0;
    end
  end

  sram_1rw_256x256 u_map (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // Forward the youngest queued commit of the looked-up index
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      forward_match[i] = queue_valid[i] & queue_entry[i][ENTRY_BITS-1 -: INDEX_BITS] == lookup_index;
    end
    forward_any = |forward_match;
    forward_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (forward_match[i]) begin
        forward_entry = {1'b1, queue_entry[i][BUCKET_BITS+3:0], 3'b000};
      end
    end
  end

  assign read_entry = ram_read_data[16*lookup_index[3:0] +: 16];
  assign lookup_entry = forward_any ? forward_entry : read_entry;
  assign lookup_valid = lookup_entry[MAP_VALID];
  assign lookup_slice = lookup_entry[14:13];
  assign lookup_bucket = lookup_entry[12:5];
  assign lookup_way = lookup_entry[4:3];

endmodule
