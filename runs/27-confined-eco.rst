Confined merge drain ECO
========================

Release 1.2's ECO stage let its slew and timing repairs judge every net of the top on estimated wires, so they
buffered nets that the patch does not touch: the core reset's branch at the register file, which cost 1.06 ns of
recovery slack, and a merge SRAM read, which became the top's worst setup path. The stage now marks every old cell,
and every net that the patch neither creates nor moves pins of, don't-touch before the repairs, and lifts the marks
before it writes the layout. The repairs may then buffer, size, move, remap and clone only the patch's own gates
and the 86 nets that the patch creates (28) or moves pins of (58). The pass that sized old cells is gone, and old
cells are locked around every legalization, the routed repair's included.

A check after the stage (``eco/eco_guard.py``, run by the ECO rule) compares the released and the patched DEF. It
fails on an old cell that was resized, moved or removed, and on an old net outside the patch whose pins changed,
and it lists the old nets that the router reopened. On release 1.2's ECO layout (kept from the working build,
DEF ``8874ab19``) it fails:

.. code-block:: text

   eco_guard: cells added: 303
   eco_guard: old nets outside the patch that the router reopened: 236
   eco_guard: faults: 197
   eco_guard: FAULT old net _00487_ changed pins: gained [rebuffer21381/A] lost [max_cap12082/A]
   eco_guard: FAULT old net net12051 changed pins: gained [load_slew21366/A] lost [...drain_index[1]$_DFFE_PP0P_/RESET_B ...]
   eco_guard: FAIL, the ECO changed cells or nets outside the patch

It also failed once on the confined stage itself: the routed repair's detailed placement moved three old cells
(``_19325_``, ``_22165_``, ``load_slew12900``) by up to 2.9 um, because don't-touch does not stop a move. The
stage now locks old cells around that call, and the check passes: 34,232 old cells as released, 83 cells added,
the patch's 58 old nets and 83 new nets routed, and 73 old nets reopened by the router (listed in
``reports/confinement.rpt``).

.. figure:: ../doc/images/almonte_tpg_eco_confined_strip.png

   The merge strip after the confined ECO, with its 83 added cells in red (working build of commit 1e85ad0,
   ``make eco-final``). Most stand beside the drain logic under the two merge SRAMs; the others are the repair's
   buffers next to the old loads of the patch's nets.

Repair
------

Confined to the patch with the 1.2 options (no logic rebuilt), the repair ended at -0.173 ns on estimated wires
and the patched paths came to +0.087 ns at sign-off, since the paths through the cone are mostly old logic. With
the repair allowed to rebuild the new gates' cones (which the don't-touch marks keep off old gates) it reached
+0.206 ns on estimated wires, +0.390 ns by the router's extraction after the first detailed route, and +0.414 ns
after a routed repair on extracted wires. Raising that repair's target to 0.75 ns, letting it close every
reachable end, or keeping every gain changed no patched path by more than 16 ps. The goals of the ECO follow the
confined patch: at most 120 cells added, none removed and 360 nets rerouted.

Results
-------

