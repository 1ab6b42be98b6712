# Almonte-TPG

The Almonte-TPG is the trigger primitive generator for the 240 induction wires of the two planes of a liquid-argon
TPC. It takes four 16-bit sample lanes at 117.1875 MHz (60 wire slots of 1.953125 MHz samples), subtracts pedestals,
undoes the wire response in time and across wires, regularizes, finds hits and sends 64-bit primitives in time order
on one east-edge port. It is built on IHP SG13G2 for a 20-year life, closed under an end-of-life aging derate, as four
identical hardened partitions (`tpg_partition`, four two-port SRAMs each) in a 2 x 2 array and a top (`almonte_tpg`,
two single-port SRAMs) with the AXI4-Lite register file, the sample distributor, the edge-wire exchange, a 144-bit
pass-through and the time-ordered merge.

![Routed top level: four partitions, the channels and the strip with the merge SRAMs](doc/images/almonte_tpg_routed.png)

**Status: release 2.0 in progress; release 1.3.1 is the signed-off baseline.** Release 2.0 is a new base-layer
release of both levels for power, at unchanged function. The merge drain, which release 1.3.1 carried as a
functional ECO of the routed top, is folded into the RTL, and the top is laid out afresh from it. The partition's
registers that only hold between loads (the hit queue's entries, the configuration registers) sit behind clock
gates of their own, and its open-hit SRAM is read and written only for wires that hold an open hit (plan, sections
Clock gates, Record and Power; run records `runs/34-power-release-1.3.1.rst` and
`runs/35-power-changes-release-2.0.rst`). A lockstep simulation of release 1.3.1's partition beside the new one
compares every output port in every cycle on all twelve bench runs (`make lockstep`). The table below is release
1.3.1's, from the clean run of commit 6615ddc (tag `v1.3.1`), until release 2.0's clean rebuild replaces it.

Open: the sign-off command takes at most twelve runs of a bench and release 1.3.1's list already holds twelve, so
the bench's `merge_drain` run stands beside it as `make merge-drain-run` (tool: the command refuses a thirteenth
run; the same run also ends `queue_boundary`). The tool-specific parts of the flow and their versions are in `tools/README.rst`.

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
connected), holds it to the floorplan and scan targets, proves the placed netlist equal to the RTL, runs
`signoff run --early` on both levels, runs the bench's `merge_drain` run (`make merge-drain-run`), the merge
store's directed test (`make merge-store-test`), and the lockstep of release 1.3.1's partition beside the new one
on all twelve bench runs (`make lockstep`), and shows the lockstep failing on a copy with a deliberate change
(`make lockstep-check-fails`). `make signoff` builds every level to GDS, runs the whole sign-off of the
partition and of the top, and ends with the project's own checks on both levels (`make project-checks`: scan
shift, four-state simulation, flat timing, trunk reports, floorplan checks, the stricter antenna check of both GDS,
the proofs of the surviving mutants, the testbench with the merge probes, and the runs of `make test` named
above). `make signoff SIGNOFF_FLAGS="-j 8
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
| `tests/` | the project's own tests: the model's unit test, the scan shift and four-state benches, the lockstep of release 1.3.1's partition beside the new one (`tests/lockstep`), the merge store's directed test (`tests/merge_store`), and mutant patches in `tests/cases` |
| `constraints/` | the SDC of each mode and level and the long-life constraint script |
| `flow/` | the layout scripts and settings, by stage |
| `scripts/` | flat timing, channel usage, antenna report and other check scripts |
| `tools/` | the tool-specific parts: synthesis script, make include, equivalence job, tool notes |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
