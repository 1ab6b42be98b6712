Merge drain probes
==================

Release 1.1 misses the interface's latency rule in one case (run record *Latency rule and merge banks*). Behind full
hit queues, in the dense run, the port idles for two cycles at strobes 648 and 649, and all 115 primitives of close
sample 2 leave after that gap, past their deadline at strobe 600. The merge already holds the lower halves' entries of
close sample 2 then, but the drain starts a close sample only once all four watermarks have passed it, and the upper
halves' entries of that sample still wait in their hit queues. The interface leaves the order across partitions
within one close sample free, so the drain need not wait for them.

The fourth attempt lets the drain read the oldest close sample's entries as soon as every older sample has left, take
later entries of that sample as they are appended, and move on only once every watermark has passed it (plan,
section Merge). It was probed on a copy of the RTL in all twelve testbench runs before any layout work, with the
released testbench, in which the segment behind full hit queues is a listed miss that must still be seen. A probe
added to the copied testbench (not committed) counted the cycles without a transfer at the east port between the
segment's first and last transfer, and the merge's level.

.. list-table::
   :header-rows: 1

   * - attempt
     - late after a gap, behind full hit queues
     - idle cycles in that segment
     - lost in any run
     - kept
   * - release 1.1 (drain once every watermark has passed)
     - 115 of 8,532
     - 2 (cycles 33977 and 33978)
     - none
     - released
   * - amended rule (run record *Latency rule and merge banks*)
     - 115
     - 2
     - none
     - the rule stands, the miss stays
   * - strict priority for the partitions that hold the drain back
     - not judged
     - not measured
     - 20 of 8,532 (``HITDROP`` 10 in each lower half)
     - no
   * - half-share priority for those partitions
     - 115
     - 2
     - none
     - no
   * - drain ahead of the watermarks
     - 0
     - 0
     - none
     - yes

With the new drain the segment's first transfer stays at cycle 33860, its last moves from 42393 to 42391, and the
merge's level peaks at 386 instead of 388. The primitives leave earlier in every run, because a close sample no longer
waits for the last partition's watermark before its first primitive leaves:

.. list-table::
   :header-rows: 1

   * - run (seed)
     - largest latency before (strobes)
     - after
     - later than the deadline before
     - after
   * - workload (1)
     - 401
     - 342
     - 0
     - 0
   * - config (5)
     - 463
     - 404
     - 0
     - 0
   * - burst (6)
     - 631
     - 573
     - 608
     - 370
   * - lanes (8)
     - 401
     - 342
     - 0
     - 0
   * - stall (9)
     - 541
     - 514
     - 8,662
     - 256
   * - dense (11)
     - 665
     - 663
     - 24,504
     - 8,522
   * - queue_boundary (12)
     - 422
     - 364
     - 0
     - 0

Every later-than-deadline primitive after the change leaves inside a gapless run of transfers, as the rule allows.
The runs with intended losses lose what they did before: the stall run's merge overflow 479, its hit queue overflow
997 (``HITDROP`` 234, 264, 234 and 265) and its window case 20 (``MERGEDROP`` 20), and the carried-marks case of
``queue_boundary`` 7,733 in partition 0's ``HITDROP``, against 7,734 before. The other cases lose nothing.

With the change on the copy, the released testbench fails the dense run only on its listed miss, which it no longer
sees ("the listed latency miss is no longer seen"). The testbench change of the ECO therefore judges that segment like
the others, and the latency row leaves ``signoff/pending`` once the patched top passes.

What was not run here: gate-level simulation, mutants and the layout; those come with the ECO (run record *Merge
drain ECO*). Insert-order candidates that favour the oldest close sample, and a bypass around the SRAMs, were not
probed, since the drain change closed every gap first.
