Extra DRC rules on the patched top
==================================

The kit's extra DRC rules (``[decks] extra_rules = true``), which the patched top's sign-off and release runs leave
out at over 10,000 cells, on the GDS of the restructured ECO (run record *Restructured read request term of the
confined ECO*), in the working build of commit 9ee1423:

.. code-block:: text

   signoff run signoff/tpg_partition.toml -j 6                          (first, so that the partition is a black box)
   SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/almonte_tpg_eco.extra_rules.toml --only drc -j 3 --out <folder of its own>
   PASS  drc          3 of 3 items passed, 3713 s
           note: black boxes, not checked inside: tpg_partition (passed in build/signoff/tpg_partition/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL almonte_tpg_eco.extra_rules (not signed off): 1 passed; not run: lock, design, ...

Its items: ``gds/wires`` (0 shapes of the database missing from the GDS), ``gds/cells`` (0 cells differ between the
GDS and the database) and ``deck`` (862 KLayout rules run, 0 markers). It started at 17:59 and ended at 19:01, with
only the ECO's short sign-off checks (equivalence, frozen and electrical, at 3 jobs) and the flat timing check
beside it in its first 20 minutes; its rule groups held about 1.2 GB each when looked at. Each rule group's log holds 11 KLayout
warnings that a GDS record is longer than 0x8000 bytes and is read as unsigned; they name the top cell's long
records and no rule.

The files checked, by the SHA-256 sums that the run recorded (first 8 digits):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/eco/pnr/almonte_tpg/final.def``
     - ``b0fd55d6``
   * - ``build/eco/pnr/almonte_tpg/final.gds``
     - ``81a39f65``
   * - ``build/pnr/tpg_partition/final.gds`` (black box, signed off)
     - ``c338db88``

The partition's sign-off had to run first: once GDS files were written without time stamps, the partition's GDS was
rebuilt, its earlier passing sign-off no longer matched it, and the top was then checked with the partitions inside
(run record *Confined merge drain ECO*, where such a run was stopped after 45 minutes at up to 13 GB).
The result counts for the release if the clean rebuild's DEF and GDS have the same sums (run record of release 1.3).
