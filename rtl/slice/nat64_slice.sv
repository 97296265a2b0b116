// Session slice
module nat64_slice
  import nat64_pkg::*;
  import slice_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  // Requests
  input  logic                   req_valid,
  input  logic [1:0]             req_op,
  input  logic [TAG_BITS-1:0]    req_tag,
  input  logic [KEY_BITS-1:0]    req_key,
  input  logic [INDEX_BITS-1:0]  req_index,
  input  logic [BUCKET_BITS-1:0] req_bucket,
  input  logic [1:0]             req_way,
  output logic                   credit,

  // Responses
  output logic                   resp_valid,
  input  logic                   resp_ready,
  output logic [TAG_BITS-1:0]    resp_tag,
  output logic [1:0]             resp_outcome,
  output logic [1:0]             resp_reason,
  output logic [INDEX_BITS-1:0]  resp_index,
  output logic [127:0]           resp_address,
  output logic [15:0]            resp_port,

  // Port allocator
  input  logic                   port_valid,
  input  logic [INDEX_BITS-1:0]  port_index,
  output logic                   port_taken,
  input  logic                   pool_empty,

  // Reverse map commits
  output logic                   commit_valid,
  input  logic                   commit_ready,
  output logic [INDEX_BITS-1:0]  commit_index,
  output logic [BUCKET_BITS-1:0] commit_bucket,
  output logic [1:0]             commit_way,

  // Frees
  output logic                   free_valid,
  output logic [INDEX_BITS-1:0]  free_index,
  input  logic                   free_ack,

  // Aging
  input  logic [6:0]             now,
  input  logic [5:0]             tcp_timeout,
  input  logic [5:0]             udp_timeout,

  // Control
  input  logic                   flush,
  output logic                   busy,
  output logic                   slot_want
);

  logic                            clear;
  logic                            sweep_busy;
  logic [7:0]                      sweep_address;

  logic                            evict_offer;
  logic [BUCKET_BITS-1:0]          evict_bucket;
  logic [1:0]                      evict_way;
  logic                            evict_taken;
  logic                            evict_busy;

  logic                            a_valid;
  logic [1:0]                      a_op;
  logic [TAG_BITS-1:0]             a_tag;
  logic [KEY_BITS-1:0]             a_key;
  logic [INDEX_BITS-1:0]           a_index;
  logic [BUCKET_BITS-1:0]          a_bucket;
  logic                            a_hashed;
  logic [BUCKET_BITS-1:0]          a_hash;
  logic [BUCKET_BITS-1:0]          a_given_bucket;
  logic [1:0]                      a_way;
  logic [ENTRIES-1:0]              a_entry;
  logic [ENTRIES-1:0]              a_bucket_match;
  logic [ENTRIES-1:0]              b_key_match;

  logic                            b_valid;
  logic [1:0]                      b_op;
  logic [BUCKET_BITS-1:0]          b_bucket;
  logic                            b_read;

  logic                            d_valid;
  logic [1:0]                      d_op;
  logic [ENTRIES-1:0]              d_entry;
  logic [KEY_BITS-1:0]             d_key;
  logic [BUCKET_BITS-1:0]          d_bucket;
  logic [1:0]                      d_way;
  logic [INDEX_BITS-1:0]           d_index;
  logic [ENTRIES-1:0]              d_key_match;
  logic [ENTRIES-1:0]              d_bucket_match;
  logic [ENTRIES-1:0]              pipe_bucket_match;
  logic [ENTRIES-1:0]              pipe_evict_match;

  logic [3:0][127:0]               source_data;
  logic [1:0][127:0]               other_data;
  logic [3:0][127:0]               way_address;
  logic [3:0][FIELD_BITS-1:0]      way_fields;
  logic [63:0]                     age_word;
  logic [6:0]                      tick;

  logic [ENTRIES-1:0]              result_write;
  logic [KEY_BITS-1:0]             result_key;
  logic                            e_valid;
  logic [1:0]                      e_op;
  logic [ENTRIES-1:0]              e_entry;
  logic [BUCKET_BITS-1:0]          e_bucket;
  logic [1:0]                      e_way;
  logic [INDEX_BITS-1:0]           e_index;
  logic [1:0]                      e_protocol;
  logic [ENTRIES-1:0]              e_leader;
  logic [FIELD_BITS-1:0]           e_neighbor_read;
  logic [ENTRIES-1:0]              e_source;
  logic                            e_source_own;
  logic                            e_hit;
  logic                            e_follow;
  logic                            e_new;
  logic                            e_full;
  logic                            e_no_mapping;
  logic                            e_evict;
  logic                            e_clear;
  logic [3:0]                      e_claim;
  logic [3:0]                      e_evicted;
  logic [3:0]                      e_touched;

  entry_t [ENTRIES-1:0]            entries;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              update_entry;
  entry_update_t                   update_data;
  logic [ENTRIES-1:0]              take_vector;
  logic [ENTRIES-1:0]              fail_vector;
  logic [INDEX_BITS-1:0]           take_index;
  logic [ENTRIES-1:0]              response_bypass;
  logic [1:0]                      bypass_outcome;
  logic [INDEX_BITS-1:0]           bypass_index;
  logic [ENTRIES-1:0]              write_stage;
  logic [ENTRIES-1:0]              write_done;
  logic                            write_waiting;
  logic [ENTRIES-1:0]              stamp_done;
  logic [ENTRIES-1:0]              commit_load;
  logic [ENTRIES-1:0]              commit_done;
  logic [ENTRIES-1:0]              response_load;
  logic [ENTRIES-1:0]              response_done;

  logic                            buffer_ready;
  logic [INDEX_BITS-1:0]           buffer_index;
  logic                            buffer_take;
  logic                            pool_empty_seen;

  logic                            stamp_valid;
  logic                            stamp_live;
  logic [BUCKET_BITS-1:0]          stamp_bucket;
  logic [1:0]                      stamp_way;
  logic [1:0]                      stamp_protocol;
  logic                            free_request;
  logic [INDEX_BITS-1:0]           free_request_index;

  logic [7:0]                      bucket_address;
  logic                            bucket_write;
  logic [3:0]                      source_enable;
  logic [127:0]                    source_write_data;
  logic [1:0]                      other_enable;
  logic [127:0]                    other_write_data;

  logic                            age_read_enable;
  logic [6:0]                      age_read_address;
  logic [63:0]                     age_read_data;
  logic                            age_write_enable;
  logic [6:0]                      age_write_address;
  logic [63:0]                     age_write_data;
  logic [63:0]                     age_write_mask;

  // Chains are stitched after placement
  assign scan_out = '0;

  slice_sweep u_sweep (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .clear(clear),
    .busy(sweep_busy),
    .busy_pin(busy),
    .sweep_address(sweep_address)
  );

  // Stage A
  slice_request u_request (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_tag(req_tag),
    .req_key(req_key),
    .req_index(req_index),
    .req_bucket(req_bucket),
    .req_way(req_way),
    .evict_offer(evict_offer),
    .evict_bucket(evict_bucket),
    .evict_way(evict_way),
    .evict_taken(evict_taken),
    .a_valid(a_valid),
    .a_op(a_op),
    .a_tag(a_tag),
    .a_key(a_key),
    .a_index(a_index),
    .a_bucket(a_bucket),
    .a_hashed(a_hashed),
    .a_hash(a_hash),
    .a_given_bucket(a_given_bucket),
    .a_way(a_way)
  );

  slice_table u_table (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .a_valid(a_valid),
    .a_op(a_op),
    .a_tag(a_tag),
    .a_key(a_key),
    .a_bucket(a_bucket),
    .a_hashed(a_hashed),
    .a_hash(a_hash),
    .a_given_bucket(a_given_bucket),
    .a_way(a_way),
    .a_index(a_index),
    .a_entry(a_entry),
    .a_bucket_match(a_bucket_match),
    .b_key_match(b_key_match),
    .pipe_bucket_match(pipe_bucket_match),
    .pipe_evict_match(pipe_evict_match),
    .result_write(result_write),
    .result_key(result_key),
    .update_entry(update_entry),
    .update_data(update_data),
    .take_vector(take_vector),
    .fail_vector(fail_vector),
    .take_index(take_index),
    .write_stage(write_stage),
    .write_done(write_done),
    .stamp_done(stamp_done),
    .commit_load(commit_load),
    .commit_done(commit_done),
    .response_load(response_load),
    .response_done(response_done),
    .entries(entries),
    .older(older),
    .evict_busy(evict_busy),
    .credit(credit)
  );

  // Stages B to D
  slice_pipeline u_pipeline (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .a_valid(a_valid),
    .a_op(a_op),
    .a_entry(a_entry),
    .a_key(a_key),
    .a_bucket(a_bucket),
    .a_way(a_way),
    .a_index(a_index),
    .a_bucket_match(a_bucket_match),
    .b_valid(b_valid),
    .b_op(b_op),
    .b_bucket(b_bucket),
    .b_read(b_read),
    .b_key_match(b_key_match),
    .d_valid(d_valid),
    .d_op(d_op),
    .d_entry(d_entry),
    .d_key(d_key),
    .d_bucket(d_bucket),
    .d_way(d_way),
    .d_index(d_index),
    .d_key_match(d_key_match),
    .d_bucket_match(d_bucket_match),
    .pipe_bucket_match(pipe_bucket_match),
    .pipe_evict_match(pipe_evict_match)
  );

  // Bucket memories
  sram_1rw_256x128 u_src0 (
    .clk(core_clk),
    .enable(source_enable[0]),
    .write(bucket_write),
    .address(bucket_address),
    .write_data(source_write_data),
    .read_data(source_data[0])
  );

  sram_1rw_256x128 u_src1 (
    .clk(core_clk),
    .enable(source_enable[1]),
    .write(bucket_write),
    .address(bucket_address),
    .write_data(source_write_data),
    .read_data(source_data[1])
  );

  sram_1rw_256x128 u_src2 (
    .clk(core_clk),
    .enable(source_enable[2]),
    .write(bucket_write),
    .address(bucket_address),
    .write_data(source_write_data),
    .read_data(source_data[2])
  );

  sram_1rw_256x128 u_src3 (
    .clk(core_clk),
    .enable(source_enable[3]),
    .write(bucket_write),
    .address(bucket_address),
    .write_data(source_write_data),
    .read_data(source_data[3])
  );

  sram_1rw_256x128 u_oth01 (
    .clk(core_clk),
    .enable(other_enable[0]),
    .write(bucket_write),
    .address(bucket_address),
    .write_data(other_write_data),
    .read_data(other_data[0])
  );

  sram_1rw_256x128 u_oth23 (
    .clk(core_clk),
    .enable(other_enable[1]),
    .write(bucket_write),
    .address(bucket_address),
    .write_data(other_write_data),
    .read_data(other_data[1])
  );

  regfile_1r1w_128x64 u_age (
    .clk(core_clk),
    .read_enable(age_read_enable),
    .read_address(age_read_address),
    .read_data(age_read_data),
    .write_enable(age_write_enable),
    .write_address(age_write_address),
    .write_data(age_write_data),
    .write_mask(age_write_mask)
  );

  // Stage C
  slice_bucket_data u_bucket_data (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .b_read(b_read),
    .source_data(source_data),
    .other_data(other_data),
    .way_address(way_address),
    .way_fields(way_fields)
  );

  // Stage D
  slice_decide u_decide (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .d_valid(d_valid),
    .d_op(d_op),
    .d_entry(d_entry),
    .d_key(d_key),
    .d_bucket(d_bucket),
    .d_way(d_way),
    .d_index(d_index),
    .d_key_match(d_key_match),
    .d_bucket_match(d_bucket_match),
    .way_address(way_address),
    .way_fields(way_fields),
    .age_word(age_word),
    .now(tick),
    .entries(entries),
    .older(older),
    .result_write(result_write),
    .result_key(result_key),
    .e_valid(e_valid),
    .e_op(e_op),
    .e_entry(e_entry),
    .e_bucket(e_bucket),
    .e_way(e_way),
    .e_index(e_index),
    .e_protocol(e_protocol),
    .e_leader(e_leader),
    .e_neighbor_read(e_neighbor_read),
    .e_source(e_source),
    .e_source_own(e_source_own),
    .e_hit(e_hit),
    .e_follow(e_follow),
    .e_new(e_new),
    .e_full(e_full),
    .e_no_mapping(e_no_mapping),
    .e_evict(e_evict),
    .e_clear(e_clear),
    .e_claim(e_claim),
    .e_evicted(e_evicted),
    .e_touched(e_touched)
  );

  // Stage E
  slice_update u_update (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .clear(clear),
    .e_valid(e_valid),
    .e_op(e_op),
    .e_entry(e_entry),
    .e_bucket(e_bucket),
    .e_way(e_way),
    .e_index(e_index),
    .e_protocol(e_protocol),
    .e_leader(e_leader),
    .e_neighbor_read(e_neighbor_read),
    .e_source(e_source),
    .e_source_own(e_source_own),
    .e_hit(e_hit),
    .e_follow(e_follow),
    .e_new(e_new),
    .e_full(e_full),
    .e_no_mapping(e_no_mapping),
    .e_evict(e_evict),
    .e_clear(e_clear),
    .e_claim(e_claim),
    .e_evicted(e_evicted),
    .e_touched(e_touched),
    .entries(entries),
    .older(older),
    .buffer_ready(buffer_ready),
    .buffer_index(buffer_index),
    .pool_empty(pool_empty_seen),
    .buffer_take(buffer_take),
    .update_entry(update_entry),
    .update_data(update_data),
    .take_vector(take_vector),
    .fail_vector(fail_vector),
    .take_index(take_index),
    .stamp_valid(stamp_valid),
    .stamp_live(stamp_live),
    .stamp_bucket(stamp_bucket),
    .stamp_way(stamp_way),
    .stamp_protocol(stamp_protocol),
    .free_request(free_request),
    .free_request_index(free_request_index),
    .response_bypass(response_bypass),
    .bypass_outcome(bypass_outcome),
    .bypass_index(bypass_index)
  );

  slice_port_buffer u_port_buffer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .busy(sweep_busy),
    .port_valid(port_valid),
    .port_index(port_index),
    .pool_empty_in(pool_empty),
    .port_taken(port_taken),
    .take(buffer_take),
    .ready(buffer_ready),
    .head_index(buffer_index),
    .pool_empty(pool_empty_seen)
  );

  slice_writer u_writer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .busy(sweep_busy),
    .sweep_address(sweep_address),
    .b_read(b_read),
    .b_bucket(b_bucket),
    .entries(entries),
    .older(older),
    .write_stage(write_stage),
    .write_done(write_done),
    .write_waiting(write_waiting),
    .bucket_address(bucket_address),
    .bucket_write(bucket_write),
    .source_enable(source_enable),
    .source_write_data(source_write_data),
    .other_enable(other_enable),
    .other_write_data(other_write_data)
  );

  slice_aging u_aging (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .busy(sweep_busy),
    .sweep_address(sweep_address),
    .now_in(now),
    .tcp_timeout_in(tcp_timeout),
    .udp_timeout_in(udp_timeout),
    .now(tick),
    .b_valid(b_valid),
    .b_op(b_op),
    .b_bucket(b_bucket),
    .stamp_valid(stamp_valid),
    .stamp_live(stamp_live),
    .stamp_bucket(stamp_bucket),
    .stamp_way(stamp_way),
    .stamp_protocol(stamp_protocol),
    .entries(entries),
    .stamp_done(stamp_done),
    .evict_busy(evict_busy),
    .evict_taken(evict_taken),
    .write_waiting(write_waiting),
    .evict_offer(evict_offer),
    .evict_bucket(evict_bucket),
    .evict_way(evict_way),
    .free_request(free_request),
    .free_request_index(free_request_index),
    .free_ack(free_ack),
    .free_valid(free_valid),
    .free_index(free_index),
    .slot_want(slot_want),
    .age_read_enable(age_read_enable),
    .age_read_address(age_read_address),
    .age_read_data(age_read_data),
    .age_write_enable(age_write_enable),
    .age_write_address(age_write_address),
    .age_write_data(age_write_data),
    .age_write_mask(age_write_mask),
    .age_word(age_word)
  );

  // Stage F
  slice_response u_response (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .entries(entries),
    .response_bypass(response_bypass),
    .bypass_outcome(bypass_outcome),
    .bypass_reason(update_data.reason),
    .bypass_index(bypass_index),
    .response_load(response_load),
    .response_done(response_done),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_tag(resp_tag),
    .resp_outcome(resp_outcome),
    .resp_reason(resp_reason),
    .resp_index(resp_index),
    .resp_address(resp_address),
    .resp_port(resp_port)
  );

  slice_commit u_commit (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .entries(entries),
    .older(older),
    .commit_load(commit_load),
    .commit_done(commit_done),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_index(commit_index),
    .commit_bucket(commit_bucket),
    .commit_way(commit_way)
  );

endmodule
