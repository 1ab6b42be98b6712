# Almonte-TPG

The Almonte-TPG is the trigger primitive generator for the 240 induction wires of the two planes of a liquid-argon
TPC. It takes four 16-bit sample lanes at 117.1875 MHz (60 wire slots of 1.953125 MHz samples), subtracts pedestals,
undoes the wire response in time and across wires, regularizes, finds hits and sends 64-bit primitives in time order
on one east-edge port. It is built on IHP SG13G2 for a 20-year life, closed under an end-of-life aging derate, as four
identical hardened partitions (`tpg_partition`, four two-port SRAMs each) in a 2 x 2 array and a top (`almonte_tpg`,
two single-port SRAMs) with the AXI4-Lite register file, the sample distributor, the edge-wire exchange, a 144-bit
pass-through and the time-ordered merge.

![Routed top level: four partitions, the channels and the strip with the merge SRAMs](doc/images/almonte_tpg_routed.png)

**Status: signed off, release 2.2.** One `make signoff` from a clean checkout of commit a6763d4, with the locked
limits beside it, gives SIGNOFF PASS at the partition and at the top with `lock` passing, every project check
passes, the release runs pass, and `signoff/pending` is empty. Commit a6763d4 is release 2.2 (commit fe0289c) with
the current top-level testbench, and it builds release 2.2's layouts bit for bit. Release 2.2 mends three faults
of release 2.1, and both levels are laid out afresh. Later commits add tests and change no RTL, constraint or
layout script (run records *HITDROP saturation test* and *Status counter saturation tests*).

- The merge drain moves from the close sample it empties to the next one that holds entries in one step, passing
  up to 64 empty samples at once (plan, section Merge), so at one primitive a cycle the port takes a primitive in
  every cycle. With every wire closing a hit at every fourth sample, release 2.1's port idled 3 cycles in 240, its
  late runs had gaps from frame 207 and it dropped 197 primitives in 1200 frames; release 2.2 has no idle cycle
  while a late primitive waits and drops none. After a stall of `prim_ready` of `S` frames, drops go on for at most
  about 1033 + `S` / 64 cycles (19 frames after 4431 frames at the rated load, where release 2.1 took 92).
- A mark that no primitive can carry waits for the next primitive written, and takes a beat of its own only in an
  empty queue (plan, section Hit queue and watermarks). A partition at its highest closure rate, all 60 wires in 60
  consecutive cycles every 120, loses nothing (release 2.1: `HITDROP` 26 in 110 frames).
- The nets from the top's clock taps into the partitions' clock pins are trunk nets (plan, section Long-life
  constraints): they carry the double-width rule on Metal4 and Metal5 and stand in the top's trunk report, clean
  at 220 nets, with only their entries into the pins as narrow wire.
- `make rated-load-test` drives the top from its ports with each fault's traffic and `make trunk-choice-test`
  runs the trunk choice on a stand-in partition; each also runs a copy without its mend, which must fail. `make
  hit-queue-test` drives the hit queue alone through whole frames of back-pressure and fails on each of five
  mutations of the mark rule that the sign-off's mutation runs left alive. All three are in `make test` (run record
  *Rated load and partition clock trunk mends*).
- The partition's ports are cycle-exact with release 1.3.1's partition given the new mark rule: `make lockstep`
  runs release 1.3.1's partition, with the rule applied as a patch, beside the new one in all four places of the
  top on all twelve bench runs and compares every output port in every cycle (0 mismatches). Without the patch 10
  of the 12 runs differ, since a waiting mark now leaves later, on a primitive. The east port leaves primitives in
  other cycles than release 2.1's where the drain passes empty samples or a mark rides on a later primitive; the
  testbench's content, order and latency checks pass in all twelve runs.
- On the bench's `workload` run at the typical corner a partition takes 42.04 mW and the whole block 214.5 mW
  (2.1: 42.05 and 213.1; goals 43.0 and 217.7), with setup at +1.531 and +0.449 ns and hold at +0.088 and +0.106 ns
  (partition and top), and the flat view at +0.407 and +0.062 ns (setup and hold).
- Both levels keep their spare clusters (`make spare-report`): 1,350 spares in 75 clusters in each partition and
  1,293 in 86 at the top, 2.89% and 2.40% of the placed cell area, with every standard cell within 98.5 um and
  158.2 um of a cluster's centre (limits 100 and 160 um). The partition's pins land on Metal2 shapes of at least
  0.2159 um2, and the kit's extra rules pass on both levels.

Open:

