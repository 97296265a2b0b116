// Engine top smoke testbench
`timescale 1ns/1ps
module tb_engine;
  import nat64_pkg::*;

  localparam int FLOWS = 4096;
  localparam logic [31:0] POOL_BASE = 32'hC6336400;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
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
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  nat64_engine dut (.*);

  always #0.5555 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  // Case records and expected slow-path beats: keyless ones leave in arrival order, keyed ones in any
  logic [511:0] cases [8192];
  string        folder;
  logic [511:0] expect_keyless [$];
  logic [511:0] expect_keyed [$];
  logic         keyless_phase = 1'b1;

  // Flows
  logic [127:0] flow_address [FLOWS];
  logic [15:0]  flow_port [FLOWS];
  logic         flow_udp [FLOWS];
  logic         flow_bound [FLOWS];
  logic [11:0]  flow_index [FLOWS];
  int           index_flow [4096];
  int           bound_list [$];
  int           flow_count = 0;

  // Stream state and counts
  logic [511:0] offer [$];
  longint       accepted = 0;
  int           stall_percent = 0;
  int           inbound_share = 50;
  int           out_count = 0;
  int           translated_out = 0;
  int           translated_in = 0;
  int           slow_out = 0;
  int           reason_count [16];
  int           unknowns = 0;
  int           reset_transfers = 0;
  int           checked = 0;
  int           failed = 0;

  // Run one AHB-Lite access and wait for its end
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge fabric_clk);
    while (!ahb_hreadyout) begin
      @(posedge fabric_clk);
    end
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(posedge fabric_clk);
    while (!ahb_hreadyout) begin
      @(posedge fabric_clk);
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    ahb_access(1'b1, address, data, ignored, error);
    if (error) begin
      $error("write of %h at %h ended with ERROR", data, address);
      failed++;
    end
  endtask

  // Read a register, retrying while the core is in reset
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    error = 1'b1;
    while (error) begin
      ahb_access(1'b0, address, '0, data, error);
    end
  endtask

  // Wait for a STATUS bit to reach a value
  task automatic wait_status(input int bit_number, input logic level);
    logic [31:0] value;
    read_register(12'h004, value);
    while (value[bit_number] != level) begin
      read_register(12'h004, value);
    end
  endtask

  // Set pool entry e to the case files' address and block
  task automatic set_pool(input int entry, input logic enable);
    write_register(12'h100 + 12'(8 * entry), POOL_BASE + 32'(entry) + 32'd1);
    write_register(12'h104 + 12'(8 * entry), {enable, 15'd0, 8'h40 + 8'(entry), 8'd0});
  endtask

  // Build an outbound TCP or UDP beat of a flow, with the flow number in the context
  function automatic logic [511:0] outbound_beat(input int flow);
    logic [7:0] bytes [64];
    logic [511:0] beat;
    logic [31:0] server;
    server = {24'hCB0071, 8'(flow)};
    for (int n = 0; n < 64; n++) begin
      bytes[n] = 8'd0;
    end
    bytes[0] = 8'h60;
    bytes[5] = 8'd40;
    bytes[6] = flow_udp[flow] ? 8'd17 : 8'd6;
    bytes[7] = 8'd64;
    for (int n = 0; n < 16; n++) begin
      bytes[8 + n] = flow_address[flow][127 - 8*n -: 8];
    end
    for (int n = 0; n < 4; n++) begin
      bytes[24 + n] = 8'(32'h0064FF9B >> (24 - 8*n));
      bytes[36 + n] = server[31 - 8*n -: 8];
    end
    bytes[40] = flow_port[flow][15:8];
    bytes[41] = flow_port[flow][7:0];
    bytes[43] = 8'd80;
    bytes[48] = 8'h12;
    bytes[49] = 8'h34;
    bytes[50] = 8'(flow >> 8);
    bytes[51] = 8'(flow);
    for (int n = 0; n < 64; n++) begin
      beat[8*n +: 8] = bytes[n];
    end
    return beat;
  endfunction

  // Build an inbound beat to a flow's binding, with bit 15 of the context set
  function automatic logic [511:0] inbound_beat(input int flow);
    logic [7:0] bytes [64];
    logic [511:0] beat;
    logic [31:0] pool_address;
    logic [11:0] index;
    index = flow_index[flow];
    pool_address = POOL_BASE + 32'(index[11:8]) + 32'd1;
    for (int n = 0; n < 64; n++) begin
      bytes[n] = 8'd0;
    end
    bytes[0] = 8'h45;
    bytes[3] = 8'd60;
    bytes[8] = 8'd64;
    bytes[9] = flow_udp[flow] ? 8'd17 : 8'd6;
    for (int n = 0; n < 4; n++) begin
      bytes[12 + n] = 8'({24'hCB0071, 8'(flow)} >> (24 - 8*n));
      bytes[16 + n] = pool_address[31 - 8*n -: 8];
    end
    bytes[21] = 8'd80;
    bytes[22] = 8'h40 + 8'(index[11:8]);
    bytes[23] = index[7:0];
    bytes[48] = 8'h56;
    bytes[49] = 8'h78;
    bytes[50] = 8'h80 | 8'(flow >> 8);
    bytes[51] = 8'(flow);
    for (int n = 0; n < 64; n++) begin
      beat[8*n +: 8] = bytes[n];
    end
    return beat;
  endfunction

  // Check each egress beat: keyless records exactly, outbound bindings, inbound destinations
  always @(posedge core_clk) begin
    if (out_tvalid & out_tready & core_rst_n) begin
      logic [7:0] bytes [64];
      logic [11:0] index;
      logic [127:0] destination;
      int flow;
      for (int n = 0; n < 64; n++) begin
        bytes[n] = out_tdata[8*n +: 8];
      end
      out_count++;
      if (keyless_phase) begin
        int found;
        found = -1;
        if (expect_keyless.size() > 0 && out_tdata === expect_keyless[0]) begin
          void'(expect_keyless.pop_front());
          found = 0;
        end else begin
          foreach (expect_keyed[i]) begin
            if (found < 0 && out_tdata === expect_keyed[i]) begin
              found = i;
            end
          end
          if (found >= 0) begin
            expect_keyed.delete(found);
          end
        end
        if (found < 0) begin
          $error("slow-path egress with reason %0d matches no expected beat in order", bytes[53]);
          failed++;
        end
        checked++;
      end else if (bytes[52] == 8'h00) begin
        flow = {bytes[50], bytes[51]};
        index = {4'(bytes[15] - 8'd1), bytes[21]};
        if (bytes[0] != 8'h45 || bytes[12] != 8'hC6 || bytes[20] != 8'h40 + 8'(bytes[15] - 8'd1)) begin
          $error("flow %0d: outbound egress malformed", flow);
          failed++;
        end
        if (!flow_bound[flow]) begin
          if (index_flow[index] >= 0 && flow_bound[index_flow[index]] && flow_index[index_flow[index]] == index) begin
            $error("index %h bound to flows %0d and %0d", index, index_flow[index], flow);
            failed++;
          end
          flow_bound[flow] = 1'b1;
          flow_index[flow] = index;
          index_flow[index] = flow;
          bound_list.push_back(flow);
        end else if (flow_index[flow] != index) begin
          $error("flow %0d moved from index %h to %h", flow, flow_index[flow], index);
          failed++;
        end
        translated_out++;
      end else if (bytes[52] == 8'h02) begin
        flow = {bytes[50][6:0], bytes[51]};
        for (int n = 0; n < 16; n++) begin
          destination[127 - 8*n -: 8] = bytes[24 + n];
        end
        if (destination != flow_address[flow] || {bytes[42], bytes[43]} != flow_port[flow]) begin
          $error("flow %0d: inbound egress goes to the wrong host", flow);
          failed++;
        end
        translated_in++;
        checked++;
      end else begin
        slow_out++;
        reason_count[bytes[53][3:0]]++;
      end
    end
  end

  // Look for unknown outputs once the resets have ended
  always @(posedge core_clk) begin
    if (core_rst_n && dut.core_reset_n === 1'b1) begin
      if ($isunknown({in_tready, out_tvalid}) || (out_tvalid && $isunknown(out_tdata))) begin
        if (unknowns < 5) begin
          $error("unknown on the streams at %0t", $time);
        end
        unknowns++;
      end
    end
    if (fabric_rst_n && dut.fabric_reset_n === 1'b1 && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      if (unknowns < 5) begin
        $error("unknown on the AHB outputs at %0t", $time);
      end
      unknowns++;
    end
  end

  // Count stream transfers while the core logic is in reset
  always @(posedge core_clk) begin
    if (!dut.core_reset_n && ((in_tvalid && in_tready) || out_tvalid)) begin
      reset_transfers++;
    end
  end

  // Count what holds the dispatch head during the measured window
  logic measuring = 1'b0;
  int   held_by_credit = 0;
  int   held_by_order = 0;
  int   held_by_slot = 0;
  int   held_by_slow = 0;
  always @(posedge core_clk) begin
    if (measuring && dut.u_dispatch.head_valid && !dut.u_dispatch.go) begin
      if (dut.u_dispatch.hold) begin
        held_by_order++;
      end else if (dut.u_dispatch.head_slow) begin
        held_by_slow++;
      end else if (dut.u_dispatch.idle_force[dut.u_dispatch.head_slice]) begin
        held_by_slot++;
      end else begin
        held_by_credit++;
      end
    end
  end

  // Count the cycles in which each skid buffer holds two beats
  int skid_full [5];
  always @(posedge core_clk) begin
    if (dut.core_reset_n === 1'b1) begin
      skid_full[0] += int'(!dut.u_response_merge.g_skid[0].u_skid.room);
      skid_full[1] += int'(!dut.u_response_merge.g_skid[1].u_skid.room);
      skid_full[2] += int'(!dut.u_response_merge.g_skid[2].u_skid.room);
      skid_full[3] += int'(!dut.u_response_merge.g_skid[3].u_skid.room);
      skid_full[4] += int'(!dut.u_ingress_skid.room);
    end
  end

  // Offer queued beats, one a cycle, and stall the egress at random
  always @(posedge core_clk) begin
    if (in_tvalid & in_tready) begin
      accepted++;
      void'(offer.pop_front());
    end
  end

  always @(negedge core_clk) begin
    in_tvalid = offer.size() > 0;
    if (offer.size() > 0) begin
      in_tdata = offer[0];
    end
    out_tready = $urandom_range(99) >= stall_percent;
  end

  // Offer one beat of the mix: new flows, inbound beats to bound flows, and hits on known flows
  task automatic offer_mixed(input int new_percent, input int inbound_percent);
    int draw;
    draw = $urandom_range(99);
    if (flow_count < FLOWS && draw < new_percent) begin
      offer.push_back(outbound_beat(flow_count));
      flow_count++;
    end else if (bound_list.size() > 0 && draw < new_percent + inbound_percent) begin
      offer.push_back(inbound_beat(bound_list[$urandom_range(bound_list.size() - 1)]));
    end else begin
      offer.push_back(outbound_beat($urandom_range(flow_count - 1)));
    end
  endtask

  initial begin
    int records;
    longint start_accepted;
    logic [31:0] value;
    int saved_stall;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    void'($value$plusargs("inbound=%d", inbound_share));
    void'($value$plusargs("stall=%d", stall_percent));
    $readmemh({folder, "/translate.hex"}, cases);
    for (int i = 0; i < 4096; i++) begin
      index_flow[i] = -1;
    end
    for (int k = 0; k < 5; k++) begin
      skid_full[k] = 0;
    end
    for (int f = 0; f < FLOWS; f++) begin
      flow_address[f] = {32'h20010DB8, 32'($urandom), 32'($urandom), 32'($urandom)};
      flow_port[f] = 16'($urandom_range(1024, 65535));
      flow_udp[f] = 1'($urandom_range(1));
      flow_bound[f] = 1'b0;
    end
    #20;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // Wait for the initial clear, then configure and enable
    wait_status(2, 1'b0);
    $display("engine: initial clear done at %0t", $time);
    for (int e = 0; e < 16; e++) begin
      set_pool(e, 1'b1);
    end
    write_register(12'h000, 32'd1);
    wait_status(1, 1'b1);
    $display("engine: running at %0t", $time);

    // Send the keyless slow-path records, which must leave unchanged and in order
    records = 0;
    while (cases[3 * records] != '0) begin
      if (cases[3 * records + 2][416] && cases[3 * records + 2][8*53 +: 8] inside {[2:7]}) begin
        expect_keyless.push_back(cases[3 * records + 2]);
        offer.push_back(cases[3 * records]);
      end
      records++;
    end
    $display("engine: %0d keyless records offered", expect_keyless.size());
    wait (offer.size() == 0 && expect_keyless.size() == 0);
    repeat (50) @(posedge core_clk);
    keyless_phase = 1'b0;

    // Bind some flows, then run the mix and measure it
    repeat (400) begin
      offer.push_back(outbound_beat(flow_count));
      flow_count++;
    end
    wait (offer.size() == 0);
    repeat (100) @(posedge core_clk);
    $display("engine: %0d flows bound", bound_list.size());
    repeat (20000) begin
      offer_mixed(10, inbound_share);
    end
    repeat (2000) @(posedge core_clk);
    start_accepted = accepted;
    measuring = 1'b1;
    repeat (10000) @(posedge core_clk);
    measuring = 1'b0;
    $display("engine: FIGURE headers_per_kcycle %0d at 10%% new, %0d%% inbound, %0d%% egress stall",
             (accepted - start_accepted) / 10, inbound_share, stall_percent);
    $display("engine: dispatch head held %0d cycles by credits or sideband room, %0d by order, %0d by idle slots, %0d by the slow path",
             held_by_credit, held_by_order, held_by_slot, held_by_slow);
    wait (offer.size() == 0);
    repeat (200) @(posedge core_clk);

    // Stall the egress at random, so that every skid buffer fills
    saved_stall = stall_percent;
    stall_percent = 40;
    repeat (4000) begin
      offer_mixed(10, inbound_share);
    end
    wait (offer.size() == 0);
    repeat (200) @(posedge core_clk);
    stall_percent = saved_stall;
    $display("engine: skids full for %0d %0d %0d %0d cycles (slices) and %0d (ingress) under egress stalls",
             skid_full[0], skid_full[1], skid_full[2], skid_full[3], skid_full[4]);
    for (int k = 0; k < 5; k++) begin
      if (skid_full[k] == 0) begin
        $error("skid %0d never filled", k);
        failed++;
      end
    end

    // Send the keyed slow-path records, which visit a slice as passes or take the slow path, and leave
    // unchanged with their reason in any order
    keyless_phase = 1'b1;
    records = 0;
    while (cases[3 * records] != '0) begin
      if (cases[3 * records + 2][416] && cases[3 * records + 2][8*53 +: 8] inside {[8:12]}) begin
        expect_keyed.push_back(cases[3 * records + 2]);
        offer.push_back(cases[3 * records]);
      end
      records++;
    end
    $display("engine: %0d keyed slow-path records offered", expect_keyed.size());
    wait (offer.size() == 0 && expect_keyed.size() == 0);
    repeat (50) @(posedge core_clk);
    keyless_phase = 1'b0;

    // Disable in mid-traffic, keep two pool entries, enable again
    repeat (3000) begin
      offer.push_back(outbound_beat($urandom_range(flow_count - 1)));
    end
    repeat (500) @(posedge core_clk);
    write_register(12'h000, 32'd0);
    wait_status(0, 1'b1);
    $display("engine: flushed at %0t with %0d beats still offered", $time, offer.size());
    wait (offer.size() == 0);
    repeat (100) @(posedge core_clk);
    for (int f = 0; f < FLOWS; f++) begin
      flow_bound[f] = 1'b0;
    end
    for (int i = 0; i < 4096; i++) begin
      index_flow[i] = -1;
    end
    bound_list.delete();
    for (int e = 0; e < 16; e++) begin
      set_pool(e, e < 2);
    end
    write_register(12'h000, 32'd1);
    wait_status(1, 1'b1);
    $display("engine: running again at %0t on pool entries 0 and 1", $time);
    for (int n = 0; n < 6000; n++) begin
      if (n % 200 == 0) begin
        wait (offer.size() < 20);
      end
      offer_mixed(0, n < 600 ? 0 : 50);
    end
    wait (offer.size() == 0);
    repeat (300) @(posedge core_clk);
    foreach (bound_list[i]) begin
      if (flow_index[bound_list[i]][11:9] != 3'd0) begin
        $error("flow %0d bound to index %h outside entries 0 and 1", bound_list[i], flow_index[bound_list[i]]);
        failed++;
      end
    end
    read_register(12'h004, value);
    $display("engine: %0d flows bound after the change, status %h", bound_list.size(), value);
    if (bound_list.size() != 512 || !value[3]) begin
      $error("expected all 512 indices of two entries bound and the pool empty");
      failed++;
    end

    // Reset the core alone in mid-traffic
    repeat (2000) begin
      offer.push_back(outbound_beat($urandom_range(flow_count - 1)));
    end
    repeat (300) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    #12;
    core_rst_n = 1'b1;
    offer.delete();
    wait_status(2, 1'b0);
    read_register(12'h004, value);
    $display("engine: status %h after a core reset alone, %0d transfers in reset", value, reset_transfers);
    if (reset_transfers != 0 || value != 32'h9) begin
      $error("core reset alone left status %h", value);
      failed++;
    end

    // Report
    $display("engine: %0d out, %0d translated outbound, %0d translated inbound, %0d slow", out_count,
             translated_out, translated_in, slow_out);
    for (int r = 0; r < 16; r++) begin
      if (reason_count[r] != 0) begin
        $display("engine: slow-path reason %0d: %0d", r, reason_count[r]);
      end
    end
    if (unknowns != 0) begin
      $error("%0d cycles with unknown outputs", unknowns);
      failed++;
    end
    if (failed == 0 && checked > 0) begin
      $display("engine: %0d passed, 0 failed", checked);
    end else begin
      $display("engine: %0d passed, %0d failed", checked, failed);
      $fatal(1, "engine failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $fatal(1, "engine: timeout");
  end

endmodule
