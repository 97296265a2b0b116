Bayou-NAT interface
===================

Bayou-NAT is the stateful NAT64 engine of one subscriber group. It takes one
parsed packet header per core clock cycle on its ingress stream, binds
outbound IPv6 flows to IPv4 pool addresses and ports with endpoint-independent
mapping (RFC 6146, section 3.5.1), maps inbound IPv4 packets back, and hands
the rebuilt header to the packet editor on its egress stream. Software sets it
up over an AHB-Lite slave on the fabric clock.

This document gives everything that can be seen at the ports and registers of
the top level, ``nat64_engine``, and at the ports of its hardened partition,
``nat64_slice``. It is written so that you can verify the design from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 900 MHz (period 1.111 ns). Every stream and engine
       register is on this clock.
   * - ``fabric_clk``
     - in
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``. Only the AHB-Lite
       slave runs on it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``fabric_rst_n``
     - in
     - Fabric reset, active low, asynchronous at the pin.

Each reset pin is sampled by a two-stage synchronizer of its own clock, for
assertion and release alike, so that every reset inside the engine and every
handshake output changes only on an edge of its own clock. The core logic is
in reset while the synchronized core reset is asserted. ``in_tready`` and
``out_tvalid`` are gated by that synchronized reset, so they are low from the
first core edge at which the synchronized reset asserts until after it
releases. The fabric side answers every access with ERROR while it sees the
core in reset.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What sets it
   * - ``core_rst_n``
     - 12 ns
     - The longer of two needs, which run side by side: the fabric side must
       see the core reset through its own two-stage synchronizer and abandon
       an access in progress (4 fabric cycles, 10 ns), and the core must take
       it through its two synchronizer stages and one pipelined reset stage
       with one cycle of sampling uncertainty (4 core cycles, 4.4 ns). 2 ns
       of margin is added to the longer one.
   * - ``fabric_rst_n``
     - 12 ns
     - Two synchronizer stages and one cycle for the slave and bridge to
       return to idle (3 fabric cycles, 7.5 ns), plus sampling uncertainty.
       The core side clears its half of a transfer on its own once it sees
       the request low.

Both resets may be asserted and released in any order and at any time.

A core reset alone:

* drops every packet in flight, clears all bindings, the reverse map, the
  free bitmap, the pool registers, the prefix (back to ``64:ff9b::``), the
  timeouts, the tick period and every counter,
* leaves the engine disabled (``CTRL.enable`` = 0),
* keeps ``in_tready`` low until the initial clear of the binding tables,
  the reverse map and the free bitmap has finished (about 270 core cycles,
  reported by ``STATUS.init_busy``),
* makes the slave answer any access with ERROR while the core is in reset,
  so no access is performed by a core in reset, and an access whose core side
  was cleared by the reset ends with ERROR and is not performed.

A fabric reset alone:

* returns the slave to idle; an access in progress ends without a response
  on the bus (the master is in reset too),
* never makes the core perform an access twice or perform an access that
  was not requested, because the core acts only on a rising request that it
  has seen low since its own reset ended,
* leaves the core and its traffic running undisturbed.

``ahb_hreadyout`` is low while the fabric side is in reset, so no address
phase is taken then. It rises within three fabric cycles after
``fabric_rst_n`` releases, and the first access offered then is taken. It
completes once the core side is out of reset, and ends with ERROR while the
core is still in reset.

Ingress stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_tvalid``
     - in
     - A header beat is offered.
   * - ``in_tready``
     - out
     - The engine takes the beat in this cycle. Low while the core is in
       reset, while the initial clear runs, while the engine drains and
       flushes after a disable, while it sweeps the bitmap after an enable,
       while all 64 tags are in use, and while earlier beats wait for a
       slice's credit or for room in the slow-path FIFO, so with
       ``out_tready`` low it can fall before every tag is in use.
   * - ``in_tdata[511:0]``
     - in
     - One parsed header, laid out as below.

A beat is transferred on a core edge where both ``in_tvalid`` and
``in_tready`` are high. ``in_tready`` does not depend on ``in_tvalid`` in the
same cycle. Byte *n* of the beat is ``in_tdata[8n+7:8n]``. Multi-byte fields
are in network byte order: the byte with the lower number is more
significant.

