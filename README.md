# Almonte-TPG

The Almonte-TPG is the trigger primitive generator for the 240 induction wires of the two planes of a liquid-argon
TPC. It takes four 16-bit sample lanes at 117.1875 MHz (60 wire slots of 1.953125 MHz samples), subtracts pedestals,
undoes the wire response in time and across wires, regularizes, finds hits and sends 64-bit primitives in time order
on one east-edge port. It is built on IHP SG13G2 for a 20-year life, closed under an end-of-life aging derate, as four
identical hardened partitions (`tpg_partition`, four two-port SRAMs each) in a 2 x 2 array and a top (`almonte_tpg`,
two single-port SRAMs) with the AXI4-Lite register file, the sample distributor, the edge-wire exchange, a 144-bit
pass-through and the time-ordered merge.

![Routed top level: four partitions, the channels and the strip with the merge SRAMs](doc/images/almonte_tpg_routed.png)

**Status: signed off, release 2.0.** One `make signoff` from a clean checkout of commit 6909aed, with the locked
limits beside it, gives SIGNOFF PASS at the partition and at the top with `lock` passing, every project check
passes on both levels, the release runs pass, and `signoff/pending` is empty. Release 2.0 is a new base-layer
release of both levels for power, at unchanged function:

- The merge drain, which release 1.3.1 carried as a functional ECO of the routed top, is in the RTL, and the top is
  laid out afresh from it; the ECO stage has left the flow. Release 1.3.1 still builds from commit 6615ddc (tag
  `v1.3.1`), and its figures are the baseline below.
- The partition's registers that only hold between loads, the hit queue's 32 entries and the configuration
  registers, sit behind clock gates of their own (109 a partition, against 4), and its open-hit SRAM is read and
  written only for wires that hold an open hit (plan, sections Clock gates, Record and Power). The power table of
  release 1.3.1 (`runs/34-power-release-1.3.1.rst`) chose both; each change and its figures are in
  `runs/35-power-changes-release-2.0.rst`, and the changed plan's review in the design review's last section.
- Port behaviour is cycle-exact with release 1.3.1: `make lockstep` runs release 1.3.1's partition beside the new one
  in all four places of the top on all twelve bench runs and compares every output port in every cycle (0
  mismatches), and fails on a copy with one deliberate change.
- On the bench's `workload` run at the typical corner a partition takes 42.56 mW (36% under 1.3.1's 66.26)
  and the whole block 215.5 mW (31% under 310.1), with setup at +1.620 and +0.566 ns and hold at
  +0.088 and +0.092 ns (partition and top), and the flat view at +0.364 and +0.046 ns (setup and hold).

Open: the sign-off command takes at most twelve runs of a bench, and release 1.3.1's list already holds twelve, so
the bench's `merge_drain` run, which release 2.0 was to add, stands beside the list as `make merge-drain-run`, in
`make test` and the project checks (tool: a thirteenth run fails the design check's `bench/runs` item; the same
test also ends `queue_boundary`). The top's mutant survivors 13, 23, 95 and 98 are the mutations of release 1.3.1's
survivors 11, 22, 93 and 96 in the new draw, proved invisible on the smallest assemblies of RTL modules that hold all
their readers (`make mutant-proofs`), which the sign-off command does not read: its score is 28 of 30 over all
modules and 18 of 20 in control logic. The partition's survivors (18; 94, 99, 102 and 107 in control logic, score
29 of 30 and 16 of 20) are the mutations of release 1.3.1's own, which its sign-off also passed with. With one wire
tap no entry can reach the close sample that the drain is on, so the drain's hold is exercised at the ports only in
the 3- and 5-tap builds of `make merge-probes` (D4 only with 5 taps); design review D1b is reached by the merge
store's directed test (`make merge-store-test`) and at no tap count at the ports. The testbench case that reaches
the merge's write-buffer match depends on release points found by simulation. The vertical channel's north half
carries 83% of its upright tracks with the supply vias (70% signals), above the plan's 75% and above release
1.3.1's 79% (design review C2); the new top did not bring it down. Clock gates on the top merge's queues, the
largest row of the top's own power (28.3 mW), were tried and dropped (run record 35). The margin of the partition's
output pins' Metal2 over the minimum area is 0.0009 um2 (run record `runs/36-m2d-markers-extra-rules.rst`).
The tool-specific parts of the flow and their versions are in `tools/README.rst`.

## Targets and results

Figures from the clean `make signoff` run of commit 6909aed on 2026-12-25 (run record
`runs/37-clean-rebuild-release-2.0.rst`), at the slow corner (1.08 V, 125 C) in mode `func` unless a row says
otherwise; release 1.3.1's figure (its clean run of commit 6615ddc, run record
`runs/33-clean-rebuild-release-1.3.1.rst`, patched top) follows in brackets.

