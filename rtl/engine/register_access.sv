// Register access bridge
module register_access (
  // Fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_reset_seen_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // Bit 0 only tells SEQ from NONSEQ and IDLE from BUSY
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_START,
    BUS_WAIT,
    BUS_ANSWER,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_ARMED,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  bus_state_t  bus_state;
  core_state_t core_state;
  logic        request;
  logic        acknowledge;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        core_ready;
  logic        core_ready_seen;

  // Hold registers, no reset
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_write_data;
  logic        answer_error;

  // Synchronize the handshake
  sync_bit u_request_sync (
    .clk(core_clk),
    .data_in(request),
    .data_out(request_seen)
  );

  sync_bit u_acknowledge_sync (
    .clk(fabric_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  sync_bit u_ready_sync (
    .clk(fabric_clk),
    .data_in(core_ready),
    .data_out(core_ready_seen)
  );

  // Decode the address phase
  logic take;
  logic word_access;

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

  // Bus state
  // A request rises only while the core side is seen ready, which it is not
  // from its reset until it has seen the request low. A request never rises
  // into a core reset that the fabric side has already seen released while
  // the core side still holds it.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      bus_state <= BUS_IDLE;
      request <= 1'b0;
    end else begin
      case (bus_state)
        BUS_START: begin
          if (!core_reset_seen_n) begin
            bus_state <= BUS_ERROR_FIRST;
          end else if (!acknowledge_seen && core_ready_seen) begin
            bus_state <= BUS_WAIT;
            request <= 1'b1;
          end
        end
        BUS_WAIT: begin
          if (!core_reset_seen_n) begin
            bus_state <= BUS_ERROR_FIRST;
            request <= 1'b0;
          end else if (acknowledge_seen) begin
            bus_state <= BUS_ANSWER;
            request <= 1'b0;
          end
        end
        BUS_ERROR_FIRST: begin
          bus_state <= BUS_ERROR_SECOND;
        end
        BUS_ANSWER: begin
          if (answer_error) begin
            bus_state <= BUS_ERROR_SECOND;
          end else if (take) begin
            bus_state <= (word_access && core_reset_seen_n) ? BUS_START : BUS_ERROR_FIRST;
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
        default: begin
          if (take) begin
            bus_state <= (word_access && core_reset_seen_n) ? BUS_START : BUS_ERROR_FIRST;
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the address phase
  // Both hold registers load only in states in which the request is low.
  always_ff @(posedge fabric_clk) begin
    if (take) begin
      hold_write <= ahb_hwrite;
      hold_address <= ahb_haddr;
    end
  end

  // Capture write data in the data phase
  always_ff @(posedge fabric_clk) begin
    if (bus_state == BUS_START) begin
      hold_write_data <= ahb_hwdata;
    end
  end

  // Capture the core's answer
  // The core side's read data and error hold from access_done until its
  // next access, which cannot start before the request falls, so they are
  // still while the acknowledge is high.
  always_ff @(posedge fabric_clk) begin
    if (bus_state == BUS_WAIT && acknowledge_seen) begin
      ahb_hrdata <= access_read_data;
      answer_error <= access_error;
    end
  end

  // Drive the bus response
  // An answer with an error is the first cycle of the ERROR response.
  // The slave holds ahb_hreadyout low while its reset is asserted, so that
  // no address phase is taken and then lost by logic in reset.
  logic answer_okay;
  logic answer_failed;

  assign answer_okay = (bus_state == BUS_ANSWER) & ~answer_error;
  assign answer_failed = (bus_state == BUS_ANSWER) & answer_error;
  assign ahb_hreadyout = fabric_rst_n & ((bus_state == BUS_IDLE) | (bus_state == BUS_ERROR_SECOND) | answer_okay);
  assign ahb_hresp = (bus_state == BUS_ERROR_FIRST) | (bus_state == BUS_ERROR_SECOND) | answer_failed;

  // Core state
  // The core acts only on a request that rises after it was seen low,
  // so a request left high across a core reset is never performed.
  logic launch;

  assign launch = (core_state == CORE_ARMED) & request_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_WAIT_LOW;
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= launch;
      case (core_state)
        CORE_WAIT_LOW: begin
          if (!request_seen) begin
            core_state <= CORE_ARMED;
            core_ready <= 1'b1;
          end
        end
        CORE_ARMED: begin
          if (request_seen) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            core_state <= CORE_ARMED;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Take the access into the core domain
  always_ff @(posedge core_clk) begin
    if (launch) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_write_data <= hold_write_data;
    end
  end

endmodule
