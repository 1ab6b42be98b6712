Antennas across the partition edge
==================================

The sign-off command reads the partition through its abstract, which has no
antenna values, so it does not see an antenna on a net that crosses the
partition edge. The kit's antenna deck passes most of them too, because it
takes any diffusion on a net as its diode, even when only a higher metal
joins it. ``make antenna-check`` runs a stricter copy of the kit's deck on
the routed GDS of each level and judges its report. This record holds its
first runs, on two pairs of layouts from the build folder:

- layout A: partition GDS ``56e94ba420f2`` (sha256) and top GDS
  ``21731ff867c3``, which holds that partition, with the block diodes placed
  once before global routing;
- layout B: partition GDS ``07172dd71f4b``, whose shapes equal layout A's
  (KLayout's layout comparison, only the time stamps differ), and top GDS
  ``38ce0c337bf6``, whose flow places the block diodes again after repair
  (below).

Result
------

Neither level has a marker in either layout.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - markers
     - worst ratio
     - run time
   * - partition
     - A
     - 0
     - none
     - 478 s
   * - top
     - A
     - 0
     - none
     - 1334 s
   * - partition
     - B
     - 0
     - none
     - 502 s
   * - top
     - B
     - 0
     - none
     - 1441 s

.. code-block:: text

   antenna: tpg_partition: 0 markers
   antenna: tpg_partition: 0 markers fail, 0 stand
   antenna: almonte_tpg: 0 markers
   antenna: almonte_tpg: 0 markers fail, 0 stand
   antenna: passed

Each run was made with the GDS paths given by ``ANTENNA_GDS_tpg_partition``
and ``ANTENNA_GDS_almonte_tpg`` and the output in a folder of its own
(``ANTENNA_BUILD``). A top GDS that preceded layout A also gave no marker
(1350 s). The times are wall time on a machine shared with sign-off runs.
KLayout kept one core busy for nearly all of each run, and the top peaked at
3.7 GB. The deck passes its ``threads`` value (4 here) to KLayout, which uses
it only in tiling mode, and the deck has no tiles. Its only other choice is
flat mode, which was not tried.

Deck derivation
---------------

The copy is written into the build folder from the kit's
``libs.tech/klayout/tech/drc/rule_decks/antenna.drc`` by four edits:

.. list-table::
   :header-rows: 1

   * - edit
     - effect
   * - ``has_diode`` is always 0
     - every gate is judged by the limit without diode (200 for metal, 20
       for vias)
   * - the diode layer is given to each layer's ratio
     - the net is seen as the layers up to that one connect it
   * - a layer's ratio is 0 once a diode larger than 0.16 um2 is joined
     - a driver counts only from the layer at which it is reached
   * - ``script_dir`` names the kit's folder
     - the copy finds the kit's rule values

The target fails unless each edited line occurs exactly once in the copy
and the copy differs from the kit's deck in exactly four lines. The copy is
rewritten only when its content changes, and each level's report depends on
a content stamp of its GDS and the copy. Markers up to 1.1 times a rule's
limit (220 for metal, 22 for vias) stand and are listed. Anything above,
a marker without a ratio, a missing or unreadable report, an unknown rule
or value, a rule absent from the report, a top cell other than the level's,
or a KLayout log without shapes on the gate and lower metal layers fails.

The report names no net. Each marker is a transistor gate, listed with its
centre and its cumulative ratio, which the reader adds up from the report's
ratios per layer. Where the report also gives the deck's own sum, a
difference fails.

Bad inputs
----------

Three ``sg13g2_inv_1`` were drawn into a copy of the partition GDS, below the
die, each with a Metal1 wire of its own length on input A (400, 170 and
10 um). The check failed on that copy (not kept):

.. code-block:: text

   antenna: tpg_partition: 28 markers
     Ant.b_Metal1            200        4        496.7
     ...
     Ant.b_Metal1       ratio    211.3  at (-699.285, -97.365)  stands, up to 220
     Ant.b_Metal1       ratio    496.7  at (-99.285, -99.040)  FAILS, above 220
     ...
   antenna: tpg_partition: 14 markers fail, 14 stand
   antenna: FAILED at tpg_partition

The 400 um wire fails, the 170 um wire stands, and the 10 um wire gives no
marker. Each inverter has two gates, and each wire is counted again by the
cumulative rules above Metal1. The target also failed on a missing GDS, a
file that is not a GDS (KLayout stops), and a copy of the kit's deck with its
diode line changed (``'put('has_diode', 0)' occurs 0 times``). The reader
failed on hand-edited copies of the partition's report with a via marker at
23.5 against 22, an unreadable value, a missing rule, another top cell and a
truncated file, and on a log without the Metal1 count.

What the block diodes protect
-----------------------------

The top's flow puts an ``sg13g2_antennanp`` beside each partition input and
beside each gate that a partition output drives, 610 in all. To see what
they protect, the 610 were taken out of a copy of layout A's top GDS (found
by their ``block_antenna_*`` places in the routed DEF), and the check was
run on the copy (1385 s). It failed with 272 markers on 33 gates: 31 above
220 (up to 862.3) and 2 that would stand (206.6 and 213.2).

