// Bayou-NAT engine
module nat64_engine
  import nat64_pkg::*;
  import engine_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // Ingress stream
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [511:0] in_tdata,

  // Egress stream
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [511:0] out_tdata,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic fabric_reset_n;
  logic core_reset_seen_n;
  logic slice_reset_n;

  // Ingress
  logic                   skid_room;
  logic                   skid_valid;
  logic [BEAT_BITS-1:0]   skid_head;
  logic                   push;
  logic                   pop;
  logic                   rx_event;
  logic [3:0]             binding_expired;
  logic                   tag_valid;
  logic [TAG_BITS-1:0]    tag;
  logic                   tags_all_free;
  logic                   admit_room;

  // Classify and map stages
  logic                   map_read;
  logic [INDEX_BITS-1:0]  map_read_index;
  logic                   map_valid;
  logic [TAG_BITS-1:0]    map_tag;
  logic                   map_inbound;
  logic                   map_lookup;
  logic                   map_keyless;
  logic                   map_keyed_slow;
  logic [3:0]             map_reason;
  logic [1:0]             map_slice;
  logic [INDEX_BITS-1:0]  map_index;
  logic [KEY_BITS-1:0]    map_key;
  logic [15:0]            map_l4_checksum;
  logic [15:0]            map_context;
  logic                   lookup_valid;
  logic [1:0]             lookup_slice;
  logic [BUCKET_BITS-1:0] lookup_bucket;
  logic [1:0]             lookup_way;

  // Dispatch
  logic                   room;
  logic                   pipeline_empty;
  logic                   credits_home;
  logic [3:0]             req_valid;
  logic [1:0]             req_op;
  logic [TAG_BITS-1:0]    req_tag;
  logic [KEY_BITS-1:0]    req_key;
  logic [INDEX_BITS-1:0]  req_index;
  logic [BUCKET_BITS-1:0] req_bucket;
  logic [1:0]             req_way;
  sideband_t [3:0]        sideband_head;
  logic [3:0]             sideband_pop;
  logic                   slow_valid;
  slow_entry_t            slow_head;
  logic                   slow_pop;

  // Slices
  logic [3:0]                  credit;
  logic [3:0]                  slot_want;
  logic [3:0]                  slice_busy;
  logic [3:0]                  resp_valid;
  logic [3:0]                  resp_ready;
  response_t [3:0]             response;
  logic [3:0]                  port_valid;
  logic [INDEX_BITS-1:0]       port_index;
  logic [3:0]                  port_taken;
  logic                        pool_empty;
  logic [3:0]                  commit_valid;
  logic [3:0]                  commit_ready;
  logic [3:0][INDEX_BITS-1:0]  commit_index;
  logic [3:0][BUCKET_BITS-1:0] commit_bucket;
  logic [3:0][1:0]             commit_way;
  logic [3:0]                  free_valid;
  logic [3:0][INDEX_BITS-1:0]  free_index;
  logic [3:0]                  free_ack;
  logic                        flush;

  // Reverse map and allocator
  logic binding_made;
  logic commit_idle;
  logic map_clear_busy;
  logic sweep_busy;
  logic ports_home;

  // Result stream
  logic                  result_valid;
  logic                  result_ready;
  logic [TAG_BITS-1:0]   result_tag;
  logic                  result_inbound;
  logic                  result_slow;
  logic [3:0]            result_reason;
  logic [INDEX_BITS-1:0] result_index;
  logic [127:0]          result_address;
  logic [15:0]           result_port;
  logic [15:0]           result_l4_checksum;
  logic [15:0]           result_context;
  logic                  park_read_enable;
  logic [TAG_BITS-1:0]   park_read_tag;
  logic [HEADER_BITS-1:0] park_read_data;
  logic                  out_tvalid_raw;
  logic                  tag_free_valid;
  logic [TAG_BITS-1:0]   tag_free_tag;

  // Control and status
  logic accept;
  logic disabled;
  logic allocate_enable;
  logic free_enable;
  logic map_clear_start;
  logic sweep_start;
  logic flush_start;
  logic flushed;
  logic running;
  logic init_busy;

  // Registers
  logic                  access_valid;
  logic                  access_write;
  logic [11:0]           access_address;
  logic [31:0]           access_write_data;
  logic                  access_done;
  logic [31:0]           access_read_data;
  logic                  access_error;
  logic                  enable;
  logic [31:0]           tick_period;
  logic [5:0]            tcp_timeout;
  logic [5:0]            udp_timeout;
  logic [95:0]           prefix;
  logic [15:0][31:0]     pool_address;
  logic [15:0][7:0]      pool_block;
  logic [15:0]           pool_enable;
  logic [6:0]            now;
  logic                  tx_event;
  logic                  translated_out_event;
  logic                  translated_in_event;
  logic                  slow_event;
  logic                  bucket_full_event;
  logic                  pool_empty_event;
  logic                  no_mapping_event;

  // Synchronize the resets, each for assertion and release
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .reset_in_n(fabric_rst_n),
    .test_mode(test_mode),
    .reset_out_n(fabric_reset_n)
  );

  reset_sync u_core_reset_fabric_sync (
    .clk(fabric_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_seen_n)
  );

  // Give the slices the synchronized core reset through one more register
  // The register alone drives the slices' reset pins, so that no path from
  // the raw pin reaches a slice. In test_mode it follows the synchronizer's
  // bypass one cycle late.
  always_ff @(posedge core_clk) begin
    slice_reset_n <= core_reset_n;
  end

  // Ingress skid buffer
  assign in_tready = core_reset_n & accept & skid_room & admit_room;
  assign push = in_tvalid & in_tready;

  skid_buffer #(
    .WIDTH(BEAT_BITS)
  ) u_ingress_skid (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(in_tdata[BEAT_BITS-1:0]),
    .room(skid_room),
    .head_valid(skid_valid),
    .head_data(skid_head),
    .pop(pop)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_event <= 1'b0;
      binding_expired <= '0;
    end else begin
      rx_event <= push;
      binding_expired <= free_valid;
    end
  end

  // Take the head when a tag and room ahead are free
  assign pop = skid_valid & room & tag_valid;

  tag_allocator u_tag_allocator (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .allocate(pop),
    .tag_valid(tag_valid),
    .tag(tag),
    .release_valid(tag_free_valid),
    .release_tag(tag_free_tag),
    .admit(push),
    .admit_room(admit_room),
    .all_free(tags_all_free)
  );

  header_park u_header_park (
    .clk(core_clk),
    .write_enable(pop),
    .write_tag(tag),
    .write_data(skid_head[HEADER_BITS-1:0]),
    .read_enable(park_read_enable),
    .read_tag(park_read_tag),
    .read_data(park_read_data)
  );

  // Classify, key and pool match
  ingress_classify u_classify (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .head_data(skid_head),
    .pop(pop),
    .pop_tag(tag),
    .disabled(disabled),
    .prefix(prefix),
    .pool_address(pool_address),
    .pool_block(pool_block),
    .pool_enable(pool_enable),
    .map_read(map_read),
    .map_read_index(map_read_index),
    .map_valid(map_valid),
    .map_tag(map_tag),
    .map_inbound(map_inbound),
    .map_lookup(map_lookup),
    .map_keyless(map_keyless),
    .map_keyed_slow(map_keyed_slow),
    .map_reason(map_reason),
    .map_slice(map_slice),
    .map_index(map_index),
    .map_key(map_key),
    .map_l4_checksum(map_l4_checksum),
    .map_context(map_context)
  );

  // Reverse map
  reverse_map u_reverse_map (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read(map_read),
    .read_index(map_read_index),
    .lookup_index(map_index),
    .lookup_valid(lookup_valid),
    .lookup_slice(lookup_slice),
    .lookup_bucket(lookup_bucket),
    .lookup_way(lookup_way),
    .commit_valid(commit_valid),
    .commit_index(commit_index),
    .commit_bucket(commit_bucket),
    .commit_way(commit_way),
    .commit_ready(commit_ready),
    .binding_made(binding_made),
    .commit_idle(commit_idle),
    .clear_start(map_clear_start),
    .clear_busy(map_clear_busy)
  );

  // Dispatch
  dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .pop(pop),
    .room(room),
    .pipeline_empty(pipeline_empty),
    .map_valid(map_valid),
    .map_tag(map_tag),
    .map_inbound(map_inbound),
    .map_lookup(map_lookup),
    .map_keyless(map_keyless),
    .map_keyed_slow(map_keyed_slow),
    .map_reason(map_reason),
    .map_slice(map_slice),
    .map_index(map_index),
    .map_key(map_key),
    .map_l4_checksum(map_l4_checksum),
    .map_context(map_context),
    .lookup_valid(lookup_valid),
    .lookup_slice(lookup_slice),
    .lookup_bucket(lookup_bucket),
    .lookup_way(lookup_way),
    .release_valid(tag_free_valid),
    .release_tag(tag_free_tag),
    .credit(credit),
    .slot_want(slot_want),
    .credits_home(credits_home),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_tag(req_tag),
    .req_key(req_key),
    .req_index(req_index),
    .req_bucket(req_bucket),
    .req_way(req_way),
    .sideband_head(sideband_head),
    .sideband_pop(sideband_pop),
    .slow_valid(slow_valid),
    .slow_head(slow_head),
    .slow_pop(slow_pop)
  );

  // Session slices
  nat64_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .req_valid(req_valid[0]),
    .req_op(req_op),
    .req_tag(req_tag),
    .req_key(req_key),
    .req_index(req_index),
    .req_bucket(req_bucket),
    .req_way(req_way),
    .credit(credit[0]),
    .resp_valid(resp_valid[0]),
    .resp_ready(resp_ready[0]),
    .resp_tag(response[0].tag),
    .resp_outcome(response[0].outcome),
    .resp_reason(response[0].reason),
    .resp_index(response[0].index),
    .resp_address(response[0].address),
    .resp_port(response[0].port),
    .port_valid(port_valid[0]),
    .port_index(port_index),
    .port_taken(port_taken[0]),
    .pool_empty(pool_empty),
    .commit_valid(commit_valid[0]),
    .commit_ready(commit_ready[0]),
    .commit_index(commit_index[0]),
    .commit_bucket(commit_bucket[0]),
    .commit_way(commit_way[0]),
    .free_valid(free_valid[0]),
    .free_index(free_index[0]),
    .free_ack(free_ack[0]),
    .now(now),
    .tcp_timeout(tcp_timeout),
    .udp_timeout(udp_timeout),
    .flush(flush),
    .busy(slice_busy[0]),
    .slot_want(slot_want[0])
  );

  nat64_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .req_valid(req_valid[1]),
    .req_op(req_op),
    .req_tag(req_tag),
    .req_key(req_key),
    .req_index(req_index),
    .req_bucket(req_bucket),
    .req_way(req_way),
    .credit(credit[1]),
    .resp_valid(resp_valid[1]),
    .resp_ready(resp_ready[1]),
    .resp_tag(response[1].tag),
    .resp_outcome(response[1].outcome),
    .resp_reason(response[1].reason),
    .resp_index(response[1].index),
    .resp_address(response[1].address),
    .resp_port(response[1].port),
    .port_valid(port_valid[1]),
    .port_index(port_index),
    .port_taken(port_taken[1]),
    .pool_empty(pool_empty),
    .commit_valid(commit_valid[1]),
    .commit_ready(commit_ready[1]),
    .commit_index(commit_index[1]),
    .commit_bucket(commit_bucket[1]),
    .commit_way(commit_way[1]),
    .free_valid(free_valid[1]),
    .free_index(free_index[1]),
    .free_ack(free_ack[1]),
    .now(now),
    .tcp_timeout(tcp_timeout),
    .udp_timeout(udp_timeout),
    .flush(flush),
    .busy(slice_busy[1]),
    .slot_want(slot_want[1])
  );

  nat64_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .req_valid(req_valid[2]),
    .req_op(req_op),
    .req_tag(req_tag),
    .req_key(req_key),
    .req_index(req_index),
    .req_bucket(req_bucket),
    .req_way(req_way),
    .credit(credit[2]),
    .resp_valid(resp_valid[2]),
    .resp_ready(resp_ready[2]),
    .resp_tag(response[2].tag),
    .resp_outcome(response[2].outcome),
    .resp_reason(response[2].reason),
    .resp_index(response[2].index),
    .resp_address(response[2].address),
    .resp_port(response[2].port),
    .port_valid(port_valid[2]),
    .port_index(port_index),
    .port_taken(port_taken[2]),
    .pool_empty(pool_empty),
    .commit_valid(commit_valid[2]),
    .commit_ready(commit_ready[2]),
    .commit_index(commit_index[2]),
    .commit_bucket(commit_bucket[2]),
    .commit_way(commit_way[2]),
    .free_valid(free_valid[2]),
    .free_index(free_index[2]),
    .free_ack(free_ack[2]),
    .now(now),
    .tcp_timeout(tcp_timeout),
    .udp_timeout(udp_timeout),
    .flush(flush),
    .busy(slice_busy[2]),
    .slot_want(slot_want[2])
  );

  nat64_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .req_valid(req_valid[3]),
    .req_op(req_op),
    .req_tag(req_tag),
    .req_key(req_key),
    .req_index(req_index),
    .req_bucket(req_bucket),
    .req_way(req_way),
    .credit(credit[3]),
    .resp_valid(resp_valid[3]),
    .resp_ready(resp_ready[3]),
    .resp_tag(response[3].tag),
    .resp_outcome(response[3].outcome),
    .resp_reason(response[3].reason),
    .resp_index(response[3].index),
    .resp_address(response[3].address),
    .resp_port(response[3].port),
    .port_valid(port_valid[3]),
    .port_index(port_index),
    .port_taken(port_taken[3]),
    .pool_empty(pool_empty),
    .commit_valid(commit_valid[3]),
    .commit_ready(commit_ready[3]),
    .commit_index(commit_index[3]),
    .commit_bucket(commit_bucket[3]),
    .commit_way(commit_way[3]),
    .free_valid(free_valid[3]),
    .free_index(free_index[3]),
    .free_ack(free_ack[3]),
    .now(now),
    .tcp_timeout(tcp_timeout),
    .udp_timeout(udp_timeout),
    .flush(flush),
    .busy(slice_busy[3]),
    .slot_want(slot_want[3])
  );

  // Merge the responses and the slow path into the result stream
  response_merge u_response_merge (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .response(response),
    .sideband_head(sideband_head),
    .sideband_pop(sideband_pop),
    .slow_valid(slow_valid),
    .slow_head(slow_head),
    .slow_pop(slow_pop),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_tag(result_tag),
    .result_inbound(result_inbound),
    .result_slow(result_slow),
    .result_reason(result_reason),
    .result_index(result_index),
    .result_address(result_address),
    .result_port(result_port),
    .result_l4_checksum(result_l4_checksum),
    .result_context(result_context)
  );

  // Rebuild the header
  header_rebuild u_header_rebuild (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_tag(result_tag),
    .result_inbound(result_inbound),
    .result_slow(result_slow),
    .result_reason(result_reason),
    .result_index(result_index),
    .result_address(result_address),
    .result_port(result_port),
    .result_l4_checksum(result_l4_checksum),
    .result_context(result_context),
    .park_read_enable(park_read_enable),
    .park_read_tag(park_read_tag),
    .park_read_data(park_read_data),
    .pool_address(pool_address),
    .pool_block(pool_block),
    .prefix(prefix),
    .out_tvalid_raw(out_tvalid_raw),
    .out_tready(out_tready),
    .out_tdata(out_tdata),
    .tag_free_valid(tag_free_valid),
    .tag_free_tag(tag_free_tag),
    .tx_event(tx_event),
    .translated_out_event(translated_out_event),
    .translated_in_event(translated_in_event),
    .slow_event(slow_event),
    .bucket_full_event(bucket_full_event),
    .pool_empty_event(pool_empty_event),
    .no_mapping_event(no_mapping_event)
  );

  assign out_tvalid = out_tvalid_raw & core_reset_n;

  // Port allocator
  port_allocator u_port_allocator (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .pool_enable(pool_enable),
    .sweep_start(sweep_start),
    .sweep_busy(sweep_busy),
    .flush(flush_start),
    .allocate_enable(allocate_enable),
    .free_enable(free_enable),
    .ports_home(ports_home),
    .pool_empty(pool_empty),
    .port_valid(port_valid),
    .port_index(port_index),
    .port_taken(port_taken),
    .free_valid(free_valid),
    .free_index(free_index),
    .free_ack(free_ack)
  );

  // Engine control
  engine_control u_engine_control (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .enable(enable),
    .skid_empty(~skid_valid),
    .pipeline_empty(pipeline_empty),
    .tags_all_free(tags_all_free),
    .credits_home(credits_home),
    .commit_idle(commit_idle),
    .ports_home(ports_home),
    .map_clear_busy(map_clear_busy),
    .sweep_busy(sweep_busy),
    .slice_busy(slice_busy),
    .accept(accept),
    .disabled(disabled),
    .allocate_enable(allocate_enable),
    .free_enable(free_enable),
    .map_clear_start(map_clear_start),
    .sweep_start(sweep_start),
    .flush_start(flush_start),
    .flush(flush),
    .flushed(flushed),
    .running(running),
    .init_busy(init_busy)
  );

  // Registers and their crossing from the fabric clock
  register_access u_register_access (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_reset_n),
    .core_reset_seen_n(core_reset_seen_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  engine_registers u_engine_registers (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .enable(enable),
    .tick_period(tick_period),
    .tcp_timeout(tcp_timeout),
    .udp_timeout(udp_timeout),
    .prefix(prefix),
    .pool_address(pool_address),
    .pool_block(pool_block),
    .pool_enable(pool_enable),
    .flushed(flushed),
    .running(running),
    .init_busy(init_busy),
    .pool_empty(pool_empty),
    .now(now),
    .rx_event(rx_event),
    .tx_event(tx_event),
    .translated_out_event(translated_out_event),
    .translated_in_event(translated_in_event),
    .slow_event(slow_event),
    .bucket_full_event(bucket_full_event),
    .pool_empty_event(pool_empty_event),
    .no_mapping_event(no_mapping_event),
    .binding_made_event(binding_made),
    .binding_expired_events(binding_expired)
  );

  tick_counter u_tick_counter (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .tick_period(tick_period),
    .now(now)
  );

  // Leave the top's own chains to the flow, which stitches them after placement
  assign scan_out[23:16] = 8'd0;

endmodule
