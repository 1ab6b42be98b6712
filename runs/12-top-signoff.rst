Top sign-off
============

The whole sign-off run of the top (``signoff run signoff/almonte_tpg.toml
--record``, 9 minutes on 15 cores) on the routed top of record
09-top-port-skew-shift-hold, built from the frozen RTL (commit 5a30405), ran
after the partition's own run had passed on the same partition GDS, and
ended in SIGNOFF PASS.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  placement    3 of 3 items passed, 23 s
   PASS  antenna      1 of 1 items passed, 42 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  crossings    6 of 6 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  parasitics   3 of 3 items passed, 86 s
   PASS  electrical   28 of 28 items passed, 87 s
   PASS  corners      15 of 15 items passed, 88 s
   PASS  macros       11 of 11 items passed, 88 s
   PASS  slack        72 of 72 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  rtl          6 of 6 items passed, 103 s
   PASS  gatesim      24 of 24 items passed, 168 s
   PASS  exceptions   3 of 3 items passed, 199 s
   PASS  clocks       21 of 21 items passed, 206 s
   PASS  constrained  26 of 26 items passed, 206 s
   PASS  sdc          33 of 33 items passed, 209 s
   PASS  power        4 of 4 items passed, 212 s
   PASS  routing      6 of 6 items passed, 223 s
   PASS  ir           2 of 2 items passed, 342 s
   PASS  mutants      2 of 2 items passed, 470 s
   PASS  lvs          11 of 11 items passed, 520 s
   PASS  drc          3 of 3 items passed, 530 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS almonte_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record

The first whole run of this layout (record 09) had failed structure, lvs,
levels and record: the allowed constant and unread AXI bits were not yet in
the configuration, the partition's own run had not yet passed on its GDS,
and no figures were recorded. DRC ran without the kit's extra rules, as the
configuration states for a design of over 10,000 cells; density was not
checked.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.511 ns (func, slow)
   * - hold slack, worst mode and corner
     - +0.059 ns (shift, fast)
   * - core clock port skew at slow
     - 0.341 ns (at most 0.5)
   * - static IR drop
     - 0.285% (at most 1)
   * - power on the workload, partitions included
     - 311.9 mW
   * - mutants caught
     - 26 of 30 and 17 of 20
   * - coverage, lines and branches
     - 99.6% and 98.7%

The sign-off command passes at both levels. The project's own flat timing
check still fails on output hold at ``prim_data`` (record
11-project-checks), and the testbench's pedestal case under lane pauses
fails; both stand in ``signoff/pending``, so the design is not signed off.
