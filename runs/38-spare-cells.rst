Spare cells of release 2.1
==========================

Release 2.1 puts clusters of spare cells into both levels' base layers (plan, section Spare cells). This record
gives how the clusters were placed and what each try showed, and the figures of the layouts that the clean rebuild
of release 2.1 signed off (run record *Clean rebuild of release 2.1*). The tries were whole layouts of one or both
levels from working copies between commits 4da028c and ce22d35, each from the floorplan to the routed database
with the router's own timing report; the power figures are the sign-off's power check (``signoff run --only
logic,timing,layout``, each with its own folder) on two of them. The partition's clusters sit among its logic and
along the edges of its SRAM rows, where the lattice points over the SRAMs moved to the nearest cells.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - try
     - what it showed
     - what changed
   * - spare flip-flops on the tree, their clock pins on the ungated clock net of the nearest register
       (partition, 69 clusters)
     - clock and register power 18.65 mW against 18.01 mW with the clock pins tied (partition 42.95 against
       42.36 mW): 0.64 mW, 1.5% of the partition, over the release's 1% allowance
     - spare flip-flop clocks tied low; a fix moves the clock pin onto a leaf of the right tree
   * - sites from the cells as global placement left them (top)
     - 152 clusters, 4.9% of the top's cell area: cells left over the partitions until legalization drew
       clusters there
     - cells over a macro do not count
   * - clusters added after legalization, and legalized again (top)
     - clusters in the vertical channel spread over up to 180 um of its rows, and global routing overflowed by
       2,460 tracks round the south-west corner
     - clusters added before legalization, legalized with the rest
   * - before legalization, with the release 2.0 grid (top)
     - global routing failed after repair: 296 nets across the edge of the north-west quarter against 302 tracks,
       the vertical channel's north half
     - the top's grid takes fewer channel tracks (run record *Vertical channel of release 2.1*)
   * - with the new grid (top, 77 clusters)
     - routed, but 462 repair buffers in the horizontal channel stood up to 534 um from a cluster, since the
       channel held no cells when the sites were set
     - a second pass after the repairs of the global-route stage
   * - second pass alone (top, 80 + 11 clusters)
     - six clusters added in the full horizontal channel moved cells up to 200 um; the top's setup fell from
       +0.465 to +0.338 ns in the router's report; share 3.06%
     - points every 100 um along long nets count in the first pass, and the ports at both levels
   * - net points, 150 um at the top (93 + 3 clusters)
     - share 3.07% at the top
     - ring clusters without XOR, OR-AND-invert and buffer; 160 um at the top; eight pins a tie cell
   * - 160 um at the top (87 + 4 clusters)
     - share 2.71%, but the vertical channel's north half at 81%: the scan enable's repair tree ran 17 branches
       up the channel
     - a scan enable trunk from the array centre (run record *Vertical channel of release 2.1*)
   * - the partition's port buffers
     - at the partition's east edge 30 port buffers stood up to 152 um from a cluster, since the tree stage adds
       them beside the ports after the sites are set
     - ports count as points to cover; a cluster stands at a placed cell unless none is within reach, which also
       keeps clusters off a clock port, where one had pushed the root buffer 12 um away and left a narrow trunk
       wire of 12.2 um

Released layouts
----------------

``make spare-report`` on the routed layouts of the clean rebuild of release 2.1 (commit 14cba0e):

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - clusters
     - 72 full
     - 92: 36 full (strip), 56 ring (rings and channels)
   * - spare cells
     - 1,296
     - 1,376
   * - area, share of the placed standard-cell area
     - 17,374.7 um2, 2.77%
     - 18,238.3 um2, 2.73%
   * - largest distance to a cluster centre (limit)
     - 98.6 um (100 um)
     - 157.9 um (160 um)
   * - mean distance
     - 54.1 um
     - 76.5 um
   * - unused check
     - every spare tied, none used
     - every spare tied, none used

The report fails on release 2.0's layouts (no spares), and ``make spare-report-check-fails`` shows it failing on
six bad fixtures, each for its own reason. ``make spare-pictures`` draws both levels with the spares in red:

.. image:: ../doc/images/tpg_partition_spares.png

.. image:: ../doc/images/almonte_tpg_spares.png