| target | specification | partition | top |
|---|---|---|---|
| power, `workload` run at typical | release 2.0's goals: at most 59.6 and 279.1 mW (10% under 1.3.1) | 42.56 mW (66.26) | 215.5 mW, partitions included (310.1) |
| clock | 117.1875 MHz (8.5333 ns); release 2.0's floor +0.40 ns | setup +1.620 ns (+1.699) | setup +0.566 ns (+0.429) |
| setup at slow, OCV and aging, 256 ps uncertainty | no violation | met | met |
| hold at slow and fast, aged and fresh, 50 ps | no violation; release 2.0's floor +0.05 ns | met (worst +0.088 ns; +0.072) | met (worst +0.092 ns; +0.063) |
| recovery and removal of the resets | no violation | met | met |
| transition | 1.2 ns data, 0.6 ns clock | met (electrical check) | met (electrical check) |
| static IR drop | 2%, shared 1% + 1% | 0.072% (0.060%) | 0.208% (0.208%) |
| trunk report | Metal4 and Metal5 at double width | clean, 438 nets (182) | clean, 242 nets (234) |
| throughput | 4 wire-samples a cycle | | 4.0 (testbench `workload`) |
| latency | 480 strobes, or a gapless run of transfers | | met in every testbench run |
| port behaviour | cycle-exact with release 1.3.1 | 0 mismatches in every cycle of all twelve bench runs (`make lockstep`) | |
| scan chains | 4 per partition, 4 at the top | 4 chains of 1,375 flops (shift simulation passes) | 4 chains of 1,503 and 1,504 flops, 20 at the pins (shift simulation passes) |
| outline | 52% starting utilization, wide | 1635.84 x 1028.16 um | 3391.20 x 2570.82 um |
| channels | at most 40 um; the plan's 75% of a channel's tracks | | 39.84 and 39.90 um; vertical channel north half 83% (79%) |
| layers | Metal1 to Metal5, TopMetal1 grid; top adds TopMetal2 | met (routing check) | met (routing check) |
| cells | about 17,000 a partition, 12,000 top; at most 1.5 times the plan | 26,413 synthesized (28,292) | 24,745 synthesized (24,745) |
| DRC and LVS | clean | clean, the kit's extra rules included | clean; the kit's extra rules clean on this GDS (run record 37) |
| antennas across the partition edge | no marker over 220 | 0 markers | 0 markers |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 (28, 15) | 28 of 30, 18 of 20 (28, 17) |
| flat timing across levels | no violation; release 2.0's floors +0.13 and +0.013 ns | | met: setup +0.364 ns (+0.150), hold +0.046 ns in shift mode at fast (+0.015) |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS |

## Release

The release runs (`signoff run --release` on the partition and on the top, in the clean clone of commit 6909aed
beside the locked limits, 2026-12-25) give SIGNOFF PASS at `tpg_partition` and at `almonte_tpg`, with `lock`
passing in both, and the project checks of the same `make signoff` run pass on both levels. The block is released
as 2.0 (tag `v2.0`): both levels laid out afresh from RTL that carries the merge drain and the power changes, with
no ECO stage. `signoff/pending` is empty. The run and its stage times are recorded in
`runs/37-clean-rebuild-release-2.0.rst`.

The kit's extra DRC rules, which the top's release run leaves out at over 10,000 cells, passed on the clean run's
top GDS with the partitions as signed-off black boxes (SHA-256 `1c4157cc`, DEF `e8cbe049`, partition GDS
`d24e595c`); the partition's own sign-off runs them inside its outline. Their log's M2.d markers at the partitions'
edges are pieces of the partitions' pin metal in the black-box view, and the rule finds none on the merged top (run
record `runs/36-m2d-markers-extra-rules.rst`).

Earlier releases: 1.3.1 (tag `v1.3.1`, commit 6615ddc) carried the merge drain as a confined functional ECO of
release 1.1's routed top, and its figures are this release's baseline; 1.3 (tag `v1.3`) confined 1.2's ECO to its
patch but missed its own timing bars; 1.2 (tag `v1.2`) first closed release 1.1's latency miss behind full hit queues
by an ECO that also buffered old nets; 1.1 was not signed off and has no tag in this repository.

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
above). `make signoff SIGNOFF_FLAGS="-j 8 --record"` also writes the figures to `runs/signoff.csv`, which release
runs compare with. For release 2.0 it took 2 h 18 min on 15 cores shared with other jobs (run record
`runs/37-clean-rebuild-release-2.0.rst`), 63 minutes of it in the stricter antenna check.

Release 1.3.1 builds from commit 6615ddc (tag `v1.3.1`), and its figures stay the baseline of release 2.0.

Other targets: `make handoff` writes the hand-off views of both levels into `build/handoff/` (see
`doc/integration.rst`), `make merge-probes` runs the testbench with the merge store probes, built with 1, 3 and 5
wire taps, `make channel-usage` counts the tracks across the top's channels, `make equiv-mutant MUTANT=PATCH` proves
a mutated partition against its RTL, and `make mutant-proofs` proves the top's surviving mutants (13, 23, 95 and
98 of release 2.0's draw, 11, 22, 93 and 96 of release 1.3.1's) invisible on assemblies of RTL modules
(`scripts/mutant_proofs.sh`), each beside a visible mutation that must fail.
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
