=============================
Almonte-TPG integration notes
=============================

You integrate the Almonte-TPG as one hard block, ``almonte_tpg``, with an outline of 3391.20 x 2570.82 um on IHP
SG13G2. It holds four hardened partitions (``tpg_partition``, 1635.84 x 1028.16 um each) in a 2 x 2 array and 18
SRAMs. It takes wire samples at its west edge, sends primitives from its east edge and is configured over AXI4-Lite on
its north edge. Clocks, resets and test controls enter at the south edge. The block also carries 144 bits of another
block's raw-data bus from west to east in exactly two register stages. The ports and registers are specified in
*Almonte-TPG interface*, and the design, its floorplan and the derivation of the figures below in *Almonte-TPG plan*.

Pins
====

Every signal pin is a rectangle on the die edge, 0.20 um wide and 0.72 um deep, on Metal2 at the north and south
edges and on Metal3 at the west and east edges. The positions below are pin centres in um, along the edge from the
south-west corner. They were read from the routed top's DEF (flow of commit d3a8565), and the abstract's 586 pins
agree with it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - west
     - Metal3
     - ``smp_data[31:16]`` (lane 1), then ``raw_in[71:0]``, at 0.84 um pitch
     - 4.20 to 77.28
   * - west
     - Metal3
     - ``smp_data[15:0]`` (lane 0), level with ``u_part0``'s lane pins
     - 338.52 to 504.42
   * - west
     - Metal3
     - ``raw_in[143:72]``, at 0.84 um pitch
     - 1058.40 to 1118.04
   * - west
     - Metal3
     - ``smp_data[47:32]`` (lane 2), level with ``u_part2``'s lane pins
     - 1671.60 to 1837.50
   * - west
     - Metal3
     - ``smp_first``, ``smp_valid[3:0]``, then ``smp_data[63:48]`` (lane 3)
     - 2139.90 to 2190.30
   * - east
     - Metal3
     - ``raw_out[71:0]``, at 0.84 um pitch
     - 17.64 to 77.28
   * - east
     - Metal3
     - ``raw_out[143:72]``, at 0.84 um pitch
     - 1058.40 to 1118.04
   * - east
     - Metal3
     - ``prim_data[63:0]``, ``prim_ready``, ``prim_valid``
     - 2139.90 to 2303.70
   * - north
     - Metal2
     - every ``s_axi_*`` port in name order, from ``s_axi_aclk`` to ``s_axi_wvalid``
     - 579.84 to 869.76
   * - south
     - Metal2
     - ``scan_in`` and ``scan_out`` of chains 4 to 7 (``u_part0``)
     - 31.20 to 48.96
   * - south
     - Metal2
     - ``scan_in`` and ``scan_out`` of chains 12 to 15 (``u_part2``)
     - 81.60 to 99.36
   * - south
     - Metal2
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``
     - 1690.56 to 1700.64
   * - south
     - Metal2
     - ``scan_in`` and ``scan_out`` of chains 0 to 3 (top)
     - 1722.24 to 1739.52
   * - south
     - Metal2
     - ``scan_in`` and ``scan_out`` of chains 16 to 19 (``u_part3``)
     - 3287.04 to 3304.32
   * - south
     - Metal2
     - ``scan_in`` and ``scan_out`` of chains 8 to 11 (``u_part1``)
     - 3337.44 to 3354.72

Unless a row says otherwise the pitch is about 2.52 um, snapped to the routing grid (2.40 or 2.88 um on Metal2).
Each ``scan_in[c]`` is followed by its own ``scan_out[c]``. Every ``raw_out`` bit sits at the height of the same
``raw_in`` bit, so the bus can pass straight through.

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
them. Its constraints add the 150 ps phase tolerance to the setup and hold uncertainty of every path between the two,
so your clock tree must keep the two pins within that tolerance at every corner. A larger phase error is not covered
by the block's sign-off.

Insertion delay
---------------

To balance your tree against the block, use the insertion delay from each clock pin to the block's registers. The
timing views hold it as ``min_clock_tree_path`` and ``max_clock_tree_path`` tables over the input slew at the pin
(0 to about 1.2 ns). The figures below are the rising-edge values at an input slew of 0.174 ns. They carry no derate
(see Timing views and the aging derate).

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow, min to max (ns)
     - Typical, min to max (ns)
     - Fast, min to max (ns)
   * - ``core_clk`` (top)
     - 2.144 to 2.502
     - 1.382 to 1.608
     - 0.945 to 1.106
   * - ``s_axi_aclk`` (top)
     - 2.180 to 2.233
     - 1.385 to 1.422
     - 0.948 to 0.975
   * - ``clk`` (partition)
     - 1.046 to 1.244
     - 0.678 to 0.839
     - 0.459 to 0.593

