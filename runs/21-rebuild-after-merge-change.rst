Rebuild after the merge change
==============================

The merge's bank mapping changed after RTL freeze (commit 4e3ba17, run record *Latency rule and merge banks*), so
both levels were built and signed off again. The change is two exclusive-or gates in the top. It moved the top's
synthesis and, through it, every later stage, and three faults of the flow showed up on the new layout. Each was
fixed in the flow, and one clean ``make signoff`` then passed.

Trunk pin entries
-----------------

The top's trunk report failed on two nets. Two trunk buffers, one among other clock buffers in the south ring and
one among the pass-through registers in the horizontal channel, had no free Metal4 track above their inputs, and
the double-width trunk reached each over 2.4 um of default-width Metal3, beyond the report's 2 um pin reach:

.. code-block:: text

   clknet_0_clock_tap_south_east_net        FAIL rule CLOCK_TRUNK  fault Metal3 w0.20 2.2, ...
   clock_tap_horizontal_delay_net9964       FAIL rule CLOCK_TRUNK  fault Metal3 w0.20 2.2, ...
   trunk: FAIL, 234 nets, 2 breaking the rule, 0 unrouted

The clock tree stage now keeps two sites free on each side of the 91 trunk buffers in the rings and channels
(commit 4e122a9). The report passes, and the flow's timing and area came out the same to the last digit. Padding
the strip's trunk buffers too (231 buffers) also passed, but cost 74 ps of setup in the flow, and padding every load
of a trunk (994 cells) left global routing with 12 overflowed cells.

Global routing ends with 6 overflowed cells, all in the strip around the merge SRAMs' pin edge (9 before the clock
change below, 0 at the release). Detailed routing still ends with no violation, so the stage was not held back.

Shift-mode port skew
--------------------

The top's sign-off failed one clock item (run in ``build/signoff_top_a`` of the working repository):

.. code-block:: text

   fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.419 ns (at most 1.2), u_axi_slave.aw_address[10]$_DFFE_PP_/CLK
   at 4.237, mean 2.818; 77 of 979 port registers over

The AXI clock's 15 balance stages sat behind its scan multiplexer, so in shift mode they delayed the scan clock
too, which reaches the multiplexer late over its long wire from the south edge (1.73 ns at the multiplexer's input
against 1.38 ns at the release). The stages now go ahead of the multiplexer's functional input (commit 1a07cb1). The
shift mode's port skew fell to 0.430 ns, and the AXI clock's own port skew in mode ``func`` is 0.003 ns.

Decap cells and the kit's antenna deck
--------------------------------------

The router's antenna repair refills the rows that it opens with decap cells, whose gates are tied to the supplies.
The kit's own antenna deck had counted the whole supply grid against them, with 60 markers of its rules with a
diode on the released top (run record *Release run*). The route stage now replaces them with plain fill (commit
7c04b78): two in each partition here. The kit's unmodified deck (``antenna.drc``, deep mode, one thread) then ran
once by hand on the final top GDS, whose DEF has the same checksum as the clean run's (``057d0a3e``), from 09:53 to
10:12, and wrote a report with no marker in any of its 31 rule categories. Its exit status was not captured; the
log ends at the last rule, as the earlier run's did.

Synthesis and the long-life script
----------------------------------

Synthesis reported an SDC line that fails only as a warning (SDC-002), so an unknown long-life mode went through it
(run record *Long-life script on bad inputs*). The synthesis step now fails on that warning (commit 16fe578). On a
copy of the partition's functional SDC with the mode ``func_aged`` it exited 2 after writing its netlist:

.. code-block:: text

   Warning: [SDC-002] /tmp/badsdc/long_life.tcl:44: long_life.tcl: unknown mode 'func_aged', expected one of func func_fresh shift
   synthesis: tpg_partition: an SDC line failed (SDC-002 in /var/cache/almonte-build/synbad/tpg_partition/run/synth.log)

Clean run
---------

One ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on a fresh clone of commit e00816b with an empty build folder,
then ``signoff run --release -j 8`` on each level in the same clone. Commits after e00816b change only documents,
records and one mutant patch in ``tests/cases``. The stage times come from the build folder's file times.

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - kit copy, partition synthesis, layout to GDS and views
     - 11:47:57
     - 42 s
   * - partition sign-off
     - 11:48:39
     - 13 min 53 s
   * - top synthesis and layout to GDS
     - 12:02:32
     - 1 min 9 s
   * - top sign-off
     - 12:03:41
     - 10 min 39 s
   * - top views and hand-off
     - 12:14:20
     - 12 s
   * - scan shift, four-state simulation, flat timing, trunk and floorplan checks
     - 12:14:32
     - about 40 s
   * - stricter antenna check, partition then top
     - about 12:15
     - 23 min (top from 12:20:42 to 12:38:21)

