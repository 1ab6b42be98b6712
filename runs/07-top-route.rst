Top from the clock tree to a routed layout
==========================================

With the channels of record 06-top-channels, the top was taken through the
clock tree, global and detailed routing, antenna repair, fill, the GDS merge
with the partition's layout, the trunk report and the routed picture (flow of
commit ec8048f; top netlist synthesized from the RTL of that commit; the
partition's routed views of its build at 00:52, 1636.32 x 1028.16 um). Timing
is one mode and corner a session, on the kit's nominal extraction rules.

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
     - +0.147
     - 0
     - -0.095
     - -0.091
     - not run
     - not run
     - 7,644,471
   * - global route
     - +0.538
     - 0
     - +0.095
     - +0.100
     - 1 (4 after repair)
     - not run
     - 7,651,725
   * - routed
     - +0.595
     - 0
     - +0.074
     - +0.084
     - not run
     - 0
     - 7,651,725

Area is the die's, with the partitions and SRAMs; the die is 3392.16 x
2570.82 um. Hold at the slow corner is +0.256 ns. The overflow counts tracks
over the adjusted capacity in the strip, where the router reports free tracks
on each edge. The tree stage of the old floorplan had missed setup by 0.27 ns
on ``request_address`` to ``u_regfile.issue_data`` and on the merge SRAM
read, with hold misses into the merge SRAMs. Routed, the worst setup paths
are the merge SRAM reads into ``read_data`` (+0.595 ns), and the worst hold
path at the fast corner ends at a merge SRAM's address pin (+0.074 ns).

Clock
-----

The core clock multiplexer stands in the foot of the vertical channel, above
its port. Trunk buffers run up the channel to the array centre and on to the
strip, and along the horizontal channel to both rings; taps drive the strip,
each half of the south ring, the horizontal channel, the vertical channel,
each half of both rings, and the four partition clock pins. The tree builder
builds the strip's, the south ring's and the horizontal channel's trees below
their taps; it gave the small regions (16 to 49 sinks) no leaf buffers, which
broke the fanout limit of 8 at their taps, so their leaves are laid by the
script in runs along the channel. The trunk report lists 172 nets, all on
Metal4 and Metal5 at 0.40 um, and passes. The core reset is laid the same
way from a synchronizer at the centre: left to repair, its 480 loads were
one chain of some 50 buffers and the release missed recovery by 48 ps.

Failures on the way
-------------------

- The first detailed route ended with 2,305 Metal1 violations, all on the
  partitions' edges and the west edge of a merge SRAM: rails and cell pin
  vias flush with the macros' full Metal1 obstruction. Rows now stop
  0.96 um from every macro side; the same route then ended with none.
- Setup repair removes buffers that long channel wires need, and buffers that
  joined a fence were pulled along a wire of up to 3.2 mm into it: 155 slew,
  26 capacitance and 29 fanout violations at the routed stage. Buffers now
  join a fence only from within 200 um, the top repairs slew and load once
  more after timing repair, and none is left.
- The scan chains, ordered by height within their bands, zigzagged through
  the thin rings. Ordered row by row in 40 um rows, in the same run as the
  shorter lane 1 delay fence, the global-route wire fell from 5.18 m to
  4.72 m.

The partition's own stages from scan stitching to its final layout, run from
its placed database with the shared scripts before and after these changes,
gave byte-identical DEF and netlists.

Antenna repair inserted 217 jumpers on 215 nets and left no violation by the
router's check. The GDS holds the top, the kit cells, the merge SRAMs and the
partition's GDS (247 cells). Not run: the sign-off command, the stricter
antenna deck, DRC and LVS on the GDS, IR drop, and flat timing across the
partitions.