Ingress beat layout:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 47
     - The packet's first 48 bytes from the IP header on. An IPv6 packet has
       its 40-byte header and the first 8 bytes of the transport header. An
       IPv4 packet without options has its 20-byte header and the first
       28 bytes of the transport header.
   * - 48 to 49
     - ``l4_checksum``: the TCP or UDP checksum as found in the packet
       (zero for other protocols).
   * - 50 to 51
     - ``context``: 16 bits for the editor, returned unchanged.
   * - 52
     - ``flags``: bit 0 fragment (the packet is part of a fragmented
       datagram), bit 1 first fragment, bit 2 ICMP or ICMPv6, bit 3 IP
       options (IPv4 options or any IPv6 extension header), bit 4 parse
       error. Bits 7 to 5 are ignored.
   * - 53 to 63
     - Ignored.

The version is taken from the high nibble of byte 0: 6 is an outbound packet,
4 is an inbound packet, any other value is a parse error.

The parser removes IPv4 options and IPv6 extension headers from the beat and
reports them in flag bit 3. Bytes 0 to 47 therefore always hold the fixed IP
header followed by the transport header: an IPv6 beat carries the
upper-layer protocol in byte 6 and the transport header from byte 40, and an
IPv4 beat keeps its IHL as found and carries the transport header from byte
20. The engine checks neither the IPv4 header checksum nor the fragment
fields of the IPv4 header, and takes fragmentation from flag bits 0 and 1
alone. Flag bit 1 is read only together with bit 0.

Egress stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``out_tvalid``
     - out
     - A rebuilt header beat is offered. Low while the core is in reset.
   * - ``out_tready``
     - in
     - The editor takes the beat.
   * - ``out_tdata[511:0]``
     - out
     - One rebuilt header, laid out as below.

Once ``out_tvalid`` is high it stays high, with ``out_tdata`` unchanged,
until the beat is taken, unless the core is reset.

Egress beat layout:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 47
     - Translated packet: the new IP header (20 bytes for IPv4, 40 for IPv6)
       followed by the first 8 bytes of the transport header with the
       translated port and, for UDP, the new checksum. The remaining bytes
       are zero. Slow-path packet: the ingress bytes 0 to 47 unchanged.
   * - 48 to 49
     - ``l4_checksum``: the new TCP or UDP checksum, which the editor writes
       into the transport header. Slow path: the ingress value.
   * - 50 to 51
     - ``context``, as it came in.
   * - 52
     - ``flags``: bit 0 slow path, bit 1 inbound (the ingress packet was
       IPv4). Other bits are zero.
   * - 53
     - ``reason``: the slow-path reason code (table below), zero for a
       translated packet.
   * - 54 to 63
     - Zero.

Slow-path reasons
-----------------

A packet either is translated or takes the slow path, with one reason. Where
several reasons hold, the lowest code is given.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Condition
     - Kind
   * - 1
     - ``DISABLED``
     - The engine is disabled (``CTRL.enable`` = 0 and the flush has ended).
     - keyless
   * - 2
     - ``PARSE_ERROR``
     - Flag bit 4, or a version other than 4 or 6.
     - keyless
   * - 3
     - ``ICMP``
     - Flag bit 2, or next header 58 (IPv6) or protocol 1 (IPv4).
     - keyless
   * - 4
     - ``FRAGMENT``
     - Flag bit 0 without flag bit 1 (a later fragment, which has no ports).
     - keyless
   * - 5
     - ``PROTOCOL``
     - A next header or protocol other than TCP (6) and UDP (17).
     - keyless
   * - 6
     - ``OUTSIDE_PREFIX``
     - Outbound, and the IPv6 destination is not in the prefix.
     - keyless
   * - 7
     - ``OUTSIDE_POOL``
     - Inbound, and no enabled pool entry matches the IPv4 destination
       address and port.
     - keyless
   * - 8
     - ``FIRST_FRAGMENT``
     - Flag bits 0 and 1.
     - keyed
   * - 9
     - ``OPTIONS``
     - Flag bit 3, or an IPv4 header length (IHL) other than 5.
     - keyed
   * - 10
     - ``HOP_LIMIT``
     - An IPv6 hop limit or an IPv4 TTL of 0 or 1.
     - keyed
   * - 11
     - ``ZERO_CHECKSUM``
     - UDP with an ``l4_checksum`` of zero.
     - keyed
   * - 12
     - ``LENGTH``
     - Outbound, and the IPv6 payload length exceeds 65515, or inbound, and
       the IPv4 total length is below 28.
     - keyed
   * - 13
     - ``BUCKET_FULL``
     - Outbound miss, and every way of the bucket holds a binding or is
       claimed by an earlier insert still in flight. Such an insert can
       itself end with ``POOL_EMPTY``, so while the pool is empty a bucket
       can report full with fewer than four bindings.
     - no binding
   * - 14
     - ``POOL_EMPTY``
     - Outbound miss, the slice's port buffer is empty, and the bitmap holds
       no free index, or the engine drains after a disable and hands out no
       index. Indices that wait in the other slices' port buffers (at most
       15) are not counted.
     - no binding
   * - 15
     - ``NO_MAPPING``
     - Inbound, and no binding holds the pool index and protocol.
     - no binding

