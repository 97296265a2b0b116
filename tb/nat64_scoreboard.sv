// Bayou-NAT port scoreboard
module nat64_scoreboard
  import nat64_tb_pkg::*;
  import nat64_report_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        fabric_clk,
  input logic        fabric_rst_n,
  input logic        in_tvalid,
  input logic        in_tready,
  input beat_t       in_tdata,
  input logic        out_tvalid,
  input logic        out_tready,
  input beat_t       out_tdata,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hresp
);

  // A new binding counts as visible to inbound packets this many cycles
  // after its first packet left. The specification gives no figure.
  localparam longint COMMIT_SETTLE = 256;

  // Indices buffered in the three other slices at most
  localparam int BUFFERED_ELSEWHERE = 15;

  typedef struct {
    beat_t beat;
    longint serial;
    longint cycle_in;
    class_t info;
    bit disabled;
    bit ambiguous;
    longint predecessor;
    longint back_to_back;
    int latency_limit;
  } packet_t;

  typedef struct {
    key_t key;
    longint made_in;
    longint made_out;
    longint hit_in;
    longint hit_out;
    int timeout;
    longint tick;
    bit counted;
  } binding_t;

  typedef struct {
    longint serial;
    int reason;
    int index;
  } outcome_t;

  // Checks run once the bench has applied the first reset
  bit active = 1'b0;
  longint cycle = 0;

  // Register mirror from the AHB ports
  bit mode_enabled;
  bit mode_ambiguous;
  bit test_ambiguous = 1'b0;
  bit flushed_known;
  bit flush_pending;
  logic [15:0][31:0] pool_address;
  logic [15:0][7:0] pool_block;
  logic [15:0] pool_enable;
  logic [95:0] prefix;
  int tcp_timeout;
  int udp_timeout;
  longint tick_period;

  // Packets in flight
  packet_t inflight [int];
  bit inflight_serial [longint];
  longint next_serial = 0;

  // Beats inside when a watched beat was taken
  int inside_at_serial [longint];
  longint flush_serial = 0;

  // Order chains
  longint last_by_key [key_t];
  longint last_by_index [int];
  longint last_keyless = -1;
  longint last_cycle_by_key [key_t];
  outcome_t last_outcome_by_key [key_t];

  // Bindings learned at the egress port
  binding_t binding_at [int];
  int index_of [key_t];
  int bucket_members [1024][$];
  longint removed_at [1024][$];

  // Event counts for the counter registers
  longint count [COUNTERS];
  longint made_extra = 0;
  longint expired_low = 0;
  longint expired_high = 0;
  longint translated_out_total = 0;
  bit strict_aging = 1'b0;

  // The engine decides a packet on its own once an older insert of its bucket
  // or flow has failed for want of an index, although that failure is still in
  // flight, which the specification does not allow. A run that sets this
  // counts those cases instead of failing on them.
  bit tolerate_failed_insert = 1'b0;
  longint tolerated_count = 0;
  longint pool_empty_left [1024][$];

  // Statistics for the tests
  int latency_limit = 0;
  int last_latency = 0;
  int latency_max = 0;
  int bounded_latency [$];
  longint reason_count [16];
  longint inbound_translated = 0;
  longint last_egress_cycle = 0;
  longint egress_in_window = 0;
  bit window_open = 1'b0;

  // Flags for the assertions, one cycle each
  logic flag_unexpected_beat = 1'b0;
  logic flag_content = 1'b0;
  logic flag_order = 1'b0;
  logic flag_double_binding = 1'b0;
  logic flag_hit_changed = 1'b0;
  logic flag_back_to_back = 1'b0;
  logic flag_bucket_overfull = 1'b0;
  logic flag_no_binding = 1'b0;
  logic flag_latency = 1'b0;
  logic flag_context_reuse = 1'b0;
  logic flag_register = 1'b0;
  logic flag_binding_aged = 1'b0;

  int core_low_edges = 0;

  // AHB data phase as seen on the bus
  bit phase_active = 1'b0;
  logic [11:0] phase_address;
  bit phase_write;
  logic [2:0] phase_size;
  bit phase_saw_core_reset;
  bit phase_in_core_reset;
  bit phase_near_core_reset;
  bit previous_ambiguous;
  int fabric_since_core_low = 1000;
  int fabric_core_low_run = 0;
  bit previous_enable;
  bit unknown_register [logic [11:0]];

  // Return the register mirror to its reset values
  function automatic void reset_registers();
    mode_enabled = 1'b0;
    mode_ambiguous = 1'b0;
    flushed_known = 1'b0;
    flush_pending = 1'b0;
    pool_address = '0;
    pool_block = '0;
    pool_enable = '0;
    prefix = DEFAULT_PREFIX;
    tcp_timeout = 63;
    udp_timeout = 63;
    tick_period = 1;
    unknown_register.delete();
  endfunction

  // Forget every binding
  function automatic void clear_bindings();
    binding_at.delete();
    index_of.delete();
    for (int i = 0; i < 1024; i++) begin
      bucket_members[i].delete();
      removed_at[i].delete();
    end
  endfunction

  // Drop the whole model, as a core reset does
  function automatic void reset_model();
    reset_registers();
    inflight.delete();
    inflight_serial.delete();
    last_by_key.delete();
    last_by_index.delete();
    last_keyless = -1;
    last_cycle_by_key.delete();
    last_outcome_by_key.delete();
    clear_bindings();
    for (int k = 0; k < COUNTERS; k++) begin
      count[k] = 0;
    end
    made_extra = 0;
    expired_low = 0;
    expired_high = 0;
    translated_out_total = 0;
  endfunction

  initial begin
    reset_model();
  end

  // Binding life by the aging rules
  function automatic longint earliest_removal(binding_t binding);
    return binding.hit_in + longint'(binding.timeout - 1) * binding.tick;
  endfunction

  function automatic longint latest_removal(binding_t binding);
    return binding.hit_out + longint'(binding.timeout + 4) * binding.tick;
  endfunction

  function automatic bit present_throughout(binding_t binding, longint from, longint to);
    return from >= binding.made_out && to <= earliest_removal(binding);
  endfunction

  // A slice answers in request order, so a binding of the same slice made by
  // an earlier beat exists at the lookup of a later one
  function automatic bit present_at_lookup(binding_t binding, packet_t packet, longint to);
    if (key_slice(binding.key) == packet.info.slice) begin
      return binding.made_in < packet.cycle_in && to <= earliest_removal(binding);
    end
    return present_throughout(binding, packet.cycle_in, to);
  endfunction

  // Bindings that can still be in the engine
  function automatic int live_count();
    int live;
    live = 0;
    foreach (binding_at[index]) begin
      if (!strict_aging || cycle <= latest_removal(binding_at[index])) begin
        live++;
      end
    end
    return live;
  endfunction

  function automatic int timeout_of(key_t key);
    return (key[1:0] == 2'd1) ? tcp_timeout : udp_timeout;
  endfunction

  function automatic int bucket_slot(key_t key);
    return key_slice(key) * 256 + key_bucket(key);
  endfunction

  function automatic int pool_size();
    int size;
    size = 0;
    for (int e = 0; e < 16; e++) begin
      if (pool_enable[e]) begin
        size += 256;
      end
    end
    return size;
  endfunction

  // Remove one binding; removed says it certainly left the engine by aging
  function automatic void remove_binding(int index, bit removed);
    binding_t binding;
    int slot;
    binding = binding_at[index];
    slot = bucket_slot(binding.key);
    for (int i = 0; i < bucket_members[slot].size(); i++) begin
      if (bucket_members[slot][i] == index) begin
        bucket_members[slot].delete(i);
        break;
      end
    end

    // Note when the binding was last known, since the engine may have held it until then
    removed_at[slot].push_back(cycle);
    if (removed_at[slot].size() > 4) begin
      void'(removed_at[slot].pop_front());
    end
    index_of.delete(binding.key);
    binding_at.delete(index);
    if (removed) begin
      expired_high++;
      if (!binding.counted) begin
        expired_low++;
      end
    end
  endfunction

  function automatic void add_binding(key_t key, int index, longint cycle_in, longint cycle_out);
    binding_t binding;
    binding.key = key;
    binding.made_in = cycle_in;
    binding.made_out = cycle_out;
    binding.hit_in = cycle_in;
    binding.hit_out = cycle_out;
    binding.timeout = timeout_of(key);
    binding.tick = tick_period * 1024;
    binding.counted = 1'b0;
    binding_at[index] = binding;
    index_of[key] = index;
    bucket_members[bucket_slot(key)].push_back(index);
    count[COUNTER_BINDINGS_MADE]++;
  endfunction

  function automatic void refresh_binding(int index, longint cycle_in, longint cycle_out);
    binding_t binding;
    binding = binding_at[index];

    // A binding that may have aged out may have been made again on the same
    // index, so inbound packets may miss for a while as for a new one
    if (cycle_in > earliest_removal(binding)) begin
      made_extra++;
      expired_high++;
      binding.made_in = cycle_in;
      binding.made_out = cycle_out;
    end
    if (cycle_in > binding.hit_in) begin
      binding.hit_in = cycle_in;
    end
    if (cycle_out > binding.hit_out) begin
      binding.hit_out = cycle_out;
    end
    if (timeout_of(binding.key) < binding.timeout) begin
      binding.timeout = timeout_of(binding.key);
    end
    if (tick_period * 1024 < binding.tick) begin
      binding.tick = tick_period * 1024;
    end
    binding_at[index] = binding;
  endfunction

  // Clear the bindings after a flush, keeping the aging bounds
  function automatic void flush_bindings();
    foreach (binding_at[index]) begin
      if (cycle > earliest_removal(binding_at[index])) begin
        expired_high++;
      end
      if (strict_aging && cycle > latest_removal(binding_at[index]) && !binding_at[index].counted) begin
        expired_low++;
      end
    end
    clear_bindings();
  endfunction

  // Find the pool index of a translated source address and port
  function automatic int pool_index_of(logic [31:0] address, logic [15:0] port);
    for (int e = 0; e < 16; e++) begin
      if (pool_enable[e] && pool_address[e] == address && pool_block[e] == port[15:8]) begin
        return e * 256 + int'(port[7:0]);
      end
    end
    return -1;
  endfunction

  // Queries for the tests
  function automatic int lookup_index(key_t key);
    if (index_of.exists(key)) begin
      return index_of[key];
    end
    return -1;
  endfunction

  function automatic longint binding_age(key_t key);
    if (index_of.exists(key)) begin
      return cycle - binding_at[index_of[key]].made_out;
    end
    return -1;
  endfunction

  function automatic int bound_count();
    return binding_at.size();
  endfunction

  function automatic int inflight_count();
    return inflight.size();
  endfunction

  function automatic bit index_bound(int index);
    return binding_at.exists(index);
  endfunction

  function automatic key_t key_at(int index);
    return binding_at[index].key;
  endfunction

  // Bounds of a counter register as the model sees it now
  function automatic void counter_bounds(int number, output longint low, output longint high);
    low = count[number];
    high = count[number];
    if (number == COUNTER_BINDINGS_MADE) begin
      high = count[number] + made_extra;
    end
    if (number == COUNTER_BINDINGS_EXPIRED) begin
      low = expired_low;
      high = expired_high;
      foreach (binding_at[index]) begin
        if (cycle > earliest_removal(binding_at[index])) begin
          high++;
        end
        if (strict_aging && cycle > latest_removal(binding_at[index]) && !binding_at[index].counted) begin
          low++;
        end
      end
    end
  endfunction

  // Forget counts after a counter clear
  function automatic void clear_count(int number);
    count[number] = 0;
    if (number == COUNTER_BINDINGS_MADE) begin
      made_extra = 0;
    end
    // A binding that may have aged out before the clear may already be
    // counted, so it only raises the upper bound from now on
    if (number == COUNTER_BINDINGS_EXPIRED) begin
      expired_low = 0;
      expired_high = 0;
      foreach (binding_at[index]) begin
        if (cycle > earliest_removal(binding_at[index])) begin
          binding_at[index].counted = 1'b1;
        end
      end
    end
  endfunction

  // Count the inserts of a bucket that failed for want of an index while a
  // packet was in flight. Such an insert may have waited long for an index and
  // claimed its way all that time.
  function automatic int recent_pool_empty(int slot, longint cycle_in);
    int recent;
    recent = 0;
    foreach (pool_empty_left[slot][i]) begin
      if (pool_empty_left[slot][i] >= cycle_in) begin
        recent++;
      end
    end
    return recent;
  endfunction

  // Check a lookup that ended without a binding
  function automatic bit no_binding_plausible(packet_t packet, int reason, output string why);
    int slot;
    int others;
    why = "";
    if (!packet.info.inbound) begin
      if (index_of.exists(packet.info.key)) begin
        if (present_at_lookup(binding_at[index_of[packet.info.key]], packet, cycle)) begin
          why = $sformatf("flow is bound to index %0d", index_of[packet.info.key]);
          return 1'b0;
        end
      end
      if (reason == REASON_BUCKET_FULL) begin
        slot = bucket_slot(packet.info.key);
        others = bucket_members[slot].size();

        // Count the bindings that left the model while the packet was in flight
        foreach (removed_at[slot][i]) begin
          if (removed_at[slot][i] >= packet.cycle_in) begin
            others++;
          end
        end
        if (others < 4 && tolerate_failed_insert && others + recent_pool_empty(slot, packet.cycle_in) >= 4) begin
          tolerated_count++;
        end else if (others < 4) begin
          why = $sformatf("bucket %0d of slice %0d holds %0d bindings", packet.info.bucket, packet.info.slice, others);
          return 1'b0;
        end
      end else if (reason == REASON_POOL_EMPTY) begin
        if (!packet.ambiguous && live_count() + BUFFERED_ELSEWHERE < pool_size()) begin
          why = $sformatf("%0d of %0d indices bound", live_count(), pool_size());
          return 1'b0;
        end
      end else begin
        why = "outbound lookup with an inbound reason";
        return 1'b0;
      end
    end else begin
      if (reason != REASON_NO_MAPPING) begin
        why = "inbound lookup with an outbound reason";
        return 1'b0;
      end
      if (binding_at.exists(packet.info.index)) begin
        if (binding_at[packet.info.index].key[1:0] == packet.info.protocol[1:0] &&
            packet.cycle_in >= binding_at[packet.info.index].made_out + COMMIT_SETTLE &&
            cycle <= earliest_removal(binding_at[packet.info.index])) begin
          why = $sformatf("index %0d is bound", packet.info.index);
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Take one ingress beat
  task automatic take_ingress(beat_t beat);
    packet_t packet;
    int context_value;
    context_value = int'(get16(beat, 50));
    if (inflight.exists(context_value)) begin
      report_error($sformatf("context %04h reused while its beat is still in flight (serial %0d, taken at cycle %0d)",
                             context_value, inflight[context_value].serial, inflight[context_value].cycle_in));
      flag_context_reuse <= 1'b1;
    end
    packet.beat = beat;
    packet.serial = next_serial;
    next_serial++;
    if (inside_at_serial.exists(packet.serial)) begin
      inside_at_serial[packet.serial] = inflight.size();
    end
    packet.cycle_in = cycle;
    packet.info = classify(beat, prefix, pool_address, pool_block, pool_enable);
    packet.disabled = !mode_enabled && !mode_ambiguous && !test_ambiguous;
    packet.ambiguous = mode_ambiguous || test_ambiguous;
    packet.predecessor = -1;
    packet.back_to_back = -1;
    packet.latency_limit = latency_limit;

    // Link the packet into its order chain
    if (packet.ambiguous) begin
      packet.predecessor = -1;
    end else if (packet.disabled || packet.info.keyless) begin
      if (last_keyless >= 0 && inflight_serial.exists(last_keyless)) begin
        packet.predecessor = last_keyless;
      end
      last_keyless = packet.serial;
    end else if (!packet.info.inbound) begin
      if (last_by_key.exists(packet.info.key) && inflight_serial.exists(last_by_key[packet.info.key])) begin
        packet.predecessor = last_by_key[packet.info.key];
      end
      last_by_key[packet.info.key] = packet.serial;
      if (packet.info.reason == REASON_NONE) begin
        if (last_cycle_by_key.exists(packet.info.key) && last_cycle_by_key[packet.info.key] == cycle - 1) begin
          packet.back_to_back = packet.predecessor;
        end
        last_cycle_by_key[packet.info.key] = cycle;
      end
    end else begin
      if (last_by_index.exists(packet.info.index) && inflight_serial.exists(last_by_index[packet.info.index])) begin
        packet.predecessor = last_by_index[packet.info.index];
      end
      last_by_index[packet.info.index] = packet.serial;
    end
    inflight[context_value] = packet;
    inflight_serial[packet.serial] = 1'b1;
    count[COUNTER_RX]++;
  endtask

  // Check one egress beat against the specification
  task automatic take_egress(beat_t beat);
    packet_t packet;
    beat_t expected;
    int context_value;
    int reason;
    int index;
    int difference;
    int latency;
    bit slow;
    string why;
    string kind;
    outcome_t predecessor;

    context_value = int'(get16(beat, 50));
    if (!inflight.exists(context_value)) begin
      report_error($sformatf("egress beat with context %04h matches no beat in flight: %0128h", context_value, beat));
      flag_unexpected_beat <= 1'b1;
      return;
    end
    packet = inflight[context_value];
    inflight.delete(context_value);
    inflight_serial.delete(packet.serial);
    count[COUNTER_TX]++;
    latency = int'(cycle - packet.cycle_in);
    last_latency = latency;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (window_open) begin
      egress_in_window++;
    end

    // Check the arrival order
    if (packet.predecessor >= 0 && inflight_serial.exists(packet.predecessor)) begin
      report_error($sformatf("beat %0d left before beat %0d of the same flow", packet.serial, packet.predecessor));
      flag_order <= 1'b1;
    end

    // Check the latency bound
    if (packet.latency_limit > 0) begin
      bounded_latency.push_back(latency);
    end
    if (packet.latency_limit > 0 && latency > packet.latency_limit) begin
      report_error($sformatf("beat %0d took %0d cycles, above the bound of %0d", packet.serial, latency,
                             packet.latency_limit));
      flag_latency <= 1'b1;
    end

    slow = beat[8 * 52];
    reason = int'(get8(beat, 53));
    index = -1;
    kind = "slow";

    // Work out the expected beat
    if (packet.disabled || (packet.ambiguous && slow && reason == REASON_DISABLED)) begin
      expected = slow_beat(packet.beat, REASON_DISABLED);
    end else if (packet.info.reason != REASON_NONE) begin
      expected = slow_beat(packet.beat, packet.info.reason);
    end else if (!packet.info.inbound) begin
      if (slow) begin
        if (!no_binding_plausible(packet, reason, why)) begin
          report_error($sformatf("beat %0d left with reason %0d: %s", packet.serial, reason, why));
          flag_no_binding <= 1'b1;
        end
        expected = slow_beat(packet.beat, reason);
      end else begin
        kind = "translated outbound";
        index = pool_index_of(get32(beat, 12), get16(beat, 20));
        if (index < 0) begin
          report_error($sformatf("beat %0d translated to %08h port %04h, outside the enabled pools", packet.serial,
                                 get32(beat, 12), get16(beat, 20)));
          flag_content <= 1'b1;
        end else begin
          check_outbound_binding(packet, index);
        end
        expected = translate_outbound(packet.beat, get32(beat, 12), get16(beat, 20), translated_out_total[15:0]);
        translated_out_total++;
      end

      // Check that a back-to-back packet saw its predecessor
      if (packet.back_to_back >= 0 && last_outcome_by_key.exists(packet.info.key)) begin
        predecessor = last_outcome_by_key[packet.info.key];
        if (predecessor.serial == packet.back_to_back &&
            (predecessor.reason != (slow ? reason : 0) || predecessor.index != index)) begin
          if (tolerate_failed_insert &&
              (predecessor.reason == REASON_POOL_EMPTY || predecessor.reason == REASON_BUCKET_FULL)) begin
            tolerated_count++;
          end else begin
            report_error($sformatf("beat %0d (reason %0d, index %0d) did not see its back-to-back predecessor (reason %0d, index %0d)",
                                   packet.serial, slow ? reason : 0, index, predecessor.reason, predecessor.index));
            flag_back_to_back <= 1'b1;
          end
        end
      end
      last_outcome_by_key[packet.info.key] = '{packet.serial, slow ? reason : 0, index};
      if (slow && reason == REASON_POOL_EMPTY) begin
        pool_empty_left[bucket_slot(packet.info.key)].push_back(cycle);
        if (pool_empty_left[bucket_slot(packet.info.key)].size() > 4) begin
          void'(pool_empty_left[bucket_slot(packet.info.key)].pop_front());
        end
      end
    end else begin
      if (slow) begin
        if (!no_binding_plausible(packet, reason, why)) begin
          report_error($sformatf("beat %0d left with reason %0d: %s", packet.serial, reason, why));
          flag_no_binding <= 1'b1;
        end
        expected = slow_beat(packet.beat, reason);
      end else begin
        kind = "translated inbound";
        index = packet.info.index;
        if (!binding_at.exists(index)) begin
          report_error($sformatf("beat %0d translated inbound on index %0d, which no binding holds", packet.serial, index));
          flag_content <= 1'b1;
          expected = '0;
        end else if (binding_at[index].key[1:0] != packet.info.protocol[1:0]) begin
          report_error($sformatf("beat %0d translated inbound on index %0d of another protocol", packet.serial, index));
          flag_content <= 1'b1;
          expected = '0;
        end else begin
          if (strict_aging && packet.cycle_in > latest_removal(binding_at[index])) begin
            report_error($sformatf("beat %0d translated inbound on index %0d, whose binding was idle since cycle %0d and should have aged out by cycle %0d",
                                   packet.serial, index, binding_at[index].hit_out, latest_removal(binding_at[index])));
            flag_binding_aged <= 1'b1;
          end
          expected = translate_inbound(packet.beat, prefix, binding_at[index].key[145:18], binding_at[index].key[17:2]);
          refresh_binding(index, packet.cycle_in, cycle);
          inbound_translated++;
        end
      end
    end

    // Compare every byte
    difference = first_difference(beat, expected);
    if (difference >= 0) begin
      report_error($sformatf("beat %0d (%s, taken at cycle %0d) differs at byte %0d\n  ingress  %0128h\n  egress   %0128h\n  expected %0128h",
                             packet.serial, kind, packet.cycle_in, difference, packet.beat, beat, expected));
      flag_content <= 1'b1;
    end

    // Count the event
    if (!beat[8 * 52]) begin
      if (beat[8 * 52 + 1]) begin
        count[COUNTER_TRANSLATED_IN]++;
      end else begin
        count[COUNTER_TRANSLATED_OUT]++;
      end
    end else begin
      count[COUNTER_SLOW_PATH]++;
      if (reason == REASON_BUCKET_FULL) begin
        count[COUNTER_BUCKET_FULL]++;
      end
      if (reason == REASON_POOL_EMPTY) begin
        count[COUNTER_POOL_EMPTY]++;
      end
      if (reason == REASON_NO_MAPPING) begin
        count[COUNTER_NO_MAPPING]++;
      end
    end
    reason_count[reason & 15]++;
    last_egress_cycle = cycle;
  endtask

  // Learn or check the binding of a translated outbound packet
  task automatic check_outbound_binding(packet_t packet, int index);
    key_t key;
    int old_index;
    int slot;
    int present;
    key = packet.info.key;

    // Check a known binding
    if (index_of.exists(key)) begin
      old_index = index_of[key];
      if (old_index == index) begin
        refresh_binding(index, packet.cycle_in, cycle);
        return;
      end
      if (cycle <= earliest_removal(binding_at[old_index])) begin
        report_error($sformatf("beat %0d of a flow bound to index %0d left with index %0d (binding made at cycle %0d, last hit at %0d)",
                               packet.serial, old_index, index, binding_at[old_index].made_out,
                               binding_at[old_index].hit_in));
        flag_hit_changed <= 1'b1;
      end
      remove_binding(old_index, 1'b1);
    end

    // Check that the index is free
    if (binding_at.exists(index)) begin
      if (present_at_lookup(binding_at[index], packet, cycle)) begin
        report_error($sformatf("beat %0d bound index %0d, which another flow holds since cycle %0d (last hit at %0d)",
                               packet.serial, index, binding_at[index].made_out, binding_at[index].hit_in));
        flag_double_binding <= 1'b1;
      end
      remove_binding(index, 1'b1);
    end

    // Check that the bucket has a free way
    slot = bucket_slot(key);
    present = 0;
    for (int i = 0; i < bucket_members[slot].size(); i++) begin
      if (present_at_lookup(binding_at[bucket_members[slot][i]], packet, cycle)) begin
        present++;
      end
    end
    if (present >= 4) begin
      report_error($sformatf("beat %0d made a fifth binding in bucket %0d of slice %0d", packet.serial,
                             packet.info.bucket, packet.info.slice));
      flag_bucket_overfull <= 1'b1;
    end
    add_binding(key, index, packet.cycle_in, cycle);
  endtask

  // Sample the streams
  always @(posedge core_clk) begin
    flag_unexpected_beat <= 1'b0;
    flag_content <= 1'b0;
    flag_order <= 1'b0;
    flag_double_binding <= 1'b0;
    flag_hit_changed <= 1'b0;
    flag_back_to_back <= 1'b0;
    flag_bucket_overfull <= 1'b0;
    flag_no_binding <= 1'b0;
    flag_latency <= 1'b0;
    flag_context_reuse <= 1'b0;
    flag_binding_aged <= 1'b0;
    cycle++;

    // Follow the core reset pin
    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      if (core_low_edges == 3) begin
        reset_model();
      end
    end else begin
      core_low_edges = 0;
    end

    if (active) begin
      if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
        take_egress(out_tdata);
      end
      if (in_tvalid === 1'b1 && in_tready === 1'b1) begin
        take_ingress(in_tdata);
      end
    end

    // Clear the bindings once every beat taken before the disable has left
    if (flush_pending) begin
      longint oldest;
      if (inflight_serial.size() == 0) begin
        oldest = next_serial;
      end else begin
        void'(inflight_serial.first(oldest));
      end
      if (oldest >= flush_serial) begin
        flush_bindings();
        flush_pending = 1'b0;
      end
    end
  end


  function automatic bit address_mapped(logic [11:0] address);
    if (address <= 12'h010 || (address >= 12'h020 && address <= 12'h028)) begin
      return 1'b1;
    end
    if (address >= 12'h100 && address <= 12'h17C) begin
      return 1'b1;
    end
    return address >= 12'h200 && address <= 12'h224;
  endfunction

  // Apply a completed write to the mirror
  function automatic void apply_write(logic [11:0] address, logic [31:0] data);
    int entry;
    if (address == ADDRESS_CTRL) begin
      mode_enabled = data[0];
      mode_ambiguous = 1'b0;
      if (data[0]) begin
        flushed_known = 1'b0;
        if (!previous_enable && !flush_pending) begin
          flush_bindings();
        end
      end else if (previous_enable) begin
        flush_pending = 1'b1;
        flush_serial = next_serial;
      end
    end else if (address == ADDRESS_TICK_PERIOD) begin
      tick_period = (data == 0) ? 1 : longint'(data);
    end else if (address == ADDRESS_TIMEOUT) begin
      tcp_timeout = (data[5:0] == 0) ? 1 : int'(data[5:0]);
      udp_timeout = (data[13:8] == 0) ? 1 : int'(data[13:8]);
    end else if (address == ADDRESS_PREFIX0) begin
      prefix[95:64] = data;
    end else if (address == ADDRESS_PREFIX1) begin
      prefix[63:32] = data;
    end else if (address == ADDRESS_PREFIX2) begin
      prefix[31:0] = data;
    end else if (address >= ADDRESS_POOL && address < ADDRESS_POOL + 12'h080) begin
      entry = int'((address - ADDRESS_POOL) >> 3);
      if (address[2]) begin
        pool_block[entry] = data[15:8];
        pool_enable[entry] = data[31];
      end else begin
        pool_address[entry] = data;
      end
    end else if (address >= ADDRESS_COUNTER && address < ADDRESS_COUNTER + 12'h028) begin
      clear_count(int'((address - ADDRESS_COUNTER) >> 2));
    end
  endfunction

  // Check read data against the mirror for registers that hold a setting
  // A register whose last write was cut off by a fabric reset is learned
  // from its next read instead.
  function automatic bit check_read(logic [11:0] address, logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] mask;
    int entry;
    mask = 32'h0;
    expected = 32'h0;
    if (address == ADDRESS_CTRL && mode_ambiguous) begin
      mode_enabled = data[0];
      mode_ambiguous = 1'b0;
      test_ambiguous = 1'b0;
      return 1'b1;
    end
    if (unknown_register.exists(address)) begin
      unknown_register.delete(address);
      if (address < ADDRESS_COUNTER) begin
        apply_write(address, data);
      end
      return 1'b1;
    end
    if (address == ADDRESS_CTRL) begin
      mask = 32'h1;
      expected = {31'd0, mode_enabled};
    end else if (address == ADDRESS_TICK_PERIOD) begin
      mask = 32'hFFFF_FFFF;
      expected = tick_period[31:0];
    end else if (address == ADDRESS_TIMEOUT) begin
      mask = 32'h0000_3F3F;
      expected = {18'd0, udp_timeout[5:0], 2'd0, tcp_timeout[5:0]};
    end else if (address == ADDRESS_PREFIX0) begin
      mask = 32'hFFFF_FFFF;
      expected = prefix[95:64];
    end else if (address == ADDRESS_PREFIX1) begin
      mask = 32'hFFFF_FFFF;
      expected = prefix[63:32];
    end else if (address == ADDRESS_PREFIX2) begin
      mask = 32'hFFFF_FFFF;
      expected = prefix[31:0];
    end else if (address >= ADDRESS_POOL && address < ADDRESS_POOL + 12'h080) begin
      entry = int'((address - ADDRESS_POOL) >> 3);
      mask = 32'hFFFF_FFFF;
      if (address[2]) begin
        mask = 32'h8000_FFFF;
        expected = {pool_enable[entry], 15'd0, pool_block[entry], 8'd0};
      end else begin
        expected = pool_address[entry];
      end
    end else if (address == ADDRESS_STATUS) begin
      if (data[0]) begin
        flushed_known = 1'b1;
      end
    end
    if ((data & mask) !== (expected & mask)) begin
      report_error($sformatf("register %03h read %08h, expected %08h under mask %08h", address, data, expected, mask));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Snoop the register bus
  always @(posedge fabric_clk) begin
    bit must_error;
    bit may_error;
    flag_register <= 1'b0;
    if (core_rst_n !== 1'b1) begin
      fabric_since_core_low = 0;
      if (phase_active) begin
        phase_saw_core_reset = 1'b1;
      end
    end else if (fabric_since_core_low < 1000) begin
      fabric_since_core_low++;
    end
    if (fabric_rst_n !== 1'b1) begin

      // Forget a write that the fabric reset cut off
      if (phase_active && phase_write) begin
        unknown_register[phase_address] = 1'b1;
        if (phase_address == ADDRESS_CTRL) begin
          mode_ambiguous = 1'b1;
        end
      end
      phase_active = 1'b0;
    end else if (active) begin

      // Finish the data phase
      if (phase_active && ahb_hreadyout === 1'b1) begin
        phase_active = 1'b0;
        must_error = phase_size != 3'd2 || phase_address[1:0] != 2'd0 || !address_mapped(phase_address);
        may_error = must_error || phase_saw_core_reset || phase_near_core_reset;
        if (phase_write && (phase_address == ADDRESS_PREFIX0 || phase_address == ADDRESS_PREFIX1 ||
                            phase_address == ADDRESS_PREFIX2 ||
                            (phase_address >= ADDRESS_POOL && phase_address < ADDRESS_POOL + 12'h080))) begin
          if (mode_enabled && !previous_ambiguous) begin
            must_error = 1'b1;
          end else if (!flushed_known) begin
            may_error = 1'b1;
          end
        end
        if (phase_in_core_reset && core_rst_n !== 1'b1) begin
          must_error = 1'b1;
        end
        may_error = may_error || must_error;
        if (must_error && ahb_hresp !== 1'b1) begin
          report_error($sformatf("access to %03h (write %0d, size %0d) ended OKAY, expected ERROR", phase_address,
                                 phase_write, phase_size));
          flag_register <= 1'b1;
        end else if (!may_error && ahb_hresp !== 1'b0) begin
          report_error($sformatf("access to %03h (write %0d) ended with ERROR", phase_address, phase_write));
          flag_register <= 1'b1;
        end
        if (ahb_hresp === 1'b0) begin
          if (phase_write) begin

            // A write seen during a core reset is cleared by it
            if (!phase_saw_core_reset) begin
              apply_write(phase_address, ahb_hwdata);
              unknown_register.delete(phase_address);
            end
          end else if (!check_read(phase_address, ahb_hrdata)) begin
            flag_register <= 1'b1;
          end
        end else if (phase_write && phase_address == ADDRESS_CTRL) begin
          mode_ambiguous = 1'b0;
        end
      end

      // Take an address phase
      if (ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1) begin
        phase_active = 1'b1;
        phase_address = ahb_haddr;
        phase_write = ahb_hwrite;
        phase_size = ahb_hsize;
        phase_saw_core_reset = core_rst_n !== 1'b1;
        phase_in_core_reset = fabric_since_core_low == 0 && fabric_core_low_run > 4;
        phase_near_core_reset = fabric_since_core_low < 8;
        previous_ambiguous = mode_ambiguous;
        if (ahb_hwrite && ahb_haddr == ADDRESS_CTRL) begin
          previous_enable = mode_enabled;
          mode_ambiguous = 1'b1;
        end
      end
    end
    if (core_rst_n !== 1'b1) begin
      fabric_core_low_run++;
    end else begin
      fabric_core_low_run = 0;
    end
  end

  // Checks derived from the port model
  a_no_unexpected_beat: assert property (@(posedge core_clk) !flag_unexpected_beat)
    else report_error("assertion a_no_unexpected_beat: every egress beat is one accepted beat, once");
  a_egress_content: assert property (@(posedge core_clk) !flag_content)
    else report_error("assertion a_egress_content: egress beat as the specification gives it");
  a_flow_order: assert property (@(posedge core_clk) !flag_order)
    else report_error("assertion a_flow_order: same-flow packets leave in arrival order");
  a_no_double_binding: assert property (@(posedge core_clk) !flag_double_binding)
    else report_error("assertion a_no_double_binding: no pool index is bound twice");
  a_hit_keeps_binding: assert property (@(posedge core_clk) !flag_hit_changed)
    else report_error("assertion a_hit_keeps_binding: a hit never changes a binding");
  a_back_to_back: assert property (@(posedge core_clk) !flag_back_to_back)
    else report_error("assertion a_back_to_back: a back-to-back packet sees its predecessor's outcome");
  a_bucket_ways: assert property (@(posedge core_clk) !flag_bucket_overfull)
    else report_error("assertion a_bucket_ways: a bucket holds at most four bindings");
  a_no_binding_reason: assert property (@(posedge core_clk) !flag_no_binding)
    else report_error("assertion a_no_binding_reason: a no-binding outcome only when its condition holds");
  a_latency: assert property (@(posedge core_clk) !flag_latency)
    else report_error("assertion a_latency: idle-engine latency bound");
  a_context_unique: assert property (@(posedge core_clk) !flag_context_reuse)
    else report_error("assertion a_context_unique: no beat stays in flight for 65536 beats");
  a_aging_bound: assert property (@(posedge core_clk) !flag_binding_aged)
    else report_error("assertion a_aging_bound: an idle binding is removed at the latest three ticks after expiry");
  a_register: assert property (@(posedge fabric_clk) !flag_register)
    else report_error("assertion a_register: register responses and read data as specified");

endmodule
