First placement of the partition
================================

The partition at one wire tap (commit 8cd6d07 and its parent) was taken
through floorplan, scan flop swap, power grid, global placement, scan
stitching and detailed placement, and timed at the slow corner in mode
``func`` with ideal clocks, placement parasitics, the aged derate and the
256 ps setup uncertainty.

The first run missed the clock by 0.97 ns on one family of paths:

.. code-block:: text

   Startpoint: plane_upper (input port clocked by core_clk)
   Endpoint: u_hit_finder.hit_word[46]$_DFFE_PP0P_
      3.400    3.400 ^ input external delay
      1.589    6.044 ^ _24077_/Y (sg13g2_nor2b_1)
      2.210    8.254 v _24085_/Y (sg13g2_a221oi_1)
     -0.974   slack (VIOLATED)

The half strap ``plane_upper`` was the only partition input used without a
register, so it carried the 3.4 ns outside budget into the hit finder's wire
number and lag selection. It is now registered at the edge like every other
input; the strap is static, so the extra cycle changes nothing that the
testbench can see.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - utilization
     - WNS (ns)
     - TNS (ns)
   * - strap from the port
     - 26,056
     - 57.3 %
     - -0.974
     - -0.974
   * - strap registered
     - 26,057
     - 57.3 %
     - +0.970
     - 0

The floorplan is 1548.48 x 975.24 um at 52% starting utilization of cells
and SRAMs, with 4,344 scan flops in four chains of 1,086. The landing gate
(unmatched SDC queries, unconstrained endpoints, macros, supply pins) passes
on this database. Hold, clock tree and routing were not run here.