The figures come from the views that the clean ``make signoff`` run of commit fe0289c wrote (run record *Clean
rebuild of release 2.2*). Release 2.2's partition clocks its registers 0.07 to 0.10 ns earlier than release 2.1's
at the slow corner (2.1: 1.117 to 1.347 ns), and the top's tree is balanced to it. The partition's clock pin lies
inside the block, and you need its figures only where you time the partition through its own views.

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
``smp_valid[0]``, and that strobe is slot 0 of sample 0. An ``smp_first`` that enters in the first 17 ``core_clk``
cycles after ``core_rst_n`` rises is ignored, and the next one is the start. The AXI ready outputs rise at the
latest 12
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
power-up are unknown. The bus is split into two 72-bit halves that cross the block in different channels.
``raw_in[71:0]`` crosses in the south ring and ``raw_in[143:72]`` in the horizontal channel between the partition
rows, with the pins of each half at that channel's height on both edges (see Pins). Each half has its first stage
within about 1 mm of the west edge and its second within about 1 mm of the east edge.

Scan
====

The block has 20 scan chains, four of the top and four in each partition. In shift mode you drive ``test_mode`` = 1,
``scan_en`` = 1 and ``scan_clk`` at up to 25 MHz. ``test_mode`` selects ``scan_clk`` at the root of both clock
trees and bypasses the reset synchronizers, and ``scan_en`` opens every clock gate.

Chain ``4 + 4p + k`` at the block's pins is chain ``k`` of partition ``p``. Its ``scan_in`` reaches the partition's
``scan_in[k]``, and the partition's ``scan_out[k]`` drives it, through buffers alone, with no flop and no inversion
of the top on the way. The lengths below are those of the routed top and partition of the figures above.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Flops in each chain
   * - 0 to 3
     - top
     - 1503, 1503, 1503, 1504
   * - 4 to 7
     - ``u_part0``
     - 1360, 1359, 1360, 1359
   * - 8 to 11
     - ``u_part1``
     - as ``u_part0``
   * - 12 to 15
     - ``u_part2``
     - as ``u_part0``
   * - 16 to 19
     - ``u_part3``
     - as ``u_part0``

The block holds 27,765 scan flops, and the longest chain needs 1504 shifts (60.2 us at 25 MHz). The order of every
chain is written by the build to ``build/pnr/<level>/scan_chains.txt``, one flop a line as chain, position and
instance name, where position 0 is the flop next to ``scan_in``. A partition's file gives the order inside each of
the four instances. The chains are stitched by placement, so their order changes with every layout. The SRAMs are not
in the chains, and their BIST pins are tied off inside the block.

Spare cells
===========

From release 2.1 both levels hold clusters of unused cells for metal-only fixes (plan, section Spare cells): every
instance named ``spare_<cluster>_<cell>_<index>``, 1,350 in each partition (75 clusters) and 1,293 at the top (86
clusters) in release 2.2. Their inputs are tied through the clusters' own tie cells and their outputs drive
nothing. The spare flip-flops, 75 in each partition and 86 at the top, are in no scan chain: their clock, data and
scan inputs are tied low and their reset pin high, so they hold their power-up value and drive nothing. A test
pattern generator sees them as non-scan registers without observation; leave them out of your fault list with the
other spares.

A metal-only fix reconnects spares and changes the metal and via masks alone (``make eco``, plan, section
Metal-only ECO). A fix inside a partition keeps the partition's pins and abstract; you then take its new GDS,
netlist and timing views, and your own layout does not change.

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

The block routes signals on Metal1 to Metal5. Its grids add TopMetal1, in the partitions and at the top, and
TopMetal2 at the top alone, so no routing of yours can cross the block on any layer.

The supply pins are the top's TopMetal2 straps, which run east-west across the block from x = 4.80 um to
x = 3386.40 um, 4.80 um inside the west and east edges. Each strap is 5 um wide, and the straps of each net repeat
every 30 um, so VDD and VSS alternate every 15 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Lowest strap (um)
     - Highest strap (um)
   * - ``VDD``
     - 85
     - y = 26.28 to 31.28
     - y = 2546.28 to 2551.28
   * - ``VSS``
     - 86
     - y = 11.28 to 16.28
     - y = 2561.28 to 2566.28

Inside the block the TopMetal2 straps reach down to the partitions' own supply pins, which are TopMetal1 straps
2.2 um wide at a 75.6 um pitch. They also reach the top's own TopMetal1 straps in the strip, channels and rings:
2.2 um wide, in pairs of VSS and VDD at the least TopMetal1 spacing (1.64 um), a pair every 30 um. These join the
Metal1 rails, each by one column of cuts on the Metal2 and Metal4 tracks, and the Metal5 straps (1.8 um at 12 um)
that cross the merge SRAMs' Metal4 supply pins. In the vertical channel a Metal2 bus along each cut column of the
pair joins the rails' vias from the channel's foot to its head.

