Drain hang with an empty pool
=============================

The copy race of the port testbench (an eviction and a second insert copy the
fields of an insert that waits for its index) was left out of the bench with
the pool found empty in the cycle in which the copying insert reaches stage E
or the one after (:doc:`slice_mutants_3`). In those two cases the copying
insert was never answered, and the waiting insert's ``POOL_EMPTY`` was the
last response.

Cause
-----

The slice is right. The hang comes from the bench's model of the top. When
the bench empties its pool, the free of the second eviction is still waiting
for its ``free_ack``, and the acknowledgement puts the freed index back into
the pool one or two cycles later. ``pool_empty`` is then high for one or two
cycles and falls again, while the allocator model stays stopped. The waiting
insert fails in the pulse. The copying insert reaches stage E after it, finds
the port buffer empty and ``pool_empty`` low, and waits for an index that the
model never hands out, although the buffer has room for five.

.. code-block:: text

   cycle  pool  pool_empty  pin reg.  stage E                 waiting      fail
   5790   0     1           0         -                       00000001000  -
   5791   0     1           1         -                       00000001000  00000001000
   5792   1     0           1         -                       -            -          (free_ack returns the index)
   5794   1     0           0         entry 5 new, waits      -            -
   5809   1     0           0         -                       00000100000  -          (until the drain gives up)

This breaks the specification's rules for the pool. ``pool_empty`` low says
that a free index is left in the bitmap or on its way, and an outbound miss
with a free way and a free index makes a new binding. ``POOL_EMPTY`` is only
given while the bitmap holds no free index. The bench keeps a free index in
its bitmap with ``pool_empty`` low and never delivers it, and it then expected
``POOL_EMPTY`` for the copying insert. The slice waits, as the insert with an
empty buffer and ``pool_empty`` clear must.

With the freed index taken by the other slices instead, so that ``pool_empty``
falls for three cycles and rises again, the copying insert waits in the gap
and fails as soon as the pool is empty again:

.. code-block:: text

   1968   pool_empty (reg.) 1, waiting insert fails
   1969   free_ack returns the index, pool_empty falls
   1971   copying insert at stage E waits (buffer empty, pool_empty low)
   1972   the other slices take the index, pool_empty rises
   1973   copying insert fails with POOL_EMPTY

Reach in the engine
-------------------

While the engine runs, the allocator cannot leave the slices in that state.
``pool_empty`` is low only while the summary, the spare word or the cached
word holds a free bit, or two cycles after a hand-out, and every cycle with a
free bit in hand gives one index to a slice with buffer room, so a waiting
slice gets an index within four hand-outs or sees the pool empty again.

In a drain it can. The allocator stops its hand-outs (``allocate_enable`` is
low outside RUN) but still takes frees (``free_enable`` is high in DRAIN), and
``pool_empty`` does not look at either. A free written in the drain makes
``pool_empty`` fall for good, and an insert that reaches stage E after it
with an empty buffer waits forever, so the drain never ends. An insert that
waits for an index when the disable takes effect is held the same way. A
probe on the engine top used up a pool of 256 indices, kept new flows coming
and dropped the control's enable input in the cycle in which a slice first
asked for a slot for an eviction, as a ``CTRL`` write taking effect then
would:

.. code-block:: text

   probe: 256 flows bound, pool_empty 1
   probe: drain forced at 2304000 with an eviction waiting
   probe: after 20000 cycles state 4, pool_empty 0, waiting inserts 00011000000 00000100000 00000000000 00000000000, frees 0000
   probe: DRAIN HANG

A unit probe of the allocator shows the same: with the pool used up and the
hand-outs stopped, four frees leave ``pool_empty`` low for 99 of the next 100
cycles with no hand-out.

Fix
---

The allocator now reports the pool empty while its hand-outs are stopped.
The slice is not changed.

.. code-block:: systemverilog

   pool_empty <= (~allocate_enable | (summary == 64'd0 & ~spare_valid & cache_empty)) & ~handout & ~|handout_recent;

In a drain, an insert with an empty buffer then ends with ``POOL_EMPTY``
(before, it waited for an index that could never come). ``STATUS.pool_empty``
now reads 1 in the sweep and the drain, as the specification states for an
engine that is not running, where it read 0 before. The slice is untouched,
and with it the compare-and-choose logic of stage D. In the allocator, one OR term is
added in front of the ``pool_empty`` register, beside the 64-bit summary
compare.

Results
-------

The port testbench has a new test, ``copy_race_empty``, that runs the copy
race at every entry of the table, for all eight runs, with the pool found
empty and the freed index either taken by the other slices or handed to the
slice 8 cycles later. ``+copy_race_withhold`` runs the old stimulus instead,
and the drain check then names the model that holds an index back. Run it
with ``PORT_RUNS='+test=copy_race_empty' tb/unit/slice/run.sh``. It is not
in the sign-off bench list.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the fix
     - After the fix
   * - ``copy_race_empty``, 176 races
     - pass (the slice RTL is not changed)
     - pass
   * - ``copy_race_empty +copy_race_withhold``
     - 22 races fail, runs 3 and 4 at every entry (``the allocator model holds 1
       free indices with pool_empty low and hands none out``)
     - the same (a bench input that no allocator gives)
   * - Slice bench (``--only design,bench``)
     - 7 of 7 items passed
     - 7 of 7 items passed
   * - Engine drain probe
     - drain held for 20,000 cycles
     - drained and flushed in 278 cycles
   * - Allocator unit test with the drain probe
     - ``pool_empty`` low in 99 of 100 cycles, 0 hand-outs
     - low in 0 of 100 cycles
   * - Engine bench (``--only design,bench``), with the drain sweep
     - 15 of 16 items passed, ``run/test=enable`` fails
     - 16 of 16 items passed

In ``copy_race_empty``, both inserts end with ``POOL_EMPTY`` in every race
but runs 3 and 4 with the late hand-out, where the copying insert gets the
returned index and a new binding.

Engine test
-----------

The enable run of the engine's testbench now ends with a drain sweep
through the ports alone. It enables one pool entry (256 indices), sets both
timeouts to one tick and ``TICK_PERIOD`` to 1, offers new flows at one beat a
cycle until the pool is used up and inserts wait, and writes ``CTRL`` = 0 at
20 offsets from -40 to 397 cycles around the tick at which the bindings
expire. Each drain must set ``STATUS.flushed`` within 1,015 cycles of the
write: 64 tags behind one slice at 7 cycles each (448), the flush twice
(540) and one ``STATUS`` read across the clocks (27). Before the fix::

   ERROR drain hang: attempt 2, disable written 6 cycles after the tick at which the pool's bindings expire, STATUS 00000000 (not flushed) 1027 cycles after the write, bound 1015, in_tready 0, 10 taken beats inside

With one attempt at each offset, the drain ended at -40 and -17 and hung at
every offset from 6 to 397, and seeds 2 to 4 hung at the second attempt as
well. With the fix, all 20 drains ended 288 to 309 cycles after the write,
and the twelve runs of the bench took 25 to 29 s together on a loaded
machine.

Not checked
-----------

The fix was synthesized and laid out only by the clean run that follows
it; the sign-off run of ``runs/release_2`` is of the RTL before it. No
mutant, coverage or four-state run was made of the new slice test, which is
not in the sign-off bench list.
