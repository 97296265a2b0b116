Engine top level
================

The top level, ``nat64_engine``, takes one header beat per core cycle,
classifies it, parks its first 48 bytes by tag, finds the slice that owns its
flow and sends it there, or to the slow-path FIFO. Responses come back on four
response buses and merge into one result stream for the header rebuild. Around
this data path sit the reverse map with its commit queue, the port allocator,
the engine control and the reset synchronizers. This document describes the
top's own units as built. The ports and registers are specified in
``doc/interface.rst``.

Pipeline
--------

A beat moves through the stages below. When nothing waits, it reaches the
request register four cycles after it was taken on the ingress stream, and the
slice sees it one cycle later.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - Ingress skid
     - two beats of 421 bits (bytes 0 to 52, flag bits 4 to 0)
     - Takes a beat where ``in_tvalid`` and ``in_tready`` are high.
   * - Head
     - the skid's head register
     - Extracts the fields, compares the destination with the 16 pool
       entries and the prefix, checks every slow-path condition that needs no
       pool entry, and hashes the key to a slice. A pop writes bytes 0 to 47
       into the header park at the tag on offer.
   * - Classify
     - 215 bits
     - Chooses the lowest matching pool entry, gives the lowest reason code,
       sorts keyless from keyed packets and starts the reverse-map read of a
       keyed inbound packet.
   * - Map
     - 192 bits
     - Picks the 16-bit map entry out of the word read, forwards a queued
       commit of the same index, and chooses the destination.
   * - Dispatch queue
     - four entries of 193 bits
     - Sends the oldest entry when its destination can take it.
   * - Request
     - the request bus, 154 bits and a valid for each slice
     - Drives all four slices from registers.
   * - Slice
     - stages A to F in ``nat64_slice``
     - Answers in request order, in six cycles at most.
   * - Response skid
     - two responses of 166 bits for each slice
     - Takes each slice's response behind a registered ready.
   * - Merge
     - none
     - Grants the four skids and the slow-path FIFO round robin, one result a
       cycle, and joins each response with its sideband.

Skid buffers and FIFOs
~~~~~~~~~~~~~~~~~~~~~~

Every skid buffer and register FIFO keeps the select of its head in one copy
for each group of about 32 head bits, and each copy drives only the
multiplexers of its own group. The number of copies is the head width divided
by 32 and rounded, so a head of up to 47 bits has one. No select net therefore
spans a whole buffer, however far its registers are spread toward the pins
that feed them. The copies are one state: they are loaded together and always
hold the same value, which every unit test checks in every cycle.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Structure
     - Select copies
   * - ingress skid, 421 bits
     - head register and spare
     - 13, of the spare's full flag
   * - response skid, 166 bits each
     - two alternating entries, no head register
     - 5, of the entry that holds the head
   * - dispatch queue, 4 x 193 bits
     - register FIFO
     - 6, of the read pointer
   * - sideband FIFOs, ``TRACK_DEPTH`` x 36 bits, and slow-path FIFO, 16 x 43
       bits
     - register FIFO
     - 1

The ingress skid keeps its head register, because the head feeds the deep
logic of the head stage. A beat reaches the head register through one
multiplexer, or the spare with none. The response skids have no head register.
Their two entries take responses in turn straight from the slice's pins, with
no logic in between, and the merge reads the head through a multiplexer that
synthesis folds into its own grant multiplexer. Their clock gates then depend
only on the slice's valid and the skid's registered ready, not on the grant.

Admission
~~~~~~~~~

``in_tready`` is the product of four registered terms: the synchronized core
reset, the engine control's accept flag, room in the skid buffer, and a count
of beats inside the engine that stays below 64, so that every beat taken can
get a tag. It never depends on ``in_tvalid``.

Between the skid and the request register the pipeline does not stall. An
occupancy count of the classify stage, the map stage and the dispatch queue
lets the skid pop only while that count is below four, which is the queue's
depth. A held dispatch queue therefore fills, the skid stops popping and fills
in turn, and ``in_tready`` falls without a beat being lost. Four entries are
the fewest that sustain one beat a cycle with a registered count.

Classification
~~~~~~~~~~~~~~

Fields are read at fixed byte positions: an IPv6 source at bytes 8 to 23,
destination prefix at bytes 24 to 35 and source port at bytes 40 and 41, an
IPv4 destination at bytes 16 to 19 and destination port at bytes 22 and 23.
A packet with IPv4 options or IPv6 extension headers is keyed and matched
from the same positions, as the reference model does.

