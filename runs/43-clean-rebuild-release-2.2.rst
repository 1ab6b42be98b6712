Clean rebuild of release 2.2
============================

Two clean rebuilds were run, each a ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a fresh clone beside the
locked limits with an empty build folder, with ``signoff run --release -j 6`` on the partition and on the top in
the same clone once the project checks had run, and the kit's extra DRC rules on the top's GDS (``signoff run
signoff/almonte_tpg.extra_rules.toml --only drc -j 3``) beside them from the top's sign-off on, each with its own
``--out``. The first, of commit d791ad8, failed the top's electrical check on the AXI clock multiplexer's fanout
(run record *Rated load and partition clock trunk mends*) and was stopped. The second, of commit fe0289c, is the
release.

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - kit copy, partition synthesis, layout to GDS and views
     - 00:26:54
     - 1 min 9 s
   * - partition sign-off: SIGNOFF PASS, 29 checks
     - 00:28:03
     - 19 min 20 s
   * - top synthesis and layout to GDS
     - 00:47:23
     - 3 min 31 s
   * - top sign-off: SIGNOFF PASS, 30 checks
     - 00:50:54
     - 14 min 47 s
   * - hand-off of both levels
     - 01:05:41
     - about 20 s
   * - project checks (``make -k -j 2 project-checks``): all but the 3-tap merge probe pass
     - about 01:06
     - 29 min 50 s
   * - release run of the partition: SIGNOFF PASS, 30 checks, lock passing
     - 01:35:53
     - 13 min 20 s
   * - release run of the top: SIGNOFF PASS, 31 checks, lock passing
     - 01:49:13
     - 18 min 39 s
   * - the kit's extra DRC rules on the top: drc PASS
     - 00:50:54
     - 31 min 52 s (the check 1,909 s)

The whole ``make signoff`` took 1 h 9 min (00:26:54 to 01:35:53) and ended with exit status 2, from the 3-tap
merge probe alone; make ran every other project check (``-k``). The release runs and the extra rules ran in the
same clone, beside the locked limits.

.. code-block:: text

   SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almonte_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record
   release, partition: SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release, top:       SIGNOFF PASS almonte_tpg: 31 passed; not applicable: frozen, rebuilt, faults
   extra rules, top:   PASS  drc  3 of 3 items passed, 1909 s (partitions as signed-off black boxes)
   trunk: PASS, 449 nets, 0 breaking the rule, 0 unrouted            (partition)
   trunk: PASS, 220 nets, 0 breaking the rule, 0 unrouted            (top)
   scan: PASSED, 4 chains                                          (1,375 and 1,376 flops)
   scan: PASSED, 20 chains                                         (top 1,518, 1,519, 1,518 and 1,519)
   four_state: PASSED, 8747 cycles after reset
   flat-timing: PASSED                                             (setup +0.407, hold +0.062 ns)
   check of tpg_partition at 6_dpl: all passed
   check of almonte_tpg at final: all passed
   antenna: tpg_partition: 0 markers fail, 0 stand
   antenna: almonte_tpg: 0 markers fail, 0 stand
   mutant_proofs: 15 passed, 0 failed
   merge-probes: 3-tap build, case counts: D1a 0, D1b 0, D4 0     (FAILED: the listed miss)
   merge-probes: 5-tap build, case counts: D1a 30, D1b 0, D4 2
   merge-drain: passed
   merge-store: PASSED
   hit-queue: PASSED after 8 s
   rated-load: 54 runs in 38 s, 0 not as they must be
   trunk-choice: PASSED
   lockstep: 12 passed, 0 failed
   lockstep: 1 passed, 0 failed                                    (the deliberate copy fails)
   spare-report: passed at tpg_partition almonte_tpg
   spare-report-check-fails: passed, every fixture judged as expected
   pin-metal2: passed                                              (smallest landing 0.2159 um2)

Figures
-------

Power on the ``workload`` run at the typical corner, by the sign-off's power check, with release 2.1's figures from
its clean rebuild:

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 2.2
     - partition, 2.1
     - top, 2.2
     - top, 2.1
   * - power, ``workload`` at typical (mW); goals 43.0 and 217.7
     - 42.04
     - 42.05
     - 214.51
     - 213.11
   * - clock network (mW)
     - 3.96
     - 3.90
     - 10.96
     - 10.04
   * - registers (mW)
     - 13.86
     - 13.93
     - 29.61
     - 29.32
   * - other cells (mW)
     - 4.00
     - 4.00
     - 5.72
     - 5.50
   * - SRAMs, and at the top the partitions (mW)
     - 20.22
     - 20.22
     - 168.22
     - 168.25
   * - setup at sign-off (ns); floor +0.40
     - +1.531
     - +1.495
     - +0.449
     - +0.604
   * - hold at sign-off (ns); floor +0.05
     - +0.088
     - +0.068
     - +0.106
     - +0.086
   * - flat view, setup and hold (ns); floors +0.13 and +0.013
     -
     -
     - +0.407, +0.062
     - +0.555, +0.046
   * - static IR drop, worst rail
     - 0.073%
     - 0.064%
     - 0.367%
     - 0.374%
   * - synthesized cells
     - 26,423
     - 26,413
     - 26,424
     - 24,745
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 16 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.8%, 99.8%
     - 100%, 100%
   * - trunk report
     - 449 nets, clean
     - 413 nets, clean
     - 220 nets, clean
     - 235 nets, clean

The top's clock network and registers take 0.92 and 0.29 mW more than release 2.1's, for the drain's selects and
registered watermark leads; the block stays under its goal. The top's setup is its merge SRAMs' read
data. The top synthesizes to 1,679 cells more than release 2.1's, for the drain's target, its selects and the
registered watermark leads. The mutation draws changed with the RTL: the partition's score sits at the limits, and
its survivors of the new mark rule are caught by ``make hit-queue-test`` (run record *Rated load and partition clock
trunk mends*). The top's trunk report now holds the four nets into the partitions' clock pins, each with 2.7 um of
narrow wire at the pin, and fewer tree nets than before. With ``make -k``, a failed project check no longer stops the others, but the twelve probed bench runs of ``make
merge-probes`` were then the recipe of the same target as the failed 3-tap build, and did not run. They ran
afterwards on the same RTL with the target split (commit e7236f8, ``make merge-probes-runs``): 12 passed, 0
failed. The vertical channel's north half carries 119 signal and 6 supply tracks of 166 (75.3%, ``make
channel-usage`` in the same clone), one track over the plan's 75%; release 2.1 read 123.

The files, by SHA-256 (first 8 digits): partition GDS ``08141c54``, top GDS ``0f9fc302``, top DEF ``8cdee237``.

The routed pictures in ``doc/images`` are this run's ``routed.png`` of each level, scaled with ImageMagick
(``convert ... -resize 560x -colors 256 PNG8:``; 480 px for the partition), and the spare pictures are this run's
``make spare-pictures``, scaled to 800 px. ``runs/signoff.csv`` holds this run's recorded figures.

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone) passed all 15 steps of ``make test`` in 499 s on commit
033bfd2, which adds the README and run records of this release to commit fe0289c.
