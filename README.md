# Almonte-TPG

The Almonte-TPG is the trigger primitive generator for the 240 induction wires of the two planes of a liquid-argon
TPC. It takes four 16-bit sample lanes at 117.1875 MHz (60 wire slots of 1.953125 MHz samples), subtracts pedestals,
undoes the wire response in time and across wires, regularizes, finds hits and sends 64-bit primitives in time order
on one east-edge port. It is built on IHP SG13G2 for a 20-year life, closed under an end-of-life aging derate, as four
identical hardened partitions (`tpg_partition`, four two-port SRAMs each) in a 2 x 2 array and a top (`almonte_tpg`,
two single-port SRAMs) with the AXI4-Lite register file, the sample distributor, the edge-wire exchange, a 144-bit
pass-through and the time-ordered merge.

![Routed top level: four partitions, the channels and the strip with the merge SRAMs](doc/images/almonte_tpg_routed.png)

**Status: signed off, release 1.3.1.** One `make signoff` from a clean checkout of commit 6615ddc, with the locked
limits beside it, gives SIGNOFF PASS at the partition, at the released top and at the top after its ECO with `lock`
passing, every project check passes on the partition and the patched top, the release runs pass, and
`signoff/pending` is empty. Release 1.3.1 is the routed top of release 1.1 with a functional ECO of its merge, which
drains a close sample's primitives as they arrive and moves on once every partition's watermark has passed it (plan,
sections Merge and ECO). The partition does not change. The released RTL, testbench and layout scripts stay as they
are, so the same `make signoff` still builds the 1.1 top, and then applies the ECO from `eco/`.

Release 1.3.1 changes the ECO of release 1.3, not its function, and meets the two timing bars that 1.3 missed (run
record `runs/31-address-match-eco.rst`):

- The patch's read request term reads the old address match through its gates (`remap18166` and the `and3` before
  it), so that its late edge passes one `nand2` where it passed two gates, and `remap18166` keeps its released load
  alone; the output's credit goes into the query gate, so that the last gate is a `nand2`. The rewrite script proves
  the form equal to the synthesized one over all values of the gates' inputs (`eco/restructure.tcl`, whose check now
  has four right and eight wrong cases).
- The `nand2` that reads the old `nand4` `_22081_` stands beside it at the smallest size and stays out of the repairs,
  since the old gate keeps its size; the repair on estimated wires aims at 0.6 ns, so that the patch's long new net
  for the drain's hold is driven well once routed.
- The paths through the patched net reach +0.436 ns at sign-off (1.3: +0.365 ns, release 1.1: +0.415 ns), the read
  request +0.437 ns, and the flat view's setup +0.150 ns (1.3: +0.079 ns, 1.1: +0.138 ns). The ECO adds 62 cells
  (1.3: 51); its goals are re-derived from the patch's 32 gates and 94 nets.