Keyless packets do not visit a slice. They wait in the slow-path FIFO and
leave in arrival order among themselves. Keyed packets visit the slice that
their flow maps to as pass operations, which look nothing up and return in
order with that slice's other responses, so every packet of a flow leaves in
arrival order whatever its path. No-binding outcomes come from the slice
lookup.

Flows, bindings and translation
-------------------------------

Outbound key
   The IPv6 source address, the transport source port and the protocol, 146
   bits: ``{source_address[127:0], source_port[15:0], protocol[1:0]}``, with
   protocol code 1 for TCP and 2 for UDP.

Pool index
   12 bits: the pool entry in bits 11 to 8 and the port offset in bits 7 to
   0. Index *i* stands for the IPv4 address ``POOL_ADDR[i[11:8]]`` and the
   port ``{POOL_PORT[i[11:8]].block, i[7:0]}``. Each pool entry therefore
   covers an aligned block of 256 ports.

Binding
   An outbound key bound to one pool index. An index is bound to at most one
   key at any time. Bindings are made by the first outbound packet of a flow
   and removed by aging or by a flush, never by traffic.

Inbound match
   An inbound packet matches pool entry *e* when entry *e* is enabled, its
   address equals the IPv4 destination address and its port block equals
   bits 15 to 8 of the destination port. Where several entries match, the
   lowest *e* is taken. The pool index is ``{e, destination_port[7:0]}``. An
   inbound packet is translated only if a binding holds that index with the
   packet's protocol.

The IPv4 destination of an outbound packet is the last 32 bits of its IPv6
destination. The IPv6 source of an inbound packet is the 96-bit prefix
followed by its IPv4 source address (RFC 6052, section 2.2, with a /96
prefix).

Outbound translation (IPv6 to IPv4, RFC 7915, section 5.1):

.. list-table::
   :header-rows: 1

   * - IPv4 field
     - Value
   * - version, IHL
     - 4, 5
   * - type of service
     - IPv6 traffic class
   * - total length
     - IPv6 payload length + 20
   * - identification
     - The low 16 bits of the count of translated outbound packets that left
       before this one since the core reset.
   * - flags, fragment offset
     - DF = 1 if the total length exceeds 1260, else 0. MF = 0, offset 0.
   * - TTL
     - IPv6 hop limit - 1
   * - protocol
     - IPv6 next header (6 or 17)
   * - header checksum
     - computed over the new header
   * - source
     - the binding's pool address
   * - destination
     - the last 32 bits of the IPv6 destination
   * - transport source port
     - the binding's pool port

Inbound translation (IPv4 to IPv6, RFC 7915, section 4.1):

.. list-table::
   :header-rows: 1

   * - IPv6 field
     - Value
   * - version, traffic class, flow label
     - 6, IPv4 type of service, 0
   * - payload length
     - IPv4 total length - 20
   * - next header
     - IPv4 protocol
   * - hop limit
     - IPv4 TTL - 1
   * - source
     - the prefix followed by the IPv4 source
   * - destination
     - the binding's IPv6 source address
   * - transport destination port
     - the binding's source port

