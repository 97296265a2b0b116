// Session slice types
package slice_pkg;

  import nat64_pkg::*;

  // Ring size: the request entries and one for an eviction
  localparam int ENTRIES = TRACK_DEPTH + 1;

  // Internal operation of the aging scanner
  localparam logic [1:0] OP_EVICT = 2'd3;

  // Way fields: valid, protocol, port, index
  localparam int FIELD_BITS = 31;

  // Outcome of an entry, written at stage E
  typedef struct packed {
    logic [1:0]             outcome;
    logic [1:0]             reason;
    logic                   done;
    logic [1:0]             way;
    logic [INDEX_BITS-1:0]  index;
    logic [3:0]             claim;
    logic [3:0]             evicted;
    logic [3:0]             touched;
    logic                   index_wait;
    logic                   follow_wait;
    logic [ENTRIES-1:0]     leader;
    logic [FIELD_BITS-1:0]  neighbor;
    logic                   neighbor_wait;
    logic [ENTRIES-1:0]     neighbor_source;
    logic                   write;
    logic                   commit;
  } entry_update_t;

  // State of one in-flight entry
  typedef struct packed {
    logic                   valid;
    logic [1:0]             op;
    logic [TAG_BITS-1:0]    tag;
    logic [KEY_BITS-1:0]    key;
    logic [BUCKET_BITS-1:0] bucket;
    logic [1:0]             way;
    logic [INDEX_BITS-1:0]  index;
    logic [1:0]             outcome;
    logic [1:0]             reason;
    logic                   done;
    logic [3:0]             claim;
    logic [3:0]             evicted;
    logic [3:0]             touched;
    logic                   index_wait;
    logic                   follow_wait;
    logic [ENTRIES-1:0]     leader;
    logic [FIELD_BITS-1:0]  neighbor;
    logic                   neighbor_wait;
    logic [ENTRIES-1:0]     neighbor_source;
    logic                   write_pending;
    logic                   write_staged;
    logic                   stamp_pending;
    logic                   commit_pending;
    logic                   commit_loaded;
    logic                   response_sent;
    logic                   response_taken;
  } entry_t;

  // Pack the way fields of a key and index
  function automatic logic [FIELD_BITS-1:0] pack_fields(
    input logic                  valid,
    input logic [KEY_BITS-1:0]   key,
    input logic [INDEX_BITS-1:0] index
  );
    return {valid, key[1:0], key[17:2], index};
  endfunction

endpackage
