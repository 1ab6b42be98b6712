Extra DRC rules on the patched top of release 1.3.1
===================================================

The kit's extra DRC rules (``[decks] extra_rules = true``), which the patched top's sign-off and release runs leave
out at over 10,000 cells, on the GDS of the ECO of run record *ECO through the address match's gates*, in the
working build of commit 6615ddc. The partition's GDS and its passing sign-off in that build were those of run record
*Extra DRC rules on the patched top* (the partition does not change), so the partitions stood as signed-off black
boxes.

.. code-block:: text

   signoff run signoff/almonte_tpg_eco.extra_rules.toml --only drc -j 3 --out <folder of its own>
   PASS  drc          3 of 3 items passed, 3878 s
           note: black boxes, not checked inside: tpg_partition (passed in build/signoff/tpg_partition/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL almonte_tpg_eco.extra_rules (not signed off): 1 passed; not run: lock, design, ...

Its items: ``gds/wires`` (0 shapes of the database missing from the GDS), ``gds/cells`` (0 cells differ between the
GDS and the database) and ``deck`` (862 KLayout rules run, 0 violations in the run's figures). It started at 23:33
and ended at 00:38. It did not run alone: the clean rebuild of run record *Clean rebuild and release 1.3.1* ran
beside it throughout (the partition's and the released top's layout and sign-off, at up to 8 jobs), and the patched
top's whole sign-off in the working build (4 jobs) until 00:15. Its rule groups held at most 2.2 GB each by their
own logs, and the machine had over 25 GB free when looked at. The logs hold 99 KLayout warnings that a GDS record is
longer than 0x8000 bytes and is read as unsigned; they name the top cell's long records and no rule. One rule group's
log counts 3 errors of rule M2.d (minimum Metal2 area) at the vertical channel's edges, x = 1675.1 and 1715.9 um,
y = 228 to 266 um, far from the ECO; the command's verdict for the deck counts none. Release 1.3's run on its own
GDS logged the same 3 (run record *Extra DRC rules on the patched top*, its working folder), and passed the same
way. They were not looked into further.

The files checked, by the SHA-256 sums that the run recorded (first 8 digits):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/eco/pnr/almonte_tpg/final.def``
     - ``adb6d58e``
   * - ``build/eco/pnr/almonte_tpg/final.gds``
     - ``c092d8d1``
   * - ``build/pnr/tpg_partition/final.gds`` (black box, signed off)
     - ``c338db88``

The result counts for the release if the clean rebuild's DEF and GDS have the same sums (run record *Clean rebuild
and release 1.3.1*).
