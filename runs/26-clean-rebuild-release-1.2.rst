Clean rebuild of release 1.2
============================

One ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a fresh clone of commit 12381d2 with an empty build folder,
then ``signoff run --release -j 8`` on the partition and on the patched top in the same clone, each with its own
``--out``. The build folder's file times give the stage times. Other jobs shared the machine (the project checks, the
kit's antenna deck and the kit's extra DRC rules on the working build's patched top, and a CI run), so the times are
longer than an idle machine's.

The CI run (``.ci/run`` on a clean clone of the same commit, with an empty ``HOME``) passed all 8 steps of
``make test`` in 1,070 s.

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - kit copy, partition synthesis, layout to GDS and views
     - 04:57:38
     - 2 min 29 s
   * - partition sign-off
     - 05:00:07
     - 34 min 31 s
   * - top synthesis and layout to GDS
     - 05:34:38
     - 4 min 23 s
   * - released top's sign-off
     - 05:39:01
     - 25 min 17 s
   * - patched sources and synthesis, netlist comparison, ECO stage, GDS, reports and strip picture
     - 06:04:18
     - 3 min 49 s
   * - patched top's sign-off
     - 06:08:07
     - 28 min 39 s
   * - patched top's views and hand-off of both levels
     - 06:36:46
     - 33 s
   * - scan shift, four-state simulation, flat timing, trunk and floorplan checks
     - 06:37:19
     - about 1 min
   * - stricter antenna check, partition then patched top
     - about 06:38
     - 77 min (partition 1,303 s, top 3,339 s)
   * - mutant proofs, merge probes, floorplan check of the patched top
     - 07:55:09
     - 2 min 32 s

The whole run took 3 h 0 min 3 s and ended with exit status 0. The partition's release run started at 07:38:18,
while the antenna check of the patched top was still running, and took 15 min 46 s; the patched top's started at
07:57:34 and took 24 min 28 s. The release runs' folders are ``build/release_early/<level>``; the run script's own
release of the partition, which would have repeated the first, was stopped.

.. code-block:: text

   SIGNOFF PASS tpg_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almonte_tpg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS almonte_tpg_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   release, partition:   SIGNOFF PASS tpg_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   release, patched top: SIGNOFF PASS almonte_tpg_eco: 31 passed; not applicable: lock, rebuilt, faults
   handoff: build/handoff/tpg_partition, 18 files
   handoff: build/handoff/almonte_tpg, 18 files
   trunk: PASS, 182 nets, 0 breaking the rule, 0 unrouted            (partition)
   trunk: PASS, 234 nets, 0 breaking the rule, 0 unrouted            (released top)
   trunk: PASS, 234 nets, 0 breaking the rule, 0 unrouted            (patched top)
   scan: PASSED, 4 chains
   scan: PASSED, 20 chains
   four_state: PASSED, 8747 cycles after reset
   flat-timing: PASSED
   antenna: tpg_partition: 0 markers fail, 0 stand
   antenna: almonte_tpg: 0 markers fail, 0 stand
   antenna: passed
   mutant_proofs: 8 passed, 0 failed
   merge-probes: 12 passed, 0 failed
   check of almonte_tpg at final: all passed

The flat view, from each level's sign-off parasitics (``build/checks/flat``):

.. code-block:: text

   mode       corner    setup  setup tns     hold   hold tns edge setup  edge hold  no rc misfits electrical
   func       slow      0.197      0.000    0.219      0.000      1.203      0.624      0       0          0
   func       fast      3.501      0.000    0.024      0.000      3.584      0.172      0       0          0
   func_fresh slow      0.586      0.000    0.254      0.000      1.585      0.699      0       0          0
   func_fresh fast      3.579      0.000    0.051      0.000      3.698      0.224      0       0          0
   shift      slow     17.852      0.000    0.219      0.000     17.852      0.613      0       0          0
   shift      fast     23.811      0.000    0.016      0.000     23.811      0.163      0       0          0

The patched top's sign-off figures: setup +0.397 ns (bank 1's SRAM read to ``read_data[12]``), hold +0.063 ns
(shift, fast), 303 cells added, 0 removed, 0 resized or moved, 793 nets rerouted, 24,745 synthesized cells,
310.2 mW, IR drop 0.208%, mutants 28 of 30 and 17 of 20, coverage 100% of lines and branches. The ECO's DEF has the
checksum ``7ac80160``, the same as the working build's.

The clone had no lock folder beside it, so ``lock`` printed N/A there; ``signoff lock`` passes in the working
repository. The run's ``runs/signoff.csv`` is committed: the partition's and the released top's rows are as before,
and the patched top's rows are new.

An earlier clean run of commit b273861, with the first ECO layout, gave SIGNOFF PASS at all three levels and stopped
in the project checks on the flat view's setup (-0.099 ns; run record *Merge drain ECO*). Two clean runs of the
commits after it (c586716 and 29b0cd3) were stopped within minutes, when the floorplan check on the routed top and
the sign-off configuration of the extra DRC rules changed.
