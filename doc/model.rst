Reference model
===============

The reference model, ``model/nat64_model.py``, computes what the engine must
show at its ports for a given ingress beat, configuration and binding. It is
written from the interface specification alone and uses only the Python
standard library. The testbench does not run it: the model's generator writes
the cases that the testbench reads, and the model's functions are small enough
for you to mirror in the testbench where it needs the same result at run time.

What the model covers
---------------------

.. list-table::
   :header-rows: 1

   * - Function or class
     - What it gives you
   * - ``classify``
     - The slow-path reason of an ingress beat (lowest code wins), its
       direction, and for a keyed packet the 146-bit key or the 12-bit pool
       index.
   * - ``crc16``, ``slice_of``, ``bucket_of``
     - The key hash and the slice (CRC bits 1 to 0) and bucket (bits 9 to 2)
       of a key.
   * - ``pool_match``
     - The pool index of an IPv4 destination address and port, or none.
   * - ``translate_outbound``, ``translate_inbound``
     - The egress beat of a translated packet for a given binding, with the
       IPv4 header checksum and the transport checksum updated by RFC 1624,
       equation 3.
   * - ``slow_path``, ``expected_egress``
     - The egress beat of a slow-path packet, and the egress beat of any
       packet for a given binding, as the case files hold it.
   * - ``full_checksum_ipv4``, ``full_checksum_ipv6``
     - A full recomputation of the transport checksum over a whole segment.
       The model's tests use it to cross-check the incremental update.
   * - ``BindingTable``
     - Four slices of 256 four-way buckets, the free index pool, expiry
       stamps modulo 128, the enable sweep and the flush, with lookup outcomes
       as the slice reports them (hit, new binding, no binding with its
       reason).
   * - ``Engine``
     - The whole engine for packets taken one at a time: classification,
       table, translation, identification count and the ten event counters.

Revision B1's model patch (``eco/b1/model.patch``) adds ``Engine.clear``,
which clears a counter as a register write does and keeps the step of the
events in the write's own cycle (1, or 1 to 4 expiries), with tests of its
own in ``test_model.py``. ``make b1-model`` runs the tests on the patched
copy.

Index allocation order is free in the specification. ``BindingTable`` takes
the lowest free index unless you pass the index that the engine chose, so a
testbench can follow the engine's choice and check everything else. You can
read that choice back from an egress beat with ``pool_match`` on its IPv4
source address and port.

Aging follows the stamps. ``expired(expiry, now)`` tells whether a binding may
be removed, and ``overdue(expiry, now)`` whether it should have been removed
already (more than three ticks past its expiry). ``BindingTable.age`` removes
every expired binding at once, which is the earliest removal that the
specification allows.

Case files
----------

``model/generate_cases.py`` writes ``tests/cases/translate.hex`` and
``tests/cases/crc.hex`` from a fixed seed. ``tests/cases/README.rst`` gives
their format, the configuration that every case assumes and the records by
group and reason. Regenerate them with:

.. code-block:: sh

   python3 model/generate_cases.py

Every ``translate.hex`` record pins the binding that the engine must use, so
its expected egress beat is exact. Slow-path records (codes 2 to 12) do not
depend on the binding table, and you can compare them bit for bit at the
egress stream. Translated records fit the header rebuild's result stream
directly, where the binding's index, address and port are inputs. At the top
level the engine chooses its own index. The identification of an outbound
record is the number of outbound translated records before it, which the
engine matches when you send the records in file order after a core reset with
no other outbound traffic. Where the engine gives an outbound flow another
index than the record's, the IPv4 source address and port change, and the IPv4
header checksum and the transport checksum change by the RFC 1624 update for
those words.

``crc.hex`` holds keys and their ``crc16``, including the zero and all-ones
keys and every single-bit key.

Running the model's tests
-------------------------

Run the tests from the repository root:

.. code-block:: sh

   python3 model/test_model.py

They also run under ``python3 -m unittest discover -s model`` and under
pytest. Each test is reported as it runs, and the last line gives the passed
and failed counts.

.. list-table::
   :header-rows: 1

   * - Group
     - What is checked
   * - Published examples
     - RFC 1071 section 3 sum, RFC 1624 section 4 update, RFC 6052 section 2.4
       addresses with a /96 prefix, and the CRC-16/IBM-3740 check value of the
       Catalogue of parametrised CRC algorithms, read from
       ``tests/fixtures/published_examples.toml``
   * - Checksums
     - Incremental against full recomputation on 2,000 random packets each
       way, IPv4 header checksums, UDP ``0x0000`` sent as ``0xFFFF``
   * - Translation
     - Every header field of both directions, the DF boundary at 1260, slow
       path bytes, and 300 round trips through ``Engine`` that give back the
       original addresses, ports and checksum
   * - Reasons
     - Each reason 1 to 15 from a constructed packet or table state, and
       mixes in which the lowest code wins
   * - Table
     - Pool exhaustion and reuse after aging, hits that keep the binding,
       expiry across the wrap of the tick count, flush and enable
   * - Case files
     - The committed files equal a fresh generation, and every record
       replays through the model

The tests were seen to fail on bad input. Each fixture value with one bit
flipped failed its known-answer test, one bit flipped in ``translate.hex``
failed two tests, and model changes that dropped the end-around carry,
negated words in two's complement in equation 3, sent a UDP zero checksum as
zero, set DF at 1260, passed a hop limit of 0 or ignored the IHL each failed
between three and eight tests.

What the model leaves out
-------------------------

The model has no notion of cycles. It does not model ``in_tready``,
``out_tready``, latency, credits, the in-flight table, the order in which
slices' responses merge, the drain and flush sequence, the register slave or
the resets. Packets are taken one at a time, so it cannot show what two
packets of one flow do when they meet inside the pipeline, and it cannot tell
which outbound packet leaves first, which sets the identification. It removes
expired bindings only when you call ``age``, not on a scanner's schedule.
``POOL_EMPTY`` is given only when no index is free in the model's own pool,
whereas the engine can report it while a few free indices still sit in other
slices' port buffers.
