# Almonte-TPG

The Almonte-TPG is the trigger primitive generator for the 240 induction wires of the two planes of a liquid-argon
TPC. It takes four 16-bit sample lanes at 117.1875 MHz (60 wire slots of 1.953125 MHz samples), subtracts pedestals,
undoes the wire response in time and across wires, regularizes, finds hits and sends 64-bit primitives in time order
on one east-edge port. It is built on IHP SG13G2 for a 20-year life, closed under an end-of-life aging derate, as four
identical hardened partitions (`tpg_partition`, four two-port SRAMs each) in a 2 x 2 array and a top (`almonte_tpg`,
two single-port SRAMs) with the AXI4-Lite register file, the sample distributor, the edge-wire exchange, a 144-bit
pass-through and the time-ordered merge.

![Routed top level: four partitions, the channels and the strip with the merge SRAMs](doc/images/almonte_tpg_routed.png)

**Status: signed off, release 1.2.** One `make signoff` from a clean checkout of commit 12381d2 gives SIGNOFF PASS
at the partition, at the released top and at the top after its ECO, every project check passes on the partition and
the patched top, and `signoff/pending` is empty. Release 1.2 is the routed top of release 1.1 with a functional ECO
of its merge, which now drains a close sample's primitives as they arrive and moves on once every partition's
watermark has passed it (plan, sections Merge and ECO). Release 1.1 missed the interface's latency rule in one case:
behind full hit queues its port idled for two cycles, and 115 of 8,532 primitives left after their deadline behind
that gap. Release 1.2 closes it. The partition does not change. The released RTL, testbench and layout scripts stay
as they are, so the same `make signoff` still builds the 1.1 top, and then applies the ECO from `eco/` (303 cells
added, none moved, resized or removed; run record `runs/25-merge-drain-eco.rst`).

The ECO keeps the worst hold, at sign-off (+0.063 ns) and in the flat view (+0.016 ns, shift at the fast corner), and costs 0.018 ns of the top's setup slack (+0.415 to +0.397 ns) and
1.06 ns of the core reset's recovery slack at the register file (+1.664 to +0.606 ns): its slew and timing repairs,
which judge old nets on estimated wires as well as the patched ones, put buffers on a merge SRAM's read path and on
that reset branch. The first ECO layout placed the new gates up to 560 um apart, lost 0.263 ns of setup and failed
the flat timing check; the kept one places them along their worst paths (run record `runs/25-merge-drain-eco.rst`).
The patched top's mutant score is 28 of 30 over all modules and 17 of 20 in control logic. Survivors 11, 22 and 93
are proved invisible on the smallest assemblies of RTL modules that hold all their readers (`make mutant-proofs`),
which the sign-off command does not read. Survivor 109 (a hit finder that sends its first marks before its lag
allows) is seen only at the partitions' hit ports inside the top, which the sign-off bench may not reach: the bench
built with the merge probes (`make merge-probes`, RTL only) catches it. Survivor 96 (the front's slot wrap without a
frame start) is proved invisible since release 1.2, in two steps: no strobe after slot 59 without a frame start
reaches the front while scan is off, and with that the mutated front equals the released one. With one wire tap, no entry can reach the close sample that the
drain is on, so the drain's hold for such an entry is never exercised at the ports (design review D1). The testbench case that reaches the merge's write-buffer match
depends on release points found by simulation. The vertical channel's north half carries 79% of its upright tracks
with the supply vias, above the plan's 75% (design review C2). The flat view's hold in shift mode at the fast corner
is 0.016 ns, the thinnest margin of the block. The tool-specific parts of the flow and their versions are in
`tools/README.rst`.

