Top global routing through the channels
=======================================

The top was placed and its clock tree built with the floorplan of commit
3b5ae6c, and global routing stopped on overflow:

.. code-block:: text

   Total          1255450        566952           45.16%            17 / 22 / 38742
   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 335% near (1555.2, 979.2) um.
   [WARNING GRT-1285] 928 nets must cross the edge of the area from (0.0, 1000.8) to (3215.5, 2016.0) um,
   but at these settings the router counts 534 tracks across it

The congestion report and the placed picture showed three causes. The placer
spread the top's logic into the rings and channels, with register file logic
at the array centre, where the report's worst cells were. Every lane bit
entered at the strip and ran down the west ring. And the clock tree's nets
joined sinks on both sides of a partition (up to 3.39 ns of core clock
latency, 2.41 ns of setup skew).

Once soft blockages kept the logic out, a fourth cause showed: placement also
moved the repair buffers of long channel wires out of the channels, so that
63 pass-through nets of the horizontal channel ran up the west ring, along the
strip and down the east ring (the third row of the table).

Fixes
-----

The floorplan script (commits b243dda, be6242e, ec8048f) now does this, all by
query of the partition pins and the netlist:

- Pins follow the data flow. Lanes 0 and 2 stand level with their
  partitions' lane pins, bit by bit. Lane 1 and ``raw_in[71:0]`` enter at the
  south ring's mouth and ``raw_in[143:72]`` at the horizontal channel's, at
  0.84 um; lane 3, ``smp_valid`` and ``smp_first`` enter at the strip.
- Soft blockages cover the rings and channels. Exclusive fences, cut out of
  them, hold the pass-through stages, the lane registers (lanes 0 and 2
  beside their partitions, lane 1's first stage at the mouth, its delay in
  the south ring and its last stage beside ``u_part1``, lane 3's last stage
  in the strip's east corner), the exchange registers between their pins, and
  the read registers of ``u_part0`` and ``u_part1`` at the horizontal
  channel's mouths. Each fence leaves a lane along the partition edge for
  repair buffers, and port, tree and hold buffers join a fence only from
  within 200 um.
- The registers at each merge SRAM's pins (read data, and those that reach
  its inputs through at most two gates) stand below its halo, which is 30 um
  on the pin side.
- The core clock and reset have their own trunks: up the vertical channel to
  the centre and out to taps by region (chapter Clock in record
  07-top-route).
- Placement repair buffers are removed before the tree, and repair after the
  tree buffers the channel wires where they run.
- Channels route with no capacity reserve on Metal2 and Metal4 (0.1 on
  Metal3, 0.05 on Metal5), since they hold only fenced registers and buffers.
  The strip keeps 0.5 of Metal2 and 0.4 of Metal3 for its cells' pins as one
  region cut starting 15 um above the array. A cut of 0.65 and 0.5 there
  pushed six to eight strip wires over the merge SRAMs along the die's top
  edge, and any cut on Metal4, or a cut split into several boxes, lost most
  of the tracks in the routing cells along the box edges.

.. list-table::
   :header-rows: 1

   * - step
     - overflow, first global route
   * - floorplan of 3b5ae6c
     - 38,742
   * - pins by data flow, soft blockages, lane and exchange fences
     - 15,371
   * - own trunk, exclusive fences, channel and strip reserves
     - 37,836
   * - placement repair buffers removed before the tree
     - 8,063
   * - lower read registers at the horizontal channel, port buffers fenced
     - 471
   * - strip reserve 0.5 and 0.4 on Metal2 and Metal3 alone
     - 34
   * - reset trunk, lane 3 in the strip corner, no channel reserve
     - 0
   * - new top netlist (AXI capture, 1636 x 1028 um partition)
     - 18
   * - strip utilization 45 to 42 %, registers at the SRAM pins
     - 0
   * - chains row by row, compact lane 1 delay, south taps in halves
     - 1

With 4.7 to 5.2 m of global-route wire, the last steps moved overflow by up
to 25 tracks either way with the placement, mostly at the merge SRAMs'
corners.
The final figure counts tracks over the adjusted capacity; the router reports
free tracks at each such edge, and detailed routing ends clean (record
07-top-route).

Channel usage
-------------

Nets crossing a cut line in the routed layout of record 07-top-route, against
raw tracks (40 um, 0.48 um pitch on Metal2 and Metal4, 0.42 um on Metal3 and
Metal5). Each 40 um channel also carries two supply via columns of the
TopMetal1 row straps, about 5 tracks each on every layer, and the vertical
channel one trunk wire of 3 tracks.

.. list-table::
   :header-rows: 1

   * - channel and cut
     - plan (signals)
     - nets
     - raw tracks
     - share of raw
   * - vertical, north half (y 1950)
     - about 100
     - 123
     - 166
     - 74 %, 88 % with vias and trunk
   * - vertical, south half (y 1000)
     - not planned
     - 102
     - 166
     - 61 %
   * - west ring (y 1700)
     - about 80
     - 114
     - 166
     - 69 %
   * - east ring (y 1950)
     - about 100
     - 114
     - 166
     - 69 %
   * - south ring (x 2500)
     - 93 with trunk
     - 124
     - 190
     - 65 %
   * - horizontal (x 300)
     - 75 with trunk
     - 111
     - 190
     - 58 %

The vertical channel's north half takes the configuration buses of all four
partitions (48 shared address and data bits, 8 enables) and the read data of
the upper two (34); with the lower partitions' read data it needed 136
signals, so those return through the horizontal channel and the rings. It
then lies above the plan's 75 % ceiling once its vias and trunk are counted,
and it is the only channel that does. Across the array's top edge the three
vertical channels carry 338 nets against 498 raw tracks, about 80 % with
vias and trunk, so no other split of the same signals meets the ceiling
either. The partition and RTL aside, the floorplan change that would is wider
west and east rings, which the requirements do not bound as they bound the
channels between partitions: 20 um more on each adds about 80 tracks to
each ring and 40 um to the die's width. It was not tried.

Not checked here: the sign-off command was not run on this top, and the flat
timing across the partitions was not run.
