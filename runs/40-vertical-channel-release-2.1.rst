Vertical channel of release 2.1
===============================

Release 2.0's routed top used 83% of the vertical channel's raw upright tracks in its north half: 117 signal and 20
supply tracks of 166 (Metal2 and Metal4, 83 tracks each over 39.84 um), against the plan's ceiling of 75% (plan,
section Floorplan; design review C2). Signals alone took 70%, and the top's static IR drop was 0.208% against its
1%. ``make channel-usage`` counts the nets and supply shapes that cross a cut across the channel at mid-height of
the partitions beside it (run record *Vertical channel occupancy*).

Cause
-----

The 20 supply tracks were the via columns of two TopMetal1 row straps (2.2 um wide, 30 um pitch) that fell in the
channel. pdngen joined each Metal1 rail to a row strap by a stack of five cuts side by side on every layer from
Via1 to TopVia1, so each strap's stacks, one at every row, blocked five Metal2 and five Metal4 tracks over the whole
height of the channel.

Change
------

- The row straps take one cut column from each rail, on the Metal2 and Metal4 tracks (``add_pdn_connect
  -max_columns 1 -ongrid``), so a strap takes one track of each upright layer.
- The straps stand in pairs at the least TopMetal1 spacing, offset so that one pair falls in the vertical channel,
  on tracks, and the pairs on either side fall over the partitions, where the grid leaves them out.
- A Metal2 bus along each column of the pair in the channel joins the rail vias of the channel's rows, so that
  the trunk drivers at the array centre, which draw about 0.13 mA from one rail, share the current among the
  stacks of their neighbours: a stack of single cuts has about 80 ohm.

The grid was tried on release 2.0's cells and placement first, each idea judged by the grid check, the router and
a copy of the sign-off's drop calculation that gives release 2.0's 0.21% and 0.13% exactly:

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - one cut column, no bus
     - 6 supply tracks, IR drop 0.93%: the trunk drivers draw 0.131 mA through about 80 ohm of single cuts
   * - two cut columns
     - IR drop 0.47%, but 10 supply tracks, 76.5%
   * - Metal2 stripes under the TopMetal1 straps, built by the grid tool
     - no vias between the two parallel layers (PDN-0110), the grid cut off
   * - the same stripes joined to TopMetal2
     - the grid tool added stripes of its own, IR drop 3.4%
   * - the bus with the straps at release 2.0's places
     - legalization failed on 34 exchange registers, 16.8 to 19.2 um wide, for which the bus left no gap
   * - the pair at the channel's east side, with a Metal4 bus as well
     - global routing overflowed, 333 nets across 332 tracks
   * - the pair at one side, Metal2 bus alone
     - 72% (110 nets on 114 tracks and 6 supply tracks), IR drop 0.555% and 0.443%, setup +0.589 ns and hold
       +0.077 ns at sign-off, no router violation; the trunk report failed on two narrow trunk wires beside single
       cut columns in one placement of the pair, which the trunk repair after routing now takes up

Single cut columns carry more current each, up to 0.074 mA against about 0.026 mA a cut before; current density
is not a sign-off check here, and the kit's Via1 figure is 0.4 mA.

The layouts with spares then showed a second cause: the scan enable's buffer tree, built by repair from its port at
the channel's foot, ran up to 17 branches side by side up the channel to the strip's 5,500 scan flip-flops, and
one layout measured 81% in the north half. The scan enable now runs on a trunk from the array centre with a tap for
each region, as the core reset does, and repair buffers each region's loads within the region.

Result
------

.. list-table::
   :header-rows: 1

   * - layout
     - north half
     - south half
     - top IR drop
   * - release 2.0 (clean rebuild of commit 6909aed)
     - 117 signal and 20 supply tracks, 83%
     - 
     - 0.208%
   * - new grid, release 2.0's cells (working layout)
     - 110 nets on 114 tracks and 6 supply tracks, 72%
     - 15%
     - 0.555%
   * - new grid with spares, before the scan enable trunk (working layout)
     - 127 nets on 129 tracks and 6 supply tracks, 81%
     - 
     - 
   * - release 2.1 (clean rebuild of commit 14cba0e)
     - 115 nets on 117 tracks and 6 supply tracks, 74% (123 of 166)
     - 16%
     - 0.374%

The IR drop rises with the single cut columns and stays under the top's 1%: in the released top the worst points,
0.374% on VSS and 0.314% on VDD, lie at the block's west edge, not in the channel. The release keeps this drop
above release 2.0's 0.208% as the price of the channel's tracks: each try above that kept the channel under 75%
raised it.

The north half's free upright tracks at the cut, 43 of 166, are what a metal-only fix that crosses the channel can
use. At 74% the half stands one track under the plan's ceiling (124.5 of 166), so such a fix takes it over 75%; the
ceiling is the release's, and the free tracks are the fix's.
