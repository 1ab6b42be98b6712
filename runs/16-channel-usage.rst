Vertical channel occupancy
==========================

``make channel-usage`` on the routed top of commit d3a8565 (clock balanced to
the partitions, configuration delay in the strip) counts the wires that
cross a cut across each channel at mid-height of the partitions beside it.
It takes the signal wires on the upright layers (Metal2 and Metal4, 83
tracks each over 39.84 um) and the tracks that the supply via columns of the
TopMetal1 straps cover within a row pitch of the cut.

.. code-block:: text

   vertical channel, north half at y 1622.0 um: 122 nets on 124 tracks, 20 supply tracks, of 166 raw tracks (75% signals, 87% with supplies)
   vertical channel, south half at y 554.0 um: 17 nets on 19 tracks, 20 supply tracks, of 166 raw tracks (11% signals, 23% with supplies)
   west ring, north half at y 1622.0 um: 102 nets on 103 tracks, 20 supply tracks, of 166 raw tracks (62% signals, 74% with supplies)
   east ring, north half at y 1622.0 um: 98 nets on 98 tracks, 20 supply tracks, of 166 raw tracks (59% signals, 71% with supplies)

The vertical channel's north half carries the configuration buses down from
the strip to the partitions' inner edges at the array centre, and the upper
partitions' read data back up.

.. list-table::
   :header-rows: 1

   * - what the wires carry (north half)
     - nets
   * - write data, lower halves (``u_part0``, ``u_part2``)
     - 16
   * - write data, upper halves (``u_part1``, ``u_part3``, delayed by ``UPPER_OFFSET``)
     - 16
   * - read data of ``u_part2`` and of ``u_part3``
     - 32
   * - address, lower and upper halves
     - 16
   * - write and read strobes, read valid
     - 10
   * - clock trunk, core reset, scan enable and clock, exchange and others
     - 32

The lower partitions' read data already returns through the horizontal
channel and the rings (registers at the channel's mouths), and the south
half carries almost nothing, because every partition's configuration pins
lie near the array centre.

Attempts
--------

The only bus that need not cross the north half twice is the upper halves'
copy of the configuration bus, which the register file delays by
``UPPER_OFFSET`` cycles in the strip (168 registers). Fencing that delay near
the upper partitions' pins sends one bus down for all four partitions.

.. list-table::
   :header-rows: 1

   * - where the 168 delay registers stand
     - north half
     - global route overflow
     - routed top
   * - in the strip (d3a8565)
     - 87 %
     - 0
     - setup +0.509, hold +0.100 ns, no violation
   * - horizontal channel, 150 to 750 um east of the vertical channel
     - 81 %
     - 17
     - setup +0.498, hold +0.067 ns, one trunk net with a 1.1 um narrow jog
   * - horizontal channel, 150 to 1050 um east
     - not measured
     - 39
     - setup +0.119, hold -0.124 ns
   * - horizontal channel, 300 to 1000 um east
     - not measured
     - 1,414, global route stopped
     - not routed
   * - vertical channel, south half
     - not placed
     - not run
     - the registers need about 590 um of the channel at 60% density, and
       the partitions' exchange pins (183 to 639 um) and configuration pins
       (from 605 um up) leave no such length free

In the horizontal channel the delay's wires meet the 72 pass-through wires
that run its whole length on the same horizontal layers, and the channel's
mouth beside the array centre overflowed in every placement tried. The
delay therefore stays in the strip.

Result
------

The vertical channel's north half stays at 87% of its raw upright tracks
with the supply via columns (75% for signals alone), above the plan's
ceiling of 75%. The layout routes with no overflow and no violation. A
metal-only ECO has 22 free upright tracks at that cut (166 less 124 signal
and 20 supply tracks), and the horizontal layers Metal3 and Metal5, which
cross the channel, are free there but for the wires that turn into the
partitions' pins. Meeting the ceiling needs fewer wires, for example the
read data of all four partitions selected near the array centre (16 wires
up instead of 32), which is an RTL change that was not made.

Routed top of commit e00816b
----------------------------

``make channel-usage`` on the routed top of commit e00816b (the layout of the
clean ``make signoff`` run, same DEF checksum) counts 109 nets at the north
cut, against 122 on the layout of d3a8565. The drop was not traced to a
cause; the layout in between changed by a new placement after the merge
change and by the padding of the trunk buffers.

.. code-block:: text

   vertical channel, north half at y 1622.0 um, 39.84 um wide: 109 nets on 111 tracks, 20 supply tracks, of 166 raw tracks on Metal2 and Metal4 (67% signals, 79% with supplies)
   vertical channel, south half at y 554.0 um, 39.84 um wide: 15 nets on 17 tracks, 20 supply tracks, of 166 raw tracks on Metal2 and Metal4 (10% signals, 22% with supplies)
   west ring, north half at y 1622.0 um, 39.84 um wide: 101 nets on 102 tracks, 20 supply tracks, of 166 raw tracks on Metal2 and Metal4 (61% signals, 73% with supplies)
   east ring, north half at y 1622.0 um, 39.84 um wide: 100 nets on 100 tracks, 20 supply tracks, of 166 raw tracks on Metal2 and Metal4 (60% signals, 72% with supplies)

The north half is still above the plan's ceiling, at 79% of its raw upright
tracks with the supply via columns. The buses are the same as above: write
data for the lower and upper halves (16 and 17 nets), the read data of
``u_part2`` and ``u_part3`` (16 each) and the two address buses (8 each). A
metal-only ECO now has 35 free upright tracks at the cut (166 less 111 signal
and 20 supply tracks). Reaching 75% needs 7 tracks fewer, which only the RTL
change named above would give.