The abstract holds exactly these 85 and 86 strap shapes as the ``VDD`` and ``VSS`` pins, and one obstruction over
the whole outline on every layer from Metal1 to TopMetal2. Your grid can therefore join the block only on TopMetal2.
Either carry TopMetal2 straps of your own at the same heights and width onto the straps' ends across the 4.8 um
margin at the west and east edges, or run your TopMetal2 straps over the block exactly on top of the block's own.
Any other TopMetal2 shape over the outline meets the block's straps. Join every strap, because the block's IR drop
was computed with each of them held at the supply.

The static IR drop of 2% per rail is shared between the levels as 1% in the partitions and 1% at the top, because
the two drops add. The drop of your grid down to the block's straps comes on top of the block's 2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst static drop, VDD and VSS
     - Share
     - Run
   * - partition
     - 0.073% (0.881 mV) and 0.060% (0.721 mV)
     - 1%
     - the clean ``make signoff`` run of commit fe0289c, SIGNOFF PASS
   * - top
     - 0.367% (4.40 mV) and 0.330% (3.95 mV)
     - 1%
     - the clean ``make signoff`` run of commit fe0289c, SIGNOFF PASS

Both runs hold the supply ideal at every pin shape of their level, on TopMetal1 in the partition and on TopMetal2 at
the top. The drops are taken at the power of the bench's ``workload`` run at the typical corner: 42.04 mW a
partition and 214.5 mW for the whole block, partitions included, in the same run. The top's drop is larger than
release 2.0's (0.208%), since its TopMetal1 straps join each rail by a single cut column (run record *Vertical
channel of release 2.1*); its worst points lie at the block's west edge.

Timing views and the aging derate
=================================

The long-life script sets a late cell derate of 1.1025 (5% aging on top of the 5% OCV, as a product) in mode
``func``, next to the OCV derates (cells and nets 0.95 early, nets 1.05 late). You must apply it exactly once. The
views are written by the router from the routed layout, one corner a session, after the ``func`` SDC has been read
with its port drivers left out, so these derates are in force while the model is built. To find out where they end
up, the slow views of the partition (commit 83ba801) and of the top (commit d3a8565) were each written twice from
the routed layout, once with that SDC and once with every derate set back to 1.0 after it, and the two were compared
arc by arc. The partition's figures are given below, and the top's view behaves the same way (254 clock to output
groups and both clock-tree tables identical, 287 setup and 285 hold groups changed).

.. list-table::
   :header-rows: 1

   * - Arcs of the view
     - With the ``func`` derates
     - With no derate
   * - clock to output (90 timing groups)
     - identical
     - identical
   * - ``min_clock_tree_path`` and ``max_clock_tree_path`` at ``clk``
     - identical
     - identical
   * - setup and hold of the inputs (68 and 67 timing groups), for example ``cfg_wen`` setup at zero slew
     - 1.079 ns
     - 0.854 ns
   * - minimum period at ``clk``
     - 6.923 ns
     - 6.288 ns

The delay arcs of both views therefore carry no derate, while their setup, hold, minimum period and minimum pulse
width carry the aged one. No check value of either view is lower with the derate than without it. A second run timed
a small netlist with the partition's view (a flop driving ``cfg_wen`` and a flop taking ``hit_valid``), with and
without the long-life script in its SDC. The script's derate stretched the partition's ``clk`` to ``hit_valid`` arc
from 1.963 to 2.164 ns (1.1025 times) and left its setup of 1.103 ns and hold of 0.449 ns at ``cfg_wen`` as they
were, because the script sets cell and net delay derates alone.

So source the long-life script in your own SDC (or set the same delay derates) once, as for your own logic, and set
no ``-cell_check`` derate on the block, whose checks already hold it. In a run without aging (``func_fresh``) the
block's checks still carry the aged derate, which makes them pessimistic there. The typical and fast views are
written by the same script and were not compared. For the most accurate check, time the block flat with its netlist
and parasitics, with the long-life script in the SDC, rather than through its views. The block's own flat check
(``make flat-timing``) does this with each level's sign-off parasitics at each corner, and passes in every mode and
corner (run record *Clock balance across the levels*).

Long-life constraints on your kit
=================================

The block was built against a copy of the kit in which the long-life rules are applied, and your chip must use the
same rules. ``constraints/long_life.tcl`` makes that copy from your own installation of the kit, whose ``libs.ref``
folder you give as ``KIT_ROOT``.

.. code-block:: text

   tclsh long_life.tcl inputs KIT_ROOT          list the 13 kit files that the copy reads
   tclsh long_life.tcl KIT_ROOT FOLDER          write the copy into FOLDER/lib and FOLDER/lef
   tclsh long_life.tcl check KIT_FILE COPY      compare one copied file with the kit's