The reason is the lowest code of the table in ``doc/interface.rst`` whose
condition holds. The engine is taken as disabled for every beat that leaves
the skid while the engine control is not in RUN or DRAIN.

Dispatch
--------

The map stage writes each beat into the dispatch queue with its destination:

.. list-table::
   :header-rows: 1

   * - Packet
     - Destination
     - Operation
   * - keyless (reasons 1 to 7)
     - slow-path FIFO
     - none
   * - outbound, no slow-path reason
     - slice ``crc16(key)[1:0]``
     - outbound lookup
   * - outbound, reason 8 to 12
     - slice ``crc16(key)[1:0]``
     - pass
   * - inbound, map entry valid, no slow-path reason
     - the map entry's slice
     - inbound lookup
   * - inbound, map entry valid, reason 8 to 12
     - the map entry's slice
     - pass
   * - inbound, map entry invalid
     - slow-path FIFO
     - none, with ``NO_MAPPING`` or its own reason 8 to 12

An inbound request carries its pool index, bucket and way in key bits 23 to 2,
above the protocol in bits 1 and 0. The slice reads only the protocol from
the key of an inbound request, so ``req_index``, ``req_bucket`` and
``req_way`` are wired to those key bits and need no registers of their own.
The same bits carry the destination port offset through the classify stage
and the pool index through the map stage, which have no index registers
either.

The queue entry holds no operation. A request with a reason, which is always
8 to 12 here, is a pass, and any other request is an outbound or inbound
lookup by its direction. The map stage likewise decodes the sort of a packet
from its reason, in which 1 to 7 is keyless and 8 to 12 is keyed.

The queue is sent in order. Its oldest entry goes when all of these hold:

* Its slice has a credit. Each slice starts with ``TRACK_DEPTH`` credits, one
  is taken by each request and one comes back with each ``credit`` pulse.
* Its slice is not due an idle cycle. While a slice asserts ``slot_want``,
  dispatch leaves it one idle cycle after 15 requests in a row.
* The slice's sideband FIFO has room. Each slice has a FIFO of
  ``TRACK_DEPTH`` entries holding the low three bits of a pass reason, the
  direction, the L4 checksum and the context of every request in flight. The
  merge pops it with the slice's response.
* For the slow path, the slow-path FIFO of 16 entries has room.
* It is not held by the order rule below.

Order of inbound packets
~~~~~~~~~~~~~~~~~~~~~~~~

Every tag has an order record of the pool index and destination (slice 0 to 3
or the slow path) of a keyed inbound packet. The record is written when the
packet is sent and cleared when its tag returns from the egress. An inbound
packet waits at the head of the queue while any record holds its index with a
different destination. A binding that moved to another slice, or a map entry
that became valid behind a ``NO_MAPPING`` packet, therefore cannot let a
later packet overtake an earlier one. Packets that keep their destination
are never held, because each destination answers in order.

Reverse map
-----------

The map is one 256 x 256 single-port RAM. Word ``index[11:4]`` holds 16
entries, and entry ``index[3:0]`` is 16 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - valid
   * - 14 to 13
     - slice
   * - 12 to 5
     - bucket
   * - 4 to 3
     - way
   * - 2 to 0
     - zero

The classify stage reads the word of a keyed inbound packet, and the map
stage selects the entry in the next cycle. Inbound reads always take the port
first.

Each slice offers its new bindings on ``commit_valid`` and holds each one
until ``commit_ready``. The top raises ``commit_ready`` for one slice at a
time, round robin, for one cycle, and only while the four-entry commit queue
has room for every grant still in flight. It never grants a slice in the two
cycles after a grant, because its sampled offer may be the one just taken. A
commit is therefore taken only when it has a place, and none is dropped. The
backpressure reaches dispatch through the slice's credits, since a slice
entry retires only after its commit is taken.

A commit is a read, modify and write of its word. The head of the queue reads
its word at an edge with no inbound read, holds the word in a 256-bit register,
and writes it back with its own entry at the next edge with no inbound read.
The two port cycles need not be adjacent, so inbound reads can come between
them. The commit stays in the queue until its write, and the map stage
forwards the youngest queued commit of the index it looks up. A read
therefore sees every commit that entered the queue at or before its edge.

After reset and after a flush the map writes zeros to all 256 words, which
takes 256 cycles.

Port allocator
--------------

