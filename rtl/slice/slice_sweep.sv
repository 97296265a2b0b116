// Slice table sweep
module slice_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  output logic       clear,
  output logic       busy,
  output logic       busy_pin,
  output logic [7:0] sweep_address
);

  // Register the flush pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= flush;
    end
  end

  // Walk every bucket after a reset or a flush
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy <= 1'b1;
      sweep_address <= '0;
    end else if (busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        busy <= 1'b0;
      end
    end
  end

  // Drive the pin from a copy, since the sweep state fans out over the slice
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy_pin <= 1'b1;
    end else if (busy && sweep_address == 8'hFF) begin
      busy_pin <= 1'b0;
    end
  end

endmodule
