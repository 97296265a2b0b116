// Bayou-NAT port assertions
module nat64_assertions
  import nat64_report_pkg::*;
(
  input logic         enable_checks,
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         fabric_clk,
  input logic         fabric_rst_n,
  input logic         in_tvalid,
  input logic         in_tready,
  input logic         out_tvalid,
  input logic         out_tready,
  input logic [511:0] out_tdata,
  input logic         ahb_hsel,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic         ahb_hready,
  input logic         ahb_hreadyout,
  input logic [31:0]  ahb_hrdata,
  input logic         ahb_hresp
);

  longint core_edges = 0;
  longint fabric_edges = 0;
  realtime last_core_edge = 0.0;
  logic data_phase = 1'b0;
  logic data_phase_read = 1'b0;
  logic fabric_reset_near = 1'b1;
  int fabric_since_reset = 0;
  int edge_errors = 0;

  // Count core edges and note their time
  always @(posedge core_clk) begin
    core_edges++;
    last_core_edge = $realtime;
  end

  // Follow the AHB data phase from the bus
  always @(posedge fabric_clk) begin
    fabric_edges++;
    if (fabric_rst_n !== 1'b1) begin
      fabric_since_reset = 0;
      data_phase <= 1'b0;
    end else begin
      if (fabric_since_reset < 100) begin
        fabric_since_reset++;
      end
      if (ahb_hready === 1'b1) begin
        data_phase <= ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
        data_phase_read <= ahb_hwrite !== 1'b1;
      end
    end
    fabric_reset_near <= fabric_rst_n !== 1'b1 || fabric_since_reset < 4;
  end

  // Check that the handshake outputs move only with a rising core edge
  always @(in_tready) begin
    if (enable_checks && core_edges > 0) begin
      a_in_tready_edge: assert ($realtime == last_core_edge)
        else report_error($sformatf("assertion a_in_tready_edge: in_tready changed at %0t, away from a core edge", $realtime));
    end
  end

  always @(out_tvalid) begin
    if (enable_checks && core_edges > 0) begin
      a_out_tvalid_edge: assert ($realtime == last_core_edge)
        else report_error($sformatf("assertion a_out_tvalid_edge: out_tvalid changed at %0t, away from a core edge", $realtime));
    end
  end

  // No transfer while the core is in reset
  a_in_tready_reset: assert property (@(posedge core_clk)
    core_edges >= 3 && !$past(core_rst_n, 2) |-> in_tready === 1'b0)
    else report_error("assertion a_in_tready_reset: in_tready low from the second core edge of a reset");

  a_out_tvalid_reset: assert property (@(posedge core_clk)
    core_edges >= 3 && !$past(core_rst_n, 2) |-> out_tvalid === 1'b0)
    else report_error("assertion a_out_tvalid_reset: out_tvalid low from the second core edge of a reset");

  // Egress beat held until taken
  a_out_hold: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !enable_checks)
    out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata))
    else report_error("assertion a_out_hold: out_tvalid and out_tdata hold until the beat is taken");

  // Known handshakes after reset
  a_stream_known: assert property (@(posedge core_clk) disable iff (!enable_checks)
    !$isunknown(in_tready) && !$isunknown(out_tvalid))
    else report_error("assertion a_stream_known: in_tready and out_tvalid are never unknown");

  a_out_tdata_known: assert property (@(posedge core_clk) disable iff (!enable_checks)
    out_tvalid === 1'b1 |-> !$isunknown(out_tdata))
    else report_error("assertion a_out_tdata_known: an offered egress beat has no unknown bit");

  // AHB responses
  a_ahb_known: assert property (@(posedge fabric_clk) disable iff (!enable_checks || fabric_reset_near)
    !$isunknown(ahb_hreadyout) && !$isunknown(ahb_hresp))
    else report_error("assertion a_ahb_known: hreadyout and hresp are never unknown");

  a_ahb_error_second: assert property (@(posedge fabric_clk) disable iff (!enable_checks || fabric_rst_n !== 1'b1)
    ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0 |=> ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
    else report_error("assertion a_ahb_error_second: an ERROR ends with hresp and hreadyout high");

  a_ahb_error_first: assert property (@(posedge fabric_clk) disable iff (!enable_checks || fabric_reset_near)
    ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 |-> $past(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0))
    else report_error("assertion a_ahb_error_first: an ERROR starts with hresp high and hreadyout low");

  a_ahb_idle_okay: assert property (@(posedge fabric_clk) disable iff (!enable_checks)
    fabric_rst_n === 1'b1 && $past(fabric_rst_n, 1) === 1'b1 && $past(fabric_rst_n, 2) === 1'b1 &&
    $past(fabric_rst_n, 3) === 1'b1 && !data_phase |-> ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
    else report_error("assertion a_ahb_idle_okay: without a data phase, and three fabric cycles after a reset, a zero-wait OKAY");

  // No address phase while the fabric side is in reset
  a_ahb_reset_ready: assert property (@(posedge fabric_clk) disable iff (!enable_checks)
    fabric_edges >= 4 && $past(fabric_rst_n, 1) === 1'b0 && $past(fabric_rst_n, 2) === 1'b0 &&
    $past(fabric_rst_n, 3) === 1'b0 |-> ahb_hreadyout === 1'b0)
    else report_error("assertion a_ahb_reset_ready: hreadyout low while the fabric side is in reset");

  a_ahb_read_known: assert property (@(posedge fabric_clk) disable iff (!enable_checks || fabric_reset_near)
    data_phase && data_phase_read && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 |-> !$isunknown(ahb_hrdata))
    else report_error("assertion a_ahb_read_known: read data of an OKAY read has no unknown bit");

endmodule
