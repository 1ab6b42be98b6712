=============================
Almonte-TPG integration notes
=============================

You integrate the Almonte-TPG as one hard block, ``almonte_tpg``, of about 3150 x 2310 um on IHP SG13G2. It holds
four hardened partitions (``tpg_partition``) and 18 SRAMs, takes wire samples at its west edge and sends primitives
from its east edge, and is configured over AXI4-Lite on its north edge. It also carries 144 bits of another block's
raw-data bus from west to east in exactly two register stages. The ports and registers are specified in
*Almonte-TPG interface*, and the design, its floorplan and the derivations of the figures below in *Almonte-TPG plan*.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - What you must provide
   * - ``core_clk``
     - 117.1875 MHz (8.5333 ns)
     - the core clock from the PLL, running whenever either reset is asserted
   * - ``s_axi_aclk``
     - 58.59375 MHz (17.0667 ns)
     - ``core_clk`` divided by two, with its rising edge within +-150 ps of every second ``core_clk`` rising edge
       at the block's pins
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - the scan shift clock, asynchronous to the others. Tie it low if you never shift

``core_clk`` and ``s_axi_aclk`` are timed together as related clocks, and the block has no synchronizer between
them. Its constraints add the 150 ps phase tolerance to the uncertainty of every path between the two, so your clock
tree must keep the two pins within that tolerance at every corner. A larger skew is not covered by the block's
sign-off.

Resets
======

``core_rst_n`` and ``s_axi_aresetn`` are active low and asynchronous at the pins. Inside the block each is
synchronized on assertion and on release, so a reset takes effect two cycles of its clock after the pin changes,
and the partitions follow two ``core_clk`` cycles later. With ``test_mode`` = 1 the synchronizers are bypassed and
the pins act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (136.5 ns)
     - configuration, pipelines, counters and merge return to reset values. An outstanding AXI transfer ends with
       SLVERR, and the AXI port takes no transfer until the core is ready again
   * - ``s_axi_aresetn``
     - 8 ``s_axi_aclk`` cycles (136.5 ns)
     - AXI transfers are dropped, and the configuration is kept

Both clocks must run for the whole reset. You may assert the two resets together or alone, in any cycle, and release
them in any order. After a core reset the block ignores the lanes until your source sends ``smp_first`` with
``smp_valid[0]``, and that strobe is slot 0 of sample 0. The AXI ready outputs rise at the latest 12
``s_axi_aclk`` cycles after the later release.

Port budgets
============

The block's constraints set these external delays, which your top-level timing must meet. They count from the mean
clock arrival at the block's port registers. The time left inside is the period less the external delay and the
256 ps setup uncertainty. Every port is characterized with an ``sg13g2_buf_4`` driver and a 20 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, each way
     - Inside the block
   * - ``smp_data``, ``smp_valid``, ``smp_first``
     - ``core_clk``
     - 3.4 ns (input)
     - 4.877 ns
   * - ``prim_data``, ``prim_valid``, ``prim_ready``
     - ``core_clk``
     - 3.4 ns
     - 4.877 ns
   * - ``raw_in``, ``raw_out``
     - ``core_clk``
     - 3.8 ns
     - 4.477 ns
   * - ``s_axi_*``
     - ``s_axi_aclk``
     - 8.5 ns
     - 8.311 ns
   * - ``scan_en``, ``scan_in``, ``scan_out`` (shift mode)
     - ``scan_clk``
     - 12 ns
     - 27.744 ns

Every output comes from a register, and no input reaches an output without passing a register, so the block adds
no combinational path to your timing.

Pass-through
============

``raw_out`` is ``raw_in`` delayed by exactly two ``core_clk`` register stages, which your readout formatter's timing
counts. The stages have no reset and no enable, so the bus runs through both resets, and the first two words after
power-up are unknown. The bus is split into two 72-bit halves that cross the block in different channels:
``raw_in[71:0]`` in the south ring and ``raw_in[143:72]`` in the horizontal channel between the partition rows. The
pins of each half sit at that channel's height on the west and east edges. Each half has its first stage within about
1 mm of the west edge and its second within about 1 mm of the east edge.

Scan
====

The block has 20 scan chains, four at the top and four in each partition. In shift mode you drive ``test_mode`` = 1,
``scan_en`` = 1 and ``scan_clk`` at up to 25 MHz. ``test_mode`` selects ``scan_clk`` at the root of both clock
trees and bypasses the reset synchronizers, and ``scan_en`` opens every clock gate.

=================  ======================
Chains             Owner
=================  ======================
0 to 3             top
4 to 7             ``u_part0``
8 to 11            ``u_part1``
12 to 15           ``u_part2``
16 to 19           ``u_part3``
=================  ======================

The SRAMs are not in the chains, and their BIST pins are tied off inside the block. The chain lengths are known only
after scan insertion, and until then ``scan_out`` is driven 0.

What you must tie or provide
============================

- ``test_mode`` = 0 and ``scan_en`` = 0 in function mode. ``scan_in`` must be tied if you do not use scan.
- ``s_axi_aclk`` within the phase tolerance of ``core_clk``, as above.
- ``prim_ready`` driven at all times (tie it to 1 if your receiver never stalls).
- ``smp_first`` with the first strobe of every frame, and all four ``smp_valid`` bits raised together.
- Reset pulses of at least the minimum lengths, with both clocks running.
- An AXI4-Lite master without protection signals, with 16-bit addresses. Note that ``s_axi_bvalid`` and
  ``s_axi_rvalid`` fall two ``s_axi_aclk`` cycles after ``s_axi_aresetn`` falls, when the synchronized reset reaches
  them.
- Eight more frames at the end of a run if you need the last primitives, because the merge releases a sample only
  when later frames have passed.

Power and layers
================

The block uses Metal1 to Metal5 and TopMetal1 inside the partitions and adds TopMetal2 at the top, so no routing of
yours can cross it. Its supply pins are the TopMetal2 straps, and you connect your grid to them. The static IR drop
of 2% per rail is spent inside the block, 1% in the partitions and 1% at the top, so the drop of your grid down to
the block's pins must be budgeted on top.

Hand-off views
==============

``make handoff`` builds the views of both levels from the routed databases into ``build/handoff/<level>/``, where
``<level>`` is ``almonte_tpg`` or ``tpg_partition``. The parasitics are the ones that the level's last sign-off
run extracted, so run ``make signoff`` (or the level's sign-off) first; the target stops if they are missing. The
constraints source the other constraint files of their level, which are copied beside them, and the sign-off
command's SDC helper for the mean clock arrival, which must be installed where you time the block.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - layout
     - ``<level>.gds``
     - merged with the PDK's cell and SRAM layouts
   * - abstract
     - ``<level>.lef``
     - pins, obstructions and supply straps
   * - timing model
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - at the PDK's slow, typical and fast corners, each written in a session of its own, without derates
   * - netlist
     - ``<level>.v``
     - routed netlist with scan
   * - parasitics
     - ``<level>_slow.spef``, ``<level>_fast.spef``
     - at maximum and minimum RC
   * - constraints
     - ``<level>_func.sdc``, ``<level>_func_fresh.sdc``, ``<level>_shift.sdc``
     - one file per mode, each sourcing the long-life script
   * - long-life script
     - ``long_life.tcl``
     - aging derate, transition limits and trunk rule
   * - trunk report
     - ``<level>_trunks.rpt``
     - every trunk net with its wire by layer and width

The timing models carry no derate, so you must apply the long-life script in your own timing of the block, which
sets the late cell derate of 1.1025 for the aged mode. For the most accurate check, time the block flat with its
netlist and parasitics rather than through its timing model.