- At the rated load 28,200 of 72,000 primitives leave after their deadline, in gapless runs, because the backlog
  that the first pulses build never drains at exactly one primitive a cycle. The interface allows that, and a
  single lost port cycle there adds lateness for good.
- `MERGEDROP` saturates in a long stall (65,535 after about 1,090 frames at the rated load), so a stall's loss can
  not be read from it.
- `MERGEDROP` is not read right at 65,535 drops: the bench knows the merge's drops only once the flush shows which
  primitives never left, so the rated load test checks it at 6,297 drops and at 72,314, past the limit (run record
  *Status counter saturation tests*). `MISMATCH` and `REALIGN` are read at 65,534 and 65,535 events and beyond.
- A realignment at the slot that the block would number 7 makes a partition's history SRAM read and write the same
  word in one cycle, and the SRAM wrapper's assertion stops the simulation. `smp_first` on every strobe does the
  same at once, so the `REALIGN` test raises it on every second strobe. The interface leaves primitives undefined
  after a realignment; what the SRAM macro gives for such a read, and whether it keeps the written word, was not
  examined, and no RTL was changed (run record *Status counter saturation tests*).
- The vertical channel's north half carries 119 signal tracks and 6 supply tracks of its 166, 75.3%, one track
  over the plan's 75% (release 2.1: 74%; `make channel-usage`). Its signals are the planned ones (configuration
  bus and read data, resets, exchange hops, scan and the clock trunk), and their count moves by a track or two from
  layout to layout: a working layout of the same RTL took 118 before the AXI clock's root was split.
- The top's static IR drop is 0.367%, within its 1% but above release 2.0's 0.208%: the TopMetal1 straps join each
  rail by a single cut column, which frees the channel's tracks (run record *Vertical channel of release 2.1*).
- The metal-only ECO stage (`make eco`, plan, section Metal-only ECO) and its rehearsal (`eco/apply_seen`) were
  made for release 2.1's routed layout and run at commit 14cba0e (run record *Metal-only ECO rehearsal*); the
  project checks no longer run them, and no fix has been rehearsed on release 2.2's layout. The rehearsal's own
  gaps stand as listed there (design review S1, S4, S5, S7, S8, S12, S14, S15).
