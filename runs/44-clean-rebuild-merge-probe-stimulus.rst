Clean rebuild with the 3-tap merge probe stimulus
=================================================

Commit a6763d4 takes the current top-level testbench, which changes the ``merge_drain`` stimulus of builds with
three wire taps and, in builds with ``MERGE_PROBES``, the wait before the core reset inside the drain sample. The
RTL, constraints and layout scripts are release 2.2's (commit fe0289c).

Before the clean rebuild, in the working tree at commit 5d41f72 (the testbench alone on top of release 2.2):

- ``make merge-probes``: the twelve probed bench runs passed; the 3-tap build reached D1a in 11 cycles and passed,
  the 5-tap build D1a in 30 and D4 in 2 and passed. The 3-tap run printed "entries of an emptied drain sample: 1"
  and "core resets with the drain sample open ahead of its watermarks: 2".
- ``signoff run --only lock,design,bench`` on each level, each with its own ``--out``: ``lock``, ``design`` and
  ``bench`` passed on both (15 and 16 bench items).
- A scratch clone with the drain's hold removed (``tests/merge_store/no_hold.patch``), through ``make
  merge-probes-taps MERGE_PROBE_TAPS="3 1"``: the 3-tap build lost primitives ("late entries of the drain sample:
  close 14 partition 1: 0 of 1 left the port" and more) and failed; the 1-tap build lost none and failed only on
  its reach counts, since one tap reaches none of the cases.

The clean rebuild was a ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a fresh clone of commit a6763d4 beside
the locked limits with an empty build folder, followed by ``signoff run --release -j 6`` on the partition and on
the top in the same clone, each with its own ``--out``. Nothing else ran on the machine. The start times are read
from the build folder's files.

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - kit copy, partition synthesis, layout to GDS and views
     - 03:45:52
     - 1 min 31 s
   * - partition sign-off: SIGNOFF PASS, 29 checks
     - 03:47:23
     - 22 min 3 s
   * - top synthesis and layout to GDS
     - 04:09:26
     - 3 min 42 s
   * - top sign-off: SIGNOFF PASS, 30 checks
     - 04:13:40
     - 17 min 1 s
   * - hand-off of both levels
     - 04:30:41
     - about 30 s
   * - project checks (``make -k -j 2 project-checks``): all pass
     - about 04:31
     - 35 min 32 s
   * - release run of the partition: SIGNOFF PASS, 30 checks, lock passing
     - 05:06:42
     - 15 min 52 s
   * - release run of the top: SIGNOFF PASS, 31 checks, lock passing
     - 05:22:34
     - 20 min 53 s

The whole ``make signoff`` took 1 h 21 min (03:45:52 to 05:06:42) and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almonte_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record
   release, partition: SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release, top:       SIGNOFF PASS almonte_tpg: 31 passed; not applicable: frozen, rebuilt, faults
   trunk: PASS, 449 nets, 0 breaking the rule, 0 unrouted            (partition)
   trunk: PASS, 220 nets, 0 breaking the rule, 0 unrouted            (top)
   scan: PASSED, 4 chains
   scan: PASSED, 20 chains
   four_state: PASSED, 8747 cycles after reset
   flat-timing: PASSED
   check of tpg_partition at 6_dpl: all passed
   check of almonte_tpg at final: all passed
   antenna: tpg_partition: 0 markers fail, 0 stand
   antenna: almonte_tpg: 0 markers fail, 0 stand
   mutant_proofs: 15 passed, 0 failed
   merge-probes: 12 passed, 0 failed
   merge-probes: 3-tap build, case counts: D1a 11, D1b 0, D4 0, run in 4 s
   merge-probes: 5-tap build, case counts: D1a 30, D1b 0, D4 2, run in 3 s
   merge-probes: builds with 3 5 wire taps, 0 failed
   merge-drain: passed
   merge-store: PASSED
   hit-queue: PASSED after 9 s
   rated-load: 54 runs in 47 s, 0 not as they must be
   trunk-choice: PASSED
   lockstep: 12 passed, 0 failed
   lockstep: 1 passed, 0 failed                                    (the deliberate copy fails)
   spare-report: passed at tpg_partition almonte_tpg
   spare-report-check-fails: passed, every fixture judged as expected
   pin-metal2: passed                                              (smallest landing 0.2159 um2)

Against the clean rebuild of release 2.2 (commit fe0289c):

- The partition's GDS (``08141c54``), the top's GDS (``0f9fc302``) and the top's DEF (``8cdee237``) have the same
  SHA-256.
- ``runs/signoff.csv``, which ``--record`` rewrote, is unchanged.
- The two runs' sign-off reports of each level differ only in check times, folder names in item texts and the
  testbench's hash. The flat timing reports of all six mode and corner pairs have the same SHA-256, so the
  figures of the README's table (run record *Clean rebuild of release 2.2*) stand for this run too.

The extra DRC rules were not run again, since the top's GDS is the one that passed them.

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone) passed all 15 steps of ``make test`` in 548 s on commit
96d4720, which adds the README, the design review's text and this record to commit a6763d4.
