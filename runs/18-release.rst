Release run
===========

One ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"`` on a fresh clone of commit 723057d with an empty
build folder, on 2026-12-23, and then ``signoff run --release -j 8`` on each level's configuration in the same
clone. The clone had no lock folder beside it, so the ``lock`` check printed N/A there; it passes in the
working repository. Nothing was reused from earlier builds.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - kit copy, partition synthesis, layout to GDS and views
     - 06:02:44
     - 49 s
   * - partition sign-off
     - 06:03:33
     - 17 min 32 s
   * - top synthesis and layout to GDS
     - 06:21:09
     - 1 min 58 s
   * - top sign-off
     - 06:23:07
     - 14 min 21 s
   * - top views and hand-off
     - 06:37:28
     - 14 s
   * - scan shift, four-state simulation, flat timing, trunk and floorplan checks
     - 06:37:43
     - 28 s
   * - stricter antenna check, partition then top
     - 06:38:11
     - 32 min 45 s (partition 511 s, top 1454 s)
   * - partition release run
     - 06:42
     - 7 min 52 s
   * - top release run
     - 06:50
     - 13 min 11 s

The stricter antenna check runs KLayout on one core, and takes the longest of the project checks.

Verdicts
--------

.. code-block:: text

   06:21:05 SIGNOFF PASS tpg_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   06:37:28 SIGNOFF PASS almonte_tpg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   06:37:42 handoff: build/handoff/tpg_partition, 18 files
   06:37:42 handoff: build/handoff/almonte_tpg, 18 files
   06:37:44 scan: PASSED, 4 chains
   06:37:47 scan: PASSED, 20 chains
   06:37:51 four_state: PASSED, 8747 cycles after reset
   06:38:10 flat-timing: PASSED
   07:10:56 antenna: tpg_partition: 0 markers fail, 0 stand
   07:10:56 antenna: almonte_tpg: 0 markers fail, 0 stand
   07:10:56 antenna: passed
   exit 0 after 4093 s

   release, partition: SIGNOFF PASS tpg_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   release, top:       SIGNOFF PASS almonte_tpg: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release runs compared their figures with ``runs/signoff.csv`` as the ``make signoff`` run recorded it
(``record``, 17 of 17 items at the top). They judge only the sign-off command's own checks. Three items of the
project's own stand in ``signoff/pending`` (the latency rule, the merge's loss at odd close-sample totals, and
an undecided mutant equivalence proof), so the design is not signed off and was not tagged as a release.

Sign-off excerpts
-----------------

Partition (``make signoff`` run):

.. code-block:: text

   slack setup/func/slow_1p08V_125C 1.6994 ns (at least 0), u_front.slot1[1]$_DFF_PP1_/Q to u_front.pedestal1[13]$_DFF_PP0_/D
   slack hold/shift/fast_1p32V_m40C 0.072213 ns (at least 0), u_front.history3[84]$_DFF_PP0_/Q to u_coupled.y1_8[13]$_DFF_PP0_/SCD
   ir drop/VDD 0.05675 % (at most 1), 0.681 mV
   ir drop/VSS 0.060083 % (at most 1), 0.721 mV
   coverage lines 100 % (at least 90), 560 of 560 covered
   coverage branches 100 % (at least 90), 213 of 213 covered
   mutants all 93.333 % (at least 85), 28 of 30 caught
   mutants control 75 % (at least 70), 15 of 20 caught
   lvs top/tpg_partition compared 93815 instances, 34291 nets and 180 ports
   drc deck ran 862 KLayout rules

Top (``make signoff`` run):

.. code-block:: text

   slack setup/func/slow_1p08V_125C 0.55859 ns (at least 0), u_merge.g_bank[0].u_bank.u_sram.u_macro/A_DOUT[27] to u_merge.g_bank[0].u_bank.read_data[27]$_DFF_P_/D
   slack hold/shift/fast_1p32V_m40C 0.12023 ns (at least 0), raw_in[51] to u_passthrough_low.stage1[51]$_DFF_P_/D
   port_skew/func/slow_1p08V_125C/core_clk 0.16869 ns (at most 0.5)
   ir drop/VDD 0.1315 % (at most 1), 1.58 mV at clock_tap_horizontal (1708.56, 1141.05)
   ir drop/VSS 0.15492 % (at most 1), 1.86 mV at clock_tap_horizontal (1708.56, 1138.17)
   power 309.9 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   coverage lines 100 % (at least 90), 1025 of 1025 covered
   coverage branches 100 % (at least 90), 452 of 452 covered
   mutants all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
   mutants control 85 % (at least 70), 17 of 20 caught
   drc note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Flat timing (``make flat-timing`` in the same run):

.. code-block:: text

   mode       corner    setup  setup tns     hold   hold tns edge setup  edge hold  no rc misfits electrical
   func       slow      0.355      0.000    0.219      0.000      0.850      0.616      0       0          0
   func       fast      3.438      0.000    0.032      0.000      3.438      0.177      0       0          0
   func_fresh slow      0.698      0.000    0.254      0.000      1.110      0.689      0       0          0
   func_fresh fast      3.529      0.000    0.051      0.000      3.529      0.189      0       0          0
   shift      slow     12.538      0.000    0.219      0.000     12.538      0.616      0       0          0
   shift      fast     21.571      0.000    0.032      0.000     21.571      0.169      0       0          0

The routed layouts are those of the working build: each level's DEF has the same checksum (partition
``1eb0cdc0``, top ``5367608b``), and the GDS files differ only in their time stamps. The pictures in
``doc/images`` are from this run.

Extra DRC rules
---------------

The top's release run leaves out the kit's extra DRC rules, which a release of over 10,000 cells does. They ran
once with ``signoff run signoff/almonte_tpg.extra_rules.toml --only drc -j 4``, from 05:20 to 07:29 on the
working build's top, whose DEF equals the release run's. The kit's main rule groups (front, back and wells) and
five of the six extra groups ended with no marker. The sixth group, ``extra3`` (the latch-up rule LU.d1, substrate
tie Activ beyond Cont), was killed at about 06:06 by the machine's memory limit while the release run started
beside it, so the command's verdict on this run is an error, not a pass:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 7729 s
           error run: klayout exited with -9
   SIGNOFF FAIL almonte_tpg.extra_rules (not signed off): 0 passed; failed: drc

That group was started again by hand at 07:25, alone, with the command line that the sign-off command had written
for it, on the same checked GDS. It ended cleanly after 57 minutes (3414 s) with no marker, so every group of
the kit's extra rules has run on the release layout without a marker, the last one by hand rather than under the
sign-off command.

Kit antenna deck
----------------

The kit's own antenna deck, unmodified (``klayout -b -r antenna.drc``, deep mode, one thread), ran once on the
release run's top GDS in 1241 s. Its limits without a diode are clean there too, as the stricter check found. It
reports 60 markers of its limits with a diode on the supply nets:

.. code-block:: text

   Ant.e_TopMetal2  28
   Ant.e_TopMetal1  16
   Ant.f_TopVia2    16

They lie on the gates of the few decap cells that the router's antenna repair leaves in each partition
(``FILLER_ANT_*``, two in each partition and one at the top), whose gates are tied to the supplies, so a gate sees the whole
supply grid of the top. Neither the sign-off command nor the project's checks judge these rules. They stay open
and are named in the integration notes.