.. code-block:: text

   Ant.b_Metal4            200       66        862.3
   Ant.b_Metal4       ratio    862.3  at (1723.535, 1515.185)  FAILS, above 220
   Ant.b_Metal2       ratio    512.7  at (68.790, 2149.700)  FAILS, above 220
   antenna: almonte_tpg: 256 markers fail, 16 stand

Each gate is the first one behind the edge on its side:

.. list-table::
   :header-rows: 1

   * - side
     - gates
     - nets
   * - inside a partition
     - 22 input buffers and delay cells, within 10 um of the edge
     - ``cfg_wdata`` (14), ``scan_in`` (4), ``lane_data`` (2), ``cfg_wen``,
       ``cfg_ren``
   * - top
     - 11 buffers and gates in the channels, the west ring and the strip
     - 7 traced: ``cfg_rdata`` (3), ``cfg_rvalid``, ``hit_data`` (2), and
       one top net that also reaches a partition input

In 31 of them no diffusion joins the gate's side of the net below Metal5, so
up to Metal4 the gate carries that side alone, and most of it is a Metal4 run
(780.6 of the worst gate's 862.3). Most (20) are bits of the configuration
bus, which reaches the partitions' inner edges through the channels.
In the other 2 a diffusion is joined at Metal3, and a Metal2 run gives 509.2
and 271.3. The partition-side gates were found in the partition's routed
database at their places, and the top-side gates in the top's database of
layout A. The other 4 top-side gates were not traced, because that database
had been replaced by layout B's before they were looked up.

The kit's deck, unchanged, on the same copy gave none of these 33 gates, so
the stricter copy is what shows them.

Diodes that repair left behind
------------------------------

Layout A's routed top was also read for the diodes' nets. Repair at global
routing, which runs after the diodes are placed, had left 116 of them on nets
that no longer reach a partition. It gave 106 tied partition inputs a tie
cell of their own and put 10 buffers between partition outputs and the gates
beside which their diodes stood. None of these places gives a marker in
layout A. The tie cells' own diffusion serves as the tied inputs' diode, and
the places of the 10 buffers were not looked at.

The top's flow now places the diodes again after that repair, replacing the
first ones (``protect_block_pins`` in ``flow/block_antennas.tcl``, called a
second time in ``flow/global_route.tcl``). On layout A's global routing
database, in a scratch session, the second call left no partition pin or
driven gate without a diode and no diode off a partition net, and
legalization moved cells by 16.7 um at most. Layout B was built with it
(``antenna: removed 610 diodes of the earlier pass`` in its global routing
log), and its routed DEF has a diode on each of the 352 partition input nets
and one for each of the 258 gates that partition outputs drive, with none
left elsewhere.

.. list-table::
   :header-rows: 1

   * - routed top
     - inputs without a diode
     - driven gates without a diode
     - diodes off partition nets
     - strict markers
   * - layout A
     - 106
     - 10
     - 116
     - 0
   * - layout B
     - 0
     - 0
     - 0
     - 0

Open
----

- The copy sets every ratio to 0 once a diode is joined, so it never applies
  the kit's limits with diode (``Ant.e``, ``Ant.f``). The kit's deck,
  unchanged, reports 60 such markers on layout A's top without the block
  diodes, whose removal does not touch them (24 minutes, 6.7 GB):
  ``Ant.e_TopMetal1`` 16 (up to 162,381 against 20,000), ``Ant.e_TopMetal2``
  28 (up to 406,799) and ``Ant.f_TopVia2`` 16 (up to 4,142 against 500). The
  sites that were looked at are decap cells named ``FILLER_ANT_*``
  (``sg13g2_decap_4`` at the top's south edge, ``sg13g2_decap_4`` and
  ``sg13g2_decap_8`` inside each partition), whose poly is tied to the
  supply grid. Where these cells come from was not found, and the kit's
  deck was not run on layout B. Neither this check nor the sign-off command's antenna
  check judges them.
- Whether the diodes of the second pass changed the top's timing was not
  read here. They add a small load to the first gates of partition outputs
  after timing repair.
