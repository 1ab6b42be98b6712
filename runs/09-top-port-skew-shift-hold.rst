Top port skew, shift-mode hold and slew
=======================================

The top was rebuilt from the RTL of commit 5a30405 (top synthesis +0.581 ns,
24,797 cells) and the partition views written at 01:49, with the flow of
commit 54bfcd1. A sign-off subset (placement, macros, grid, routing, antenna,
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions) on the routed top of record 07-top-route had failed three checks:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/core_clk: 0.89932 ns (at most 0.5), u_passthrough_low.stage1[4]$_DFF_P_/CLK at 1.218, mean 2.117; 158 of 432 port registers over
   fail hold/shift/slow_1p08V_125C: -0.60479 ns (at least 0), s_axi_aresetn to u_axi_reset_sync.stage1$_DFF_P_/D; 73 of 12360 endpoints miss
   fail removal/shift/slow_1p08V_125C: -0.27936 ns (at least 0), s_axi_aresetn to u_axi_slave.s_axi_arready$_DFF_PP0_/RESET_B; 5 of 498 endpoints miss
   fail slew/func/slow_1p08V_125C: 73 pins over; worst load_slew9927/A 2.458 ns (at most 1.2)

Port skew
---------

Port budgets count from the mean clock arrival of all registers, and 5,354
of the 5,904 core-clock registers hang on the strip's tap, below four levels
of the tree builder. The rings and channels have short trees, so their
registers, the pass-through and lane stages among them, took the clock up to
1 ns earlier. Arrivals by tap at the slow corner, routed and extracted:

.. list-table::
   :header-rows: 1

   * - tap
     - registers
     - before (ns)
     - after (ns)
     - buffers added
   * - strip
     - 5,354
     - 2.167
     - 2.151
     - 0
   * - south ring, west half
     - 87
     - 1.157
     - 2.161
     - 7
   * - south ring, east half
     - 168
     - 1.288
     - 2.262
     - 7
   * - horizontal channel
     - 144
     - 1.748
     - 2.096
     - 3 (2 runs of 72)
   * - vertical channel
     - 36
     - 1.438
     - 2.227
     - 6
   * - west ring, south and north halves
     - 33 and 49
     - 1.568 and 1.591
     - 2.015 and 2.061
     - 3 and 3
   * - east ring, south and north halves
     - 16 and 17
     - 1.582 and 1.522
     - 2.022 and 2.131
     - 3 and 5

After the tree, ``flow/almonte_tpg.clock_balance.tcl`` adds buffers behind
each ring and channel tap, one at a time, until the tap's registers reach the
strip's mean arrival at the slow corner by the placement estimate. Buffers
scale alike at every corner, so one balance serves all three. The first
stage splits the tap's loads into runs of at most eight, which also mends
the horizontal tap's 16 branches (a fanout fault that the rebuilt netlist
had brought). The chains are trunk nets, so they get the trunk rule and
layers and pass the trunk report.

Shift mode
----------

In shift mode the AXI registers take ``scan_clk`` through a chain of four
inverters on its way to the AXI clock multiplexer, about 1 ns after the core
registers in the first rebuilt layout (0.34 ns in the final one), while the
tester's inputs count from the mean of all registers.
The flow repaired hold only in mode ``func``, where both resets carry a
false hold path. The top's repair script, which the tree and global-route
stages now source after their own repairs, adds mode ``shift`` with a slow
and a fast scene and repairs hold in all four scenes, at the top's hold
margin, now 0.15 ns.

Slew
----

Of the 73 pins over the limit, 46 were scan enable inputs (``SCE``) and the
other 27 the inputs and outputs of buffers; the previous layout was not
kept, so their nets were not traced. The timer here gives a net under case
analysis no slew, so repair never saw the scan enable, which is constant in
every mode, and sign-off times it all the same. The repair script frees
``scan_en`` and ``test_mode`` for a pass of ``repair_design -case_ports``
with a 35% slew margin and a 15% capacitance margin, before and after setup
repair. At global route those wires are estimated from the placement, since
nets that an earlier repair made have no route yet and counted as no wire;
with the routing estimate one buffer was left driving 2 mm of scan enable
(1.523 ns at sign-off).

Results
-------

Sign-off subset, worst of each check over all modes (``build/signoff_top_sub``
before, ``build/signoff_top_sub5`` after):

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - port skew, core clock, slow (limit 0.5 ns)
     - 0.899 ns, 158 of 432 over
     - 0.136 ns
   * - port skew, core clock, typical
     - 0.591 ns, 110 over
     - 0.082 ns
   * - port skew, core clock, fast
     - 0.419 ns
     - 0.077 ns
   * - hold, shift, slow and fast
     - -0.605 and -0.099 ns
     - +0.307 and +0.059 ns
   * - removal, shift, slow
     - -0.279 ns
     - +1.374 ns
   * - hold, func, fast
     - +0.081 ns
     - +0.065 ns
   * - setup, func, slow
     - +0.619 ns
     - +0.511 ns
   * - slew, slow (limit 1.2 ns)
     - 73 pins over, worst 2.458 ns
     - 0 over, worst 1.058 ns
   * - checks failed
     - slack, clocks, electrical
     - none of the 13

Three subset runs on the way failed electrical only: with a 20% slew margin
and the routing estimate 3 and then 9 pins stayed over (worst 1.357 and
1.259 ns), and at 35% with the routing estimate 15 (the 2 mm net above).

The flow's own reports of the final layout: setup +0.529 ns at slow, hold
+0.077 ns at fast (+0.117 without aging), global-route overflow 1 over the
strip's adjusted capacity, no router violation, no antenna violation, trunk
report PASS with 203 nets, 7,662,309 um2. At global route the flow's report
reads -0.139 ns of setup, after the repairs had reached +0.489 ns by their
own estimate, and the routed layout is again at +0.529 ns.

The partition's routed layout and views were rebuilt by the same make run
with the hooked tree and global-route scripts; its timing report
(``build/pnr/tpg_partition/reports/timing.rpt``) is identical to the one of
its own run at 01:44.

Whole sign-off run
------------------

The whole run of the same layout (``build/signoff_top_full``, 37 minutes,
1,729 s of it DRC without the kit's extra rules) passed 27 checks and ended
FAIL on four:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - structure
     - fail
     - 16 constant upper read data outputs and 22 ignored write and address
       inputs were not yet listed as allowed; the configuration that the run
       read was older than the one that lists them, and the check was not run
       again
   * - lvs
     - error
     - nothing shows the partition's layout clean until its own run passes
   * - levels
     - fail
     - no run of the partition's own has judged this partition GDS
   * - record
     - error
     - no row for the top in the sign-off record, which a run with
       ``--record`` writes
   * - frozen, rebuilt, faults
     - not applicable
     - nothing listed

Slack, clocks, electrical, drc, routing, antenna, equiv, rtl, gatesim,
crossings, power (44.5 mW) and ir passed with the figures of the subset.

Once the partition's own run with ``--record`` had passed on its GDS, a run
of structure, lvs and levels alone on the same top layout and the current
configuration (``build/signoff_top_levels``) passed all three: 16 constant
outputs and 22 unread inputs listed, lvs 11 of 11 with the partition and
merge SRAMs as black boxes, levels 1 of 1. The top then lacks only its row in
the sign-off record; no whole run with ``--record`` was made.

Not checked here: the flow's dependencies in ``flow/flow.mk`` do not name the
two new top scripts, so a change to them alone rebuilds nothing (these runs
used ``make -W flow/almonte_tpg.cfg.tcl``). Flat timing across the
partitions was not run.
