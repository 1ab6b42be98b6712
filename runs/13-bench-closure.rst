Bench closure
=============

The testbench now runs the pedestal pause case, checks the interface's latency rule on every primitive at the
east port, and runs the merge at one primitive a cycle from all four partitions. The partition's design file
lists all 12 runs. Both levels were then run on commit 3e06c8d with ``--only
lock,design,bench,coverage,mutants -j 4``, the top in 11 minutes and the partition in 4.5 minutes.

.. code-block:: text

   almonte_tpg
   PASS  bench        16 of 16 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 673 s
     all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
     control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

   tpg_partition
   PASS  bench        15 of 15 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  mutants      2 of 2 items passed, 268 s
     all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
     control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit 28ee677)
     - after (commit 3e06c8d)
   * - top mutants, all
     - 26 of 30
     - 26 of 30
   * - top mutants, control
     - 17 of 20
     - 17 of 20
   * - top lines
     - 1021 of 1025 (99.61%)
     - 1025 of 1025
   * - top branches
     - 446 of 452 (98.67%)
     - 452 of 452
   * - partition runs
     - 9
     - 12
   * - partition mutants, all
     - 28 of 30
     - 28 of 30
   * - partition mutants, control
     - 15 of 20
     - 15 of 20
   * - partition lines
     - 556 of 560 (99.29%)
     - 560 of 560
   * - partition branches
     - 206 of 213 (96.71%)
     - 213 of 213
   * - core cycles of the 12 runs
     - 176,508
     - 211,386
   * - simulation time of the 12 runs (``rtl_simulation_s``)
     - 1.56 s
     - 2.19 s

The lines and branches that were missing are the saturation arms of the time recursion and the coupled
recursion. A new segment of the burst run drives A1 near 2 and C near 1, which saturates y and z at both ends.

Latency rule
------------

The scoreboard measures each primitive in strobes from the frame start of its close sample at the pins to the
strobe at the pins when it leaves. The check is armed in a segment while ``prim_ready`` has been 1 since the
segment began, and primitives that leave before ``prim_ready`` first falls are counted. It is judged at the end
of the segment when no primitive is missing. Segments with drops, and segments cut by a core reset (whose drop
counters the reset clears), are counted as not judged.

With the bound set to 360 strobes by hand (not committed), the workload run failed as it should:

.. code-block:: text

   ERROR workload: 865 of 865 primitives later than 360 strobes, first at close 4 left 394 strobes after its
   frame start: start 1 wire 145 tot 3 peak 43 integral 81 (00019103002b0051)
   BENCH FAIL

With the bound of 480, the rule fails wherever a close sample holds more than about 80 primitives. A close
sample drains only once the upper halves' watermarks pass it, about 400 strobes after its frame start, and the
port then sends one primitive a cycle. The six segments where it fails are reported by the testbench as listed
misses, and they stand as ``latency`` in ``signoff/pending``. A late primitive in any other segment fails the run,
and so does a listed segment that stops missing. The rule itself needs an amendment of the interface for large
close samples and for the merge at full rate.

.. list-table::
   :header-rows: 1

   * - run
     - primitives checked
     - largest latency (strobes)
     - late, in listed misses
     - not judged
   * - workload
     - 865
     - 401
     - 0
     - 0
   * - reset_mid
     - 84
     - 402
     - 0
     - 5
   * - reset_min
     - 118
     - 400
     - 0
     - 0
   * - reset_sweep
     - 0
     - none
     - 0
     - 0
   * - config
     - 551
     - 463
     - 0
     - 0
   * - burst
     - 1,434
     - 631
     - 608
     - 0
   * - restart
     - 102
     - 427
     - 0
     - 0
   * - lanes
     - 99
     - 401
     - 0
     - 0
   * - stall
     - 14,520
     - 541
     - 8,662
     - 1,403
   * - test_mode
     - 0
     - none
     - 0
     - 0
   * - dense
     - 8,400
     - 538
     - 8,026
     - 8,335
   * - queue_boundary
     - 60
     - 422
     - 0
     - 0

