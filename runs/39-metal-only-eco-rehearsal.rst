Metal-only ECO rehearsal
========================

The metal-only ECO stage (plan, section Metal-only ECO) was rehearsed on one change inside the partition, on the
routed partition and top of release 2.1. The change is not released and not in ``rtl/``: it stays as
``eco/apply_seen``, and ``make eco ECO=apply_seen`` applies it and runs its checks in the project checks of every
``make signoff``. The figures below are from the project checks of the clean rebuild of release 2.1 (run record
*Clean rebuild of release 2.1*, commit 14cba0e).

The change
----------

A sticky flag, set while an APPLY is busy and cleared by the reset, read as bit 1 of the partition's APPLY
register (``eco/apply_seen/rtl.patch``): one register and one read term in ``tpg_config``. It needs a spare
flip-flop for the flag, an OR for its set term, and an AND-OR for the read path. A first edit ORed the flag, under
the APPLY address decode, straight into the read register's input; the patch's sign-off found that register's next
state different from the patched RTL, because that input is the read value only on an answered read and the
register's own output otherwise. The edit now also qualifies the term by the read flag.

The netlist edit (``eco/apply_seen/edit.tcl``) names the released nets by instance pins: the busy register's
output, the read register's input, the read flag and the APPLY address decode (an input of the bit-0 read gate,
which is exactly address 0x7F). It asks for the nearest unused spares:

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - distance
   * - flag
     - ``spare_032_sdfrbpq_1_0``
     - 77.1 um from the busy register
   * - set term: NOR
     - ``spare_032_nor2_1_0``
     - 81.3 um from the busy register
   * - set term: inverter
     - ``spare_048_inv_2_0``
     - 155.3 um from the busy register
   * - read term: NAND of address and read flag
     - ``spare_048_nand2_1_0``
     - 82.0 um from the decode gate ``_40759_``
   * - read term: inverter
     - ``spare_044_inv_2_1``
     - 127.8 um from the decode gate
   * - read term: AND-OR-invert
     - ``spare_052_a21oi_1_0``
     - 39.1 um from the read register
   * - read term: inverter
     - ``spare_052_inv_2_1``
     - 19.0 um from the read register

The flag's clock pin moves from its tie onto the nearest leaf of the busy register's clock tree with fewer than
eight sinks: ``clknet_leaf_9_clk``, 95.1 um from the flag, a sibling of the busy register's leaf
``clknet_leaf_45_clk``, which fed seven clock gates. Its reset pin moves onto the nearest branch of the busy
register's reset tree with room: ``net5285``, 22.0 um from the flag, in the tree of ``net5541``. In all, 21 pins
move, 20 of them on spares and one on a released cell (the read register's input), and seven nets are new. The
stage routed 14 nets again (the seven new ones, the nets that lost or gained a pin, and the tie nets that lost
loads) with every other net's wires held fixed, and needed one try. The stage takes only spares with no pin under
another net's Metal1 wire, which the held wires would block (236 spares were passed over in this layout); the
inverters of the flag's own cluster were among them, so the set term's inverter came from cluster 048, 155.3 um
away. The stage's antenna check found 0 violations on the new nets.

Routed lengths in the patched DEF (sum of the wire segments): the flag's output ``eco_apply_seen``, to the NOR in
its own cluster and to the AND-OR-invert beside the read register, 756.3 um; ``eco_apply_read``, from the decode's
cluster to the read register's, 674.5 um; the set term's ``eco_apply_seen_n`` and ``eco_apply_seen_next`` 210.0 and
211.6 um; ``eco_apply_read_n`` 148.7 um; the read register's two new nets 33.6 and 22.0 um. The leaf
``clknet_leaf_9_clk`` grew to 468.9 um and the reset branch ``net5285`` is 109.6 um long. The two long nets run
between clusters that the edit chose by their distance to different released cells, so the straight-line figures of
the spare measure say little about a fix's wire (design review S7).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - instances (``make eco-compare``)
     - 93,715 instances in both, 0 added, removed, moved or resized; 21 pins moved, all named by the edit;
       35,113 nets kept wire for wire
   * - XOR by layer (``make eco-xor``)
     - 34 layers compared; Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ: 9 masks
       change; no layer below Metal1 differs
   * - the top with the patched partition (``make eco-top-xor``)
     - 34 layers compared outside the four partition instances: none differs, 0 masks
   * - the partition's abstract (``make eco-abstract``)
     - equal to the release's
   * - equivalence (``make eco-equiv``)
     - against the patched RTL: equal (exit 0, proved); against the released RTL: not equal (exit 1), the first difference at ``spare_052_a21oi_1_0``, the read term
   * - sign-off, logic (``make eco-signoff``)
     - size, structure, crossings, equiv, frozen and rtl pass
   * - sign-off, timing
     - parasitics, electrical, corners, slack, constrained, exceptions, clocks and sdc pass; setup +1.495 ns and hold +0.068 ns (+0.067905 ns against the release's +0.067927 ns), above 2.1's floors of +0.40 and +0.05 ns
   * - sign-off, DRC and LVS
     - drc with the kit's extra rules (968 s) and lvs pass
   * - sign-off, placement, macros, grid, routing, antenna
     - placement, macros, grid, routing and antenna pass
   * - trunk report of the patched partition
     - clean, 412 nets: ``clknet_leaf_9_clk`` fed only clock gates in the release (one of its 413 trunk nets) and
       now also the flag's clock pin, so the report counts it as a leaf; it keeps its trunk rule
   * - the checks on bad inputs (``make eco-check-fails``)
     - each check fails on its bad input: the comparison on a DEF with one cell moved by 0.48 um (1 fault), the XOR on a GDS with one cell moved (Activ, GatPoly, Cont and pSD differ), and the top XOR on a top GDS with one cell moved outside the partitions (6 layers differ)

Sign-off checks run and not run
-------------------------------

On the patched layout the sign-off command ran the groups logic (size, structure, crossings, frozen, equiv against
the patched RTL's synthesis, rtl against the patched RTL), timing (corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions), decks (drc with the kit's extra rules, lvs) and the layout checks placement, macros,
grid, routing and antenna, each with its own folder. It did not run the function group (design, bench, coverage,
mutants, gatesim) nor power and ir, which read the bench: the locked bench checks the released function, and reads
the APPLY register, so it would fail the changed one. Nor did it run the project group (lock, rebuilt, levels,
goals, faults, record), which judges a release. The flag is a register that scan cannot load: the spare flip-flop's
scan inputs stay tied.

The GDS checksums that the XOR read: release partition ``ab368c27``, patched partition ``af28f17c``; the top's XOR read the
release top ``4fbb8b78`` and the top built with the patched partition ``1ef40cb5``.
