// Response skids and merge
module response_merge
  import nat64_pkg::*;
  import engine_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Slice responses
  input  logic [3:0]                 resp_valid,
  output logic [3:0]                 resp_ready,
  input  response_t [3:0]            response,

  // Sideband and slow-path heads
  input  sideband_t [3:0]            sideband_head,
  output logic [3:0]                 sideband_pop,
  input  logic                       slow_valid,
  input  slow_entry_t                slow_head,
  output logic                       slow_pop,

  // Result stream
  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [TAG_BITS-1:0]        result_tag,
  output logic                       result_inbound,
  output logic                       result_slow,
  output logic [3:0]                 result_reason,
  output logic [INDEX_BITS-1:0]      result_index,
  output logic [127:0]               result_address,
  output logic [15:0]                result_port,
  output logic [15:0]                result_l4_checksum,
  output logic [15:0]                result_context
);

  localparam int SOURCES = 5;
  localparam logic [2:0] SLOW_SOURCE = 3'd4;

  logic [3:0]         skid_valid;
  response_t [3:0]    skid_head;
  logic [3:0]         skid_pop;
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] request_above;
  logic [2:0]         pointer;
  logic [2:0]         grant;
  logic               take;
  response_t          chosen;
  sideband_t          chosen_sideband;

  // Hold each slice's responses in a skid buffer behind a registered ready
  // The skid has no head register. Its entries take the response straight
  // from the pins, and the grant below reads them through its own
  // multiplexer.
  for (genvar k = 0; k < 4; k++) begin : g_skid
    logic [RESPONSE_BITS-1:0] head_bits;

    skid_buffer #(
      .WIDTH(RESPONSE_BITS),
      .HEAD_REGISTER(1'b0)
    ) u_skid (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(resp_valid[k] & resp_ready[k]),
      .push_data(response[k]),
      .room(resp_ready[k]),
      .head_valid(skid_valid[k]),
      .head_data(head_bits),
      .pop(skid_pop[k])
    );

    assign skid_head[k] = head_bits;
  end

  // Grant round robin over the slices and the slow path
  assign request = {slow_valid, skid_valid};

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      request_above[s] = request[s] & 3'(s) >= pointer;
    end
    grant = 3'd0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (request[s]) begin
        grant = 3'(s);
      end
    end
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (request_above[s]) begin
        grant = 3'(s);
      end
    end
  end

  assign result_valid = |request;
  assign take = result_valid & result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
    end else if (take) begin
      pointer <= grant == SLOW_SOURCE ? 3'd0 : grant + 3'd1;
    end
  end

  // Pop the granted source
  for (genvar k = 0; k < 4; k++) begin : g_pop
    assign skid_pop[k] = take & grant == 3'(k);
    assign sideband_pop[k] = skid_pop[k];
  end
  assign slow_pop = take & grant == SLOW_SOURCE;

  // Form the result
  assign chosen = skid_head[grant[1:0]];
  assign chosen_sideband = sideband_head[grant[1:0]];

  always_comb begin
    result_index = chosen.index;
    result_address = chosen.address;
    result_port = chosen.port;
    if (grant == SLOW_SOURCE) begin
      result_tag = slow_head.tag;
      result_inbound = slow_head.inbound;
      result_slow = 1'b1;
      result_reason = slow_head.reason;
      result_l4_checksum = slow_head.l4_checksum;
      result_context = slow_head.packet_context;
    end else begin
      result_tag = chosen.tag;
      result_inbound = chosen_sideband.inbound;
      result_slow = chosen.outcome == OUTCOME_PASS | chosen.outcome == OUTCOME_NO_BINDING;
      result_l4_checksum = chosen_sideband.l4_checksum;
      result_context = chosen_sideband.packet_context;
      case (chosen.outcome)
        OUTCOME_PASS: result_reason = {1'b1, chosen_sideband.pass_reason};
        OUTCOME_NO_BINDING: result_reason = REASON_BUCKET_FULL + {2'b00, chosen.reason};
        default: result_reason = REASON_NONE;
      endcase
    end
  end

endmodule
