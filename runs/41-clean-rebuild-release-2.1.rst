Clean rebuild of release 2.1
============================

Three clean rebuilds were run, each a ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a fresh clone beside the
locked limits with an empty build folder, with ``signoff run --release -j 6`` on the partition and on the top in the
same clone once the top's sign-off had passed, and the kit's extra DRC rules on the top's GDS (``signoff run
signoff/almonte_tpg.extra_rules.toml --only drc -j 3``), each with its own ``--out``. The first found two faults in
the project checks. The second, of commit 14cba0e, was cut off during the top's sign-off when the machine it ran on
shut down; its partition had passed, with the same GDS as the first run's (``ab368c27``), and nothing of it is used
here. The third, of the same commit 14cba0e, is the release.

First run, commit d3d5945
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - kit copy, partition synthesis, layout to GDS and views
     - 11:06:06
     - 2 min 29 s
   * - partition sign-off: SIGNOFF PASS, 29 checks
     - 11:08:35
     - 39 min 4 s
   * - top synthesis and layout to GDS
     - 11:47:39
     - 6 min 30 s
   * - top sign-off: SIGNOFF PASS, 30 checks
     - 11:54:09
     - 29 min 45 s
   * - release run of the partition: SIGNOFF PASS, 30 checks, lock passing
     - 12:23:55
     - 23 min 36 s
   * - release run of the top: stopped unfinished at 13:19, to start the second run
     - 12:47:31
     - 31 min 29 s, not finished
   * - the kit's extra DRC rules on the top: drc PASS
     - 11:55:33
     - 63 min 37 s

Both levels signed off, and the project checks then stopped at two faults:

- The floorplan and scan check counted the partition's 72 spare flip-flops as scan flops left out of the chains
  (5,500 of 5,572), and missed their scan enable pins; CI's placement check failed on it too. The spares join no
  chain by design (plan, section Spare cells): commit 4b317d4 makes the check leave every spare out and say how
  many. The project checks were then run again in the same build with that commit (``make -k -j 2
  project-checks``): every check passed but the next.
- The flat view missed hold in shift mode at the fast corner: 17 ``s_axi_rdata`` outputs at -0.105 to -0.125 ns,
  and six more paths at -0.006 to -0.016 ns, against the floor of +0.013 ns, while the top's own sign-off passed
  hold at +0.097 ns. The port budget counts from the scan clock's mean arrival, which in the flat view lies among
  the partitions' registers (1.284 ns) and at the top's own level among the top's registers; the AXI read
  registers take the scan clock at 0.894 ns. Commit 14cba0e repairs the AXI outputs' hold in shift mode to a
  margin of 0.3 ns. The same margin on every output, the first try, overflowed global routing with hold buffers
  along the pass-through; on the AXI outputs alone the flat view of a working layout gave +0.036 ns.

Release run, commit 14cba0e
---------------------------

One ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` in a fresh clone of commit 14cba0e, on 2026-12-25, with the
release runs and the extra rules beside it as above. The build folder's file times and the run's log give the stage
times.

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - kit copy, partition synthesis, layout to GDS and views
     - 13:53:44
     - 56 s
   * - partition sign-off: SIGNOFF PASS, 29 checks
     - 13:54:40
     - 20 min 44 s
   * - top synthesis and layout to GDS
     - 14:15:24
     - 1 min 41 s
   * - top sign-off: SIGNOFF PASS, 30 checks
     - 14:17:05
     - 12 min 14 s
   * - hand-off of both levels
     - 14:29:19
     - about 15 s
   * - project checks (``make -j 2 project-checks``), the ECO rehearsal included
     - about 14:29:35
     - 40 min 49 s
   * - release run of the partition: SIGNOFF PASS, 30 checks, lock passing
     - 14:30:31
     - 11 min 50 s
   * - release run of the top: SIGNOFF PASS, 31 checks, lock passing
     - 14:42:21
     - 15 min 50 s
   * - the kit's extra DRC rules on the top: drc PASS
     - 14:17:44
     - 29 min 29 s (the check 1,766 s)

The whole ``make signoff`` took 1 h 16 min 40 s (13:53:44 to 15:10:24) and ended with exit status 0. The layout
stages ran far faster than in the first run (the partition's from floorplan to GDS in 29 s), with the same
partition GDS as the first run's; no other job ran beside the partition's layout and sign-off.

.. code-block:: text

   SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almonte_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record
   release, partition: SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release, top:       SIGNOFF PASS almonte_tpg: 31 passed; not applicable: frozen, rebuilt, faults
   extra rules, top:   PASS  drc  3 of 3 items passed, 1766 s (partitions as signed-off black boxes)
   handoff: build/handoff/tpg_partition, 18 files
   handoff: build/handoff/almonte_tpg, 18 files
   trunk: PASS, 413 nets, 0 breaking the rule, 0 unrouted            (partition)
   trunk: PASS, 235 nets, 0 breaking the rule, 0 unrouted            (top)
   scan: PASSED, 4 chains                                          (1,375 flops each)
   scan: PASSED, 20 chains                                         (top 1,503, 1,503, 1,503 and 1,504)
   four_state: PASSED, 8747 cycles after reset
   flat-timing: PASSED
   check of tpg_partition at final: all passed
   check of almonte_tpg at final: all passed
   antenna: tpg_partition: 0 markers fail, 0 stand
   antenna: almonte_tpg: 0 markers fail, 0 stand
   mutant_proofs: 15 passed, 0 failed
   merge-probes: 3-tap build, case counts: D1a 26, D1b 0, D4 0
   merge-probes: 5-tap build, case counts: D1a 30, D1b 0, D4 2
   merge-probes: 12 passed, 0 failed
   merge-drain: passed
   merge-store: PASSED
   lockstep: 12 passed, 0 failed
   lockstep: 1 passed, 0 failed                                    (the deliberate copy fails: 75,317 mismatches)
   spare-report: tpg_partition passed
   spare-report: almonte_tpg passed
   spare-report-check-fails: passed, every fixture judged as expected
   pin-metal2: passed                                              (smallest landing 0.2159 um2, least 0.16)
   eco-compare: passed
   eco-equiv: against the patched RTL status 0 (0 is equal), against the released RTL status 1 (1 is not equal)
   eco-check-fails: passed, each check failed on its bad input

Figures
-------

Power on the ``workload`` run at the typical corner, by the sign-off's power check and ``scripts/power_table.py``
(run record *Power of release 1.3.1* for the method), with release 2.0's figures from its clean rebuild:

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 2.1
     - partition, 2.0
     - top, 2.1
     - top, 2.0
   * - power, ``workload`` at typical (mW); goals 43.0 and 217.7
     - 42.05
     - 42.56
     - 213.11
     - 215.52
   * - clock network (mW)
     - 3.90
     - 4.25
     - 10.04
     - 10.17
   * - registers (mW)
     - 13.93
     - 13.99
     - 29.32
     - 29.44
   * - other cells (mW)
     - 4.00
     - 4.11
     - 5.50
     - 5.59
   * - SRAMs, and at the top the partitions (mW)
     - 20.22
     - 20.22
     - 168.25
     - 170.32
   * - setup at sign-off (ns); floor +0.40
     - +1.495
     - +1.620
     - +0.604
     - +0.566
   * - hold at sign-off (ns); floor +0.05
     - +0.068
     - +0.088
     - +0.086
     - +0.092
   * - flat view, setup and hold (ns); floors +0.13 and +0.013
     -
     -
     - +0.555, +0.046
     - +0.364, +0.046
   * - static IR drop, worst rail
     - 0.064%
     - 0.072%
     - 0.374%
     - 0.208%
   * - placed standard cells, spares included
     - 35,720
     -
     - 36,996
     -
   * - synthesized cells
     - 26,413
     - 26,413
     - 24,745
     - 24,745
   * - mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The partition's clock network takes 0.35 mW less than release 2.0's, and its tree reaches the registers 0.13 to 0.18
ns earlier (*Almonte-TPG integration notes*, section Insertion delay). The merge (28.21 mW) is still the top's largest row of its
own. The goals in the sign-off configurations all passed at both levels, and ``make flat-timing`` held its floors;
its thinnest figure is hold at the fast corner in modes ``func`` and ``shift``, +0.046 ns. The vertical channel's north
half carries 115 nets on 117 tracks with 6 supply tracks, 74% (run record *Vertical channel of release 2.1*), and
the top's IR drop rose to 0.374% with the grid's single cut columns. The partition's pins land on Metal2 shapes of at
least 0.2159 um2 (``make pin-metal2``), 0.0719 um2 over the kit's 0.144 um2, and the partition's own sign-off ran
the kit's extra rules on them with no marker.

The files, by SHA-256 (first 8 digits): partition GDS ``ab368c27``, top GDS ``4fbb8b78``, top DEF ``4f1e3cf9``.

The routed pictures in ``doc/images`` are this run's ``routed.png`` of each level, scaled with ImageMagick
(``convert ... -resize 560x -colors 256 PNG8:``; 480 px for the partition), and the spare pictures are this run's
``make spare-pictures``, scaled to 800 px. ``runs/signoff.csv`` holds this run's recorded figures.

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone, on an otherwise idle machine) passed all 12 steps of ``make
test``: in 345 s on commit 14cba0e, and in 369 s on commit 898eaf2, which adds the README of this release to it.
