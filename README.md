# Almonte-TPG

The Almonte-TPG is the trigger primitive generator for the 240 induction wires of the two planes of a liquid-argon
TPC. It takes four 16-bit sample lanes at 117.1875 MHz (60 wire slots of 1.953125 MHz samples), subtracts pedestals,
undoes the wire response in time and across wires, regularizes, finds hits and sends 64-bit primitives in time order
on one east-edge port. It is built on IHP SG13G2 for a 20-year life, closed under an end-of-life aging derate, as four
identical hardened partitions (`tpg_partition`, four two-port SRAMs each) in a 2 x 2 array and a top (`almonte_tpg`,
two single-port SRAMs) with the AXI4-Lite register file, the sample distributor, the edge-wire exchange, a 144-bit
pass-through and the time-ordered merge.

![Placed top level: the four partitions, the channels and the strip with the merge SRAMs](doc/images/almonte_tpg_placed.png)

**Status: not signed off.** The design is placed at both levels; clock trees, routing and the full sign-off runs are
not done yet. The table says what each figure comes from.

## Targets and results

Figures from commit 8cd6d07 and its successors up to the commit of this README, at the slow corner (1.08 V, 125 C) in
mode `func` (OCV and aging derate, 256 ps setup uncertainty). "Placed" means detailed placement with ideal clocks and
estimated wires.

| target | specification | measured | from |
|---|---|---|---|
| clock | 117.1875 MHz (8.5333 ns) | partition placed WNS +0.970 ns, TNS 0 | runs/02-partition-placement.rst |
| top placed timing | 8.5333 ns | not yet met: the top is timed without the partition's timing view | runs/runs.rst |
| throughput | 4 wire-samples a cycle | 4.0000 (testbench `workload`) | `signoff run --only bench` |
| cells per partition | about 17,000 | 23,094 synthesized at one regularizer tap | runs/01-wire-taps.rst |
| partition utilization | 52% at the floorplan | 52.0% (placed 57.3%) | floorplan check |
| channels | at most 40 um | 39.84 and 39.90 um | floorplan check |
| scan chains | 4 per partition, 4 at the top | 4 x 1,086 per partition, 4 at the top | floorplan check |
| hold, slow and fast, aged and fresh | no violation | not run | |
| clock transition | 0.6 ns | not run | |
| static IR drop | 2% (1% + 1%) | not run | |
| trunk report | Metal4 and Metal5 at double width | not run | |
| sign-off | SIGNOFF PASS at both levels | not run | |

## Building and testing

You need the tools named in `tools/README.rst` and the sign-off command `signoff` on the path, and the IHP SG13G2 kit
under `$PDK_ROOT`. Make `build/` a link to a roomy folder first if you like; otherwise a folder is made.

The test command of every landing:

```
make test
```

It runs the testbench through `signoff run signoff/almonte_tpg.toml --only lock,design,bench`, synthesizes and places
the partition and gates the placement (no SDC query that matches nothing, no unconstrained endpoint, legal macros,
every supply pin connected), holds it to the floorplan and scan targets, proves the placed netlist equal to the RTL,
and runs `signoff run --early` on both levels. `make signoff` builds every level to GDS and runs the full sign-off;
it is not complete yet.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the untimed reference model, the testbench's scoreboard |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the project's own tests (the model's unit test) |
| `constraints/` | the SDC of each mode and level and the long-life constraint script |
| `flow/` | the layout scripts and settings, by stage |
| `tools/` | the tool-specific parts: synthesis script, make include, equivalence job, tool notes |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the specification (`plan.rst`), the interface, the design review and the integration notes |
| `runs/` | the run table and a record of each run that decided something |
