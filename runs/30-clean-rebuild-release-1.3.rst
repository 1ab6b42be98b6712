Clean rebuild of release 1.3
============================

One ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a fresh clone of commit 8e0ad4b, beside the locked limits,
with an empty build folder; then ``signoff run --release -j 8`` on the partition and on the patched top in the same
clone, each with its own ``--out``, started once the patched top's sign-off had passed, while the project checks
still ran. The build folder's file times give the stage times. A CI run (``.ci/run`` on a clean clone of commit
a77a91d, with an empty ``HOME``) shared the machine from 19:30 to 19:45 and passed all 9 steps of ``make test`` in
907 s.

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - kit copy, partition synthesis, layout to GDS and views
     - 19:02:10
     - 2 min 13 s
   * - partition sign-off
     - 19:04:23
     - 38 min 45 s
   * - top synthesis and layout to GDS
     - 19:43:08
     - 4 min 8 s
   * - released top's sign-off
     - 19:47:16
     - 26 min 43 s
   * - patched sources and synthesis, netlist comparison and rewrite, ECO stage, GDS, reports and strip picture
     - 20:13:59
     - 4 min 45 s
   * - patched top's sign-off
     - 20:18:44
     - 26 min 39 s
   * - patched top's views and hand-off of both levels
     - 20:45:23
     - about 40 s
   * - scan shift, four-state simulation, flat timing, trunk and floorplan checks
     - 20:46:05
     - about 2 min
   * - stricter antenna check, partition then patched top
     - about 20:47
     - 76 min (partition 1,159 s, top 3,412 s)
   * - mutant proofs (15), merge probes with 1, 3 and 5 wire taps, rewrite check, floorplan check of the patched top
     - 22:04:02
     - 13 min 14 s

The whole run took 3 h 15 min 6 s (19:02:10 to 22:17:16) and ended with exit status 0. The partition's release run
started at 20:45:49, while the project checks ran, and took 17 min 57 s; the patched top's started at 21:03:46 and
took 25 min 41 s. Their folders are ``build/release_early/<level>``; the run script's own release of the partition,
which would have repeated the first, was stopped.

.. code-block:: text

   SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almonte_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS almonte_tpg_eco: 31 passed; not applicable: rebuilt, faults, record
   release, partition:   SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release, patched top: SIGNOFF PASS almonte_tpg_eco: 32 passed; not applicable: rebuilt, faults
   eco_guard: PASS, every old cell and every old net outside the patch is as released
   restructure: _06591_: 4 gates replaced by 6, 2 readers moved, equal on all 128 values of 7 inputs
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
   func       slow      0.079      0.000    0.219      0.000      1.197      0.561      0       0          0
   func       fast      3.502      0.000    0.026      0.000      3.607      0.152      0       0          0
   func_fresh slow      0.476      0.000    0.254      0.000      1.453      0.671      0       0          0
   func_fresh fast      3.573      0.000    0.051      0.000      3.662      0.197      0       0          0
   shift      slow     17.870      0.000    0.219      0.000     17.870      0.508      0       0          0
   shift      fast     23.826      0.000    0.019      0.000     23.826      0.145      0       0          0

The patched top's sign-off figures: setup +0.365 ns (``desc_head[194]``, through the patched net; off it, the merge
SRAM's read to ``read_data[3]`` at +0.430 ns), hold +0.063 ns (shift, fast), recovery +1.664 ns at the register
file, hold in ``func_fresh`` at slow +0.455 ns, 51 cells added, 0 removed, 0 resized or moved, 188 nets rerouted,
24,745 synthesized cells, 310.1 mW, IR drop 0.208%, mutants 28 of 30 and 17 of 20, coverage 100% of lines and
branches. The ECO's DEF and GDS have the SHA-256 sums ``b0fd55d6`` and ``81a39f65``, and the partition's GDS
``c338db88``, the same as those that the kit's extra DRC rules passed on (run record *Extra DRC rules on the patched
top*). The run's ``runs/signoff.csv`` is committed.

Detailed routing of the patched top ended with 0 violations and 0 antenna violations. The ECO's incremental global
route stored no congestion markers of its own (the router's log: the 7 markers of its congestion report come from the
released top's global route, as in release 1.2). The routed repair that runs after the first detailed route then
wrote the same report file again, with 532 markers of the global routes still in memory, which the detailed routes
had replaced (the router warns that they overflow by 649 tracks before its incremental rounds). So the committed
build's ``reports/congestion.rpt`` of the ECO does not show the ECO's own global route; the ECO stage should write the
routed repair's report under a name of its own. This is listed as open.
