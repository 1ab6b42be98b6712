Rated load and partition clock trunk mends
==========================================

Release 2.1 lost primitives at the rated load with ``prim_ready`` held at 1, in two ways, and left the nets into
the partitions' clock pins out of the top's trunk rule. This record gives the tests that show each fault, the
mends and the layouts that followed, up to the working layout that went into the clean rebuild of release 2.2
(run record *Clean rebuild of release 2.2*).

Faults and tests
----------------

``make rated-load-test`` drives the top from its ports with the traffic of each fault, on the RTL as given and on
copies with one mend undone, which must fail. With every wire closing at every fourth sample (one primitive a
cycle), the drain of release 2.1 passed over the three empty close samples between two pulses in three cycles
without a read, so the port idled 3 cycles in 240 and the stream fell behind for good. With all 60 wires of one
partition closing in 60 consecutive cycles every 120, the quiet frame's mark entered the hit queue as an entry of
its own beside the next burst's first primitive, so each 120 cycles needed 121 beats. The top's trunk test ended
the clock at a partition's clock pin, so the four nets from the clock taps to the partitions had no trunk rule.

.. code-block:: text

   rated-load: drain_undone: drain: 752 idle cycles while a primitive past its deadline waited, 26 by frame 240, first in frame 207
   rated-load: drain_undone: drain: MERGEDROP 197, first read nonzero in frame 970, HITDROP 0 0 0 0, 197 missing
   rated-load: drain_undone: parity: 56 idle cycles while a primitive past its deadline waited, 41 by frame 380, first in frame 298
   rated-load: queue_undone: queue u_part0: HITDROP 26, 26 missing in 26 of 55 bursts, first in burst 4, hit_ready low in 0 cycles
   rated-load: mended: drain: 0 idle cycles while a primitive past its deadline waited, 0 by frame 240, first in frame none
   rated-load: mended: drain: 28200 primitives late, 0 of them after an idle cycle, first of close sample 3, largest latency 574 strobes
   rated-load: mended: queue u_part0: HITDROP 0, 0 missing in 0 of 55 bursts, first in burst none, hit_ready low in 0 cycles
   trunk-choice: no_rule: trunk nets: clk
   trunk-choice: with_rule: trunk nets: clk, tap_net

.. list-table::
   :header-rows: 1

   * - case (1 tap)
     - release 2.1's RTL
     - mended RTL
   * - every wire at every fourth sample, 1200 frames: idle port cycles while a late primitive waited
     - 752
     - 0
   * - the same: ``MERGEDROP``, ``MERGELEVEL`` at frames 100 and 1200
     - 197; 371 and 990
     - 0; 305 and 305
   * - 30 wires of each partition at every even sample, 400 frames: idle cycles while late
     - 56
     - 0
   * - one partition at its highest closure rate, 110 frames: ``HITDROP`` in each partition
     - 26
     - 0
   * - stall of 4431 frames: frames after the rise until ``MERGEDROP`` stops counting
     - 92
     - 19

At the rated load 28,200 of the 72,000 primitives still leave after their deadline, in gapless runs, because the
backlog that builds while the first pulses fill the merge never drains at exactly one primitive a cycle. The
interface allows that. The stall figures are 17, 18 and 19 frames for stalls of 100, 1000 and 4431 frames; most
of that is the up to 1009 primitives held at the rise, which leave one a cycle.

Layouts
-------

