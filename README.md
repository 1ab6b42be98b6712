# Almonte-TPG

The Almonte-TPG is the trigger primitive generator for the 240 induction wires of the two planes of a liquid-argon
TPC. It takes four 16-bit sample lanes at 117.1875 MHz (60 wire slots of 1.953125 MHz samples), subtracts pedestals,
undoes the wire response in time and across wires, regularizes, finds hits and sends 64-bit primitives in time order
on one east-edge port. It is built on IHP SG13G2 for a 20-year life, closed under an end-of-life aging derate, as four
identical hardened partitions (`tpg_partition`, four two-port SRAMs each) in a 2 x 2 array and a top (`almonte_tpg`,
two single-port SRAMs) with the AXI4-Lite register file, the sample distributor, the edge-wire exchange, a 144-bit
pass-through and the time-ordered merge.

![Routed top level: four partitions, the channels and the strip with the merge SRAMs](doc/images/almonte_tpg_routed.png)

**Status: not signed off.** The sign-off command gives SIGNOFF PASS at both levels, but two of the project's own
checks still fail: flat timing across both levels misses output hold on `prim_data` by up to 50 ps, and a pedestal
written while the lanes pause reaches a sample already inside a partition, against the interface's rule. Both stand
in `signoff/pending`. The RTL is frozen at commit 5a30405.

## Targets and results

Figures from the whole sign-off runs of the routed layouts built from commit 5a30405 (RTL) and the flow of commit
54bfcd1, at the slow corner (1.08 V, 125 C) in mode `func` unless a row says otherwise. The runs are recorded in
`runs/10-signoff.rst`, `runs/11-project-checks.rst`, `runs/12-top-signoff.rst` and `runs/runs.rst`.

| target | specification | partition | top |
|---|---|---|---|
| clock | 117.1875 MHz (8.5333 ns) | setup +1.665 ns | setup +0.511 ns |
| setup at slow, OCV and aging, 256 ps uncertainty | no violation | met | met |
| hold at slow and fast, aged and fresh, 50 ps | no violation | met (worst +0.087 ns) | met (worst +0.059 ns, shift, fast) |
| transition | 1.2 ns data, 0.6 ns clock | met (electrical check) | met (electrical check) |
| static IR drop | 2%, shared 1% + 1% | 0.071% | 0.285% |
| trunk report | Metal4 and Metal5 at double width | clean, 148 nets | clean |
| throughput | 4 wire-samples a cycle | | 4.0 (testbench `workload`) |
| scan chains | 4 per partition, 4 at the top | 4 (shift simulation passes) | 20 at the pins (shift simulation passes) |
| partition utilization | 52% at the floorplan | 51.9% | |
| channels | at most 40 um | | 39.84 and 39.90 um |
| layers | Metal1 to Metal5, TopMetal1 grid; top adds TopMetal2 | met (routing check) | met (routing check) |
| cells | about 17,000 a partition, 12,000 top | 28,378 | 24,797 |
| DRC and LVS | clean | clean | clean (DRC without the kit's extra rules) |
| coverage | 90% lines and branches | 99.3% and 96.7% | 99.6% and 98.7% |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | 26 of 30, 17 of 20 |
| flat timing across levels | no violation | | hold -0.050 ns on `prim_data` outputs (runs/11-project-checks.rst) |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS (runs/10-signoff.rst) | SIGNOFF PASS (runs/12-top-signoff.rst) |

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
simulation, flat timing, trunk reports, floorplan checks, and the stricter antenna check of both GDS).

## Documents and folders

The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, the review table
`doc/design_review.rst` and the integration notes `doc/integration.rst`.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the untimed reference model, the testbench's scoreboard |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the project's own tests: the model's unit test, the scan shift and four-state benches |
| `constraints/` | the SDC of each mode and level and the long-life constraint script |
| `flow/` | the layout scripts and settings, by stage |
| `scripts/` | flat timing and other check scripts |
| `tools/` | the tool-specific parts: synthesis script, make include, equivalence job, tool notes |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
