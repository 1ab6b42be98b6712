Merge throughput at one primitive a cycle
=========================================

The first full bench run (``signoff run --only lock,design,bench``, commit
17e27c4) failed one run:

.. code-block:: text

   FAIL  bench        12 of 14 items passed, 20 s
     fail run/test=stall,seed=9: BENCH FAIL, after: ERROR 30 closures per
     partition every second sample, both chains: close 14 partition 1:
     29 of 30 left the port

This is the second review's case S5: 30 wires of every partition close on
every even sample with ``prim_ready`` high, one primitive a cycle on average
into the merge. The hit queues overflowed (``HITDROP`` 7, 7, 8 and 8) while
``MERGEDROP`` stayed 0, so the merge took fewer than one primitive a cycle.

A probe of the insert stage showed it busy in every cycle of a burst, with
8 of every 120 cycles spent on watermarks: each partition's watermark passed
through the one-a-cycle insert stage like a primitive. At exactly one
primitive a cycle that left the merge 8 cycles short in every 120, and the
backlog grew until the hit queues dropped. The alternate-SRAM layout, the
write buffers and the drain were not the limit.

Watermarks now leave their input queue beside the insert, in the same cycle
as another partition's primitive, and the write buffers report the slot
that the cycle's SRAM write frees (commit 8a87ea4). Rates from a test of the
merge alone, four ports offering every cycle and the drain running:

.. list-table::
   :header-rows: 1

   * - primitives per partition and sample
     - insert before
     - insert after
   * - 15
     - 0.938
     - 1.000
   * - 1
     - 0.500
     - 1.000
   * - random 1 to 15
     - 0.864
     - 0.968

All nine bench runs pass after the fix (13 of 13 items). Top synthesis went
from 24,745 to 24,791 cells, worst slack before layout from 0.283 to
0.393 ns. Samples with an odd count of primitives still cost about 3% of
the insert cycles, because the insert waits whenever either write buffer
is full; that is within the hit queues' margin in every bench case but is
not a proof for every traffic pattern.
