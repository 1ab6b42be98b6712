=====================
Almonte-TPG interface
=====================

The Almonte-TPG takes four lanes of wire samples at its west edge, one sample per lane and core cycle, and sends
64-bit trigger primitives in order of close sample from its east edge. An AXI4-Lite slave on the north edge reaches
the register file, and a 144-bit raw-data bus belonging to another block passes from west to east through two
register stages. This document specifies what you see at the ports and registers. The processing that produces each
primitive, the schedule and the precision are specified in *Almonte-TPG plan*, and the reference model is bit exact to
that arithmetic.

Top ports
=========

Budgets are the external input or output delay, against the mean clock arrival at the port registers. Lane ``i`` is
``smp_data[16i+15:16i]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 117.1875 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low, at least 16 ``core_clk`` cycles
   * - ``s_axi_aclk``
     - in
     - 1
     -
     -
     - AXI clock, 58.59375 MHz, rising within +-150 ps of every second ``core_clk`` rising edge
   * - ``s_axi_aresetn``
     - in
     - 1
     - asynchronous
     -
     - AXI reset, active low, at least 8 ``s_axi_aclk`` cycles
   * - ``smp_data``
     - in
     - 64
     - ``core_clk``
     - 3.4 ns
     - four 16-bit unsigned sample lanes
   * - ``smp_valid``
     - in
     - 4
     - ``core_clk``
     - 3.4 ns
     - lane valid bits. Bit 0 is the strobe
   * - ``smp_first``
     - in
     - 1
     - ``core_clk``
     - 3.4 ns
     - marks slot 0 of a frame
   * - ``raw_in``
     - in
     - 144
     - ``core_clk``
     - 3.8 ns
     - pass-through input
   * - ``raw_out``
     - out
     - 144
     - ``core_clk``
     - 3.8 ns
     - ``raw_in`` two ``core_clk`` cycles later
   * - ``prim_data``
     - out
     - 64
     - ``core_clk``
     - 3.4 ns
     - primitive
   * - ``prim_valid``
     - out
     - 1
     - ``core_clk``
     - 3.4 ns
     - primitive valid
   * - ``prim_ready``
     - in
     - 1
     - ``core_clk``
     - 3.4 ns
     - receiver ready
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - ``s_axi_aclk``
     - 8.5 ns
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``s_axi_aclk``
     - 8.5 ns
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - ``s_axi_aclk``
     - 8.5 ns
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - ``s_axi_aclk``
     - 8.5 ns
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``s_axi_aclk``
     - 8.5 ns
     - read data channel
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - scan shift clock, 25 MHz, asynchronous to both other clocks
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 12 ns (shift)
     - shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 selects ``scan_clk`` and bypasses the reset synchronizers, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``scan_clk``
     - 12 ns (shift)
     - scan chains 0 to 19

The AXI port has no protection signals. Every output of the block comes from a register, and no input reaches an
output without passing a register.

Partition ports
===============

Each partition (``tpg_partition``) is a hardened block clocked by ``clk``. Its budget is 3.4 ns outside, each way,
against the mean clock arrival, which is 40% of the period. Every output comes from a register, and every input is
registered before use except ``hit_ready`` (which pops the queue), ``plane_upper`` (a strap) and the scan and test
inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock (``scan_clk`` in shift), reset from the top, synchronized again inside
   * - ``lane_data``, ``lane_valid``, ``lane_first``
     - in
     - 16, 1, 1
     - the partition's lane, its strobe and frame start, from the distributor
   * - ``hit_data``, ``hit_valid``, ``hit_last``, ``hit_mark``
     - out
     - 32, 1, 1, 1
     - hit port beats (see Hit port)
   * - ``hit_ready``
     - in
     - 1
     - the merge takes the beat
   * - ``cfg_addr``, ``cfg_wdata``, ``cfg_wen``, ``cfg_ren``
     - in
     - 8, 16, 1, 1
     - configuration bus. The top never asserts ``cfg_wen`` and ``cfg_ren`` in one cycle
   * - ``cfg_rdata``, ``cfg_rvalid``
     - out
     - 16, 1
     - read data, exactly 2 cycles after ``cfg_ren``
   * - ``xlo_z_in``, ``xlo_z_in_valid``
     - in
     - 16, 1
     - z words from the lower neighbour (tied to 0 for a lower half)
   * - ``xlo_z_out``, ``xlo_z_out_valid``
     - out
     - 16, 1
     - the first ``max(h, 1)`` wires' z, to the lower neighbour
   * - ``xhi_z_in``, ``xhi_z_in_valid``
     - in
     - 16, 1
     - z words from the upper neighbour (tied to 0 for an upper half)
   * - ``xhi_z_out``, ``xhi_z_out_valid``
     - out
     - 16, 1
     - the last ``max(h, 1)`` wires' z, to the upper neighbour
   * - ``plane_upper``
     - in
     - 1
     - strap, 1 for ``u_part1`` and ``u_part3``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - in, out, in, in
     - 4, 4, 1, 1
     - the partition's four scan chains and test controls