The transport checksum is updated incrementally by RFC 1624, equation 3, for
every 16-bit word of the pseudo-header addresses and of the port that
changes. The pseudo-header lengths and protocol are equal on both sides. A UDP
result of ``0x0000`` is sent as ``0xFFFF``. The new checksum is given in
``l4_checksum`` and, for UDP, also in bytes 6 and 7 of the transport header in
the beat.

Lookup outcomes
---------------

For an outbound packet the slice of its flow is chosen by bits 1 to 0 of
``crc16(key)``, and the bucket inside the slice by bits 9 to 2. ``crc16`` is
the CRC with polynomial ``0x1021``, initial value ``0xFFFF``, no reflection and
no final XOR, computed over the 146 key bits from bit 145 down to bit 0.

* Hit: the key is bound. The packet is translated with that binding, and the
  binding's expiry is refreshed.
* Miss: the key is not bound. If a way of its bucket is free and a free pool
  index exists, a new binding is made with that index and the packet is
  translated. Otherwise the packet takes the slow path with ``BUCKET_FULL``
  or ``POOL_EMPTY``.

For an inbound packet the reverse map gives the slice, bucket and way that
bound its pool index. A new binding reaches the reverse map after its
outbound packet's lookup, through a queue that has the map's port only in
cycles without an inbound read. An inbound packet that arrives 256 cycles or
more after the binding's first outbound packet has left sees the binding,
while the traffic stays within the mix of the throughput section below. An
earlier one may miss with ``NO_MAPPING``. A hit refreshes the binding's expiry. A packet whose
index is not bound, or whose map entry is stale, takes the slow path with
``NO_MAPPING``.

Two packets of one flow that arrive back to back see each other: the second
sees the binding that the first made. After the first's failure the second
may fail too, or make the binding once a way or an index is free. A flow
never gets two bindings.

Index allocation order is free: any free index of an enabled pool entry may
be given to a new binding.

Throughput
----------

With one header offered every cycle and ``out_tready`` high, the engine
sustains at least 0.95 headers a cycle when flows are spread uniformly over
the key space, 10% of the packets belong to new flows, and inbound packets
plus twice the new flows stay under 0.95 of the offered headers (up to 75%
inbound at 10% new). The reverse map's single port sets that last bound:
it takes one read for each inbound header and two cycles for each new
binding.

Aging
-----

Each binding has an expiry tick: the tick at which it was made or last hit,
plus the timeout of its protocol at that tick (``TIMEOUT.tcp`` or
``TIMEOUT.udp``, 1 to 63 ticks). A ``TIMEOUT`` write changes only later
expiries. A tick is ``TICK_PERIOD`` x 1024 core cycles. The tick count ``NOW``
runs modulo 128. A binding is expired once ``(NOW - expiry) mod 128`` is below
64. Expired bindings are removed by the engine's own scanner, and their
indices become free. A binding is removed at the earliest at the tick at
which it expires, and at the latest three ticks later while the engine is not
congested. The engine is congested while the egress stream holds back a
packet that visited a slice. A binding whose removal a congestion holds off
for 64 ticks or more counts as live again until 128 ticks after its expiry,
and is removed at the latest three ticks after that once the engine is no
longer congested. A slice removes about one expired binding every 13 core
cycles, so the three-tick bound holds for any number of bindings from
``TICK_PERIOD`` 4 on, and at smaller periods it can be missed where hundreds
of one slice's bindings expire within a few ticks. A packet that hits a
binding before it is removed keeps it alive; a binding is never removed after
a hit that refreshed it.

Enable, disable and flush
-------------------------

The engine leaves reset disabled. While disabled and flushed, every packet is
accepted and takes the slow path with ``DISABLED``, and the pool and prefix
registers may be written.

Writing ``CTRL.enable`` = 1 starts the bitmap sweep: ``in_tready`` is low
while every index of every enabled pool entry is marked free (about 70
cycles), then the engine runs.

