Latency rule and merge banks
============================

Two changes of the specification reached the testbench at once. In *Almonte-TPG plan*, section Merge, entry ``k``
of close sample ``c`` now sits in merge SRAM ``(k + c) mod 2`` (commit 4e3ba17), so two consecutive close samples
with odd totals put their odd entry in different SRAMs. In *Almonte-TPG interface*, section Primitives, a primitive
may now leave after its deadline, 480 strobes after the frame start of its close sample, if a primitive passes at
the port in every cycle from the deadline's strobe up to its own transfer (commit 59bcf49).

The testbench and the pending list change in three commits:

- af3f65a: the dense run's close samples of 59 and 61 primitives are a normal check, and a new segment runs the
  same pattern behind full hit queues;
- 832d6bd: the latency check takes the full-rate clause, and the listed latency misses are gone but one;
- 3a91e32: ``merge_odd_totals`` leaves ``signoff/pending``, and the ``latency`` row is restated.

The bench and coverage were run on commit 3a91e32 with ``signoff run signoff/almonte_tpg.toml --only
lock,design,bench,coverage -j 4`` and the same for ``signoff/tpg_partition.toml``:

.. code-block:: text

   almonte_tpg
   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 74 s
   figures: bench_samples_per_cycle=4 bench_cycles=21489

   tpg_partition
   PASS  bench        15 of 15 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 64 s

Lines and branches stay at 1025 of 1025 and 452 of 452 at the top, and at 560 of 560 and 213 of 213 in the
partition. The 12 runs take 221,190 core cycles and 1.65 s of simulation (``rtl_simulation_s``), against 211,386
cycles and 1.44 s on commit 59bcf49.

Odd close-sample totals
-----------------------

Close samples of 59 and 61 primitives in turn, one primitive a cycle from all four partitions for 140 frames, now
fail the dense run on any primitive missing at the port or any drop counter that moves.

The second case fills the hit queues first. A stall of ``prim_ready`` does not do that, because the merge takes
every beat while it has room and drops in ``MERGEDROP`` once it is full. In a probe (not committed) a stall of 12
frames raised the merge level's peak from 306 to 489 while the hit queues stayed at 19 entries at most, and a stall
of 20 frames lost 112 primitives in ``MERGEDROP`` with the hit queues again at 19. The segment therefore closes 33
extra wires a partition at samples 1 to 3, on wires that the pattern leaves idle, with ``prim_ready`` held at 1. The
pattern itself is one primitive a cycle, so whatever the merge could not take of the extra closures stays in the hit
queues to the end. The probe saw the queues of partitions 0 to 3 reach 29, 32, 30 and 32 of 32 entries in every
window of 1,200 cycles for the whole pattern, and after its first frames never fall below 7 to 10 entries.

.. list-table::
   :header-rows: 1

   * - case (dense run, seed 11)
     - lost before (merge SRAM ``k mod 2``)
     - lost after (merge SRAM ``(k + c) mod 2``)
   * - 59 and 61, 140 frames
     - 65 of 8,400 (0.77%), ``HITDROP`` 17 16 16 16
     - 0 of 8,400
   * - 59 and 61 behind full hit queues, 140 frames
     - 134 of 8,532 (1.57%), ``HITDROP`` 32 34 33 35
     - 0 of 8,532

The before column is the new testbench on a copy of the RTL with ``write_bank = entry_slot[0]`` and ``read_bank =
drain_index[0]`` restored, run by hand. Neither case moved ``MERGEDROP``.

Latency rule
------------

The monitor keeps the current run of transfers at the east port and the first strobe at or after its start. A
primitive more than 480 strobes after the frame start of its close sample passes only if its deadline's strobe
lies inside that run. Arming is unchanged: a segment is checked while ``prim_ready`` has been 1 since it began, and
judged at its end if nothing was dropped. Each segment logs what it checked:

.. code-block:: text

   dense: close samples of 59 and 61 primitives: latency checked on 8400 primitives (prim_ready held at 1), 7956
   after their deadline, largest 538 strobes, longest full-rate run 8339 cycles

The six segments that stood as listed latency misses all meet the amended rule. Their late primitives leave in
runs of transfers that began before their deadlines: 240 cycles in the burst run's pedestal rounds, 120 in the
stall run's 30-closure cases, and 8,339 to 8,344 at one primitive a cycle.

