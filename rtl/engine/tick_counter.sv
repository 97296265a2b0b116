// Aging tick counter
module tick_counter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [31:0] tick_period,
  output logic [6:0]  now
);

  logic [9:0]  cycle_count;
  logic        unit_end;
  logic [31:0] units_left;
  logic        period_shortened;

  // Count 1024 cycles a unit
  assign unit_end = &cycle_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cycle_count <= 10'd0;
    end else begin
      cycle_count <= cycle_count + 10'd1;
    end
  end

  // Compare with the period ahead of the unit end
  // The count changes only at a unit end, so the registered compare is
  // never more than one cycle behind a new TICK_PERIOD.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      period_shortened <= 1'b0;
    end else begin
      period_shortened <= units_left > tick_period;
    end
  end

  // Count units down to the tick
  // A period made shorter than the units left restarts the count at once.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      units_left <= 32'd1;
      now <= 7'd0;
    end else if (unit_end) begin
      if (units_left[31:1] == 31'd0) begin
        units_left <= tick_period;
        now <= now + 7'd1;
      end else if (period_shortened) begin
        units_left <= tick_period;
      end else begin
        units_left <= units_left - 32'd1;
      end
    end
  end

endmodule