Writing ``CTRL.enable`` = 0 while running starts a drain and flush:
``in_tready`` falls, every packet already taken is handled normally, then
every binding, the reverse map and the free bitmap are cleared (about 270
cycles), ``STATUS.flushed`` is set, and ``in_tready`` rises again with every
packet on the slow path. Writing enable again while a drain or flush runs
takes effect when it has ended. A disable written during the sweep takes
effect when the sweep ends: the engine takes no beat, drains, flushes and
comes up flushed.

The sweep and the drain each end once every beat taken before them has
entered the two-beat egress buffer (every tag free). Up to two of those beats
can then still wait at ``out_tready``, ahead of every later beat.

Pool and prefix writes while ``STATUS.flushed`` is 0 end with ERROR and
change nothing.

Registers
---------

Registers are 32 bits wide at word addresses. Only 32-bit accesses
(``ahb_hsize`` = 2) at aligned addresses are supported. Any other size, an
unaligned address or an unmapped address ends with ERROR. ``ahb_hburst`` and
``ahb_hprot`` are ignored, and each beat of a burst is handled as a single
access. Read-only fields ignore writes. Bits that no field names read as
zero. Reset values are for a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - [0] ``enable``
     - RW
     - 0
     - Enables translation.
   * - 0x004
     - ``STATUS``
     - [0] ``flushed``, [1] ``running``, [2] ``init_busy``, [3] ``pool_empty``
     - RO
     - 0
     - ``flushed``: disabled with nothing bound. ``running``: enabled and
       translating. ``init_busy``: the clear after a core reset runs.
       ``pool_empty``: no free index is left in the bitmap (always 1 while
       the engine is not running).
   * - 0x008
     - ``TICK_PERIOD``
     - [31:0]
     - RW
     - 1
     - Tick period in units of 1024 core cycles. A write of 0 stores 1.
   * - 0x00C
     - ``TIMEOUT``
     - [5:0] ``tcp``, [13:8] ``udp``
     - RW
     - 63, 63
     - Binding timeouts in ticks. A field written as 0 stores 1.
   * - 0x010
     - ``NOW``
     - [6:0]
     - RO
     - 0
     - The current tick count.
   * - 0x020
     - ``PREFIX0``
     - [31:0]
     - RW
     - 0x0064FF9B
     - Prefix bits 127 to 96.
   * - 0x024
     - ``PREFIX1``
     - [31:0]
     - RW
     - 0
     - Prefix bits 95 to 64.
   * - 0x028
     - ``PREFIX2``
     - [31:0]
     - RW
     - 0
     - Prefix bits 63 to 32.
   * - 0x100 + 8e
     - ``POOL_ADDR[e]``
     - [31:0]
     - RW
     - 0
     - IPv4 address of pool entry *e* (0 to 15).
   * - 0x104 + 8e
     - ``POOL_PORT[e]``
     - [15:8] ``block``, [31] ``enable``
     - RW
     - 0
     - Port block and enable of pool entry *e*.
   * - 0x200 + 4k
     - ``COUNTER[k]``
     - [31:0]
     - RO, write clears
     - 0
     - Event counters, wrapping. A write of any value clears the counter.

Counters:

.. list-table::
   :header-rows: 1

   * - k
     - Counter
     - Counts
   * - 0
     - ``RX_PACKETS``
     - beats taken on the ingress stream
   * - 1
     - ``TX_PACKETS``
     - beats taken on the egress stream
   * - 2
     - ``TRANSLATED_OUT``
     - translated outbound beats that left
   * - 3
     - ``TRANSLATED_IN``
     - translated inbound beats that left
   * - 4
     - ``SLOW_PATH``
     - slow-path beats that left
   * - 5
     - ``BUCKET_FULL``
     - beats that left with reason ``BUCKET_FULL``
   * - 6
     - ``POOL_EMPTY``
     - beats that left with reason ``POOL_EMPTY``
   * - 7
     - ``NO_MAPPING``
     - beats that left with reason ``NO_MAPPING``
   * - 8
     - ``BINDINGS_MADE``
     - new bindings, each counted when it enters the reverse map's queue
       (see *Lookup outcomes*), which can be after its first packet has left
   * - 9
     - ``BINDINGS_EXPIRED``
     - bindings removed by aging

