// Tag allocator
module tag_allocator
  import engine_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Allocation, one a cycle
  input  logic       allocate,
  output logic       tag_valid,
  output logic [5:0] tag,

  // Release from the egress
  input  logic       release_valid,
  input  logic [5:0] release_tag,

  // Beats taken at the ingress, counted against the tags
  input  logic       admit,
  output logic       admit_room,

  output logic       all_free
);

  logic [63:0] free;
  logic [63:0] free_next;
  logic [63:0] held;
  logic [63:0] candidates;
  logic        candidate_valid;
  logic [5:0]  candidate;
  logic [6:0]  engaged;

  // Pick the next tag other than the one on offer
  assign held = tag_valid ? 64'd1 << tag : 64'd0;
  assign candidates = free & ~held;
  assign candidate_valid = |candidates;
  assign candidate = lowest_of_64(candidates);

  // Update the free set
  always_comb begin
    free_next = free;
    if (allocate) begin
      free_next[tag] = 1'b0;
    end
    if (release_valid) begin
      free_next[release_tag] = 1'b1;
    end
  end

  // Count beats inside the engine, so that the ingress closes once every tag is spoken for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engaged <= 7'd0;
      admit_room <= 1'b1;
    end else if (admit & ~release_valid) begin
      engaged <= engaged + 7'd1;
      admit_room <= engaged != 7'd63;
    end else if (release_valid & ~admit) begin
      engaged <= engaged - 7'd1;
      admit_room <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      tag_valid <= 1'b0;
      tag <= 6'd0;
      all_free <= 1'b1;
    end else begin
      free <= free_next;
      all_free <= &free_next;
      if (allocate | ~tag_valid) begin
        tag_valid <= candidate_valid;
        tag <= candidate;
      end
    end
  end

endmodule
