Clean rebuild of release 1.3.1
==============================

One ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a fresh clone of commit 6615ddc, beside the locked limits,
with an empty build folder; then ``signoff run --release -j 6`` on the partition and on the patched top in the same
clone, each with its own ``--out``, started once the patched top's sign-off had passed, while the project checks
still ran. The build folder's file times give the stage times. Beside it ran the kit's extra DRC rules on the
working build's GDS of the same commit until 00:38 (run record *Extra DRC rules on the patched top of release
1.3.1*) and the patched top's whole sign-off in the working build until 00:15 (run record *ECO through the address
match's gates*).

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - kit copy, partition synthesis, layout to GDS and views
     - 23:31:22
     - 2 min 8 s
   * - partition sign-off
     - 23:33:30
     - 39 min 11 s
   * - top synthesis and layout to GDS
     - 00:12:41
     - 4 min 5 s
   * - released top's sign-off
     - 00:16:46
     - 25 min 23 s
   * - patched sources and synthesis, netlist comparison and rewrite, ECO stage, GDS, reports and strip picture
     - 00:42:09
     - 4 min 45 s
   * - patched top's sign-off
     - 00:46:54
     - 26 min 24 s
   * - patched top's views and hand-off of both levels
     - 01:13:18
     - about 40 s
   * - scan shift, four-state simulation, flat timing, trunk and floorplan checks
     - 01:14:00
     - about 1 min 20 s
   * - stricter antenna check, partition then patched top
     - about 01:15
     - 78 min (partition 1,161 s, top 3,516 s)
   * - mutant proofs (15), merge probes with 1, 3 and 5 wire taps, rewrite check, floorplan check of the patched top
     - about 02:33:30
     - about 15 min

The whole run took 3 h 16 min 56 s (23:31:22 to 02:48:18) and ended with exit status 0. The partition's release run
started at 01:13:24 and took 19 min 50 s; the patched top's started at 01:33:14 and took 31 min 47 s. Their folders
are ``build/release_early/<level>``; the run script's own release of the partition, which would have repeated the
first, was stopped.

.. code-block:: text

   SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almonte_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS almonte_tpg_eco: 31 passed; not applicable: rebuilt, faults, record
   release, partition:   SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release, patched top: SIGNOFF PASS almonte_tpg_eco: 32 passed; not applicable: rebuilt, faults
   eco_guard: PASS, every old cell and every old net outside the patch is as released
   restructure: _06591_: 4 gates replaced by 8, 2 readers moved, equal on all 2048 values of 11 inputs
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
   mutant_proofs: 15 passed, 0 failed
   merge-probes: 3-tap build, case counts: D1a 26, D1b 0, D4 0, run in 3 s
   merge-probes: 5-tap build, case counts: D1a 30, D1b 0, D4 2, run in 3 s
   merge-probes: builds with 3 5 wire taps, 0 failed
   merge-probes: 12 passed, 0 failed
   restructure-check: PASSED
   check of almonte_tpg at final: all passed

``lock`` passed in all five runs. The flat view, from each level's sign-off parasitics (``build/checks/flat``):

.. code-block:: text

   mode       corner    setup  setup tns     hold   hold tns edge setup  edge hold  no rc misfits electrical
   func       slow      0.150      0.000    0.219      0.000      1.248      0.571      0       0          0
   func       fast      3.502      0.000    0.026      0.000      3.607      0.152      0       0          0
   func_fresh slow      0.544      0.000    0.254      0.000      1.453      0.671      0       0          0
   func_fresh fast      3.579      0.000    0.051      0.000      3.697      0.203      0       0          0
   shift      slow     17.870      0.000    0.219      0.000     17.870      0.508      0       0          0
   shift      fast     23.822      0.000    0.015      0.000     23.822      0.141      0       0          0

The patched top's sign-off figures: setup +0.4293 ns (the merge SRAM's read to ``read_data[3]``, off the patched
net; through it, ``desc_head[194]`` at +0.4356 ns and ``read_request_address[5]`` at +0.4366 ns), hold +0.063 ns
(shift, fast), recovery +1.664 ns at the register file, hold in ``func_fresh`` at slow +0.455 ns, 62 cells added, 0
removed, 0 resized or moved, 202 nets rerouted, 24,745 synthesized cells, 310.1 mW, IR drop 0.208%, mutants 28 of 30
and 17 of 20, coverage 100% of lines and branches. These equal the working build's of run record *ECO through the
address match's gates*. The ECO's DEF and GDS have the SHA-256 sums ``adb6d58e`` and ``c092d8d1``, and the
partition's GDS ``c338db88``, the same as those that the kit's extra DRC rules passed on (run record *Extra DRC rules
on the patched top of release 1.3.1*). The run's ``runs/signoff.csv`` is committed.

Detailed routing of the patched top ended with 0 violations and 0 antenna violations. The ECO's
``reports/congestion.rpt`` holds 7 markers, in the same gcells as the released top's last global route
(``reports/congestion_repaired.rpt`` of the released top); the routed repair's rounds wrote theirs, of the global
routes still in memory, as ``congestion_routed_repair.rpt``.
