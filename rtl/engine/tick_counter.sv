// Aging tick counter
module tick_counter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [31:0] tick_period,
  output logic [6:0]  now
);

  logic [9:0]  cycle_count;
  logic        unit_end;
  logic [31:0] units_done;
  logic [31:0] units_counted;
  logic        period_reached;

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
  // never more than one cycle behind a new TICK_PERIOD. The count stays
  // below every period it has run under, so the sum cannot wrap.
  assign units_counted = units_done + 32'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      period_reached <= 1'b0;
    end else begin
      period_reached <= units_counted >= tick_period;
    end
  end

  // Count units up to the tick
  // A period made shorter than the units counted ends the tick at the next
  // unit end.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      units_done <= 32'd0;
      now <= 7'd0;
    end else if (unit_end) begin
      if (period_reached) begin
        units_done <= 32'd0;
        now <= now + 7'd1;
      end else begin
        units_done <= units_counted;
      end
    end
  end

endmodule