The free bitmap is a 64 x 64 register file: word ``index[11:6]``, bit
``index[5:0]``, with 1 for free. A 64-bit summary marks the words that may hold
a free bit. The allocator holds two words in registers: the cache, from which
it hands out, and a spare word loaded ahead of it. Whenever the spare register
is empty, or its word moves on into the cache, the allocator takes the lowest
word of the summary, reads it into the spare register, clears its summary bit
and writes the word to zeros, so a bit is either in a register or in the
bitmap. In the cycle in which the cache is spent, the spare word moves into
the cache and the hand-out of that cycle already comes from it. Hand-outs
therefore continue at one index a cycle across words, as long as each word
holds at least two free indices.

The allocator hands out the lowest bit of the cache to the next slice in
round-robin order that has room for it. Each slice's count of indices not yet
taken goes up with each hand-out and down one cycle after each ``port_taken``
pulse, which the top registers. A slice has room when its count is below five,
or when a registered ``port_taken`` will lower the count at this edge. An
index taken at a slice's stage E in cycle *t* is therefore replaced by an index
that stage E can take in cycle *t* + 4:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *t*
     - stage E takes an index from the port buffer
   * - *t* + 1
     - ``port_taken`` is high at the slice's pin
   * - *t* + 2
     - the registered ``port_taken`` gives the slice room, and the allocator
       hands out
   * - *t* + 3
     - ``port_valid`` is high, and the port buffer takes the index
   * - *t* + 4
     - stage E can take the new index

The five-entry port buffer holds one index more than this round trip needs,
so back-to-back misses in one slice take an index each cycle and never wait.

A free (``free_valid``) waits in a register of its slice until it is written,
then ``free_ack`` answers it. Frees of the four slices are taken round robin,
one a cycle. A free of the cached word or of the spare word sets its bit in
that register. A free of the cached word in the cycle in which the spare word
replaces it goes to the bitmap. Any other free sets its bit in the bitmap by
a masked write and sets the word's summary bit. A free written to a word in the
same cycle as that word's read is ORed into the loaded spare word, because the
register file returns an unknown value for that bit.

``pool_empty`` is asserted once the summary and the cache are empty, no spare
word is held or being loaded, and two cycles have passed since the last
hand-out. It is also asserted while the engine is not running, because the
allocator then hands out nothing, and an insert that waited for an index in a
drain would hold the drain forever (``runs/drain_hang_1``). It goes to every
slice and to ``STATUS.pool_empty``.

Enabling the engine sweeps the bitmap in 64 cycles: each word is written all
ones if its pool entry (``word[5:2]``) is enabled, else all zeros, with the
summary to match. A flush empties the summary, the cache and the spare word.
The words need no clear, because the next sweep writes every word.

Response merge
--------------

Each slice answers into its own two-entry skid buffer. Its ready is a register,
so the long response buses stay register to register. The merge grants the
four skids and the slow-path FIFO round robin and drives the result stream
without a register, because the rebuild registers it. A response of outcome
pass is slow, with its sideband's reason bits and bit 3 set, a no-binding
outcome takes reason 13 plus ``resp_reason``, and a hit or new binding is
translated.

Engine control
--------------

.. list-table::
   :header-rows: 1

   * - State
     - ``in_tready``
     - Beats leaving the skid
     - Next state, when
   * - INIT
     - low
     - none
     - OFF, once the map clear has run and no slice is busy
   * - OFF
     - high
     - slow path with ``DISABLED``
     - SWEEP, when ``CTRL.enable`` is 1
   * - SWEEP
     - low
     - slow path with ``DISABLED``
     - RUN, once the sweep has run and every beat taken before it has
       entered the egress buffer (every tag free); up to two of those beats
       can then still wait at ``out_tready``, ahead of every later beat
   * - RUN
     - high
     - translated
     - DRAIN, when ``CTRL.enable`` is 0
   * - DRAIN
     - low
     - translated
     - FLUSH, once the skid, the pipeline, every tag, every credit and the
       commit queue are idle
   * - FLUSH
     - low
     - none
     - OFF, once the map clear has run, no slice is busy and every buffered
       index has come back

Entering FLUSH sends the one-cycle ``flush`` to the slices and starts the map
clear. Hand-outs stop when RUN ends, so no index is on its way when the flush
reaches a slice. ``STATUS.flushed`` is OFF, ``STATUS.running`` is RUN and
``STATUS.init_busy`` is INIT.

``in_tready`` falls one cycle after the write of ``CTRL.enable`` takes effect.
A beat taken in that cycle is handled in the mode before the write: it takes
the slow path with ``DISABLED`` after an enable, and it is translated after a
disable.

Resets and test
---------------

