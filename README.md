# Almonte-TPG

The Almonte-TPG is the trigger primitive generator for the 240 induction wires of the two planes of a liquid-argon
TPC. It takes four 16-bit sample lanes at 117.1875 MHz (60 wire slots of 1.953125 MHz samples), subtracts pedestals,
undoes the wire response in time and across wires, regularizes, finds hits and sends 64-bit primitives in time order
on one east-edge port. It is built on IHP SG13G2 for a 20-year life, closed under an end-of-life aging derate, as four
identical hardened partitions (`tpg_partition`, four two-port SRAMs each) in a 2 x 2 array and a top (`almonte_tpg`,
two single-port SRAMs) with the AXI4-Lite register file, the sample distributor, the edge-wire exchange, a 144-bit
pass-through and the time-ordered merge.

![Routed top level: four partitions, the channels and the strip with the merge SRAMs](doc/images/almonte_tpg_routed.png)

**Status: not signed off.** One `make signoff` from a clean checkout of commit 5032642 gives SIGNOFF PASS at both
levels, and every project check passes (scan shift, four-state simulation, flat timing, trunk reports, floorplan
checks, the stricter antenna check). One item that the project's own testbench found stays open in
`signoff/pending`, so the design is not signed off: the interface's latency rule (a primitive leaves within 480
strobes of its close sample's frame start, or else in a gapless run of transfers at the port) fails in one case.
Behind full hit queues, the drain waits two cycles for the upper halves' watermark, and 115 of 8,532 primitives leave
after that gap. The rule's amendment and two changes of the merge's insert order did not mend it.

The top's mutant score is 28 of 30 over all modules and 18 of 20 in control logic. Of the survivors, three are
proved invisible on the smallest assemblies of RTL modules that hold all their readers (`make mutant-proofs`),
which the sign-off command does not read. The fourth (control mutant 97, the front's slot wrap without a frame
start) rests on reasoning and simulation only. The testbench case that reaches the merge's write-buffer match
depends on release points found by simulation, and a later timing change could make it miss the case unnoticed.
The vertical channel's north half carries 79% of its upright tracks with the supply vias, above the plan's 75%
(design review C2), with 35 tracks free for a metal-only ECO. The flat view's hold in shift mode at the fast corner
is 13 ps, the thinnest margin of the block. The tool-specific parts of the flow and their versions are in
`tools/README.rst`.

## Targets and results

Figures from the clean `make signoff` run of commit 5032642 on 2026-12-23 (run record
`runs/23-clean-rebuild-after-mutant-tests.rst`; the layout is that of commit e00816b), at the slow corner (1.08 V,
125 C) in mode `func` unless a row says otherwise.

| target | specification | partition | top |
|---|---|---|---|
| clock | 117.1875 MHz (8.5333 ns) | setup +1.699 ns | setup +0.415 ns |
| setup at slow, OCV and aging, 256 ps uncertainty | no violation | met | met |
| hold at slow and fast, aged and fresh, 50 ps | no violation | met (worst +0.072 ns) | met (worst +0.063 ns) |
| transition | 1.2 ns data, 0.6 ns clock | met (electrical check) | met (electrical check) |
| static IR drop | 2%, shared 1% + 1% | 0.060% | 0.208% |
| trunk report | Metal4 and Metal5 at double width | clean, 182 nets | clean, 234 nets |
| throughput | 4 wire-samples a cycle | | 4.0 (testbench `workload`) |
| scan chains | 4 per partition, 4 at the top | 4 (shift simulation passes) | 20 at the pins (shift simulation passes) |
| outline | 52% starting utilization, wide | 1635.84 x 1028.16 um, 51.91% | 3391.20 x 2570.82 um |
| channels | at most 40 um | | 39.84 and 39.90 um |
| layers | Metal1 to Metal5, TopMetal1 grid; top adds TopMetal2 | met (routing check) | met (routing check) |
| cells | about 17,000 a partition, 12,000 top | 28,292 | 24,682 |
| DRC and LVS | clean | clean | clean; the kit's extra rules in a run of their own, clean |
| antennas across the partition edge | no marker over 220 | 0 markers | 0 markers |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | 28 of 30, 18 of 20 |
| flat timing across levels | no violation | | met: setup +0.138 ns, hold +0.013 ns (shift, fast) |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS | SIGNOFF PASS |

## Release

The release runs (`signoff run --release` on each level, in the clean clone of commit 5032642, 2026-12-23) give
SIGNOFF PASS at `tpg_partition` and at `almonte_tpg`, and the project checks of the same `make signoff` run pass.
The block is released as 1.1 (tag `v1.1`) from that routed database, which is the same layout as release 1.0 (tag
`v1.0`) with a stronger testbench and the mutant proofs. It is not signed off: the latency miss above stays open in
`signoff/pending` with its figure, after the rule's amendment and two changes of the merge's insert order. The run
and its stage times are recorded in `runs/23-clean-rebuild-after-mutant-tests.rst`. The kit's extra DRC rules, which
the top's release run leaves out at over 10,000 cells, ran once on the same top layout under the sign-off command
and found no marker, and so did the kit's own antenna deck, run by hand (run record
`runs/21-rebuild-after-merge-change.rst`).

## Building and testing

You need the tools named in `tools/README.rst`, the sign-off command `signoff`, OpenROAD and KLayout on the path, and
the IHP SG13G2 kit under `$PDK_ROOT`. Make `build/` a link to a roomy folder first if you like; otherwise a folder is
made.

The test command of every landing:

```
make test
```

It runs `signoff run signoff/almonte_tpg.toml --only lock,design,bench,coverage,mutants`, synthesizes and places the
partition, gates the placement (no SDC query that matches nothing, no unconstrained endpoint, legal macros, every
supply pin connected), holds it to the floorplan and scan targets, proves the placed netlist equal to the RTL, and
runs `signoff run --early` on both levels. `make signoff` builds every level to GDS, runs the whole sign-off of the
partition and then of the top, and ends with the project's own checks (`make project-checks`: scan shift, four-state
simulation, flat timing, trunk reports, floorplan checks, the stricter antenna check of both GDS, and the proofs
of the surviving mutants). `make signoff SIGNOFF_FLAGS="-j 8 --record"` also writes the figures to
`runs/signoff.csv`, which release runs compare with. It takes about an hour on 15 cores, almost half of it in the
stricter antenna check.

Other targets: `make handoff` writes the hand-off views of both levels into `build/handoff/` (see
`doc/integration.rst`), `make channel-usage` counts the tracks across the top's channels, `make equiv-mutant
MUTANT=PATCH` proves a mutated partition against its RTL, and `make mutant-proofs` proves the top's surviving
mutants 11, 22 and 93 invisible on assemblies of RTL modules (`scripts/mutant_proofs.sh`), each beside a visible
mutation that must fail. The kit's extra DRC rules run on the routed top with
`signoff run signoff/almonte_tpg.extra_rules.toml --only drc`, outside CI, in over an hour.

## Documents and folders

The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, the review table
`doc/design_review.rst` and the integration notes `doc/integration.rst`.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the untimed reference model, the testbench's scoreboard |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the project's own tests: the model's unit test, the scan shift and four-state benches, mutant patches in `tests/cases` |
| `constraints/` | the SDC of each mode and level and the long-life constraint script |
| `flow/` | the layout scripts and settings, by stage |
| `scripts/` | flat timing, channel usage, antenna report and other check scripts |
| `tools/` | the tool-specific parts: synthesis script, make include, equivalence job, tool notes |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