**Since release 1.2 (not yet released).** The ECO stage now keeps its repairs to the patch's own gates and nets and
checks that no old cell or net outside the patch changed (`eco/eco_guard.py`; it finds 197 such changes in release
1.2's ECO). In the working build of commit 1e85ad0 the confined ECO adds 83 cells, reroutes 214 nets and keeps
release 1.1's recovery (+1.664 ns), worst hold (+0.063 ns) and `func_fresh` hold (+0.455 ns), but the paths through
the patch reach only +0.274 ns at sign-off (bar +0.4 ns) and the flat view's setup +0.047 ns (bar +0.138 ns),
because the old logic ahead of the patch may no longer be buffered (run record `runs/27-confined-eco.rst`). Only
the slack, electrical and frozen checks and the flat timing check have run on it; the whole sign-off, the kit's
extra DRC rules, the clean rebuild and the release runs of this ECO are still to come. `make merge-probes` now
also runs the drain's hold cases in builds with 3 and 5 wire taps. GDS files are now written without time
stamps. The table and the release section below are those of release 1.2.

## Targets and results

Figures from the clean `make signoff` run of commit 12381d2 on 2026-12-24 (run record
`runs/26-clean-rebuild-release-1.2.rst`), at the slow corner (1.08 V, 125 C) in mode `func` unless a row says
otherwise. The top's column is the patched top of release 1.2; release 1.1's figure follows where the ECO changed it
(run record `runs/25-merge-drain-eco.rst`).

| target | specification | partition | top |
|---|---|---|---|
| clock | 117.1875 MHz (8.5333 ns) | setup +1.699 ns | setup +0.397 ns (1.1: +0.415) |
| setup at slow, OCV and aging, 256 ps uncertainty | no violation | met | met |
| hold at slow and fast, aged and fresh, 50 ps | no violation | met (worst +0.072 ns) | met (worst +0.063 ns) |
| recovery and removal of the resets | no violation | met | met (worst recovery +0.606 ns; 1.1: +1.664) |
| transition | 1.2 ns data, 0.6 ns clock | met (electrical check) | met (electrical check) |
| static IR drop | 2%, shared 1% + 1% | 0.060% | 0.208% |
| trunk report | Metal4 and Metal5 at double width | clean, 182 nets | clean, 234 nets |
| throughput | 4 wire-samples a cycle | | 4.0 (testbench `workload`) |
| latency | 480 strobes, or a gapless run of transfers | | met in every testbench run (1.1: 115 primitives late behind full hit queues) |
| scan chains | 4 per partition, 4 at the top | 4 (shift simulation passes) | 20 at the pins (shift simulation passes) |
| outline | 52% starting utilization, wide | 1635.84 x 1028.16 um, 51.91% | 3391.20 x 2570.82 um |
| channels | at most 40 um | | 39.84 and 39.90 um |
| layers | Metal1 to Metal5, TopMetal1 grid; top adds TopMetal2 | met (routing check) | met (routing check) |
| cells | about 17,000 a partition, 12,000 top | 28,292 | 24,745 synthesized (1.1: 24,682) |
| DRC and LVS | clean | clean | clean; the kit's extra rules: not finished on the patched top (clean on 1.1) |
| antennas across the partition edge | no marker over 220 | 0 markers | 0 markers |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | 28 of 30, 17 of 20 (1.1: 18 of 20) |
| flat timing across levels | no violation | | met: setup +0.197 ns, hold +0.016 ns (shift, fast) |
| ECO size | the ECO's own goals: at most 400 cells added, 10 removed, 1,200 nets rerouted | | 303 added, 0 removed, 0 moved or resized, 793 nets rerouted |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS, released and patched top |

## Release

The release runs (`signoff run --release` on the partition and on the patched top, in the clean clone of commit
12381d2, 2026-12-24) give SIGNOFF PASS at `tpg_partition` and at `almonte_tpg_eco`, and the project checks of the
same `make signoff` run pass on the partition and the patched top. The block is released as 1.2 (tag `v1.2`): the
partition and the routed top of release 1.1 (tag `v1.1`), with the merge drain ECO applied to that routed top.
Release 1.1 was not signed off: it missed the interface's latency rule behind full hit queues, an item listed in
`signoff/pending`. Release 1.2 closes that miss, and `signoff/pending` is empty. The run and its stage times are
recorded in `runs/26-clean-rebuild-release-1.2.rst`.

![The merge strip after the ECO, with the 303 added cells in red](doc/images/almonte_tpg_eco_strip.png)

The kit's extra DRC rules, which the patched top's release run leaves out at over 10,000 cells, ran on release
1.1's top with no marker; on the patched top they had not finished after more than three hours when this was
written, so no result is claimed for them. The kit's own antenna deck, run by hand on the same patched layout, found
no marker (run record `runs/25-merge-drain-eco.rst`).

## Building and testing

You need the tools named in `tools/README.rst`, the sign-off command `signoff`, OpenROAD and KLayout on the path, and
the IHP SG13G2 kit under `$PDK_ROOT`. Make `build/` a link to a roomy folder first if you like; otherwise a folder is
made.

The test command of every landing:

```
make test
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on the released top and on the patched top (after
applying the patches of `eco/` to a copy of the sources), synthesizes and places the partition, gates the placement (no SDC query that matches nothing, no unconstrained endpoint, legal macros, every
supply pin connected), holds it to the floorplan and scan targets, proves the placed netlist equal to the RTL,
runs `signoff run --early` on both levels, and runs the check of the ECO's rewrite script on a hand-written patch
(`make restructure-check`: two right rewrites pass, four wrong ones fail). `make signoff` builds every level to GDS, runs the whole sign-off of the
partition and of the released top, applies the ECO to the routed top and runs the patched top's sign-off
(`signoff/almonte_tpg_eco.toml`), and ends with the project's own checks on the partition and the patched top (`make
project-checks`: scan shift, four-state simulation, flat timing, trunk reports, floorplan checks, the stricter
antenna check of both GDS, the proofs of the surviving mutants, the testbench with the merge probes, and the
rewrite check). `make signoff SIGNOFF_FLAGS="-j 8 --record"` also writes the figures to
`runs/signoff.csv`, which release runs compare with. It took three hours on 15 cores shared with other jobs (run
record `runs/26-clean-rebuild-release-1.2.rst`), 77 minutes of it in the stricter antenna check.

Other targets: `make handoff` writes the hand-off views of the partition and of the patched top into
`build/handoff/` (see `doc/integration.rst`), `make eco-route` and `make eco-final` run the ECO alone, `make
merge-probes` runs the testbench with the merge store probes on the patched RTL, `make channel-usage` counts the tracks across the top's channels, `make equiv-mutant
MUTANT=PATCH` proves a mutated partition against its RTL, and `make mutant-proofs` proves the top's surviving
mutants 11, 22, 93 and 96 invisible on assemblies of RTL modules (`scripts/mutant_proofs.sh`), each beside a visible
mutation that must fail. The kit's extra DRC rules run on the released top with
`signoff run signoff/almonte_tpg.extra_rules.toml --only drc` and on the patched top with
`signoff/almonte_tpg_eco.extra_rules.toml`, outside CI, in one to three hours each.

## Documents and folders

The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, the review table
`doc/design_review.rst` and the integration notes `doc/integration.rst`.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the untimed reference model, the testbench's scoreboard |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the project's own tests: the model's unit test, the scan shift and four-state benches, mutant patches and the rewrite check's cases in `tests/cases` |
| `constraints/` | the SDC of each mode and level and the long-life constraint script |
| `flow/` | the layout scripts and settings, by stage |
| `scripts/` | flat timing, channel usage, antenna report and other check scripts |
| `tools/` | the tool-specific parts: synthesis script, make include, equivalence job, tool notes |
| `eco/` | the merge drain ECO: RTL and testbench patches, the netlist comparison, the patch's timing-driven rewrite, the ECO stage and its confinement check |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