The copy holds the nine Liberty views (the standard cells and both SRAMs at the slow, typical and fast corners), in
which every ``max_transition`` above 1.2 ns on a data pin or above 0.6 ns on a clock pin is brought down to that
limit, and a clock pin that inherits a looser value gets a limit of its own. A tighter value of the kit is kept. The
technology LEF gets the nondefault rule ``CLOCK_TRUNK`` (Metal4 and Metal5, 0.40 um wide at 0.42 um spacing), and
the cell and SRAM LEFs are copied as they are. Each Liberty view and the technology LEF is checked against the kit's
file before it replaces an older copy, so the script stops rather than write a view that is looser than the kit or
the limits. It reports each file as it goes, and exits 1 with a ``long_life:`` message on a fault and 2 on a wrong
command line. The run record *Long-life script on bad inputs* shows it stopping.

Your SDC applies the derates and transition limits by setting ``long_life_mode`` (``func``, ``func_fresh`` or
``shift``) and sourcing the script, as the block's own SDC files do. An unknown mode stops the timer's reading of the
SDC. Some synthesis tools report the same error as a warning only and go on, as the block's own synthesis does,
whose make step therefore fails on that warning. Check your synthesis log for it.

What the block's sign-off did not check
=======================================

Your chip's sign-off must cover what the block's own runs left out:

- Density and fill. Neither level's DRC ran the kit's density rules, and the block holds filler cells in its rows
  but no metal or active fill.
- The kit's extra DRC rules in the top's release run. The top's configuration sets ``extra_rules = false``, as a
  release of over 10,000 cells does. They run outside the build with their own configuration
  (``signoff/almonte_tpg.extra_rules.toml``, DRC only), with the partitions as black boxes, in half an hour to
  three hours.
  They passed with no marker on the top of release 1.1 (run record *Rebuild after the merge change*) and on that of
  release 1.3.1 (run record *Extra DRC rules on the patched top of release 1.3.1*), on the top of release 2.0
  (run record *Clean rebuild of release 2.0*), on the top of release 2.1 (run record *Clean rebuild of release
  2.1*, top GDS ``4fbb8b78``) and on the top of release 2.2 (run record *Clean rebuild of release 2.2*, top GDS
  ``0f9fc302``). The M2.d markers that their log counted at the partitions' edges up to release 2.0 were pieces of
  the partitions' pin metal in the black-box view (run record *M2.d markers of the extra DRC rules at the vertical
  channel*); with the larger pin landings from release 2.1 on the log counts none.
- The kit's limits with a diode (antenna rules Ant.e and Ant.f). The block's stricter antenna check (``make
  antenna-check``) judges every gate by the kit's limit without a diode and finds no marker on either level, but it
  never applies the limits with a diode. The kit's own antenna deck, unmodified, ran by hand on the tops of
  releases 1.1 and 1.2 and found no marker (run records *Rebuild after the merge change* and *Merge drain ECO*),
  and has not run on the tops of releases 2.0, 2.1 and 2.2. It is not part of any build target.

The SRAMs are the kit's black boxes at both levels, and their insides were not checked.

Hand-off views
==============

``make handoff`` builds the views of both levels from the routed databases into ``build/handoff/<level>/``, where
``<level>`` is ``almonte_tpg`` or ``tpg_partition``. The parasitics are the ones that the level's last sign-off
run extracted, so run ``make signoff`` (or the level's sign-off) first. The target stops if they are missing or
older than the routed layout, and if any file it copies is empty. The views are built, not kept in the
repository. The constraints source the other constraint files of their level, which
are copied beside them, and the sign-off command's SDC helper for the mean clock arrival (``/opt/signoff/sdc.tcl``),
which must be installed where you time the block.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - layout
     - ``<level>.gds``, ``<level>.def``
     - the GDS merged with the PDK's cell and SRAM layouts, and the routed DEF
   * - abstract
     - ``<level>.lef``
     - pins, obstructions and supply straps
   * - timing model
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - at the PDK's slow, typical and fast corners, each written in a session of its own, with the checks derated
       for aging and the delays not (see Timing views and the aging derate)
   * - netlist
     - ``<level>.v``, ``<level>_pg.v``
     - routed netlist with scan, and the same with supply pins
   * - parasitics
     - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - at the slow, typical and fast corners of the sign-off run
   * - constraints
     - ``<level>_func.sdc``, ``<level>_func_fresh.sdc``, ``<level>_shift.sdc``
     - one file per mode, each sourcing the long-life script
   * - long-life script
     - ``long_life.tcl``
     - aging derate, transition limits and trunk rule
   * - trunk report
     - ``<level>_trunks.rpt``
     - every trunk net with its wire by layer and width