.. list-table::
   :header-rows: 1

   * - run
     - checked, before
     - later than 480, before
     - largest, before
     - checked, after
     - after the deadline, after
     - after a gap, after
     - largest, after
     - longest full-rate run
   * - workload
     - 865
     - 0
     - 401
     - 865
     - 0
     - 0
     - 401
     - 8
   * - reset_mid
     - 84
     - 0
     - 402
     - 84
     - 0
     - 0
     - 402
     - 9
   * - reset_min
     - 118
     - 0
     - 400
     - 118
     - 0
     - 0
     - 400
     - 7
   * - reset_sweep
     - 0
     - 0
     - none
     - 0
     - 0
     - 0
     - none
     - 0
   * - config
     - 551
     - 0
     - 463
     - 551
     - 0
     - 0
     - 463
     - 72
   * - burst
     - 1,434
     - 608, listed
     - 631
     - 1,434
     - 608
     - 0
     - 631
     - 240
   * - restart
     - 102
     - 0
     - 427
     - 102
     - 0
     - 0
     - 427
     - 34
   * - lanes
     - 99
     - 0
     - 401
     - 99
     - 0
     - 0
     - 401
     - 8
   * - stall
     - 14,520
     - 8,662, listed
     - 541
     - 14,520
     - 8,662
     - 0
     - 541
     - 8,344
   * - test_mode
     - 0
     - 0
     - none
     - 0
     - 0
     - 0
     - none
     - 0
   * - dense
     - 8,400
     - 8,026, listed
     - 538
     - 25,332
     - 24,504
     - 115, listed
     - 665
     - 8,415
   * - queue_boundary
     - 60
     - 0
     - 422
     - 60
     - 0
     - 0
     - 422
     - 30

Before is commit 3e06c8d (run record *Bench closure*), where the dense run's 59/61 segment lost primitives and was
not judged. On commit 59bcf49, with the new merge and the old testbench, that segment lost nothing, was judged by
the 480-strobe rule alone and failed the dense run (7,956 of 8,400 later than 480 strobes).

Behind full hit queues
----------------------

The segment behind full hit queues misses the amended rule, and it stays in the dense run as a listed miss
(``latency`` in ``signoff/pending``):

.. code-block:: text

   dense: close samples of 59 and 61 primitives behind full hit queues: LISTED MISS latency, 115 of 8532 primitives
   later than 480 strobes after a gap, first at close 2 left 530 strobes after its frame start, the port idle after
   strobe 600 (its deadline) and before strobe 650: start 1 wire 30 tot 1 peak 68 integral 68 (00011e0100440044)

All 115 primitives of close sample 2 leave 530 to 644 strobes after its frame start. A probe of the merge (not
committed) shows the port idle up to strobe 530, until the upper halves' watermarks reach close sample 1, and
busy from there with close sample 1. The upper halves' watermarks pass close sample 2 only between strobes 640 and
648, as the drain of close sample 1 ends, and the port is idle in the two cycles at strobes 648 and 649 before
close sample 2 starts to leave. Until then the upper halves' primitives of close sample 2 wait in
their hit queues (29 to 31 entries) while the merge inserts the lower halves' newer primitives in turn. From strobe
650 on the port runs without a gap to the end of the pattern, and no other close sample is late after a gap. The
case needs a change of the merge (for example an insert order that favours the partition with the oldest
watermark) or of the rule, and it is reported as an RTL finding.

Failures on bad inputs
----------------------

Each changed check was run once by hand on a bad input, on copies that were not committed.

One idle cycle forced into ``prim_ready`` at core cycle 28000 of the dense run, with the segment kept armed, fails
the 59/61 segment:

.. code-block:: text

   ERROR close samples of 59 and 61 primitives: 23 of 8400 primitives left later than 480 strobes after a gap at
   the port, first at close 66 left 516 strobes after its frame start, the port idle after strobe 4440 (its
   deadline) and before strobe 4476: start 65 wire 108 tot 1 peak 68 integral 68 (00416c0100440044)
   BENCH FAIL

The deadline shortened to 300 strobes fails the workload run, whose port never runs more than 8 cycles without a
gap:

.. code-block:: text

   ERROR workload: 865 of 865 primitives left later than 300 strobes after a gap at the port, first at close 4 left
   394 strobes after its frame start, the port idle after strobe 540 (its deadline) and before strobe 634: start 1
   wire 145 tot 3 peak 43 integral 81 (00019103002b0051)
   BENCH FAIL

The old merge banks fail both odd-total segments of the dense run:

.. code-block:: text

   ERROR close samples of 59 and 61 primitives: close 58 partition 1: 14 of 15 left the port, first missing start
   57 wire 119 tot 1 peak 68 integral 68 (0039770100440044)
   dense: close samples of 59 and 61 primitives: 65 of 8400 lost, HITDROP 17 16 16 16, MERGEDROP 0
   dense: behind full hit queues: 134 of 8532 lost, HITDROP 32 34 33 35, MERGEDROP 0
   BENCH FAIL

What was not run
----------------

Mutants and gate-level runs were not run on these commits. The old merge banks were run in the dense run alone.
The hit queue and merge levels, and the timing of the gap behind full hit queues, come from probes that reach
inside the design and are not part of the testbench, which cannot see them. The latency rule is still not judged
where ``prim_ready`` was throttled or stalled, where primitives were dropped (1,403 primitives in the stall run's
hit queue overflow) or where a core reset cut the segment (5 in ``reset_mid``). The stall of ``prim_ready`` ahead
of the full-queue pattern was run by hand only (no loss in 8,532 primitives with a 12-frame stall), because with the
stall the latency rule is not armed in the segment.
