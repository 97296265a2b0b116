// AHB-Lite register master
module nat64_ahb_master
  import nat64_report_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ABORTED = 2;
  localparam int RESPONSE_TIMEOUT = 3;

  // One sequence of pipelined transfers
  bit sequence_write [$];
  logic [11:0] sequence_address [$];
  logic [31:0] sequence_data [$];
  logic [1:0] sequence_trans [$];
  logic [2:0] sequence_size [$];
  int sequence_response [$];
  logic [31:0] sequence_read [$];

  longint accesses = 0;
  int wait_limit = 400;
  bit busy = 1'b0;

  initial begin
    drive_idle();
    ahb_hwdata = '0;
  end

  function automatic void drive_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endfunction

  function automatic void drive_transfer(int position);
    ahb_hsel = 1'b1;
    ahb_haddr = sequence_address[position];
    ahb_htrans = sequence_trans[position];
    ahb_hwrite = sequence_write[position];
    ahb_hsize = sequence_size[position];
    ahb_hburst = (sequence_trans[position] == 2'b11) ? 3'd1 : 3'd0;
    ahb_hprot = 4'b0011;
  endfunction

  function automatic void clear_sequence();
    sequence_write.delete();
    sequence_address.delete();
    sequence_data.delete();
    sequence_trans.delete();
    sequence_size.delete();
    sequence_response.delete();
    sequence_read.delete();
  endfunction

  function automatic void add_transfer(bit write, logic [11:0] address, logic [31:0] data,
                                       logic [1:0] trans = 2'b10, logic [2:0] size = 3'd2);
    sequence_write.push_back(write);
    sequence_address.push_back(address);
    sequence_data.push_back(data);
    sequence_trans.push_back(trans);
    sequence_size.push_back(size);
    sequence_response.push_back(RESPONSE_TIMEOUT);
    sequence_read.push_back('0);
  endfunction

  // Run the queued transfers, each address phase during the previous data phase
  task automatic run_sequence();
    int count;
    int issued;
    int completed;
    int waited;
    bit data_pending;
    bit data_new;
    int data_position;
    count = sequence_address.size();
    issued = 0;
    completed = 0;
    waited = 0;
    data_pending = 1'b0;
    data_new = 1'b0;
    data_position = 0;
    busy = 1'b1;

    // Wait for the master to leave reset
    while (fabric_rst_n !== 1'b1) begin
      @(negedge fabric_clk);
    end
    @(negedge fabric_clk);
    if (count > 0) begin
      drive_transfer(0);
    end
    while (completed < count) begin
      @(posedge fabric_clk);

      // Give up the sequence in a fabric reset
      if (fabric_rst_n !== 1'b1) begin
        for (int i = completed; i < count; i++) begin
          sequence_response[i] = RESPONSE_ABORTED;
        end
        drive_idle();
        busy = 1'b0;
        return;
      end
      if (ahb_hready === 1'b1) begin
        waited = 0;
        if (data_pending) begin
          sequence_response[data_position] = (ahb_hresp === 1'b1) ? RESPONSE_ERROR : RESPONSE_OKAY;
          sequence_read[data_position] = ahb_hrdata;
          completed++;
          data_pending = 1'b0;
          accesses++;
        end
        if (issued < count) begin
          data_pending = 1'b1;
          data_new = 1'b1;
          data_position = issued;
          issued++;
        end
      end else begin
        waited++;
        if (waited > wait_limit) begin
          report_error($sformatf("AHB access to %03h never ended", sequence_address[data_position]));
          drive_idle();
          busy = 1'b0;
          return;
        end
      end

      // Drive write data and the next address away from the edge
      @(negedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        continue;
      end
      if (data_new) begin
        ahb_hwdata = sequence_write[data_position] ? sequence_data[data_position] : 32'h0;
        data_new = 1'b0;
      end
      if (issued < count) begin
        drive_transfer(issued);
      end else begin
        drive_idle();
      end
    end
    drive_idle();
    busy = 1'b0;
  endtask

  // Run sequences for the tests from one process, so that the transfer code
  // exists once in the compiled bench
  bit request_pending = 1'b0;

  initial begin
    forever begin
      wait (request_pending);
      run_sequence();
      request_pending = 1'b0;
    end
  end

  task automatic start_sequence();
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  // Single accesses
  task automatic write(logic [11:0] address, logic [31:0] data, output int response);
    clear_sequence();
    add_transfer(1'b1, address, data);
    start_sequence();
    response = sequence_response[0];
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output int response);
    clear_sequence();
    add_transfer(1'b0, address, 32'h0);
    start_sequence();
    response = sequence_response[0];
    data = sequence_read[0];
  endtask

endmodule
