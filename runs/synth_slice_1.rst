Slice synthesis, first trial
============================

The first synthesis of ``nat64_slice`` at a tracking depth of 8 missed the
1111 ps clock by 170 ps by the synthesis estimate of the layout (wires, clock
tree and port buffers, slow corner, 5% late derate). The latest path ran from
the request register to the stage A bucket-match register:

.. list-table::
   :header-rows: 1

   * - Point
     - Cell
     - Arrival (ps)
   * - ``u_request.request_key[143]``
     - DFFHQNx3 (SLVT)
     - 123
   * - first of 30 XOR and XNOR stages
     - XOR2x2 (SLVT)
     - 173
   * - last XOR stage
     - XNOR2x1 (SLVT)
     - 1,108
   * - bucket compare
     - OA222x2, XOR2x2, OR4x1, NOR2x1
     - 1,239
   * - ``u_pipeline.b_bucket_match[1]``, required
     -
     - 1,069

The 30 XOR stages are the CRC-16 of the 146-bit key, which the package
function computes one key bit per loop turn. Synthesis kept the chain in the
order of the text, so each bucket bit waited for all 146 turns before the
compare with every in-flight entry.

Fix
---

The synthesis script now rebuilds hand-written XOR networks and long chains
as trees (``tools/README.rst``). The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Slack by the estimate (ps)
   * - text order
     - 17,786
     - 4,522
     - -170
   * - XOR trees
     - 17,650
     - 4,522
     - +4

With the trees the latest path moved to the ``busy`` output, and stage A
has room again. Hold is not timed by synthesis, and the slack is an estimate
until the layout's own timing.