The whole run took 50 min 39 s. The release runs followed in the same clone, the partition's from 12:44 (9 min 0 s)
and the top's after it (11 min 25 s):

.. code-block:: text

   release, partition: SIGNOFF PASS tpg_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   release, top:       SIGNOFF PASS almonte_tpg: 30 passed; not applicable: lock, frozen, rebuilt, faults

They compared their figures with ``runs/signoff.csv`` as the ``make signoff`` run recorded it. The clone had no lock
folder beside it, so ``lock`` printed N/A there; it passes in the working repository.

.. code-block:: text

   SIGNOFF PASS tpg_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almonte_tpg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   trunk: PASS, 182 nets, 0 breaking the rule, 0 unrouted            (partition)
   trunk: PASS, 234 nets, 0 breaking the rule, 0 unrouted            (top)
   scan: PASSED, 4 chains
   scan: PASSED, 20 chains
   four_state: PASSED, 8747 cycles after reset
   flat-timing: PASSED
   antenna: tpg_partition: 0 markers fail, 0 stand
   antenna: almonte_tpg: 0 markers fail, 0 stand

Top (partition figures equal those of the release run):

.. code-block:: text

   slack setup/func/slow_1p08V_125C 0.41468 ns (at least 0), u_merge.u_store.drain_index[3]$_DFFE_PP0P_/Q to u_merge.u_store.desc_head[194]$_DFFE_PP_/D
   slack hold/shift/fast_1p32V_m40C 0.062909 ns (at least 0), raw_in[81] to u_passthrough_high.stage1[9]$_DFF_P_/D
   port_skew/func/slow_1p08V_125C/core_clk 0.14703 ns (at most 0.5)
   port_skew/shift/slow_1p08V_125C/scan_clk 0.42954 ns (at most 1.2)
   ir drop/VDD 0.20842 % (at most 1), 2.5 mV at clock_tap_horizontal (1694.64, 1126.95)
   ir drop/VSS 0.15783 % (at most 1), 1.89 mV at clock_trunk_partitions (1708.56, 1123.05)
   power total 310.1 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   mutants all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 2 set aside)
   mutants control 85 % (at least 70), 17 of 20 caught

Flat timing:

.. code-block:: text

   mode       corner    setup  setup tns     hold   hold tns edge setup  edge hold  no rc misfits electrical
   func       slow      0.138      0.000    0.219      0.000      1.249      0.572      0       0          0
   func       fast      3.502      0.000    0.026      0.000      3.584      0.151      0       0          0
   func_fresh slow      0.532      0.000    0.254      0.000      1.523      0.688      0       0          0
   func_fresh fast      3.566      0.000    0.051      0.000      3.684      0.190      0       0          0
   shift      slow     17.885      0.000    0.219      0.000     17.885      0.523      0       0          0
   shift      fast     23.820      0.000    0.013      0.000     23.820      0.139      0       0          0

.. list-table::
   :header-rows: 1

   * - top figure
     - release (723057d)
     - this run (e00816b)
   * - setup, sign-off
     - +0.559 ns
     - +0.415 ns
   * - hold, sign-off (worst mode and corner)
     - +0.120 ns
     - +0.063 ns
   * - flat setup, func slow
     - +0.355 ns
     - +0.138 ns
   * - flat hold, worst
     - +0.032 ns (func fast)
     - +0.013 ns (shift fast)
   * - shift port skew
     - 1.047 ns
     - 0.430 ns
   * - routed wire
     - 3.664 m
     - 4.007 m
   * - IR drop, VDD and VSS
     - 0.132% and 0.155%
     - 0.208% and 0.158%
   * - mutants, all and control
     - 26 and 17 of 30 and 20
     - 27 and 17

Every margin at the top shrank. The new netlist took a different course in the timing-driven placement: its
half-perimeter wire length after placement rose from 3.74 to 4.34 m, and the routed wire from 3.66 to 4.01 m. The
flat view's hold in shift mode at the fast corner, 13 ps, is the thinnest figure of the block. It was not worked
further.

Extra DRC rules
---------------

``signoff run signoff/almonte_tpg.extra_rules.toml --only drc -j 2`` ran on the working repository's top, whose DEF
has the clean run's checksum, from 11:48 to 12:36, beside the clean run and with two jobs to stay within memory:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2878 s
           note: black boxes, not checked inside: tpg_partition (passed in /var/cache/almonte-build/signoff_part_a/report.json)
           note: density was not checked

Every group of the kit's extra rules ran to the end under the sign-off command, with no marker. The partitions are
black boxes in that run. Their own sign-off runs the full deck, extra rules included (862 rules, against the 590 of
the top's release configuration), and passed.