A write that clears a counter in a core cycle with no event of that counter
leaves 0. What a clearing write leaves when it meets an event in the same
cycle depends on the revision. In revisions A0 and B0 it clears the counter
and loses that event. From revision B1 on, the counter keeps that cycle's
step, so no event is lost:

.. list-table::
   :header-rows: 1

   * - Events of the counter in the cycle of the clearing write
     - A0 and B0
     - B1
   * - None
     - 0
     - 0
   * - One event of counters 0 to 8
     - 0
     - 1
   * - *n* bindings removed by aging (``BINDINGS_EXPIRED``, *n* from 1 to 4,
       one a slice at most)
     - 0
     - *n*

A read returns the value at some cycle between the start and the end of the
access. A write acts in one such cycle too, the one in which a read of the
same bus timing samples.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[11:0]``
     - in
     - Byte address.
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE (0), BUSY (1), NONSEQ (2), SEQ (3).
   * - ``ahb_hwrite``
     - in
     - Write access.
   * - ``ahb_hsize[2:0]``
     - in
     - Must be 2 (word).
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - Ignored.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the cycle after the address phase.
   * - ``ahb_hready``
     - in
     - The previous transfer has ended on the bus.
   * - ``ahb_hreadyout``
     - out
     - The slave ends its data phase.
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data, valid when ``ahb_hreadyout`` is high and ``ahb_hresp`` is
       OKAY.
   * - ``ahb_hresp``
     - out
     - OKAY (0) or ERROR (1).

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY.
Every NONSEQ or SEQ access inserts wait states while it crosses to the core
clock and back (typically 8 to 12 fabric cycles). An ERROR takes the usual two
cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high.
Accesses complete in order, one at a time.