Working build of commit ``1e85ad0`` (DEF ``81ddf4d0``, GDS ``86e2fad1`` once written without time stamps), with
``signoff run signoff/almonte_tpg_eco.toml --only slack,electrical,frozen -j 8`` (all three passed) and the flat
timing check on those parasitics (passed). No whole sign-off run and no clean rebuild have run on this ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - confined ECO
   * - cells added, removed, moved or resized
     - 
     - 303, 0, 0, 0
     - 83, 0, 0, 0
   * - nets rerouted
     - 
     - 793
     - 214
   * - recovery at the register file (sign-off)
     - +1.664 ns
     - +0.606 ns
     - +1.664 ns
   * - worst hold (sign-off)
     - +0.063 ns
     - +0.063 ns
     - +0.063 ns (shift, fast)
   * - hold in ``func_fresh`` at slow (sign-off)
     - +0.455 ns
     - +0.446 ns
     - +0.455 ns
   * - setup through the patched cone (sign-off)
     - 
     - +0.412 ns
     - +0.274 ns
   * - setup off the cone (router's extraction, SRAM read to ``read_data[3]``)
     - +0.415 ns at sign-off
     - +0.397 ns at sign-off
     - +0.414 ns; not in the partial run's report
   * - flat setup, ``func`` at slow
     - +0.138 ns
     - +0.197 ns
     - +0.047 ns
   * - flat hold, ``func`` at fast
     - +0.026 ns
     - +0.024 ns
     - +0.032 ns
   * - flat hold, shift at fast
     - +0.013 ns
     - +0.016 ns
     - +0.020 ns
   * - detailed route and antennas
     - 
     - 0 and 0
     - 0 and 0

Every figure off the patched cone that was measured is kept. The paths through the cone miss the +0.4 ns bar by
0.13 ns, and the flat view's setup misses +0.138 ns by 0.09 ns. The worst, from ``u_merge.u_store.drain_index[3]``
to ``u_merge.g_bank[0].u_bank.read_request_address[5]``, had +0.500 ns in release 1.1: there one ``sg13g2_a21o_2``
(0.249 ns) stood between ``remap18166`` and ``_24806_``, and the patch puts two inverters, an ``a21oi``, a
``nand2`` and a buffer there (0.465 ns). The 4.8 ns ahead of ``remap18166`` are old logic with slow edges
(``_22074_``, a ``sg13g2_nand4_1`` driving 39 fF, takes 0.861 ns), which release 1.2 sped up by buffering old nets,
as the confinement now forbids. The router's extraction reads those old nets with about 10% less capacitance than
sign-off does and this path 0.28 ns better (+0.550 ns against +0.274 ns), so the routed repair took it for met.

Mutant 96
---------

Control mutant 96 of the patched top's draw (``tpg_front.sv`` line 66, ``slot1 == LAST_SLOT`` stuck at 0 in
``u_part1``) lets the front's slot counter leave slot 59 only on ``lane_first``. No legal stimulus shows it: the
distributor raises ``lane_first`` on every strobe that its own count puts at slot 0, a missing ``smp_first``
included, and on every realignment, and each partition takes its strobe and frame start as delayed copies. Only a
raised ``scan_en`` lets the counter run on its own. ``make mutant-proofs`` now proves it invisible on an assembly of
both reset synchronizers, the distributor (register file's ready flag free), partition 1's lane registers and clock
gate, and the front. An invariant, proved by induction in function and in test mode, says that every strobe
without a frame start follows a slot below 59; it fails with ``scan_en`` at 1 (frame 23) and with a distributor that
raises frame starts only on ``smp_first`` (frame 125). With that, the mutated front is proved equal to the released
one at every output, in both modes; the same expression stuck at 1 ends not equivalent at step 104. The 15 proofs
ran in 11 minutes (``sh scripts/mutant_proofs.sh``, 15 passed). The sign-off command does not read these proofs, so
its count stays 28 of 30 and 17 of 20 (``signoff run --only mutants`` on the patched top, 814 s).

Not done: the whole sign-off run, the clean rebuild and the release runs of this ECO, the mutants and coverage on
it, and the flat view's setup and the patched paths' bar, which stay open.

The kit's extra DRC rules (``signoff run signoff/almonte_tpg_eco.extra_rules.toml --only drc -j 3``) were started
alone on this GDS and stopped after 45 minutes with no result. Writing GDS files without time stamps had rebuilt the
partition's GDS as well, so the partition's passing sign-off no longer matched it and the top was checked with the
partitions inside (a 184 MB checked GDS, three rule groups at up to 13 GB). Release 1.2's run of these rules, whose
working build had no partition sign-off, most likely met the same. The partition's sign-off must pass on the
build's current GDS before the extra rules run.