Three reset synchronizers sample the reset pins: ``core_rst_n`` on
``core_clk`` for the core logic, ``fabric_rst_n`` on ``fabric_clk`` for the
slave, and ``core_rst_n`` on ``fabric_clk`` to tell the slave that the core is
in reset. Each asserts and releases on an edge of its clock, and ``test_mode``
bypasses each of them. The slices' reset pins are driven by one more register
alone, loaded from the synchronized core reset, so no path from a raw reset
pin reaches a slice. In ``test_mode`` this register follows the core reset pin
one cycle late. ``in_tready`` and ``out_tvalid`` are ANDed with the
synchronized core reset, so they fall at the edge at which it asserts, a cycle
before the logic behind them is reset.

Register groups that load together sit behind one clock gate each. Groups of
fewer than eight flops keep a plain enable. In the header rebuild the gated
groups are stage 1, stage 2, the egress head and spare entries and the
identification count. In the register map they are the tick period, the
timeouts, each prefix word, each pool address and each pool port word, each
counter and the read answer. A group with a synchronous reset has its gate
opened by the reset as well, so it still takes its reset value.

Every clock gate takes ``scan_en`` as its test enable. Scan chains 0 to 15
pass through the slices. The ports of chains 16 to 23 are declared and tied
low, and the flow stitches the top's flops into them after placement.

Size and timing
---------------

The figures below come from the synthesis of the whole top in the release
build (``runs/release_3``), at the slow corner with the slices as black
boxes timed by their routed slow view, 1111 ps on the core clock and 30 ps of
uncertainty, at ``TRACK_DEPTH`` 10. They rest on the register files' and
RAM's typical-only timing views, so the timing figures are estimates. Buffers
that synthesis leaves to layout are not counted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ingress skid buffer
     - 2,144
     - 857
   * - response skid buffers (four)
     - 1,420
     - 1,360
   * - dispatch queue
     - 1,276
     - 790
   * - sideband FIFOs (four)
     - 1,846
     - 1,500
   * - slow-path FIFO
     - 813
     - 704
   * - order records
     - 1,278
     - 1,024
   * - dispatch decision, credits and request bus
     - 2,466
     - 204
   * - classify, key, slice hash and pool match
     - 2,077
     - 407
   * - port allocator
     - 2,345
     - 317
   * - reverse map and commit queue
     - 1,062
     - 385
   * - tag allocator
     - 594
     - 80
   * - header park, engine control, resets and merge
     - 219
     - 19
   * - top level (mostly port buffers)
     - 1,602
     - 6
   * - total of these units
     - 19,142
     - 7,653

The whole top comes to 30,357 cells, against the specification's ceiling of
32,000. Synthesis reads the routed slice's slow view, which make builds
first, so every build of a commit gives this netlist. Of these the header
rebuild takes 7,513 (1,536 flops), the register map 3,027 (1,151 flops), the
register crossing 411 and the tick counter 264. The response skids are smaller than their two entries suggest, because their
head multiplexers are counted in the rebuild, into whose grant multiplexer
synthesis folds them.

Every path meets the clock by the estimate of the layout, with 18 ps to
spare. Synthesis spends slack on area, so the tightest paths are the ingress
head's classification into the slice choice (18 ps), the dispatch queue's
read pointer through the order-record compare to the sideband FIFO counts
(19 ps) and the register map's counter increments (20 ps), which it builds
as carry chains. ``out_tready`` reaches only the egress head's clock gate.
The largest select net of any skid or FIFO drives 34 head bits.

Unit tests
----------