- The drain's sequence runs in every sign-off at the end of the bench's twelfth run, `queue_boundary`, which calls it
  after its two frames of 30 closures, the carried marks and the buffered drain. The same sequence alone, as the
  bench's `merge_drain` run from reset with its own seed, stands beside the list as `make merge-drain-run`, in `make
  test` and the project checks, where a failure names the drain. It is not in the list because the sign-off takes at
  most twelve runs of a bench, as a rule of the bench, and the project keeps its twelve (release 1.3.1's), so that
  the lockstep and the recorded figures compare run for run.
- The top's mutant survivors 13, 23, 95 and 99 are the mutations that `make mutant-proofs` proves invisible on the
  smallest assemblies of RTL modules that hold all their readers (13, 23, 95 and 98 of release 2.0's draw). Its
  survivor 105, like the partition's survivors 16, 17, 92 and 96, is a mutation of the new mark rule that `make
  hit-queue-test` catches, where whole frames of back-pressure replace waiting marks. The sign-off command reads
  neither. The partition's other survivors of this draw (18, 19, 93, 99, 102 and 107, in the hit finder, the
  configuration, the coupled recursion and the front end) have no better test; its score is 26 of 30 and 14 of
  20, at the limits.
- A hit queue whose port is stalled while no primitive comes fills with outdated marks: a replaced mark takes an
  entry of its own every second frame, so after about 64 frames the 32 entries hold marks alone, primitives pushed
  then are dropped, and 32 mark beats leave ahead of them once the port runs (seen in a run of the hit queue test's
  bench outside the test). The interface allows it; overwriting a waiting mark's own entry would avoid it.
- The top's coverage is 99.8% of lines and branches (100% in release 2.1): no bench run puts a watermark 128 or
  more samples ahead of the drain, where the merge store saturates its lead. The rated load test's stalls of 1000
  and 4431 frames do, but the sign-off command does not run them.
- Design review D1b is reached by the merge store's directed test (`make merge-store-test`) and at no tap count at
  the ports, and D4 only in the 5-tap build. The testbench case that reaches the merge's write-buffer match depends
  on release points found by simulation.
- The top merge's registers (28.3 mW in release 2.0, the top's largest row of its own power) stay ungated; they are
  the next power candidate.

The tool-specific parts of the flow and their versions are in `tools/README.rst`.

## Targets and results

Figures from the clean `make signoff` run of commit a6763d4 on 2026-12-26 (run record *Clean rebuild with the
3-tap merge probe stimulus*), the same as release 2.2's clean run of commit fe0289c gave, at the slow corner
(1.08 V, 125 C) in mode `func` unless a row says otherwise; release 2.1's figure (its clean run of commit 14cba0e,
run record *Clean rebuild of release 2.1*) follows in brackets.

| target | specification | partition | top |
|---|---|---|---|
| power, `workload` run at typical | the release's goals: at most 43.0 and 217.7 mW (release 2.0's plus 1%) | 42.04 mW (42.05) | 214.5 mW, partitions included (213.1) |
| clock | 117.1875 MHz (8.5333 ns); floor +0.40 ns | setup +1.531 ns (+1.495) | setup +0.449 ns (+0.604) |
| setup at slow, OCV and aging, 256 ps uncertainty | no violation | met | met |
| hold at slow and fast, aged and fresh, 50 ps | no violation; floor +0.05 ns | met (worst +0.088 ns; +0.068) | met (worst +0.106 ns; +0.086) |
| recovery and removal of the resets | no violation | met | met |
| transition | 1.2 ns data, 0.6 ns clock | met (electrical check) | met (electrical check) |
| static IR drop | 2%, shared 1% + 1% | 0.073% (0.064%) | 0.367% (0.374%) |
| trunk report | Metal4 and Metal5 at double width | clean, 449 nets (413) | clean, 220 nets, the four nets into the partitions' clock pins among them (235, without them) |
| throughput | 4 wire-samples a cycle | | 4.0 (testbench `workload`) |
| latency | 480 strobes, or a gapless run of transfers | | met in every testbench run, and at one primitive a cycle (`make rated-load-test`: no idle cycle while a late primitive waits; release 2.1: 752 in 1200 frames) |
| no drop while the merge takes every beat | the interface's order rules | `HITDROP` 0 at the highest closure rate (26 in 110 frames) | `MERGEDROP` 0 at one primitive a cycle (197 in 1200 frames) |
| port behaviour | as release 2.1, but for the mends | 0 mismatches with release 1.3.1's partition given the new mark rule, in every cycle of all twelve bench runs (`make lockstep`) | the testbench's content, order and latency checks pass in all twelve runs |
| scan chains | 4 per partition, 4 at the top | 4 chains of 1,375 and 1,376 flops (shift simulation passes) | 4 chains of 1,518 and 1,519 flops, 20 at the pins (shift simulation passes) |
| outline | 52% starting utilization, wide | 1635.84 x 1028.16 um | 3391.20 x 2570.82 um |
| channels | at most 40 um; the plan's 75% of a channel's tracks | | 39.84 and 39.90 um; vertical channel north half 75.3%, one track over the 75% (74%) |
| layers | Metal1 to Metal5, TopMetal1 grid; top adds TopMetal2 | met (routing check) | met (routing check) |
| cells | about 17,000 a partition, 12,000 top; at most 1.5 times the plan | 26,423 synthesized (26,413) | 26,424 synthesized (24,745) |
| spare cells | 1 to 3% of the placed cell area; a cluster within 100 um (partition) and 160 um (top) of every cell | 1,350 in 75 clusters, 2.89%, largest distance 98.5 um (1,296 in 72, 2.77%) | 1,293 in 86 clusters, 2.40%, largest distance 158.2 um (1,376 in 92, 2.73%) |
| DRC and LVS | clean | clean, the kit's extra rules included | clean; the kit's extra rules clean on this GDS |
| antennas across the partition edge | no marker over 220 | 0 markers | 0 markers |
| coverage | 90% lines and branches | 100% and 100% | 99.8% and 99.8% (100%, 100%) |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 (29, 16) | 28 of 30, 17 of 20 (28, 18) |
| flat timing across levels | no violation; floors +0.13 and +0.013 ns | | met: setup +0.407 ns (+0.555), hold +0.062 ns at fast in modes func and shift (+0.046) |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS |

## Release

The release runs (`signoff run --release` on the partition and on the top, in the clean clone of commit a6763d4
beside the locked limits, 2026-12-26) give SIGNOFF PASS at `tpg_partition` and at `almonte_tpg`, with `lock`
passing in both, and every project check of the same `make signoff` run passes on both levels. The block is
released as 2.2, a new base-layer release of both levels, first built from commit fe0289c (run record *Clean
rebuild of release 2.2*); commit a6763d4 changes only the top-level testbench and builds the same GDS and DEF files
(SHA-256 below). `signoff/pending` is empty. The run and its stage times are in the run record *Clean rebuild with
the 3-tap merge probe stimulus*.

The kit's extra DRC rules, which the top's release run leaves out at over 10,000 cells, passed on release 2.2's
top GDS with the partitions as signed-off black boxes (SHA-256 `0f9fc302`, DEF `8cdee237`, partition GDS
`08141c54`); the partition's own sign-off runs them inside its outline.

| release | commit | what changed | run record |
|---|---|---|---|
| 2.2 | fe0289c | the merge drain's one-step pass over empty samples, the mark rule of the hit queue, the partitions' clock nets in the top's trunk; both levels laid out afresh; commit a6763d4 adds the current top-level testbench and builds the same layouts | *Clean rebuild of release 2.2*, *Clean rebuild with the 3-tap merge probe stimulus* |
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
connected), holds it to the floorplan and scan targets, proves the placed netlist equal to the RTL, runs `signoff
run --early` on both levels, runs the bench's `merge_drain` run (`make merge-drain-run`), the merge store's directed
test (`make merge-store-test`), the rated load tests with their copies without the mends and runs that take every
partition's `HITDROP` and the top's `MISMATCH`, `REALIGN` and `MERGEDROP` past saturation, each of which must fail
on a copy whose count stops at 65,534 (`make rated-load-test`), the trunk choice test (`make trunk-choice-test`),
and the lockstep of release 1.3.1's partition beside the new one on all twelve bench runs (`make lockstep`), shows
the lockstep failing on a copy with a deliberate change (`make lockstep-check-fails`) and the spare measure failing
on six bad layouts (`make spare-report-check-fails`).

`make signoff` builds every level to GDS, runs the whole sign-off of the partition and of the top, and ends with
the project's own checks on both levels (`make project-checks`): scan shift, four-state simulation, flat timing,
trunk reports, floorplan checks, the stricter antenna check of both GDS, the proofs of the surviving mutants, the
testbench with the merge probes, the spare measure (`make spare-report`), the partition pins' Metal2 area (`make
pin-metal2`) and the runs of `make test` named above. Make goes on past a failed check (`-k`), so every check runs
and each failure is printed, and the run then ends with a failure. `make signoff SIGNOFF_FLAGS="-j 8 --record"`
also writes the figures to `runs/signoff.csv`, which release runs compare with. For commit a6763d4 it took 1 h 21
min on 15 cores (run record *Clean rebuild with the 3-tap merge probe stimulus*).

Other targets: `make handoff` writes the hand-off views of both levels into `build/handoff/` (see
`doc/integration.rst`), `make merge-probes` runs the testbench with the merge store probes, built with 1, 3 and 5
wire taps, `make channel-usage` counts the tracks across the top's channels, `make spare-pictures` draws both
routed levels with their spares, `make equiv-mutant MUTANT=PATCH` proves a mutated partition against its RTL, and
`make mutant-proofs` proves the top's surviving mutants (13, 23, 95 and 98 of release 2.0's draw, 11, 22, 93 and
96 of release 1.3.1's) invisible on assemblies of RTL modules (`scripts/mutant_proofs.sh`), each beside a visible
mutation that must fail. `make eco ECO=NAME` applies a change in `eco/NAME` (its level, RTL patch and netlist edit)
to the routed release; the rehearsed change `eco/apply_seen` fits release 2.1's layout, so run it at commit
14cba0e. The kit's extra DRC rules run on the top with `signoff run
signoff/almonte_tpg.extra_rules.toml --only drc`, outside CI, in half an hour to an hour (1,766 s for release 2.1).

## Documents and folders

The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, the review table
`doc/design_review.rst` and the integration notes `doc/integration.rst`.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the untimed reference model, the testbench's scoreboard |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the project's own tests: the model's unit test, the scan shift and four-state benches, the lockstep of release 1.3.1's partition beside the new one (`tests/lockstep`), the merge store's directed test (`tests/merge_store`), the rated load tests (`tests/rated_load`), the trunk choice test (`tests/trunk`, its stand-in partition in `tests/cases/trunk`), the spare measure's bad layouts (`tests/spares`), and mutant patches in `tests/cases` |
| `constraints/` | the SDC of each mode and level and the long-life constraint script |
| `flow/` | the layout scripts and settings, by stage |
| `eco/` | the metal-only ECO stage's make include and the change rehearsed on release 2.1 (`eco/apply_seen`) |
| `scripts/` | flat timing, channel usage, antenna report, spare measure, ECO checks and other check scripts |
| `tools/` | the tool-specific parts: synthesis script, make include, equivalence job, tool notes |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table (`runs/runs.rst`) and a record of each run that decided something |