- The ECO's `reports/congestion.rpt` is now its own global route's (7 markers, in the same gcells as the released
  top's last global route); the routed repair's rounds write theirs as `congestion_routed_repair.rpt`.

Release 1.3 changed the ECO of release 1.2, not its function: the ECO's repairs stay on the patch (every old cell,
and every net that the patch neither creates nor moves pins of, is marked don't-touch; old cells are locked around
every legalization; old cells' inputs that the repair put behind its buffers go back on their released nets), and a
check after the stage (`eco/eco_guard.py`) fails on any old cell resized, moved or removed and on any old net outside
the patch whose pins changed (it finds 197 such changes in release 1.2's ECO). Only the patch's 5 pins differ from
release 1.1's netlist. Release 1.1's figures off the patched net are kept: the merge SRAM's read to `read_data[3]` at
+0.429 ns (1.1: +0.431 ns, 1.2 ps less, within the 5 ps that need no path report), the core reset's recovery at the
register file at +1.664 ns (1.2: +0.606 ns), hold in `func_fresh` at slow at +0.455 ns, worst hold at +0.063 ns.
Release 1.3 also added the 3- and 5-tap builds to `make merge-probes`, which fail on a zero count of a case they
must reach, proved control mutant 96 invisible in `make mutant-proofs`, and writes GDS files without time stamps.

Open: survivors 11, 22, 93 and 96 of the patched top's mutant draw are proved invisible on the smallest assemblies
of RTL modules that hold all their readers (`make mutant-proofs`), which the sign-off command does not read, so its
score stays 28 of 30 over all modules and 17 of 20 in control logic. Survivor 109 (a hit finder that sends its first
marks before its lag allows) is seen only at the partitions' hit ports inside the top, which the sign-off bench may
not reach: the bench built with the merge probes catches it. With one wire tap no entry can reach the close sample
that the drain is on, so the drain's hold for such an entry is exercised only in the 3- and 5-tap builds of `make
merge-probes`; design review D1b is reached at no tap count, and D4 only with 5 taps. The testbench case that
reaches the merge's write-buffer match depends on release points found by simulation. The vertical channel's north
half carries 79% of its upright tracks with the supply vias, above the plan's 75% (design review C2). The flat
view's hold in shift mode at the fast corner is +0.015 ns, the thinnest margin of the block (release 1.1: +0.013 ns).
The tool-specific parts of the flow and their versions are in `tools/README.rst`.

## Targets and results

Figures from the clean `make signoff` run of commit 6615ddc on 2026-12-25 (run record
`runs/33-clean-rebuild-release-1.3.1.rst`), at the slow corner (1.08 V, 125 C) in mode `func` unless a row says
otherwise. The top's column is the patched top of release 1.3.1; release 1.1's figure follows where the ECO changed
it.

| target | specification | partition | top |
|---|---|---|---|
| clock | 117.1875 MHz (8.5333 ns) | setup +1.699 ns | setup +0.436 ns through the patched net (1.1: +0.415); off it +0.429 ns (1.1: +0.431) |
| setup at slow, OCV and aging, 256 ps uncertainty | no violation | met | met |
| hold at slow and fast, aged and fresh, 50 ps | no violation | met (worst +0.072 ns) | met (worst +0.063 ns) |
| recovery and removal of the resets | no violation | met | met (worst recovery +1.664 ns, as 1.1) |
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
| DRC and LVS | clean | clean | clean; the kit's extra rules clean on the released GDS |
| antennas across the partition edge | no marker over 220 | 0 markers | 0 markers |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | 28 of 30, 17 of 20 (1.1: 18 of 20) |
| flat timing across levels | no violation | | met: setup +0.150 ns (1.1: +0.138), hold +0.015 ns (shift, fast; 1.1: +0.013) |
| ECO size | the ECO's own goals: at most 130 cells added, none removed, 390 nets rerouted | | 62 added, 0 removed, 0 moved or resized, 202 nets rerouted |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS, released and patched top |

## Release

The release runs (`signoff run --release` on the partition and on the patched top, in the clean clone of commit
6615ddc beside the locked limits, 2026-12-25) give SIGNOFF PASS at `tpg_partition` and at `almonte_tpg_eco`, with
`lock` passing in both, and the project checks of the same `make signoff` run pass on the partition and the patched
top. The block is released as 1.3.1 (tag `v1.3.1`): the partition and the routed top of release 1.1, with the
confined merge drain ECO of release 1.3 in the form of run record `runs/31-address-match-eco.rst` applied to that
routed top. Release 1.1 was not signed off: it missed the interface's latency rule behind full hit queues (115 of
8,532 primitives late behind a two-cycle gap). Release 1.2 (tag `v1.2`) closed that miss with an ECO that also
buffered old nets; release 1.3 (tag `v1.3`) kept 1.2's function and confined the ECO to the patch, but its paths
through the patched net missed +0.4 ns at sign-off and the flat view's +0.138 ns; release 1.3.1 meets both. Release
1.1 has no tag in this repository. `signoff/pending` is empty. The run and its stage times are recorded in
`runs/33-clean-rebuild-release-1.3.1.rst`.

The kit's extra DRC rules, which the patched top's release run leaves out at over 10,000 cells, passed on the
patched top's GDS with the partitions as signed-off black boxes (run record `runs/32-extra-drc-patched-top-1.3.1.rst`).
The GDS and DEF that they checked have the same SHA-256 sums as the clean run's (`c092d8d1` and `adb6d58e`), so the
result holds for the released files.

![The merge strip after the ECO of release 1.3.1, with the 62 added cells in red](doc/images/almonte_tpg_eco_address_match_strip.png)

## Building and testing

You need the tools named in `tools/README.rst`, the sign-off command `signoff`, OpenROAD and KLayout on the path, and
the IHP SG13G2 kit under `$PDK_ROOT`. Make `build/` a link to a roomy folder first if you like; otherwise a folder is
made.

The test command of every landing:

```
make test
```

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top, synthesizes and places the partition,
gates the placement (no SDC query that matches nothing, no unconstrained endpoint, legal macros, every supply pin
connected), holds it to the floorplan and scan targets, proves the placed netlist equal to the RTL, and runs
`signoff run --early` on both levels. `make signoff` builds every level to GDS, runs the whole sign-off of the
partition and of the top, and ends with the project's own checks on both levels (`make project-checks`: scan
shift, four-state simulation, flat timing, trunk reports, floorplan checks, the stricter antenna check of both GDS,
the proofs of the surviving mutants, and the testbench with the merge probes). `make signoff SIGNOFF_FLAGS="-j 8
--record"` also writes the figures to `runs/signoff.csv`, which release runs compare with. For release 1.3.1, with
its ECO stage, it took 3 h 17 min on 15 cores shared with other jobs (run record
`runs/33-clean-rebuild-release-1.3.1.rst`), 78 minutes of it in the stricter antenna check.

Release 1.3.1 builds from commit 6615ddc (tag `v1.3.1`), and its figures stay the baseline of release 2.0.

Other targets: `make handoff` writes the hand-off views of both levels into `build/handoff/` (see
`doc/integration.rst`), `make merge-probes` runs the testbench with the merge store probes, built with 1, 3 and 5
wire taps, `make channel-usage` counts the tracks across the top's channels, `make equiv-mutant MUTANT=PATCH` proves
a mutated partition against its RTL, and `make mutant-proofs` proves the top's surviving mutants 11, 22, 93 and 96
invisible on assemblies of RTL modules (`scripts/mutant_proofs.sh`), each beside a visible mutation that must fail.
The kit's extra DRC rules run on the top with `signoff run signoff/almonte_tpg.extra_rules.toml --only drc`, outside
CI, in one to three hours.

## Documents and folders

The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, the review table
`doc/design_review.rst` and the integration notes `doc/integration.rst`.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the untimed reference model, the testbench's scoreboard |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the project's own tests: the model's unit test, the scan shift and four-state benches, and mutant patches in `tests/cases` |
| `constraints/` | the SDC of each mode and level and the long-life constraint script |
| `flow/` | the layout scripts and settings, by stage |
| `scripts/` | flat timing, channel usage, antenna report and other check scripts |
| `tools/` | the tool-specific parts: synthesis script, make include, equivalence job, tool notes |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