Each layout below ran both levels from the floorplan to the routed database in the working copy; the sign-off
figures are ``signoff run signoff/almonte_tpg.toml --only slack`` on the top, each with its own folder.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - layout
     - what it showed
     - what changed
   * - drain target from the watermarks in one cycle (commit 94d3b1f)
     - top setup +0.244 ns in the router's report, 7.1 ns of logic from ``drain_sample`` to ``drain_high_plus``;
       the trunk report listed no net into a partition's clock pin
     - each watermark's lead registered a cycle ahead and reduced by the step taken; antenna diodes are no loads
       in the trunk choice
   * - registered leads (commit 3462da5)
     - sign-off setup +0.559 ns, hold +0.043 ns at the fast corner (goal +0.05 ns), on a scan hop from the
       vertical channel's registers into the strip's that the router read at +0.123 ns; the four partition clock
       nets in the trunk report, with 2.7 um of narrow wire at the pin
     - hold repair margin 0.2 ns at the top
   * - hold margin 0.2 ns
     - sign-off hold +0.109 ns, but setup +0.268 ns: ``drain_sample`` to ``drain_sample`` through 2.35 ns of
       index decode ahead of the descriptor multiplexers, placed worse than before
     - a one-hot copy of the drain index selects the descriptor (commit 7656d67)
   * - one-hot drain select
     - sign-off setup +0.535 ns (the merge SRAMs' read data), hold +0.156 ns; the partition's spares 79 clusters,
       3.03% of its cell area against the plan's 3%
     - the spare lattice tried at 12 x 9 offsets: 72 sites for the partition's cells where 4 x 3 gave 75
   * - new spare sites
     - partition spares 75 clusters, 2.89%; sign-off setup +0.363 ns on ``drain_select`` to ``drain_sample``, 2 ns
       of it the advance's fanout to 116 registers and long wires to them
     - a clock gate on the drain position, enabled by the advance
   * - clock gate on the drain position
     - the tree builder reached the gate 4.7 ns before the strip's last register, its gating check missed by
       3.7 ns, and global routing overflowed the vertical channel's north half (365% near 1713, 1900 um)
     - gate taken out again; the descriptor selected by one-hot copies of the index's two halves (16 registers
       in place of 64)
   * - half-index one-hot selects
     - sign-off setup +0.351 ns (insert stage to a write buffer's address) and +0.372 ns (drain select to
       ``drain_sample_plus``), 0.14 ns under the router's +0.490 ns
     - three layouts side by side: the setup repair aimed at 0.65 ns, a one-hot insert select, and both
   * - repair at 0.65 ns
     - sign-off setup +0.450 ns (the merge SRAMs' read data), hold +0.103 ns
     - taken (commit b14c11a)
   * - one-hot insert select
     - sign-off setup +0.389 ns on the drain select to ``desc_head``
     - left out
   * - both
     - sign-off setup +0.300 ns on ``stage_valid`` to the insert select
     - left out
   * - first clean rebuild (commit d791ad8)
     - partition SIGNOFF PASS; top SIGNOFF FAIL on one check: electrical, the AXI clock multiplexer drove 15
       leaf buffers against the fanout limit of 8 (the router's tree builder hung the small tree's leaves on its
       root); every other check passed, setup +0.450 ns, hold +0.103 ns, power 214.48 mW
     - split the multiplexer's branches behind buffers
   * - split in the clock balance step
     - the repairs after it came out otherwise, and the core reset's path to ``prim_data`` missed setup by
       0.75 ns at sign-off
     - the split moved to the end of global routing's repair
   * - split after global routing's repair (commit fe0289c)
     - two buffers of 8 and 7 branches, the delay stage nearest the multiplexer out; router setup +0.540 and
       hold +0.111 ns (+0.529 and +0.108 without the split); sign-off slack and electrical pass, setup +0.449 ns,
       hold +0.106 ns
     - taken into the second clean rebuild

The partition took the same layout at 4 and 6 threads (``final.def`` SHA-256 ``89193b4c`` in the working layout
and in the first clean rebuild), and so did the top at 4 and 5 threads (``c218c373``, commit b14c11a's settings).

Checks that the mends changed
-----------------------------

- The lockstep beside release 1.3.1's partition showed mismatches in 10 of the 12 bench runs (44,510 in
  ``dense``), since the hit port now carries a waiting mark on the next primitive. Its copy of release 1.3.1 now
  takes the new mark rule as a patch, and all 12 runs compare with 0 mismatches.
- The testbench's merge drain run in the 3-tap merge probe build no longer reaches two of its cases: no entry of
  the drain sample meets the drain on its last entry or after it emptied (D1a 0, 26 before), and no core reset
  falls while the drain sample is open ahead of its watermarks (0, 2 before). The run fails on them, and the
  5-tap build still reaches every case (D1a 30, D4 2). Read from the design, not traced, the cause of the first
  is that the mark of ``d - 1`` now rides on the first late entry of ``d``, so at 3 taps the drain takes ``d``
  only after that entry is stored; the second was not analysed. Run with release 2.1's hit queue, the same build
  reaches both (D1a 26, 2 resets).
- The sign-off's mutation run of the first clean rebuild left five mutations of the new mark rule alive, since
  the bench seldom fills a hit queue: partition survivors 16, 17, 92 and 96 and top survivor 105. ``make
  hit-queue-test`` drives the queue alone, with whole frames of back-pressure that replace waiting marks, and
  each of the five fails it on a port check. The partition's other survivors of this draw (18, 19, 93, 99, 102
  and 107, in the hit finder, the configuration, the coupled recursion and the front end) have no better test.
- The metal-only ECO rehearsal of release 2.1 (``eco/apply_seen``) was made for that release's routed layout and
  left the project checks.
