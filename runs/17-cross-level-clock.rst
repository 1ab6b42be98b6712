Clock balance across the levels
===============================

The flat run of record 11 missed output hold on ``prim_data`` by 50 ps. The
top's tree was built without the partitions' own insertion delay, so every
top register took the core clock about 0.85 ns before the partitions'
registers (1.762 ns against up to 2.851 ns at the slow corner), and the
outputs' zero hold budget, which counts from the mean arrival of all
registers, was spent in the flat view. The flat view also showed the tap
that drove the four partitions at a fanout of 12, since each partition's
clock pin drives three cells inside.

Fix
---

Commit d3a8565 changes the top's tree:

- Each partition's clock pin has a tap of its own beside it, driven by one
  trunk buffer at the array centre, so no tap drives more than 8 cells.
- The balance stage aims at the partitions' mean register arrival: the
  arrival at each clock pin plus the clock tree delay inside the partition
  that the partition's slow timing view gives for the pin's slew. Every top
  tap, the strip's included, and the AXI clock's multiplexer get delay
  stages until their registers reach it.

.. code-block:: text

   clock balance: u_part0 clock pin at 1.349 ns, slew 0.072 ns, registers 1.135 ns later
   clock balance: partition registers at 2.483 ns
   clock balance: clock_tap_strip        5354 registers 2.153 to 2.471 ns with 2 buffers
   clock balance: clock_tap_south_west     87 registers 1.021 to 2.497 ns with 12 buffers
   clock balance: u_axi_clock_mux.u_mux   109 registers 0.927 to 2.427 ns with 13 buffers

Flat timing now reads each level's netlist with the parasitics of its own
sign-off run at each corner (commit 6915b77), where it read one extraction
for both corners before.

Results
-------

Whole sign-off runs of the layouts of commit d3a8565 (``--record``): the
partition in 20 minutes on 6 cores, the top in 13 minutes on 8 cores.

.. code-block:: text

   SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS almonte_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record
   port_skew/func/slow_1p08V_125C/core_clk | 0.17568 ns (at most 0.5), u_passthrough_low.stage1[27]$_DFF_P_/CLK at 2.675, mean 2.499
   port_skew/shift/slow_1p08V_125C/scan_clk | 1.0465 ns (at most 1.2), u_axi_reset_sync.stage1$_DFF_P_/CLK at 3.708, mean 2.661

``make flat-timing`` on the same layouts:

.. code-block:: text

   mode       corner    setup  setup tns     hold   hold tns edge setup  edge hold  no rc misfits electrical
   func       slow      0.424      0.000    0.219      0.000      1.036      0.613      0       0          0
   func       fast      3.463      0.000    0.032      0.000      3.506      0.200      0       0          0
   func_fresh slow      0.839      0.000    0.254      0.000      1.290      0.686      0       0          0
   func_fresh fast      3.538      0.000    0.051      0.000      3.588      0.205      0       0          0
   shift      slow     12.587      0.000    0.219      0.000     12.587      0.613      0       0          0
   shift      fast     21.599      0.000    0.032      0.000     21.599      0.200      0       0          0

   mode       corner clock     earliest    latest    spread
   func       slow   core_clk     2.180     2.887     0.707
   func       fast   core_clk     0.922     1.289     0.368
   func       slow   axi_clk      2.284     2.687     0.403
   func       fast   axi_clk      0.956     1.133     0.177
   flat-timing: PASSED

The spread is from the earliest early arrival to the latest late arrival,
with the derates, so at the slow corner it holds about 0.26 ns of derate
difference on a 2.8 ns path.

.. list-table::
   :header-rows: 1

   * - figure
     - before (records 10, 11, 12)
     - after
   * - flat hold, func slow
     - -0.050 ns
     - +0.219 ns
   * - flat hold, func fast
     - -0.036 ns
     - +0.032 ns
   * - core clock over both levels, func slow
     - 1.762 to 2.851 ns
     - 2.180 to 2.887 ns
   * - fanout of the partitions' tap, flat
     - 12
     - 3
   * - top setup, sign-off
     - +0.511 ns
     - +0.527 ns
   * - top hold, sign-off
     - +0.059 ns
     - +0.118 ns
   * - top port skew, func slow core_clk
     - 0.341 ns
     - 0.176 ns
   * - partition setup and hold, sign-off
     - +1.665, +0.087 ns
     - +1.699, +0.072 ns (pedestal change, 16 more registers)
   * - top power
     - 311.9 mW
     - 309.9 mW

The shift mode's port skew rose to 1.047 ns of its 1.2 ns limit, because
scan_clk reaches the AXI registers through the AXI clock's new delay stages.
No hold delay on the east outputs was needed.
