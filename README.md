# Almonte-TPG

The Almonte-TPG is the trigger primitive generator for the 240 induction wires of the two planes of a liquid-argon
TPC. It takes four 16-bit sample lanes at 117.1875 MHz (60 wire slots of 1.953125 MHz samples), subtracts pedestals,
undoes the wire response in time and across wires, regularizes, finds hits and sends 64-bit primitives in time order
on one east-edge port. It is built on IHP SG13G2 for a 20-year life, closed under an end-of-life aging derate, as four
identical hardened partitions (`tpg_partition`, four two-port SRAMs each) in a 2 x 2 array and a top (`almonte_tpg`,
two single-port SRAMs) with the AXI4-Lite register file, the sample distributor, the edge-wire exchange, a 144-bit
pass-through and the time-ordered merge.

![Routed top level: four partitions, the channels and the strip with the merge SRAMs](doc/images/almonte_tpg_routed.png)

**Status: signed off, release 2.1.** One `make signoff` from a clean checkout of commit 14cba0e, with the locked
limits beside it, gives SIGNOFF PASS at the partition and at the top with `lock` passing, every project check
passes on both levels, the release runs pass, and `signoff/pending` is empty. Release 2.1 is a new base-layer
release of both levels that carries spare cells for metal-only fixes, at unchanged function: the RTL, model,
testbench and constraints are release 2.0's.

- Both levels hold clusters of spare cells (plan, section Spare cells): 1,296 spares in 72 clusters in each
  partition and 1,376 in 92 at the top, 2.77% and 2.73% of the placed cell area, with every standard cell within
  98.6 um and 157.9 um of a cluster's centre (limits 100 and 160 um). `make spare-report` measures them on the
  routed levels (run record *Spare cells of release 2.1*).
- A scripted metal-only ECO stage (`make eco`, plan, section Metal-only ECO) reconnects spares in a routed level,
  routes only the changed nets and writes a patched layout, GDS and views as a flow variant of its own. It was
  rehearsed on a sticky status flag inside the partition (`eco/apply_seen`, not released): 21 pins moved onto a
  spare flip-flop and six spare gates, 7 new nets, no instance added, moved or resized, 9 masks from Metal1 up
  change, no layer below Metal1 differs, the top's GDS differs only inside the partitions, the patched netlist is
  proved equal to the patched RTL and unequal to the released one, and every sign-off group that does not read the
  bench passes on the patch (run record *Metal-only ECO rehearsal*).
- The top's grid takes one cut column per rail at its TopMetal1 straps, and the scan enable runs on a trunk from
  the array centre: the vertical channel's north half is at 74% with its supply tracks (2.0: 83%), under the
  plan's 75%, with 43 of its 166 tracks free (run record *Vertical channel of release 2.1*).
- The partition's pins land on Metal2 shapes of at least 0.2159 um2, 0.0719 um2 above the kit's minimum Metal2 area
  (2.0: 0.0009 um2), and the kit's extra rules pass on both levels.
- Port behaviour is cycle-exact with release 2.0, whose RTL it is, and with release 1.3.1: `make lockstep` runs
  release 1.3.1's partition beside the new one in all four places of the top on all twelve bench runs and compares
  every output port in every cycle (0 mismatches), and fails on a copy with one deliberate change.
- On the bench's `workload` run at the typical corner a partition takes 42.05 mW and the whole block 213.1 mW
  (2.0: 42.56 and 215.5; goals 43.0 and 217.7), with setup at +1.495 and +0.604 ns and hold at +0.068 and +0.086 ns
  (partition and top), and the flat view at +0.555 and +0.046 ns (setup and hold).

Open:

- The top's static IR drop is 0.374%, within its 1% but above release 2.0's 0.208%: the TopMetal1 straps now join
  each rail by a single cut column, which frees the channel's tracks, and each grid tried that kept the channel
  under 75% raised the drop (run record *Vertical channel of release 2.1*). The channel's north half stands one
  track under the plan's ceiling, so a metal-only fix that crosses it takes it over 75%.
- The rehearsed change is simulated by no bench: the locked bench checks the released function and would fail the
  changed one, so the rehearsal's function is proved against its RTL patch alone, and its sign-off ran every group
  that does not read the bench (design review S1). Its flag is a register that scan cannot load (S14). No rehearsal
  covers a fix at the top, in the AXI domain, across the vertical channel or with a spare clock gate (S4, S5, S15),
  and the top has not been timed again with the patched partition's views, whose abstract is proved equal (S12).
  The spare measure is a straight line to a cluster's centre (S7, S8).