Hit port
--------

A beat passes at a rising edge where ``hit_valid`` and ``hit_ready`` are both 1. A primitive is two beats,
``[63:32]`` with ``hit_last`` = 0 and then ``[31:0]`` with ``hit_last`` = 1. A watermark ``m`` is either carried by
a primitive, whose second beat then has ``hit_mark`` = 1 and which moves the watermark on by one after it, or one beat
``{16'b0, m}`` with ``hit_mark`` = 1 and ``hit_last`` = 1 that gives its value. Beats leave in queue order. In
``hit_data`` the wire field is ``60 * plane_upper + local wire`` (0 to 119), and the top adds 120 for plane V.

Sample lanes
============

After a core reset the block ignores the lanes until a cycle arrives with ``smp_valid[0]`` = 1 and ``smp_first``
= 1. That cycle is the start, and it is slot 0 of sample 0. An ``smp_first`` that enters in the first 17
``core_clk`` cycles after ``core_rst_n`` rises is ignored. ``STATUS.STARTED``
reads 1 from then on.

From the start on, a strobe is a cycle with ``smp_valid[0]`` = 1, and each strobe is one slot. The slot counter
counts 0 to 59 and wraps, and each slot 0 starts a new frame (sample). The frame index starts at 0 and counts modulo
2^16, and ``FRAME`` reads the index of the latest frame start. The data of all four lanes are taken on every strobe,
whatever their own valid bits say. Cycles with ``smp_valid[0]`` = 0 are gaps, which stall the pipeline and cost
throughput. The throughput of 4 samples a cycle needs all four lanes valid in every cycle.

Lane ``i`` feeds partition ``i``. Slot ``s`` carries local wire ``s/2`` for even ``s`` and ``30 + (s-1)/2`` for odd
``s``, and the global wire id is ``120 * plane + wire``.

=========  ===========  =========  ===================
Lane       Partition    Plane      Wires
=========  ===========  =========  ===================
0          ``u_part0``  U (0)      0 to 59
1          ``u_part1``  U (0)      60 to 119
2          ``u_part2``  V (1)      0 to 59
3          ``u_part3``  V (1)      60 to 119
=========  ===========  =========  ===================

Your source must send each frame as 60 strobes with ``smp_first`` = 1 on the first, and must raise all four valid
bits together. The block checks both:

- In every cycle from the start on (the start cycle included) in which ``smp_valid[3:0]`` is neither ``4'b0000``
  nor ``4'b1111``, ``MISMATCH`` counts 1.
- A strobe with ``smp_first`` = 1 at a slot that would not be 0 counts 1 in ``REALIGN``. The slot counter is set to
  0 and a new frame starts there. Primitives are undefined after a realignment until the next core reset, and only
  the counters can be checked. A source that keeps its own frame after one misplaced ``smp_first`` counts 2, because
  its next frame start is misplaced against the new alignment too.
- A missing ``smp_first`` at slot 0 is not counted, and the frame starts by count.
- ``smp_first`` in a cycle with ``smp_valid[0]`` = 0 is ignored.

Primitives
==========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - ``[63:48]``
     - start sample
     - close sample minus tot, modulo 2^16
   * - ``[47:40]``
     - wire
     - global wire id, 0 to 239
   * - ``[39:32]``
     - tot
     - time over threshold in samples, 1 to 127
   * - ``[31:16]``
     - peak
     - 11 bits zero-extended, in units of 16 counts of r
   * - ``[15:0]``
     - integral
     - 14 bits zero-extended, in units of 16 counts of r, saturating at 16383

A primitive passes at a rising edge of ``core_clk`` where ``prim_valid`` and ``prim_ready`` are both 1. Once
``prim_valid`` is 1 it stays 1, with ``prim_data`` unchanged, until the primitive passes. The one exception is a core
reset, at which ``prim_valid`` falls on a clock edge and the primitive is lost. ``prim_ready`` may change in any
cycle.

Primitives leave in order of close sample (within a modulo 2^16 window). Within one close sample the primitives of
one partition leave in the order in which its hit finder emitted them, and the order across partitions is free. The
close sample is ``c = s`` when ``r`` falls below ``tl`` at sample ``s``, and ``c = s + 1`` when the hit is closed by
force at tot = 127 in sample ``s``.

With ``prim_ready`` held at 1 and no drops, every primitive leaves within 8 frames (480 strobes) of the frame start,
at the pins, of its close sample, its deadline, or else leaves in a run of transfers at the port's full rate: a
primitive passes in every cycle from the deadline's strobe up to the cycle in which it leaves. A close sample starts
to leave once the watermarks of all four partitions have passed the close sample before it, and its primitives leave
as they reach the merge, so an isolated primitive leaves about 340 strobes after its frame start. The port carries
one primitive a cycle. A close sample of up to about 80 primitives with nothing older waiting therefore
leaves by its deadline. A larger one, such as a calibration pulse that closes all 240 wires at one sample, or one that
waits behind older samples at one primitive a cycle, leaves after its deadline without a gap at the port.

This holds only while frames keep arriving, because the watermarks move only with frames. The primitives of the last
samples before the lanes stop stay in the block until more frames arrive. To flush them, send 8 more frames.

AXI4-Lite
=========

A read needs an AR handshake, and a write needs an AW and a W handshake, in either order or in the same cycle. A
transfer is complete once all its handshakes are done. The slave holds at most one write address, one write data
word and one read address, and ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 1 whenever the
matching holder is empty and the core domain is ready. An AR handshake can therefore complete while a write waits or
is being served, and the other way round.

The slave serves one complete transfer at a time. It serves the next one only after the response handshake of the
previous one. When it is free and holds a complete write, it serves the write, and otherwise a complete read. A read
that is complete while the slave is free and holds no complete write is served at once, before any write that
becomes complete later. A read and a write that are both complete when the slave becomes free, or that become
complete in the same cycle, are served write first. A transfer takes effect while it is served, before its response.

B and R responses come from registers, and ``s_axi_bvalid`` and ``s_axi_rvalid`` stay 1, with the response unchanged,
until ``s_axi_bready`` or ``s_axi_rready``. A response comes within 12 ``s_axi_aclk`` cycles of the later of two
events: the transfer becoming complete, and the response handshake of the transfer before it.

Addresses are byte addresses of 32-bit registers. ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``,
``s_axi_wdata[31:16]`` and ``s_axi_wstrb[3:2]`` are ignored. Registers are 16 bits wide in ``s_axi_rdata[15:0]``, and
``s_axi_rdata[31:16]`` reads 0.

A write takes effect only when ``s_axi_wstrb[1:0]`` = ``2'b11``. Otherwise it is answered SLVERR and nothing is
written. Responses are OKAY (``2'b00``) except in these cases, which are answered SLVERR (``2'b10``):

- a write with ``s_axi_wstrb[1:0]`` other than ``2'b11``,
- a transfer cut by a core reset, whose read data are 0.

A write to a read-only or unused address is answered OKAY and ignored.

Core reset alone
----------------

A transfer that is outstanding at the core when ``core_rst_n`` falls completes with OKAY, if the core had finished
it, or with SLVERR and read data 0. It never hangs. The reset returns every register to its reset value, so no write
made before it survives. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall at the latest 3
``s_axi_aclk`` cycles after ``core_rst_n`` falls. A transfer taken in those cycles either completes with SLVERR, or
waits on the AXI side and is served after the reset with OKAY, in which case a write lands on the reset
configuration. The three stay 0 until every part of the core domain, the partitions included, is out of reset,
and rise at the latest 12 ``s_axi_aclk`` cycles after ``core_rst_n`` rises. A transfer offered in the first cycle
after the reset waits for them and is then served normally.

AXI reset alone
---------------

The AXI side drops its transfers. ``s_axi_bvalid`` and ``s_axi_rvalid`` fall 2 ``s_axi_aclk`` cycles after
``s_axi_aresetn`` falls, when the synchronized reset reaches them. The ready outputs are 0 from then on and rise at
the latest 4 ``s_axi_aclk`` cycles after ``s_axi_aresetn`` rises, if the core domain is out of reset. The
configuration is kept. A write whose AW and W handshakes both completed before the synchronized reset reached the AXI
logic (before ``s_axi_aresetn`` fell or in the 2 cycles after) may or may not take effect, and no other write takes
effect. No write is ever torn. The core side discards any response that it produces while it sees the AXI domain
in reset.

Both resets together behave as both of the above, and the ready outputs rise once both domains are out of reset.

Registers
=========

.. list-table::
   :header-rows: 1

   * - AXI address
     - Contents
   * - ``0x0000`` to ``0x001C``
     - top registers
   * - ``0x1000 + 0x400*p + 4*r``
     - register ``r`` (0 to ``0xFF``) of partition ``p`` (0 to 3)
   * - ``0x2000 + 4*r``
     - broadcast. A write goes to all four partitions, and a read returns partition 0's value
   * - any other
     - reads 0, writes ignored

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5447``
     - ``[15:0]`` identifier
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` APPLY. Writing 1 sends APPLY to all four partitions, writing 0 does nothing. Reads 1 while any
       partition has an APPLY pending, whether ``CTRL``, the broadcast ``APPLY`` or its own ``APPLY`` sent it
   * - ``0x008``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` STARTED, the start has been taken since the core reset
   * - ``0x00C``
     - ``FRAME``
     - RO
     - 0
     - ``[15:0]`` frame index of the latest frame start at the lower halves
   * - ``0x010``
     - ``MISMATCH``
     - RO, any write clears
     - 0
     - ``[15:0]`` valid mismatches, saturating at ``0xFFFF``
   * - ``0x014``
     - ``REALIGN``
     - RO, any write clears
     - 0
     - ``[15:0]`` realignments, saturating
   * - ``0x018``
     - ``MERGEDROP``
     - RO, any write clears
     - 0
     - ``[15:0]`` primitives dropped by the merge, saturating
   * - ``0x01C``
     - ``MERGELEVEL``
     - RO
     - 0
     - ``[10:0]`` primitives from their insert into the merge until they pass the port, the one waiting at the
       port and up to eight read ahead of it included, 0 to 1033

"Any write clears" means any write that takes effect, whatever its data.

Partition registers
-------------------

Register ``r`` of partition ``p`` is at AXI address ``0x1000 + 0x400*p + 4*r`` and at ``cfg_addr`` = ``r``. Shadowed
registers are read back as written and take effect at APPLY. Bits above a field's width are ignored on write. A
signed 12-bit field reads back sign-extended to 16 bits, and a 15-bit field reads bit 15 as 0.

.. list-table::
   :header-rows: 1

   * - ``r``
     - Offset in partition
     - Name
     - Access
     - Reset
     - Format
   * - ``0x00`` to ``0x3B``
     - ``0x000`` to ``0x0EC``
     - ``PED[w]``, local wire ``w`` = ``r``
     - RW, direct
     - 0
     - 16-bit unsigned
   * - ``0x40``
     - ``0x100``
     - ``A1``
     - RW, shadowed
     - 0
     - 16-bit signed, Q2.14
   * - ``0x41``
     - ``0x104``
     - ``A2``
     - RW, shadowed
     - 0
     - 16-bit signed, Q2.14
   * - ``0x42``
     - ``0x108``
     - ``C``
     - RW, shadowed
     - 0
     - 12-bit signed, Q1.11
   * - ``0x43``
     - ``0x10C``
     - ``TH``
     - RW, shadowed
     - ``0x7FFF``
     - 15-bit unsigned
   * - ``0x44``
     - ``0x110``
     - ``TL``
     - RW, shadowed
     - 0
     - 15-bit unsigned
   * - ``0x48 + 4d + t``
     - ``0x120 + 16d + 4t``
     - ``G[d][t]``, ``d`` = 0 to ``h``, ``t`` = 0 to 3
     - RW, shadowed
     - ``G[0][0]`` = 1024, others 0
     - 12-bit signed, Q2.10
   * - ``0x60``
     - ``0x180``
     - ``HITDROP``
     - RO, any write clears
     - 0
     - 16-bit count of primitives dropped at a full hit queue, saturating
   * - ``0x7F``
     - ``0x1FC``
     - ``APPLY``
     - W: 1 requests APPLY. R: ``[0]`` pending
     - 0
     - ``[0]``

``G[d][t]`` for ``d`` above ``h`` and every address not listed read 0 and ignore writes. The block is built with
``REG_WIRE_TAPS`` = 1, so the ``G`` registers are ``r`` = ``0x48`` to ``0x4B`` (``0x4F`` with 3 taps, ``0x53`` with
5).

The shadowed set is loaded into the active set at the partition's first frame start after an APPLY write reaches it.
``CTRL`` and a broadcast write of ``APPLY`` reach all four partitions, which then switch at the same frame index
``F``. Which sample each unit first processes with the new set is tabled in *Almonte-TPG plan*, section
Configuration and APPLY. A pedestal acts from the next sample of its wire after the write reaches the partition.

Order rules
===========

These rules give the outcome wherever two requests can meet on one register or resource, or state that the order is
free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a read of one register
     - The read returns the new value if the write is served first, and the old value otherwise. The order of
       service is given in AXI4-Lite above. In particular, a read and a write that become complete in the same
       cycle are served write first.
   * - APPLY during traffic (write of ``CTRL`` bit 0)
     - The new set applies from frame ``F``, the first frame whose ``smp_first`` enters the west pins after the B
       response of the write becomes valid. A frame start that enters before the later of the write's AW and W
       handshakes uses the old set. One in between may use either, so write APPLY away from frame starts.
       ``CTRL`` reads 0 at the latest 20
       ``core_clk`` cycles after the ``smp_first`` of frame ``F`` has entered.
   * - A second APPLY while one is pending
     - Both are served by one switch.
   * - A shadow write and APPLY
     - A shadow write whose B response becomes valid before the first handshake of the APPLY write is in the new
       set. A
       shadow write made while APPLY is pending may be in this set or the next, so wait until ``CTRL`` reads 0.
   * - A pedestal write during traffic
     - A sample that enters the pins after the B response of the write becomes valid uses the new value, and one
       that enters before the later of the write's AW and W handshakes the old value. One in between may use
       either.
   * - A counter event in the cycle in which a write clears the counter
     - The counter reads 0 or 1 afterwards (free).
   * - A counter read while events arrive
     - Returns the value before or after each event of the same cycles (free).
   * - Primitives of one close sample
     - One partition's leave in its emission order. The order across partitions is free.
   * - ``prim_ready`` held low while primitives arrive
     - The merge keeps taking primitives. It drops a primitive, and counts it in ``MERGEDROP``, only when the
       primitive needs a new block of 16 entries and none of the 64 is free, or when its close sample is 64 or
       more samples after the oldest close sample not yet drained. It back-pressures the hit ports only while its
       input buffers are full. Samples with no primitive are passed over during the stall. Once ``prim_ready``
       rises, the merge sends the primitives it holds, one a cycle, and then passes the stall's empty samples, 64
       a cycle, so after a stall of ``S`` frames it drops arriving primitives for at most about 1033 + ``S`` / 64
       cycles.
   * - A full hit queue
     - The partition's 32-entry queue holds the largest backlog that a partition can build while the merge takes
       every beat, so it drops only under the merge's back-pressure. A primitive that finds it full is dropped and
       counted in ``HITDROP``. A watermark that no primitive can carry waits in one register and rides on the next
       primitive written, or enters alone into an empty queue. A newer watermark that replaced a waiting one enters
       ahead of later primitives, so the merge's drain never stalls for a lost watermark.
   * - A broadcast write and a write to one partition
     - In the order in which they are served, like any two writes.

Pass-through
============

``raw_out`` equals ``raw_in`` delayed by exactly two ``core_clk`` cycles, in function mode and through either reset.
The two stages have no reset and no enable, so the first two outputs after power-up are unknown.