``tb/unit/engine/run.sh`` builds and runs each test in Verilator. Run it from
anywhere, with the test names as arguments or none for all of them.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
     - Result
   * - ``buffers``
     - skid buffers of 8, 37, 166 and 421 bits with a head register and of
       37 and 166 bits without, and register FIFOs of the sideband, slow-path
       and dispatch queue sizes, against a queue model while filling,
       draining, mixed, at one beat a cycle and after a reset in mid-traffic
     - 180,900 checks pass
   * - ``classify``
     - every record of ``tests/cases/translate.hex`` against its expected
       reason, key, slice and pool index, the same beats while disabled, and
       the slice hash on ``tests/cases/crc.hex``
     - 992 checks pass
   * - ``allocator``
     - no index handed out twice or from a disabled entry, at most five
       outstanding per slice, ``pool_empty`` against the free count, pool
       exhaustion, frees meeting word loads, flush and a second sweep
     - 3,913 checks pass
   * - ``reverse_map``
     - every lookup against a reference map with commits counted from the
       edge they were taken, no inbound read meeting a commit write, the
       final map after the queue drains
     - 7,928 checks pass
   * - ``dispatch``
     - destinations, operations and fields of every request, arrival order,
       at most ``TRACK_DEPTH`` requests per slice, 15 requests in a row
       while a slot is wanted, sideband and slow-path contents, and the
       order of inbound packets whose binding moves
     - 19,381 checks pass
   * - ``refill``
     - one slice with the allocator and the reverse map: twelve bursts of
       ``TRACK_DEPTH`` and eight of twice ``TRACK_DEPTH`` back-to-back new
       flows, held only by credits and idle slots, so that word changes fall
       at every place in a burst. Every response within 7 slice cycles of its
       request, every refill within 4 cycles of its take, and never more than
       five indices in the port buffer
     - 560 checks pass, every latency 6 cycles
   * - ``engine``
     - the whole top with the slices: keyless records byte for byte and in
       order, keyed slow-path records byte for byte, outbound bindings,
       inbound translations to the right host, egress stalls that fill every
       skid, disable, pool change and enable in mid-traffic, a core reset
       alone, and the sustained rate
     - 15,006 checks pass

The results are those of seed 1. Seeds 1 to 5 (``SEED=n``) all pass. In every
test, each skid buffer and register FIFO carries a check, bound from
``tb/unit/engine/select_copies.sv``, that fails in the first cycle in which a
copy of its select differs from the first copy.

Each test was also run against a changed copy of its unit and failed each
time: a reason order, the collision fix, the forwarding, the order hold, the
idle slot, the credit check, a select copy that stops following in either kind
of skid and in a FIFO, a wrong head flag, a pass reason without bit 3, an
operation that ignores the direction, a pool index left out of the key, an
allocator that counts a take only once its count has dropped, and one without
the spare word.

The header rebuild and the register path have benches of their own, run by
``make unit-tests`` in Verilator and by ``make unit-four-state`` in the
four-state simulator. Each script also runs alone:
``tb/unit/rebuild/run.sh`` takes a seed by ``SEED=n`` and
``tb/unit/registers/run.sh`` seeds by ``SEEDS="1 2 3"``. The benches drive their stimulus on the
falling clock edge, because in Verilator a flop behind a clock gate can
otherwise sample an input that changes at the same rising edge. The rebuild
bench and the register map bench start from random flop values, so that a
gated group that misses its reset fails. They failed with the reset taken out
of the identification gate, the tick period and timeout gates, the prefix gates,
the pool address and port gates and the counter gates.

The ``engine`` test offers one beat a cycle with ``out_tready`` high. Its
workload has uniform flows, with 10% of the beats opening a new flow, the
given share inbound to bound flows, and the rest hits, at ``TRACK_DEPTH`` 10:

.. list-table::
   :header-rows: 1

   * - Inbound share
     - Headers per 1,000 cycles
   * - 0%
     - 999
   * - 50%
     - 998
   * - 75%
     - 983
   * - 90%
     - 874

Above about 80% inbound the reverse map's port limits the rate, because each
inbound header takes one port cycle and each commit two.

Building the top
----------------

Read these files in this order. The slice's files other than its package and
``nat64_slice.sv`` may come in any order among themselves.

#. ``rtl/common/nat64_pkg.sv``, ``rtl/slice/slice_pkg.sv``,
   ``rtl/engine/engine_pkg.sv``, ``rtl/engine/checksum_pkg.sv``
#. ``rtl/common/clock_gate.sv``, ``reset_sync.sv``, ``sync_bit.sv``,
   ``regfile_1r1w_64x64.sv``, ``regfile_1r1w_128x64.sv``,
   ``sram_1rw_256x128.sv``, ``sram_1rw_256x256.sv``
#. the other files of ``rtl/slice/``, then ``rtl/slice/nat64_slice.sv``
#. ``rtl/engine/skid_buffer.sv``, ``register_fifo.sv``, ``shift_queue.sv``,
   ``tag_allocator.sv``, ``header_park.sv``, ``pool_match.sv``,
   ``slice_hash.sv``, ``ingress_classify.sv``, ``reverse_map.sv``,
   ``order_hold.sv``, ``dispatch.sv``, ``response_merge.sv``,
   ``port_allocator.sv``, ``engine_control.sv``, ``header_rebuild.sv``,
   ``register_access.sv``, ``engine_registers.sv``, ``tick_counter.sv``
#. ``rtl/engine/nat64_engine.sv``

A simulation also needs the macro models in ``macros/`` and the clock gate
cell's model, ``$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v``.
