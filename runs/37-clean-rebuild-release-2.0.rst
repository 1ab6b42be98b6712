Clean rebuild of release 2.0
============================

One ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a fresh clone of commit 6909aed, beside the locked limits, with
an empty build folder; then ``signoff run --release -j 6`` on the partition and on the top in the same clone, each
with its own ``--out``, started once the top's sign-off had passed, while the project checks still ran. The kit's
extra DRC rules ran on the top's GDS in the same clone (``signoff run signoff/almonte_tpg.extra_rules.toml --only drc
-j 3`` with its own ``--out``), from the start of the top's sign-off. CI (``.ci/run`` with an empty ``HOME`` in a
fresh clone of the same commit) ran beside the partition's sign-off. The build folder's file times and the run's log
give the stage times.

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - kit copy, partition synthesis, layout to GDS and views
     - 05:40:49
     - 2 min 14 s
   * - partition sign-off
     - 05:43:03
     - 31 min 32 s
   * - top synthesis and layout to GDS
     - 06:14:35
     - 4 min 30 s
   * - top sign-off
     - 06:19:05
     - 22 min 53 s
   * - hand-off of both levels
     - 06:41:58
     - about 35 s
   * - scan shift, four-state simulation, flat timing, trunk and floorplan checks
     - 06:42:32
     - about 1 min 10 s
   * - stricter antenna check, partition then top
     - about 06:43
     - 63 min (partition 984 s, top 2,792 s)
   * - mutant proofs (15), merge probes with 1, 3 and 5 wire taps, merge drain run, merge store test, lockstep and
       its failing copy
     - about 07:46
     - about 12 min

The whole run took 2 h 17 min 56 s (05:40:49 to 07:58:45) and ended with exit status 0. The partition's release run
started at 06:42:13 and took 19 min 58 s; the top's started at 07:02:11 and took 25 min 13 s. Their folders are
``build/release_early/<level>``. The extra rules ran from 06:19:22 to 07:11:19 (the check 3113 s), at 3 jobs beside
the run.

.. code-block:: text

   SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almonte_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record
   release, partition: SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release, top:       SIGNOFF PASS almonte_tpg: 31 passed; not applicable: frozen, rebuilt, faults
   extra rules, top:   PASS  drc  3 of 3 items passed, 3113 s (862 rules; partitions as signed-off black boxes)
   handoff: build/handoff/tpg_partition, 18 files
   handoff: build/handoff/almonte_tpg, 18 files
   trunk: PASS, 438 nets, 0 breaking the rule, 0 unrouted            (partition)
   trunk: PASS, 242 nets, 0 breaking the rule, 0 unrouted            (top)
   scan: PASSED, 4 chains
   scan: PASSED, 20 chains
   four_state: PASSED, 8747 cycles after reset
   flat-timing: PASSED
   antenna: tpg_partition: 0 markers fail, 0 stand
   antenna: almonte_tpg: 0 markers fail, 0 stand
   mutant_proofs: 15 passed, 0 failed
   merge-probes: 3-tap build, case counts: D1a 26, D1b 0, D4 0, run in 3 s
   merge-probes: 5-tap build, case counts: D1a 30, D1b 0, D4 2, run in 3 s
   merge-probes: 12 passed, 0 failed
   merge-drain: passed
   merge-store: PASSED
   lockstep: 12 passed, 0 failed
   lockstep: 1 passed, 0 failed                                    (the deliberate copy fails: 75,317 mismatches)

Power on the ``workload`` run at the typical corner, by the sign-off's power check and ``scripts/power_table.py``
(run record *Power of release 1.3.1* for the method and release 1.3.1's tables):

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 2.0
     - partition, 1.3.1
     - top, 2.0
     - top, 1.3.1
   * - power, ``workload`` at typical (mW)
     - 42.56
     - 66.26
     - 215.52
     - 310.14
   * - clock network (mW)
     - 4.25
     - 7.55
     - 10.17
     - 10.23
   * - registers (mW)
     - 13.99
     - 29.01
     - 29.44
     - 29.45
   * - other cells (mW)
     - 4.11
     - 3.73
     - 5.59
     - 5.36
   * - SRAMs, and at the top the partitions (mW)
     - 20.22
     - 25.97
     - 170.32
     - 265.10
   * - setup at sign-off (ns)
     - +1.620
     - +1.699
     - +0.566
     - +0.429
   * - hold at sign-off (ns)
     - +0.088
     - +0.072
     - +0.092
     - +0.063
   * - flat view, setup and hold (ns)
     -
     -
     - +0.364, +0.046
     - +0.150, +0.015
   * - static IR drop, worst rail
     - 0.072%
     - 0.060%
     - 0.208%
     - 0.208%
   * - synthesized cells
     - 26,413
     - 28,292
     - 24,745
     - 24,745
   * - mutants, all and control
     - 29 of 30, 16 of 20
     - 28 of 30, 15 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20

By unit, the partition's hit queue fell from 13.04 to 1.46 mW, its configuration unit from 8.00 to 0.68 mW and its
open-hit SRAM from 6.46 to 0.71 mW; the hit finder rose from 1.76 to 2.13 mW with its 60 flags. The three history
SRAMs (20.03 mW) are the partition's largest row, and the merge (28.26 mW) the top's own. The goals in the sign-off
configurations all passed: power at most 59.6 and 279.1 mW, setup at least +0.40 ns and hold at least +0.05 ns at
both levels; ``make flat-timing`` held its floors of +0.13 and +0.013 ns. The vertical channel's north half carries
114 nets on 117 of 166 raw tracks with 20 supply tracks, 83% (70% signals; 1.3.1: 79%), above the plan's 75%
(``make channel-usage`` on this top). The top's global route left 6 overflow markers before its repair's last route
(1.3.1: 7), and detailed routing 0 violations at both levels.

``scripts/power_table.py``, which gave the tables, was seen to fail on a power table with a line of three fields,
on a macro without Liberty and on a clock port that the netlist lacks.

The files, by SHA-256 (first 8 digits): partition GDS ``d24e595c``, top GDS ``1c4157cc``, top DEF ``e8cbe049``.

The routed pictures in ``doc/images`` are this run's ``routed.png`` of each level, scaled with ImageMagick
(``convert ... -resize 560x -colors 256 PNG8:``; 480 px for the partition). ``runs/signoff.csv`` holds this run's
recorded figures, without the rows of the patched top's configuration, which release 2.0 no longer has.

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone) passed all 11 steps of ``make test``: in 711 s on commit
6909aed beside the partition's sign-off, and in 541 s on commit 5050538, the release commit, with the machine
otherwise idle.
