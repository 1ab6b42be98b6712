Hit queue depth and carried watermarks
======================================

Two testbench cases showed that a partition's hit queue lost primitives with
``hit_ready`` high, against the plan's promise.

``queue_boundary`` puts 30 closures on slots 30 to 59 of one frame and 30 on
slots 0 to 29 of the next in partition 0. With 16 entries the queue dropped
16 (``HITDROP0`` = 16), although no frame held more than 30 closures. A wire
closes at most once in 120 cycles, so at most 60 closures reach a queue in any
120 cycles while the port sends one every two cycles: the backlog peaks at 30
primitives. The queue now holds 32 entries (commit 8ee90a2).

The sustained case then closed every wire of partition 0 on every second
sample, the highest rate the hit finder allows, for 80 frames. It lost 9 of
2,400, the first after 64 frames and one more every two frames, with
``MERGEDROP`` 0. The queue's peak grew by one entry every 120 cycles: 60
primitives take 120 beats and the two watermarks of those two frames took 2
more, 122 beats in 120 cycles. A watermark now rides on the newest queued
primitive that has not started to leave, as ``hit_mark`` on its second beat,
and takes a beat of its own only when no primitive can carry it (commit
5a30405). In the sustained case 79 of 96 marks were carried and the queue's
peak stayed at one entry.

.. list-table::
   :header-rows: 1

   * - case
     - 16 entries, mark beats
     - 32 entries, mark beats
     - 32 entries, carried marks
   * - queue_boundary
     - 16 lost
     - 0 lost
     - 0 lost
   * - sustained, 80 frames
     - not run
     - 9 of 2,400 lost
     - 0 of 2,400 lost

The partition grew from 23,094 to 28,378 synthesized cells and its outline
from 1548.48 x 975.24 um to 1635.84 x 1028.16 um at the same 52% starting
utilization. Routed again with commit 5a30405: setup +1.621 ns at slow,
hold +0.076 ns at fast, no router violation, trunk report clean.
