Runs
====

One row for each run that decided something; the record of each is beside
this table. Slack is at the slow corner in mode ``func`` (aged), in ns.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - 01-wire-taps
     - partition
     - synthesis (1, 3, 5 taps)
     - -0.67 (1 tap)
     - -14.2
     - not run
     - not run
     - not run
     - 771,545 with SRAMs
   * - 02-partition-placement
     - partition
     - detailed placement
     - +0.970
     - 0
     - not run
     - not run
     - not run
     - 853,655 with SRAMs
   * - 03-merge-throughput
     - top
     - bench
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 24,791 cells
   * - 04-mutants-coverage
     - top
     - bench, coverage, mutants
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - 05-partition-route
     - partition
     - routed, GDS, views
     - +1.746
     - 0
     - +0.083
     - 0
     - 0
     - 870,921 with SRAMs
   * - 06-top-channels
     - top
     - global route
     - +0.366
     - 0
     - +0.085
     - 0 (38,742 before)
     - not run
     - 7,656,396 with partitions and SRAMs
   * - 07-top-route
     - top
     - routed, GDS, trunk report
     - +0.595
     - 0
     - +0.074
     - 1 over the strip's adjusted capacity
     - 0
     - 7,651,725 with partitions and SRAMs
   * - 08-hit-queue
     - partition
     - routed, GDS, views
     - +1.621
     - 0
     - +0.076
     - 0
     - 0
     - 981,962 with SRAMs
   * - 09-top-port-skew-shift-hold
     - top
     - routed, GDS, whole sign-off (FAIL on structure, lvs, levels and record; the first three pass on rerun)
     - +0.529
     - 0
     - +0.077
     - 1 over the strip's adjusted capacity
     - 0
     - 7,662,309 with partitions and SRAMs
   * - 10-signoff
     - partition
     - whole sign-off: SIGNOFF PASS
     - +1.665
     - 0
     - +0.087
     - 0
     - 0
     - 1,681,910 die
   * - 11-project-checks
     - both, flat
     - scan shift, four-state, flat timing
     - +0.529
     - 0
     - -0.050
     - not run
     - not run
     - not measured
   * - 12-top-signoff
     - top
     - whole sign-off: SIGNOFF PASS
     - +0.511
     - 0
     - +0.059
     - 1 over the strip's adjusted capacity
     - 0
     - 8,718,165 die
   * - 13-bench-closure
     - both
     - bench, coverage, mutants
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - 14-edge-antennas
     - both
     - strict antenna check of the routed GDS, two layouts
     - not timed
     - not timed
     - not timed
     - not run
     - 0 strict antenna markers at both levels
     - not measured
   * - 15-long-life-script
     - kit copy
     - long-life script on bad inputs: stops on each, except in synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
   * - 16-channel-usage
     - top
     - routed, channel occupancy, three fence placements
     - +0.509
     - 0
     - +0.100
     - 0 (17 to 1,414 with the fences)
     - 0
     - 8,718,165 die
   * - 17-cross-level-clock
     - both, and flat
     - whole sign-off of both levels: SIGNOFF PASS; flat timing passes
     - +0.527 (flat +0.424)
     - 0
     - +0.118 (flat +0.032)
     - 0
     - 0
     - 8,718,165 die
   * - 18-release
     - both, clean clone
     - make signoff, project checks and both release runs: SIGNOFF PASS
     - +0.559 (flat +0.355)
     - 0
     - +0.120 (flat +0.032)
     - 0
     - 0
     - 8,718,165 die
   * - 19-latency-and-merge-banks
     - top
     - bench, coverage
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - 20-top-mutants
     - top
     - bench, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - 21-rebuild-after-merge-change
     - both, clean clone
     - make signoff and project checks: SIGNOFF PASS
     - +0.415 (flat +0.138)
     - 0
     - +0.063 (flat +0.013)
     - 6 (global route)
     - 0
     - 8,718,165 die
   * - 22-mutant-tests
     - top
     - bench, coverage, mutants; mutant proofs
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - 23-clean-rebuild-after-mutant-tests
     - both, clean clone
     - make signoff, project checks and both release runs: SIGNOFF PASS
     - +0.415 (flat +0.138)
     - 0
     - +0.063 (flat +0.013)
     - 6 (global route)
     - 0
     - 8,718,165 die
   * - 24-merge-drain-probes
     - top
     - bench on a patched copy of the RTL, five drain candidates
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - 25-merge-drain-eco
     - top, ECO
     - ECO on the routed top, two layouts; whole sign-off of each: SIGNOFF PASS; the first fails flat timing
     - +0.152 (flat -0.099), then +0.397 (flat +0.197)
     - 0
     - +0.063 (flat +0.020), then +0.063 (flat +0.016)
     - 6 (global route, unchanged)
     - 0
     - 8,718,165 die
   * - 26-clean-rebuild-release-1.2
     - both and ECO, clean clone
     - make signoff, project checks and release runs of the partition and the patched top: SIGNOFF PASS
     - +0.397 (flat +0.197)
     - 0
     - +0.063 (flat +0.016)
     - 6 (global route)
     - 0
     - 8,718,165 die
   * - 27-confined-eco
     - ECO, working build
     - ECO confined to the patch; sign-off slack, electrical and frozen only (passed), flat timing passed
     - +0.274 (flat +0.047)
     - 0
     - +0.063 (flat +0.020)
     - not counted
     - 0
     - 8,718,165 die
   * - 28-restructured-eco
     - ECO, working build
     - read request term rewritten, old loads kept off the repair's buffers; sign-off slack, equivalence, frozen and electrical only (passed), flat timing passed
     - +0.365 (flat +0.079)
     - 0
     - +0.063 (flat +0.019)
     - not counted
     - 0
     - 8,718,165 die
   * - 29-extra-drc-patched-top
     - ECO, working build
     - the kit's extra DRC rules on the patched top's GDS, partition as a signed-off black box: drc passed
     - 
     - 
     - 
     - 
     - 0
     - 
   * - 30-clean-rebuild-release-1.3
     - both and ECO, clean clone
     - make signoff, project checks and release runs of the partition and the patched top, lock passing: SIGNOFF PASS
     - +0.365 (flat +0.079)
     - 0
     - +0.063 (flat +0.019)
     - none added by the ECO (7 old markers)
     - 0
     - 8,718,165 die
   * - 31-address-match-eco
     - ECO, working build
     - address match read through its gates, nand2 last gate, one gate beside ``_22081_``, repair aimed at 0.6 ns; whole sign-off of the patched top and flat timing
     - +0.436 (flat +0.150)
     - 0
     - +0.063 (flat +0.015)
     - none added by the ECO (7 old markers)
     - 0
     - 8,718,165 die
   * - 32-extra-drc-patched-top-1.3.1
     - ECO, working build
     - the kit's extra DRC rules on the patched top's GDS of commit 6615ddc, partition as a signed-off black box: drc passed
     - 
     - 
     - 
     - 
     - 0
     - 
   * - 33-clean-rebuild-release-1.3.1
     - both and ECO, clean clone
     - make signoff, project checks and release runs of the partition and the patched top, lock passing: SIGNOFF PASS
     - +0.429 off the patched net, +0.436 through it (flat +0.150)
     - 0
     - +0.063 (flat +0.015)
     - none added by the ECO (7 old markers)
     - 0
     - 8,718,165 die
   * - 34-power-release-1.3.1
     - both, from the clean rebuild of 1.3.1
     - power by group and unit of the sign-off's power check (``workload``, typical)
     - 
     - 
     - 
     - 
     - 
     - partition 66.259 mW, top 310.135 mW
   * - 35-power-changes-release-2.0
     - both, working build
     - clock gates and open-hit accesses of the partition, the folded top laid out afresh; merge gates dropped
     - partition +1.620, top +0.566 (flat +0.364)
     - 0
     - partition +0.088, top +0.092 (flat +0.046)
     - 1 (top)
     - 0
     - partition 42.56 mW, block 215.5 mW
   * - 36-m2d-markers-extra-rules
     - top of release 1.3.1, partition merged
     - rule M2.d alone on the merged and the checked layout
     - 
     - 
     - 
     - 
     - 0 merged, 3 on the checked layout
     - 
   * - 37-clean-rebuild-release-2.0
     - both, clean clone
     - make signoff, project checks, release runs of both levels and the extra rules on the top, lock passing: SIGNOFF PASS
     - partition +1.620, top +0.566 (flat +0.364)
     - 0
     - partition +0.088, top +0.092 (flat +0.046)
     - 6 before the last route (top)
     - 0
     - partition 42.56 mW, block 215.5 mW
   * - 38-spare-cells
     - both, working layouts and the clean rebuild of release 2.1
     - spare clusters: placement tries, then make spare-report on the released layouts
     - partition +1.495, top +0.604
     - 0
     - partition +0.068, top +0.086
     - 
     - 0
     - spares 2.77% and 2.73% of the cell area
   * - 39-metal-only-eco-rehearsal
     - partition, patched; top GDS with it
     - make eco ECO=apply_seen: compare, XOR (9 masks), top XOR, abstract, equivalence, sign-off groups without the bench
     - patch +1.495
     - 0
     - patch +0.068
     - 
     - 0
     - 
   * - 40-vertical-channel-release-2.1
     - top
     - grid tries on release 2.0's cells, then the released top
     - 
     - 
     - 
     - 
     - 0
     - north half 74%, IR drop 0.374%
   * - 41-clean-rebuild-release-2.1
     - both, clean clone
     - make signoff, project checks, release runs of both levels and the extra rules on the top, lock passing: SIGNOFF PASS
     - partition +1.495, top +0.604 (flat +0.555)
     - 0
     - partition +0.068, top +0.086 (flat +0.046)
     - 
     - 0
     - partition 42.05 mW, block 213.1 mW
   * - 42-rated-load-and-trunk-mends
     - both, working layouts and the first clean rebuild of release 2.2
     - rated load, hit queue and trunk choice tests on release 2.1's and the mended RTL; top layouts with sign-off's slack and electrical checks
     - top +0.244 (router) to +0.450 and +0.449
     - 0
     - top +0.043 to +0.106
     - 365% near the vertical channel with a clock gate on the drain (not taken)
     - 0
     - partition spares 3.03%, then 2.89%
   * - 43-clean-rebuild-release-2.2
     - both, clean clone
     - make signoff, project checks, release runs of both levels and the extra rules on the top, lock passing: SIGNOFF PASS; the 3-tap merge probe fails as listed
     - partition +1.531, top +0.449 (flat +0.407)
     - 0
     - partition +0.088, top +0.106 (flat +0.062)
     - 0
     - 0
     - partition 42.04 mW, block 214.5 mW
   * - 44-clean-rebuild-merge-probe-stimulus
     - both, clean clone
     - make signoff with every project check passing, release runs of both levels, lock passing: SIGNOFF PASS; release 2.2's layouts bit for bit
     - partition +1.531, top +0.449 (flat +0.407)
     - 0
     - partition +0.088, top +0.106 (flat +0.062)
     - 0
     - 0
     - partition 42.04 mW, block 214.5 mW
   * - 45-hitdrop-saturation
     - top
     - rated load test with the HITDROP saturation run and a count that stops at 0xFFFE, which fails
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
   * - 46-status-counter-saturation
     - top
     - rated load test with MISMATCH, REALIGN and MERGEDROP saturation runs, each failing on a count that stops at 0xFFFE
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
