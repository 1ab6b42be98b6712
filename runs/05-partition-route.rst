Partition from placement to a routed layout
===========================================

The partition at one wire tap was taken through the clock tree, global and
detailed routing, antenna repair, fill, the GDS merge and the views, with the
flow of commits 10b18e9 and 2417a1d. Timing below is one mode and corner a
session, on the kit's nominal extraction rules; the sign-off run extracts
its own corner RC.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - TNS
     - hold fast, func (ns)
     - hold fast, func_fresh (ns)
     - overflow
     - DRC
     - area (um2)
   * - clock tree
     - +1.772
     - 0
     - -0.014
     - +0.003
     - not run
     - not run
     - 868,771
   * - global route
     - +1.767
     - 0
     - +0.093
     - +0.110
     - 0
     - not run
     - 870,910
   * - routed
     - +1.746
     - 0
     - +0.083
     - +0.101
     - not run
     - 0
     - 870,921

The first sign-off subset (slack, electrical, clocks) failed the clock slew
at the typical corner, 191 ps against 150 ps on 1,197 of 4,345 clock pins,
and the port buffer rule on 25 ports. The tree was rebuilt with a 200 ps
slew target at the slow corner, which gives sharper edges at typical, and
every switching port got a buffer; all three checks then passed (setup
+1.814 ns, hold +0.082 ns).

The trunk report lists 115 trunk nets, 39,060 um of wire at 0.40 um
(17,978 um on Metal4, 21,082 um on Metal5), and passes. It counts as pin
entry about 675 um of narrow wire within 2 um of a cell pin and 8 um of
narrow Metal4 beside the clock port, where the router keeps no wide wire
between port neighbours 2.52 um apart. Routed without the trunk layer rule
the same partition fails the report on 42 of 115 nets.

The whole sign-off run then passed every layout, timing and deck check
(DRC 903 s, LVS, IR drop 0.056%, power 59.9 mW) and failed structure (17
unread ``xhi_z_in`` inputs), gatesim (the top's internal assertions fired
before the reset acted), mutants and record. The first two are fixed in the
configuration and the RTL; the others are followed in later records.
