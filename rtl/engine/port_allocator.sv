// Pool index allocator
module port_allocator
  import nat64_pkg::*;
  import engine_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Control
  input  logic [15:0]                pool_enable,
  input  logic                       sweep_start,
  output logic                       sweep_busy,
  input  logic                       flush,
  input  logic                       allocate_enable,
  input  logic                       free_enable,
  output logic                       ports_home,
  output logic                       pool_empty,

  // Hand-outs to the slices' port buffers
  output logic [3:0]                 port_valid,
  output logic [INDEX_BITS-1:0]      port_index,
  input  logic [3:0]                 port_taken,

  // Frees from evictions
  input  logic [3:0]                 free_valid,
  input  logic [3:0][INDEX_BITS-1:0] free_index,
  output logic [3:0]                 free_ack
);

  localparam logic [2:0] PORT_BUFFER = 3'd5;

  // Bitmap
  logic [63:0] summary;
  logic [63:0] summary_next;
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Cached word, and a spare word loaded ahead of it
  logic [63:0] cache;
  logic [63:0] cache_next;
  logic [5:0]  cache_address;
  logic        cache_valid;
  logic        cache_empty;
  logic [63:0] spare;
  logic [63:0] spare_next;
  logic [5:0]  spare_address;
  logic        spare_valid;
  logic        spare_loading;
  logic        spare_ready;
  logic        spare_empty;
  logic        swap;
  logic        load;
  logic [5:0]  load_address;
  logic        collide;
  logic [5:0]  collide_bit;

  // Hand-outs
  logic [3:0][2:0] outstanding;
  logic [3:0]      taken_seen;
  logic [3:0]      buffer_room;
  logic [3:0]      room_above;
  logic [1:0]      handout_pointer;
  logic [1:0]      handout_slice;
  logic            handout;
  logic [5:0]      handout_bit;
  logic [5:0]      handout_address;
  logic [1:0]      handout_recent;

  // Frees
  logic [3:0]                 free_pending;
  logic [3:0][INDEX_BITS-1:0] free_pending_index;
  logic [3:0]                 free_above;
  logic [1:0]                 free_pointer;
  logic [1:0]                 free_slice;
  logic                       free_any;
  logic [INDEX_BITS-1:0]      free_chosen;
  logic                       free_to_cache;
  logic                       free_to_spare;
  logic                       free_write;
  logic                       free_done;
  logic [63:0]                free_bit_mask;

  // Sweep
  logic [5:0] sweep_address;

  // Move the spare word into the cache once the cache is spent
  assign cache_empty = cache == 64'd0;
  assign spare_empty = spare == 64'd0;
  assign spare_ready = spare_valid & ~spare_loading;
  assign swap = cache_empty & spare_ready;

  // Choose a pending free round robin
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      free_above[k] = free_pending[k] & 2'(k) >= free_pointer;
    end
    free_any = |free_pending;
    free_slice = |free_above ? lowest_of_4(free_above) : lowest_of_4(free_pending);
    free_chosen = free_pending_index[free_slice];
    free_bit_mask = 64'd1 << free_chosen[5:0];
  end

  // Set a freed bit in the register that holds its word, else in the bitmap
  // A free of the cached word in the cycle that the cache takes the spare
  // word goes to the bitmap, because the cached word is dropped at that edge.
  assign free_to_cache = free_enable & cache_valid & ~swap & free_chosen[11:6] == cache_address;
  assign free_to_spare = free_enable & spare_valid & free_chosen[11:6] == spare_address;
  assign free_write = free_any & free_enable & ~free_to_cache & ~free_to_spare & ~sweep_busy & ~spare_loading;
  assign free_done = free_any & (~free_enable | free_to_cache | free_to_spare | free_write);

  // Load the lowest word that holds a free bit whenever the spare is empty or moves on
  assign load_address = lowest_of_64(summary);
  assign load = allocate_enable & (~spare_valid | swap) & |summary;

  // Hand out one index a cycle to a slice with buffer room
  // A take seen at the top frees its place in this cycle's count already,
  // which keeps the refill round trip at four cycles.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      buffer_room[k] = outstanding[k] != PORT_BUFFER | taken_seen[k];
      room_above[k] = buffer_room[k] & 2'(k) >= handout_pointer;
    end
    handout_slice = |room_above ? lowest_of_4(room_above) : lowest_of_4(buffer_room);
    handout = allocate_enable & (swap ? ~spare_empty : ~cache_empty) & |buffer_room;
    handout_bit = swap ? lowest_of_64(spare) : lowest_of_64(cache);
    handout_address = swap ? spare_address : cache_address;
  end

  // Update the cache
  always_comb begin
    cache_next = swap ? spare : cache;
    if (handout) begin
      cache_next[handout_bit] = 1'b0;
    end
    if (free_done & (free_to_cache | (free_to_spare & swap))) begin
      cache_next = cache_next | free_bit_mask;
    end
  end

  // Update the spare word
  always_comb begin
    spare_next = spare;
    if (spare_loading) begin
      spare_next = read_data;
      if (collide) begin
        spare_next[collide_bit] = 1'b1;
      end
    end
    if (free_done & free_to_spare) begin
      spare_next = spare_next | free_bit_mask;
    end
  end

  // Update the summary
  always_comb begin
    summary_next = summary;
    if (free_write) begin
      summary_next[free_chosen[11:6]] = 1'b1;
    end
    if (load) begin
      summary_next[load_address] = 1'b0;
    end
    if (sweep_busy) begin
      summary_next[sweep_address] = pool_enable[sweep_address[5:2]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary <= '0;
      cache <= '0;
      cache_address <= 6'd0;
      cache_valid <= 1'b0;
      spare <= '0;
      spare_address <= 6'd0;
      spare_valid <= 1'b0;
      spare_loading <= 1'b0;
      collide <= 1'b0;
      collide_bit <= 6'd0;
    end else if (flush) begin
      summary <= '0;
      cache <= '0;
      cache_valid <= 1'b0;
      spare <= '0;
      spare_valid <= 1'b0;
      spare_loading <= 1'b0;
      collide <= 1'b0;
    end else begin
      summary <= summary_next;
      cache <= cache_next;
      spare <= spare_next;
      spare_loading <= load;
      collide <= load & free_write & free_chosen[11:6] == load_address;
      collide_bit <= free_chosen[5:0];
      if (swap) begin
        cache_address <= spare_address;
        cache_valid <= 1'b1;
      end
      if (load) begin
        spare_address <= load_address;
        spare_valid <= 1'b1;
      end else if (swap) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Sweep the bitmap from the enabled pool entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b0;
      sweep_address <= 6'd0;
    end else if (sweep_start) begin
      sweep_busy <= 1'b1;
      sweep_address <= 6'd0;
    end else if (sweep_busy) begin
      sweep_busy <= sweep_address != 6'd63;
      sweep_address <= sweep_address + 6'd1;
    end
  end

  // Drive the bitmap ports
  assign read_enable = load;
  assign read_address = load_address;

  always_comb begin
    write_enable = 1'b1;
    write_address = free_chosen[11:6];
    write_data = '1;
    write_mask = free_bit_mask;
    if (sweep_busy) begin
      write_address = sweep_address;
      write_data = pool_enable[sweep_address[5:2]] ? '1 : '0;
      write_mask = '1;
    end else if (spare_loading) begin
      write_address = spare_address;
      write_data = '0;
      write_mask = '1;
    end else if (~free_write) begin
      write_enable = 1'b0;
    end
  end

  regfile_1r1w_64x64 u_bitmap (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_mask)
  );

  // Register the hand-out and count the indices each slice holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
      handout_pointer <= 2'd0;
      taken_seen <= '0;
      handout_recent <= 2'b00;
    end else begin
      port_valid <= handout ? 4'd1 << handout_slice : 4'd0;
      if (handout) begin
        handout_pointer <= handout_slice + 2'd1;
      end
      taken_seen <= port_taken;
      handout_recent <= {handout_recent[0], handout};
    end
  end

  always_ff @(posedge clk) begin
    if (handout) begin
      port_index <= {handout_address, handout_bit};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_outstanding
    logic given;

    assign given = handout & handout_slice == 2'(k);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[k] <= 3'd0;
      end else begin
        outstanding[k] <= outstanding[k] + {2'b00, given} - {2'b00, taken_seen[k]};
      end
    end
  end

  // Take frees, one in flight from each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending <= '0;
      free_pointer <= 2'd0;
      free_ack <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (free_valid[k]) begin
          free_pending[k] <= 1'b1;
        end
        if (free_done & free_slice == 2'(k)) begin
          free_pending[k] <= 1'b0;
        end
      end
      free_ack <= free_done ? 4'd1 << free_slice : 4'd0;
      if (free_done) begin
        free_pointer <= free_slice + 2'd1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_free
    always_ff @(posedge clk) begin
      if (free_valid[k]) begin
        free_pending_index[k] <= free_index[k];
      end
    end
  end

  // Report the pool empty once the last hand-out has reached its slice
  // Report it empty while hand-outs are stopped as well, so that an insert
  // in a drain ends instead of waiting for an index that never comes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_empty <= 1'b1;
      ports_home <= 1'b1;
    end else begin
      pool_empty <= (~allocate_enable | (summary == 64'd0 & ~spare_valid & cache_empty)) & ~handout & ~|handout_recent;
      ports_home <= outstanding == '0;
    end
  end

endmodule
