// Control outputs after reset
`timescale 1ns/1ps
module reset_x_tb;

  // Clocks
  localparam real CORE_HALF_NS = 0.5555;
  localparam real FABRIC_HALF_NS = 1.25;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;

  // Ports, every input idle
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [511:0] in_tdata = '0;
  logic         out_tvalid;
  logic         out_tready = 1'b1;
  logic [511:0] out_tdata;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  nat64_engine dut (.*);

  // Run settings, in ns and core cycles
  real core_reset_ns = 12.0;
  real fabric_reset_ns = 12.0;
  int run_cycles = 500;
  int read_delay_cycles = 20;
  bit released = 1'b0;
  int misses = 0;
  int samples = 0;

  // Core side control outputs, the slices' handshakes among them
  wire [31:0] core_controls = {
    dut.u_slice3.resp_valid, dut.u_slice3.credit, dut.u_slice3.port_taken, dut.u_slice3.commit_valid,
    dut.u_slice3.free_valid, dut.u_slice3.busy, dut.u_slice3.slot_want,
    dut.u_slice2.resp_valid, dut.u_slice2.credit, dut.u_slice2.port_taken, dut.u_slice2.commit_valid,
    dut.u_slice2.free_valid, dut.u_slice2.busy, dut.u_slice2.slot_want,
    dut.u_slice1.resp_valid, dut.u_slice1.credit, dut.u_slice1.port_taken, dut.u_slice1.commit_valid,
    dut.u_slice1.free_valid, dut.u_slice1.busy, dut.u_slice1.slot_want,
    dut.u_slice0.resp_valid, dut.u_slice0.credit, dut.u_slice0.port_taken, dut.u_slice0.commit_valid,
    dut.u_slice0.free_valid, dut.u_slice0.busy, dut.u_slice0.slot_want,
    2'b00, in_tready, out_tvalid
  };
  wire [1:0] fabric_controls = {ahb_hreadyout, ahb_hresp};

  // Check every edge after the resets have ended
  always @(posedge core_clk) begin
    #0.1;
    if (released) begin
      samples++;
      if ($isunknown(core_controls)) begin
        misses++;
        if (misses <= 10)
          $display("RESET X MISS %0.3f ns: core controls %b", $realtime, core_controls);
      end
    end
  end
  always @(posedge fabric_clk) begin
    #0.1;
    if (released) begin
      samples++;
      if ($isunknown(fabric_controls)) begin
        misses++;
        if (misses <= 10)
          $display("RESET X MISS %0.3f ns: ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // Read STATUS once both sides are out of reset
  task automatic read_status(output logic [31:0] data, output logic response);
    @(posedge fabric_clk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h004;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1) begin
        data = ahb_hrdata;
        response = ahb_hresp;
        return;
      end
    end
    data = 'x;
    response = 1'bx;
  endtask

  initial begin
    logic [31:0] status;
    logic response;
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("fabric_reset_ns=%f", fabric_reset_ns));
    $display("RESET X: core reset %0.1f ns, fabric reset %0.1f ns, then %0d core cycles", core_reset_ns, fabric_reset_ns, run_cycles);

    // Assert both resets from the start for their lengths
    fork
      #(core_reset_ns) core_rst_n = 1'b1;
      #(fabric_reset_ns) fabric_rst_n = 1'b1;
    join
    released = 1'b1;
    $display("RESET X: resets released at %0.3f ns", $realtime);

    repeat (read_delay_cycles) @(posedge fabric_clk);
    read_status(status, response);
    $display("RESET X: STATUS read %h, response %b", status, response);
    if ($isunknown({status, response}) || response !== 1'b0) begin
      misses++;
      $display("RESET X MISS: the STATUS read gave %h with response %b", status, response);
    end

    repeat (run_cycles) @(posedge core_clk);
    #0.2;
    $display("RESET X: %0d samples, %0d unknown; in_tready %b, out_tvalid %b, ahb_hreadyout %b", samples, misses,
             in_tready, out_tvalid, ahb_hreadyout);
    if (misses != 0 || samples == 0)
      $error("RESET X FAIL");
    else
      $display("RESET X PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $error("RESET X FAIL: time-out");
    $finish;
  end

endmodule
