// Ingress stream source
module nat64_stream_source
  import nat64_tb_pkg::*;
(
  input  logic  core_clk,
  input  logic  in_tready,
  output logic  in_tvalid,
  output beat_t in_tdata
);

  typedef struct {
    beat_t beat;
    int gap;
  } entry_t;

  entry_t queue [$];
  bit offering = 1'b0;
  bit accepted = 1'b0;
  bit paused = 1'b0;
  int waited = 0;
  int random_gap_percent = 0;
  logic [15:0] next_context = 16'h0000;
  longint offered_count = 0;
  longint taken_count = 0;

  initial begin
    in_tvalid = 1'b0;
    in_tdata = '0;
  end

  // Queue a beat, offered after gap idle cycles
  function automatic void push(beat_t beat, int gap = 0);
    entry_t entry;
    entry.beat = beat;
    entry.gap = gap;
    queue.push_back(entry);
  endfunction

  // Drop everything not yet offered, and the beat on offer
  function automatic void clear();
    queue.delete();
    offering = 1'b0;
    waited = 0;
  endfunction

  function automatic int pending();
    return queue.size() + (offering ? 1 : 0);
  endfunction

  // Sample the handshake
  always @(posedge core_clk) begin
    accepted = in_tvalid === 1'b1 && in_tready === 1'b1;
  end

  // Drive the next beat away from the sampling edge
  always @(negedge core_clk) begin
    beat_t beat;
    if (offering && accepted) begin
      offering = 1'b0;
      taken_count++;
    end
    accepted = 1'b0;
    if (!offering && !paused && queue.size() > 0) begin
      if (waited < queue[0].gap || (random_gap_percent > 0 && $urandom_range(99) < random_gap_percent)) begin
        waited++;
      end else begin
        beat = queue[0].beat;
        void'(queue.pop_front());
        waited = 0;

        // Stamp a context that names the beat while it is in flight
        beat[8 * 50 +: 8] = next_context[15:8];
        beat[8 * 51 +: 8] = next_context[7:0];
        next_context++;
        in_tdata <= beat;
        offering = 1'b1;
        offered_count++;
      end
    end
    in_tvalid <= offering;
  end

endmodule
