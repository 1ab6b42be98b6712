Clean rebuild after the mutant tests
====================================

The testbench gained two segments (run record *Tests and proofs for the top's surviving mutants*), so both levels'
bench, coverage and mutants figures moved. RTL, constraints and flow did not change since commit e00816b.

One ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a fresh clone of commit 5032642 with an empty build folder,
then ``signoff run --release -j 8`` on each level in the same clone (each with its own ``--out``). The stage times
come from the build folder's file times.

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - kit copy, partition synthesis, layout to GDS and views
     - 16:03:05
     - 53 s
   * - partition sign-off
     - 16:03:58
     - 17 min 21 s
   * - top synthesis and layout to GDS
     - 16:21:19
     - 1 min 22 s
   * - top sign-off
     - 16:22:41
     - 12 min 15 s
   * - top views and hand-off
     - 16:34:56
     - 15 s
   * - scan shift, four-state simulation, flat timing, trunk and floorplan checks
     - 16:35:11
     - about 1 min
   * - stricter antenna check, partition then top
     - about 16:35
     - 26 min (partition 416 s, top 1,135 s)

The whole run took 58 min 31 s and ended with exit status 0. The release runs followed, the partition's from
17:01:36 (7 min 14 s) and the top's from 17:08:50 (10 min 44 s):

.. code-block:: text

   SIGNOFF PASS tpg_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almonte_tpg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   release, partition: SIGNOFF PASS tpg_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   release, top:       SIGNOFF PASS almonte_tpg: 30 passed; not applicable: lock, frozen, rebuilt, faults
   trunk: PASS, 182 nets, 0 breaking the rule, 0 unrouted            (partition)
   trunk: PASS, 234 nets, 0 breaking the rule, 0 unrouted            (top)
   scan: PASSED, 4 chains
   scan: PASSED, 20 chains
   four_state: PASSED, 8747 cycles after reset
   flat-timing: PASSED
   antenna: tpg_partition: 0 markers fail, 0 stand
   antenna: almonte_tpg: 0 markers fail, 0 stand
   antenna: passed

The clone had no lock folder beside it, so ``lock`` printed N/A there; ``signoff lock`` passes in the working
repository. ``runs/signoff.csv`` came out byte for byte as committed, since none of its figures moved.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, func, slow (ns)
     - +1.699
     - +0.415
   * - hold, worst mode and corner (ns)
     - +0.072
     - +0.063 (shift, fast)
   * - static IR drop
     - 0.060%
     - 0.208%
   * - power, typ, ``workload`` (mW)
     - 66.3
     - 310.1
   * - synthesized cells
     - 28,292
     - 24,682
   * - mutants, all modules
     - 28 of 30 (93%)
     - 28 of 30 (93%), was 27
   * - mutants, control logic
     - 15 of 20 (75%)
     - 18 of 20 (90%), was 17
   * - flat timing
     -
     - setup +0.138 (func, slow), hold +0.013 (shift, fast)

Every layout figure equals that of the clean run of e00816b (run record *Rebuild after the merge change*), and the
top's routed DEF has the same MD5 checksum (057d0a3e...).

``make mutant-proofs`` joined ``make project-checks`` after this run, so the run above did not include it. It ran in
the same clone once the clone was brought to commit 766be46, which adds it:

.. code-block:: text

   mutant_proofs: mutant_93 passed (exit 0, 7 s)
   mutant_proofs: queue_bad passed (exit 1, 18 s)
   mutant_proofs: mutant_11 passed (exit 0, 3 s)
   mutant_proofs: mutant_11_test_mode passed (exit 0, 2 s)
   mutant_proofs: loop_bad passed (exit 1, 4 s)
   mutant_proofs: mutant_22 passed (exit 0, 1 s)
   mutant_proofs: mutant_22_test_mode passed (exit 0, 1 s)
   mutant_proofs: exchange_bad passed (exit 1, 1 s)
   mutant_proofs: 8 passed, 0 failed

CI (``.ci/run`` with an empty ``HOME`` and a bare environment) on a fresh clone of commit 766be46 passed in 348 s.