- The drain's sequence runs in every sign-off at the end of the bench's twelfth run, `queue_boundary`, which calls it
  after its two frames of 30 closures, the carried marks and the buffered drain. The same sequence alone, as the
  bench's `merge_drain` run from reset with its own seed, stands beside the list as `make merge-drain-run`, in `make
  test` and the project checks, where a failure names the drain. It is not in the list because the sign-off takes at
  most twelve runs of a bench, as a rule of the bench, and the project keeps its twelve (release 1.3.1's), so that
  the lockstep and the recorded figures compare run for run.
- The top's mutant survivors 13, 23, 95 and 98 are proved invisible on the smallest assemblies of RTL modules that
  hold all their readers (`make mutant-proofs`), which the sign-off command does not read: its score is 28 of 30
  over all modules and 18 of 20 in control logic. The partition's survivors (score 29 of 30, 16 of 20) are the
  mutations of release 1.3.1's own, which its sign-off also passed with.
- With one wire tap no entry can reach the close sample that the drain is on, so the drain's hold is exercised at
  the ports only in the 3- and 5-tap builds of `make merge-probes` (D4 only with 5 taps); design review D1b is
  reached by the merge store's directed test (`make merge-store-test`) and at no tap count at the ports. The
  testbench case that reaches the merge's write-buffer match depends on release points found by simulation.
- The top merge's registers (28.3 mW in release 2.0, the top's largest row of its own power) stay ungated; they are
  the next power candidate.

The tool-specific parts of the flow and their versions are in `tools/README.rst`.

## Targets and results

Figures from the clean `make signoff` run of commit 14cba0e on 2026-12-25 (run record *Clean rebuild of
release 2.1*), at the slow corner (1.08 V, 125 C) in mode `func` unless a row says otherwise; release 2.0's figure
(its clean run of commit 6909aed, run record *Clean rebuild of release 2.0*) follows in brackets.

| target | specification | partition | top |
|---|---|---|---|
| power, `workload` run at typical | release 2.1's goals: at most 43.0 and 217.7 mW (1% over 2.0) | 42.05 mW (42.56) | 213.1 mW, partitions included (215.5) |
| clock | 117.1875 MHz (8.5333 ns); floor +0.40 ns | setup +1.495 ns (+1.620) | setup +0.604 ns (+0.566) |
| setup at slow, OCV and aging, 256 ps uncertainty | no violation | met | met |
| hold at slow and fast, aged and fresh, 50 ps | no violation; floor +0.05 ns | met (worst +0.068 ns; +0.088) | met (worst +0.086 ns; +0.092) |
| recovery and removal of the resets | no violation | met | met |
| transition | 1.2 ns data, 0.6 ns clock | met (electrical check) | met (electrical check) |
| static IR drop | 2%, shared 1% + 1% | 0.064% (0.072%) | 0.374% (0.208%) |
| trunk report | Metal4 and Metal5 at double width | clean, 413 nets (438) | clean, 235 nets (242) |
| throughput | 4 wire-samples a cycle | | 4.0 (testbench `workload`) |
| latency | 480 strobes, or a gapless run of transfers | | met in every testbench run |
| port behaviour | cycle-exact with release 2.0 | release 2.0's RTL; 0 mismatches with release 1.3.1's partition in every cycle of all twelve bench runs (`make lockstep`) | |
| scan chains | 4 per partition, 4 at the top | 4 chains of 1,375 flops (shift simulation passes) | 4 chains of 1,503 and 1,504 flops, 20 at the pins (shift simulation passes) |
| outline | 52% starting utilization, wide | 1635.84 x 1028.16 um | 3391.20 x 2570.82 um |
| channels | at most 40 um; the plan's 75% of a channel's tracks | | 39.84 and 39.90 um; vertical channel north half 74% (83%) |
| layers | Metal1 to Metal5, TopMetal1 grid; top adds TopMetal2 | met (routing check) | met (routing check) |
| cells | about 17,000 a partition, 12,000 top; at most 1.5 times the plan | 26,413 synthesized (26,413) | 24,745 synthesized (24,745) |
| spare cells | 1 to 3% of the placed cell area; a cluster within 100 um (partition) and 160 um (top) of every cell | 1,296 in 72 clusters, 2.77%, largest distance 98.6 um | 1,376 in 92 clusters, 2.73%, largest distance 157.9 um |
| metal-only ECO rehearsal | spares only reconnected; no layer below Metal1 differs; top differs only inside the partitions; equal to the patched RTL; sign-off groups without the bench pass | 21 pins on 7 spares, 0 instances changed; 9 masks (Metal1 to Metal5, Via1 to Via4), none below Metal1; equal to the patched RTL, unequal to the released; logic, timing, DRC (extra rules included), LVS and layout groups pass, setup +1.495 ns, hold +0.068 ns | top GDS differs only inside the partitions |
| DRC and LVS | clean | clean, the kit's extra rules included | clean; the kit's extra rules clean on this GDS |
| antennas across the partition edge | no marker over 220 | 0 markers | 0 markers |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 (29, 16) | 28 of 30, 18 of 20 (28, 18) |
| flat timing across levels | no violation; floors +0.13 and +0.013 ns | | met: setup +0.555 ns (+0.364), hold +0.046 ns at fast in modes func and shift (+0.046) |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS |

## Release

The release runs (`signoff run --release` on the partition and on the top, in the clean clone of commit 14cba0e
beside the locked limits, 2026-12-25) give SIGNOFF PASS at `tpg_partition` and at `almonte_tpg`, with `lock`
passing in both, and the project checks of the same `make signoff` run pass on both levels, the spare
measure and the ECO rehearsal's checks included. The block is released as 2.1, a new base-layer release of both
levels. `signoff/pending` is empty. The run and its stage times are in the run record *Clean rebuild of release
2.1*.

The kit's extra DRC rules, which the top's release run leaves out at over 10,000 cells, passed on the clean run's
top GDS with the partitions as signed-off black boxes (SHA-256 `4fbb8b78`, DEF `4f1e3cf9`, partition GDS
`ab368c27`); the partition's own sign-off runs them inside its outline. Neither log counts an M2.d marker.

| release | commit | what changed | run record |
|---|---|---|---|
| 2.1 | 14cba0e | spare cells in both levels, the metal-only ECO stage rehearsed, the top's grid and scan enable trunk out of the vertical channel, the partition pins' Metal2 margin | *Clean rebuild of release 2.1* |
| 2.0 | 6909aed | the merge drain in the RTL and the top laid out afresh; clock gates on the partition's holding registers and open-hit SRAM accesses only for open hits (power 36% and 31% under 1.3.1) | *Clean rebuild of release 2.0* |
| 1.3.1 | 6615ddc | the merge drain as a confined functional ECO of release 1.1's routed top | *Clean rebuild of release 1.3.1* |
| 1.3 | 8e0ad4b | release 1.2's ECO confined to its patch; missed its own timing bars | *Clean rebuild of release 1.3* |
| 1.2 | 12381d2 | release 1.1's latency miss behind full hit queues closed by an ECO of the routed top that also buffered old nets | *Clean rebuild of release 1.2* |
| 1.1 | 5032642 | release 1.0's layout with a stronger testbench and the mutant proofs; not signed off (latency miss behind full hit queues) | *Clean rebuild after the mutant tests* |
| 1.0 | e00816b | the merge change, both levels laid out afresh; not signed off | *Rebuild after the merge change* |

Each release builds from its commit with `make signoff`. This repository carries no release tags: name a release
by its commit.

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
on all twelve bench runs (`make lockstep`), shows the lockstep failing on a copy with a deliberate change
(`make lockstep-check-fails`) and the spare measure failing on six bad layouts (`make spare-report-check-fails`).

`make signoff` builds every level to GDS, runs the whole sign-off of the partition and of the top, and ends with
the project's own checks on both levels (`make project-checks`): scan shift, four-state simulation, flat timing,
trunk reports, floorplan checks, the stricter antenna check of both GDS, the proofs of the surviving mutants, the
testbench with the merge probes, the spare measure (`make spare-report`), the partition pins' Metal2 area (`make
pin-metal2`), the metal-only ECO rehearsal with its checks (`make eco`) and those checks failing on bad copies
(`make eco-check-fails`), and the runs of `make test` named above. The ECO rehearsal needs both routed levels and
takes about 40 minutes beside the other project checks, so it runs in the project checks and not in CI. `make
signoff SIGNOFF_FLAGS="-j 8 --record"` also writes the figures to `runs/signoff.csv`, which release runs compare
with. For release 2.1 it took 1 h 17 min on 15 cores shared with the release runs and the extra rules (run record
*Clean rebuild of release 2.1*).

Other targets: `make handoff` writes the hand-off views of both levels into `build/handoff/` (see
`doc/integration.rst`), `make merge-probes` runs the testbench with the merge store probes, built with 1, 3 and 5
wire taps, `make channel-usage` counts the tracks across the top's channels, `make spare-pictures` draws both
routed levels with their spares, `make equiv-mutant MUTANT=PATCH` proves a mutated partition against its RTL, and
`make mutant-proofs` proves the top's surviving mutants (13, 23, 95 and 98 of release 2.0's draw, 11, 22, 93 and
96 of release 1.3.1's) invisible on assemblies of RTL modules (`scripts/mutant_proofs.sh`), each beside a visible
mutation that must fail. `make eco ECO=NAME` applies a change in `eco/NAME` (its level, RTL patch and netlist edit)
to the routed release. The kit's extra DRC rules run on the top with `signoff run
signoff/almonte_tpg.extra_rules.toml --only drc`, outside CI, in half an hour to an hour (1,766 s for release 2.1).

## Documents and folders

The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, the review table
`doc/design_review.rst` and the integration notes `doc/integration.rst`.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the untimed reference model, the testbench's scoreboard |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the project's own tests: the model's unit test, the scan shift and four-state benches, the lockstep of release 1.3.1's partition beside the new one (`tests/lockstep`), the merge store's directed test (`tests/merge_store`), the spare measure's bad layouts (`tests/spares`), and mutant patches in `tests/cases` |
| `constraints/` | the SDC of each mode and level and the long-life constraint script |
| `flow/` | the layout scripts and settings, by stage |
| `eco/` | the metal-only ECO stage's make include and the rehearsed change (`eco/apply_seen`) |
| `scripts/` | flat timing, channel usage, antenna report, spare measure, ECO checks and other check scripts |
| `tools/` | the tool-specific parts: synthesis script, make include, equivalence job, tool notes |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table (`runs/runs.rst`) and a record of each run that decided something |
