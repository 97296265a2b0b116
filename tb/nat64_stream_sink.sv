// Egress stream sink
module nat64_stream_sink (
  input  logic core_clk,
  output logic out_tready
);

  // Modes: 0 always ready, 1 ready with a given percentage, 2 never ready
  int mode = 0;
  int ready_percent = 100;

  initial begin
    out_tready = 1'b1;
  end

  function automatic void set_mode(int new_mode, int percent = 100);
    mode = new_mode;
    ready_percent = percent;
  endfunction

  // Drive ready away from the sampling edge
  always @(negedge core_clk) begin
    if (mode == 0) begin
      out_tready <= 1'b1;
    end else if (mode == 1) begin
      out_tready <= $urandom_range(99) < ready_percent;
    end else begin
      out_tready <= 1'b0;
    end
  end

endmodule