Two accesses to one register take effect in bus order. A beat taken in the
core cycle in which a ``CTRL`` write takes effect is handled as before the
write. A counter read and a counted event in one core cycle are ordered
with the event first. So is a counter write in A0 and B0, while from B1 on
the write comes first (see *Registers*).

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - Held high through a scan test. Bypasses both reset synchronizers, so
       the reset pins drive the resets directly.
   * - ``scan_in[23:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[23:0]``
     - out
     - Scan chain outputs.

Chains 0 to 15 run through the slices (chains 4*k to 4*k+3 through
``u_slice<k>``), chains 16 to 22 through the top's core-clock flops and chain
23 through the top's fabric-clock flops. Every chain is clocked by one clock,
holds at most 1,500 flops and shifts at up to 100 MHz. In functional use
``scan_en`` and ``test_mode`` are tied low.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Meeting requests
     - Outcome
   * - One flow
     - Packets of one outbound key, or inbound packets of one pool index, in
       any mix of paths, also across an enable or a disable
     - They leave in arrival order. Keyless packets taken while running are
       ordered only among themselves.
   * - One flow, new
     - Back-to-back packets
     - The first makes the binding (or fails), and every later one hits it.
       When the first fails, a later one either fails too or, once a way or
       an index has become free, makes the binding itself. The flow never
       holds two bindings.
   * - One bucket
     - Inserts, hits and evictions in consecutive cycles
     - Each sees the effect of every earlier one. Responses leave in order.
   * - One other-fields word (two ways)
     - Inserts or evictions of both ways close together
     - Both take effect. Neither is lost.
   * - One binding
     - A hit and its eviction
     - The eviction happens only if no hit refreshed the binding after its
       expiry was read; a hit after the eviction misses and makes a new
       binding.
   * - One reverse-map word
     - An inbound read and a commit of a binding in the same word
     - The read sees every commit that entered the map's queue before it.
       A read that comes before a commit misses with ``NO_MAPPING``,
       unless the index's earlier entry, still in the map, names the same
       slice, bucket and way, and the slice already holds the new binding
       there (an index bound again to the way that it last had). The packet
       is then translated by the new binding.
   * - One pool index
     - Inbound packets while its binding moves to another slice
     - A later packet waits until every earlier packet of the same index has
       left, so they leave in arrival order.
   * - One bitmap word
     - A free and an allocation
     - Both take effect. An index is free or handed out, never both.
   * - One tag
     - Never shared
     - A tag is reused once its beat has entered the two-beat egress
       buffer.
   * - One register
     - Two accesses
     - In bus order.
   * - One counter
     - A clearing write and a counted event in the same core cycle
     - In A0 and B0 the counter is cleared and the event is lost. From B1
       on the counter holds the cycle's step (see *Registers*).

Partition ports
---------------

``nat64_slice`` has these ports. All are on ``core_clk``, registered at the
slice's own pins on both sides, and every request and response count from a
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock.
   * - ``core_rst_n``
     - in
     - Synchronous reset, active low, already synchronized by the top.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan.
   * - ``req_valid``
     - in
     - A request for this slice.
   * - ``req_op[1:0]``
     - in
     - 0 outbound lookup, 1 inbound lookup, 2 pass.
   * - ``req_tag[5:0]``
     - in
     - The packet's tag, returned with the response.
   * - ``req_key[145:0]``
     - in
     - Outbound: the key. Inbound: the protocol in bits 1 to 0, and the other
       bits are ignored.
   * - ``req_index[11:0]``, ``req_bucket[7:0]``, ``req_way[1:0]``
     - in
     - Inbound: the pool index, and the bucket and way from the reverse map.
   * - ``credit``
     - out
     - One cycle pulse: one request's entry has retired, and the top may
       send one more request. The top starts with ``TRACK_DEPTH`` credits.
   * - ``resp_valid``, ``resp_ready``
     - out, in
     - Response handshake. A response stays offered, unchanged, until taken.
   * - ``resp_tag[5:0]``
     - out
     - The request's tag.
   * - ``resp_outcome[1:0]``
     - out
     - 0 pass, 1 hit, 2 new binding, 3 no binding.
   * - ``resp_reason[1:0]``
     - out
     - No binding: 0 ``BUCKET_FULL``, 1 ``POOL_EMPTY``, 2 ``NO_MAPPING``.
   * - ``resp_index[11:0]``
     - out
     - Hit or new binding: the binding's pool index.
   * - ``resp_address[127:0]``, ``resp_port[15:0]``
     - out
     - Inbound hit: the binding's IPv6 source address and port.
   * - ``port_valid``, ``port_index[11:0]``
     - in
     - A free pool index handed to this slice's port buffer.
   * - ``port_taken``
     - out
     - One cycle pulse: the slice used or dropped one buffered index. The
       allocator hands out at most 5 indices that have not been taken.
   * - ``pool_empty``
     - in
     - No free index is left in the bitmap or on its way, or the allocator
       hands out no index (the engine is not running). While it is low, the
       allocator hands a free index to a slice whose buffer has room.
   * - ``commit_valid``, ``commit_ready``
     - out, in
     - A new binding for the reverse map, held until taken.
   * - ``commit_index[11:0]``, ``commit_bucket[7:0]``, ``commit_way[1:0]``
     - out
     - The binding's index and place.
   * - ``free_valid``, ``free_index[11:0]``
     - out
     - One cycle pulse: an expired binding was removed and its index is
       free.
   * - ``free_ack``
     - in
     - One cycle pulse: the free was written to the bitmap. The slice has
       one free in flight at most.
   * - ``now[6:0]``
     - in
     - The tick count.
   * - ``tcp_timeout[5:0]``, ``udp_timeout[5:0]``
     - in
     - Timeouts in ticks.
   * - ``flush``
     - in
     - One cycle pulse: clear every binding and empty the port buffer.
       Sent only while no request is in flight.
   * - ``busy``
     - out
     - The slice clears its tables (256 cycles after a reset or a flush).
   * - ``slot_want``
     - out
     - The slice has a bucket write or an eviction waiting for an idle
       cycle. The top then leaves it one idle cycle after at most 15
       requests in a row.

Latency: a request at the slice's pins in cycle 0 is offered at
``resp_valid`` in cycle 6 at the latest when the response port is free and the
port buffer is not empty. Responses leave in request order.