The dense run throttles or stalls ``prim_ready`` in its first two segments, so none of their primitives are checked.

One primitive a cycle
---------------------

At the hit finder's limit of one closure per wire every two samples, four partitions make 120 primitives a
frame, twice what the east port sends, and the stall run's hit queue overflow case already shows those drops
counted. The most all four partitions can send without loss is therefore one primitive a cycle. The stall run
now closes 16 and 14 wires per partition on alternate samples for 140 frames, the last wires of each chain, which
in the upper halves reach the merge last. All 8,400 primitives leave and no drop counter moves.

The dense run does the same with 15 primitives per partition at every close sample and loses nothing. With
partition 3 at 14 and 16 on alternate samples, the close samples hold 59 and 61 primitives, still one a cycle on
average, and the merge falls behind:

.. code-block:: text

   dense: LISTED MISS merge rate: 65 of 8400 primitives lost (0.77%), HITDROP 17 16 16 16, MERGEDROP 0

Each close sample fills the merge SRAMs from SRAM 0, so with odd totals SRAM 0 takes 61 of every 120 entries and
needs 122 accesses in every 120 cycles. In a probe run by hand the port then delivered 0.986 primitives a cycle
over 100 frames. Run by hand for 280 and 560 frames, the same case lost 187 of 16,800 and 432 of 33,600, which is 1.46% once the hit queues are full. The
case stays in the dense run as a listed miss, ``merge_odd_totals`` in ``signoff/pending``.

Surviving mutants
-----------------

The top's survivors are the same before and after, and none is caught yet:

- 4, ``query_match`` of merge bank 1 stuck at 0. A probe that counted drain reads held back by a match in
  either bank found none in all 12 runs, nor under floods of three partitions with bursts from the fourth.
  A close sample drains only once every watermark has passed it, and its primitives normally reach the merge a
  frame or more before that, so a drain read meets a buffered write only in cycle-exact timing that no case here
  reaches.
- 11, ``u_part1.u_coupled.z1_8`` never reset. The coupled pipeline's clock is enabled during reset, so the
  register takes the cleared ``z1_7`` at the first edge in reset, and until then ``slot8`` is a bubble. ``make
  equiv-mutant MUTANT=tests/cases/mutants/coupled_z1_8_no_reset.patch`` ran the mutated partition against its
  RTL and ended undecided in 21 minutes (exit 2, the search for a relation used up its share of the 1800 s budget
  at 1193 s). Its simulations found no difference at any port. A second run with ``MUTANT_BUDGET=5400`` on
  commit 723057d ended undecided as well: the search used up its share at 3429 s, the registers paired by name
  differed in 32 points, and no run showed a difference at a port. This stands as ``equiv_mutant_z1_8`` in
  ``signoff/pending``.
  A first run without the SRAM wrapper found a difference only at a record SRAM's write data while its port
  was off.
- 22, ``u_exchange_v.upper_z_in_valid`` never reset. It differs only while the top is in reset and the partitions
  are not yet, and the partitions' own reset then clears what it passed. A proof needs the whole top with its
  four partitions and was not run.
- 25, bit 18 of ``mark_follows`` in ``u_part2``. Under the mutant run's power-up of all ones the bit stays 1, so
  partition 2's watermark only runs ahead, which the minimum over the four watermarks hides while the upper
  halves trail by two frames. No test and no proof was made.

The control draw's survivors 93, 97 and 103 were not worked on. By reading, 93 changes ``low_mark`` only where
the next load overwrites it, 97 is covered by the distributor, which marks every counted frame start on
``lane_first``, and 103 makes partition 0's watermark run ahead as 25 does.

What was not run
----------------

The pedestal pause case ran in Verilator only, not in the four-state simulator, and no gate-level run was made.
The interface's latency rule and the merge's rate for odd totals are unchanged and stay open.
