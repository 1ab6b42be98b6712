================
Almonte-TPG plan
================

The Almonte-TPG turns the 240 induction wires of two liquid-argon TPC planes (U and V, 120 wires each) into 64-bit
trigger primitives. Every wire is sampled at 1.953125 MHz. Four identical partitions each process the 60 wires of
one half plane, one wire-sample per core cycle. The top distributes the samples, passes edge wires between the two
partitions of a plane, holds the register file, and merges the four primitive streams in order of close sample onto
one port at the east edge. It also carries another block's 144-bit raw-data bus across the outline through exactly
two register stages. The block is built on IHP SG13G2 with the PDK's SRAMs and is closed under an end-of-life aging
derate, because the part must serve for 20 years in a sealed cryostat.

The plan is the specification of the design, with its floorplan and clocking. You find what is seen at the ports and
registers in *Almonte-TPG interface*, and how to integrate the block in *Almonte-TPG integration notes*.

Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
   * - top
     - ``almonte_tpg``
     - one
     - 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (merge)
   * - partition
     - ``tpg_partition``
     - ``u_part0`` to ``u_part3``, one hardened block
     - 4 x ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (records)

====================  ===========================  ====  ===========  ===========
Instance              Plane, wires                 Lane  Position     Orientation
====================  ===========================  ====  ===========  ===========
``u_part0``           U, 0 to 59 (lower half)      0     south-west   R0
``u_part1``           U, 60 to 119 (upper half)    1     south-east   MY
``u_part2``           V, 0 to 59 (lower half)      2     north-west   MX
``u_part3``           V, 60 to 119 (upper half)    3     north-east   R180
====================  ===========================  ====  ===========  ===========

The common constants are in the package ``tpg_pkg``. The one that moves the size most is ``REG_WIRE_TAPS``, the
regularizer's wire taps (odd, 1 to 5). The block is built with 1 (see RTL freeze). Throughout this document
``h = (REG_WIRE_TAPS - 1) / 2``. The top instantiates ``tpg_partition`` with the package value.

Every SRAM, clock gate, scan clock multiplexer and reset synchronizer sits behind a wrapper.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Built on
     - Notes
   * - ``tpg_sram_2p_256x32``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - BIST pins tied off (``BIST_EN`` = 0), ``A_DLY`` = ``B_DLY`` = 1, bit masks all ones
   * - ``tpg_sram_1p_512x64``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - as above
   * - ``tpg_clock_gate``
     - ``sg13g2_slgcp_1``
     - ``SCE`` = ``scan_en``
   * - ``tpg_clock_mux``
     - a kit multiplexer cell (``sg13g2_mux2_2``)
     - selects ``scan_clk`` when ``test_mode`` = 1
   * - ``tpg_reset_sync``
     - two kit flops and a bypass multiplexer
     - see Resets

Clocks
======

A partition takes one wire-sample a cycle and owns 60 wires, so its clock is 60 slots times the sample rate,
60 x 1.953125 MHz = 117.1875 MHz, a period of 8.5333 ns. The four partitions together take 4 samples a cycle, which
is 240 x 1.953125 MHz = 468.75 Msample/s.

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk`` (partition ``clk``)
     - 8.5333 ns (117.1875 MHz)
     - samples, partitions, exchange, merge, register file
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 17.0667 ns (58.59375 MHz)
     - AXI4-Lite port logic only
   * - ``scan_clk``
     - ``scan_clk`` (partition ``clk``)
     - 40 ns (25 MHz)
     - every flop in shift mode

``axi_clk`` is ``core_clk`` divided by two outside the block. Its rising edge lies within +-150 ps of every second
``core_clk`` rising edge at the pins, which is the phase tolerance between the two. The clocks are timed as related
clocks, so a transfer between them is an ordinary timed path with no synchronizer. The SDC adds the 150 ps phase
tolerance to the setup and hold uncertainty of every path between the two clocks, in both directions. Such a path
has one core period, so its setup budget is 8.5333 - 0.256 - 0.150 = 8.127 ns and its hold uncertainty
0.050 + 0.150 = 0.200 ns.

``scan_clk`` is asynchronous to both. It reaches every flop through ``tpg_clock_mux`` at the root of the core tree
and of the AXI tree when ``test_mode`` is 1.

Clock gates
-----------

Every clock gate is a ``tpg_clock_gate`` with ``SCE`` = ``scan_en``, so that shift clocks every flop. A gate's
enable is latched while the clock is low, and the gated clock rises with the next rising edge only if the enable was
1 before it. A gate therefore clocks its registers in exactly the cycles in which their enable would have loaded
them, and its registers read the same values in every cycle as registers on the free clock with that enable.

Each partition gates four pipeline clocks by the strobe (``u_front_gate``, ``u_loop_gate``,
``u_regularizer_gate``, ``u_hit_gate``), and gates the registers that hold between loads by the condition that
loads them, one gate for each group:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers behind one gate
     - Reset
     - Gate opens on
   * - configuration
     - the request's address and write data (24 bits)
     - none
     - a read or write request at the partition's pins (``cfg_wen`` or ``cfg_ren``)
   * - configuration
     - each pedestal (60 gates, 16 bits each)
     - asynchronous, to 0
     - the registered write flag with the registered address equal to that pedestal's
   * - configuration
     - each shadow register: ``A1``, ``A2``, ``C``, ``TH``, ``TL`` and each ``G`` tap (5 + 4(h+1) gates)
     - asynchronous, to the register's reset value
     - the registered write flag with the registered address equal to that register's
   * - configuration
     - the active copies of the shadows (16 + 16 + 12 + 15 + 15 + 48(h+1) bits)
     - asynchronous, to the reset values
     - the armed apply: the strobe at a frame start with an APPLY pending, the one cycle in which the copies have
       always been loaded; each unit then takes its set at its own stage, as Configuration and APPLY says
   * - configuration
     - the drop count (16 bits)
     - asynchronous, to 0
     - a registered write to ``HITDROP``, which clears the count and wins over a drop in the same cycle, or a drop
       while the count is below 65,535
   * - configuration
     - the read answer (16 bits)
     - asynchronous, to 0
     - the registered read flag
   * - hit queue
     - each entry (32 gates, 65 bits each)
     - none
     - a waiting mark or an accepted primitive written into that entry: the same write selects that advance the
       write pointer, so a dropped primitive opens no gate

No gated register has a synchronous reset; the ``HITDROP`` clear is a load of 0 that opens its gate like any
other load. A gate whose registers have an asynchronous reset also opens through the
reset, so that a simulation which starts with the reset already low still clears them: its enable takes
``reset_open``, a register that the reset sets and the first edge after the release clears. Those registers keep
their load condition on the data side as well, so that the gated edges at and just after the release, where a
removal race or a simulator's event order could let the register see the reset already released, load nothing and
leave the reset value. The pipeline gates keep the synchronized reset itself as their reset term, as before. The
registered write and read flags and the queue's pointers and counts have resets, so no enable is unknown once the
partition's reset has been applied; the request's address is unknown only until the first request, and every
enable that reads it is qualified by a write or read flag that is 0 until then. The queue's entries have no reset
and are read only after they are written. ``mark_follows`` (32 bits) stays on the free clock, since a mark can be
carried into the tail entry without a write to it.

The request gate's enable comes from the partition's pins, so its budget is the input port budget less the gate's
clock lead over the request registers; sign-off times it as a clock gating check. A gate's output is a trunk net,
under the trunk rule, where the tree puts buffers below it, and a leaf net where it drives its registers itself.

Modes and derates
=================

.. list-table::
   :header-rows: 1

   * - Mode
     - Setting
     - Cell derate (late, early)
     - Net derate (late, early)
     - Use
   * - ``func``
     - functional, aged
     - 1.1025, 0.95
     - 1.05, 0.95
     - setup and hold at end of life
   * - ``func_fresh``
     - functional, no aging
     - 1.05, 0.95
     - 1.05, 0.95
     - hold without aging
   * - ``shift``
     - scan shift, ``test_mode`` = ``scan_en`` = 1
     - as ``func``
     - as ``func``
     - chains at 25 MHz

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, in ``func`` and
``func_fresh``. The aging derate of 5% is taken on top of the 5% OCV as a product, 1.05 x 1.05 = 1.1025, late on
cells. A sum (1.10) would be about 40 ps short over the two-cycle coupled loop. Setup uncertainty is 256 ps and hold
uncertainty 50 ps in every mode, plus the phase tolerance on paths between ``core_clk`` and ``axi_clk``.

No multicycle or false path is planned inside a clock. The only case analysis sets ``test_mode`` and ``scan_en`` for
each mode. The reset pins are asynchronous inputs to the first flop of a synchronizer and keep a maximum-delay
bound.

Resets
======

``core_rst_n`` and ``s_axi_aresetn`` are active low and are synchronized on assertion and on release. Each goes
through a ``tpg_reset_sync``, a two-flop synchronizer whose flops have no asynchronous clear (the first flop's D is
the raw reset pin). Its output drives the asynchronous reset pins of its domain's flops, so every assertion and every
release happens on a clock edge and is timed as recovery and removal. When ``test_mode`` is 1 the synchronizer's
output is the raw pin, so the tester controls reset directly. Each partition synchronizes its ``rst_n`` again with
its own ``tpg_reset_sync``, which adds two cycles.

All configuration state is in the core domain. The registers that carry a transfer between the two domains (request,
address, data and response) have no reset at all and are loaded only under a synchronous condition, so an edge of one
reset never lands untimed in the other domain. The east port's registers (``prim_valid``, ``prim_data``) clear
synchronously, so ``prim_valid`` falls on a clock edge.

A core reset alone returns the configuration, pipelines, counters, merge and hit queues to their reset values, and
the lanes are ignored. An AXI transfer outstanding at the core completes with SLVERR. The top holds a flag,
``core_ready``, low from its own reset until a fixed count of cycles after the release, long enough to cover the
partitions' own synchronizers, and AWREADY, WREADY and ARREADY stay low while it is low. An AXI reset alone drops
the AXI side's transfers and keeps the configuration. The core side discards a response while it sees the AXI domain
in reset. What each reset does at the ports is specified in *Almonte-TPG interface*, section AXI4-Lite.

Minimum lengths
---------------

``core_rst_n`` must be low for at least 16 ``core_clk`` cycles, and ``s_axi_aresetn`` for at least 8 ``axi_clk``
cycles, with both clocks running. Both are 136.5 ns. They may be asserted together or alone, in any cycle. A
synchronizer delays assertion and release by the same two cycles, so a domain stays in reset for as many cycles as
its pin is low.

The core reset must reach every core flop, including the partitions behind their second synchronizer, and the
handshakes between the top, the partitions and the AXI side must all see it.

.. list-table::
   :header-rows: 1

   * - What the core reset must cover
     - Pin low for at least
   * - the top's synchronizer takes the assertion to the top's flops, 2 cycles after the pin
     - 1 cycle
   * - each partition's synchronizer takes it on to the partition's flops, 4 cycles after the pin
     - 1 cycle
   * - the top is still in reset when the partitions enter theirs, so that no hit beat or read reply sent before a
       partition's reset reaches a top that has already left its own
     - 3 cycles
   * - the synchronously cleared east port sees one edge in reset
     - 1 cycle
   * - the AXI side samples ``core_ready`` low at one of its edges (every second core edge) and ends an outstanding
       transfer with SLVERR. ``core_ready`` stays low for a fixed count after the release, so any length serves
     - 1 cycle

The longest need is 3 cycles, so the minimum of 16 leaves 13 cycles of margin, and it equals the AXI reset's minimum
in time.

The AXI reset must last until every transfer that the core side has already taken has produced its response, so
that the core drops that response while it still sees the AXI domain in reset. A stale response can otherwise meet a
transfer offered in the first cycle after the reset.

.. list-table::
   :header-rows: 1

   * - What the AXI reset must cover
     - Cycles
   * - the AXI synchronizer takes the assertion to the AXI flops
     - 2 ``axi_clk``
   * - the longest transfer in the core, a read of an upper-half partition register: request register 1, decode and
       configuration port 2, ``UPPER_OFFSET`` 6, partition reply 2, read data and response registers 3
     - 14 ``core_clk`` (7 ``axi_clk``)

The core side must finish every transfer within 14 core cycles of taking it. The minimum of 8 ``axi_clk`` cycles
(16 core cycles) covers the 7 cycles of the longest transfer with one ``axi_clk`` cycle of margin.

Start and zeroing after reset
-----------------------------

After a core reset the distributor ignores the lanes until every partition is out of reset and a strobe with
``smp_first`` = 1 arrives. That strobe is slot 0 of sample 0 for the lower halves, and the upper halves see it
``UPPER_OFFSET`` cycles later. Zeroing is counted from there and not from the release, because a release can fall
anywhere in a frame.

The records keep old or unknown contents through a reset. Each partition replaces the history read data with zero
during its frame 0 (its first 60 strobes after the start), so every history word is rewritten from zero before it is
used. The open-hit read data are replaced with zero while the slot's sample index (frame minus lag) is 0 or less,
and the hit finder emits nothing while that index is below 0. Registers that hold columns, seeds and received
exchange words reset to 0. Samples before sample 0 are therefore zero everywhere (x, y, z, records, seeds and
neighbours), which is also what the reference model assumes.

Partition
=========

Slot schedule and chain lags
----------------------------

A frame is 60 slots, one wire-sample a slot. A strobe is a cycle with ``smp_valid[0]`` = 1 after the start, and each
strobe is one slot. Slot ``s`` carries local wire ``s/2`` for even ``s`` (chain A, wires 0 to 29) and local wire
``30 + (s-1)/2`` for odd ``s`` (chain B, wires 30 to 59), so neighbouring wires of one chain are two slots apart.
Every pipeline register and every SRAM access moves only on a strobe, and the pipeline's clock gates are enabled by
the same strobe. The configuration unit's write, read and apply flags, the hit queue's pointers, counts and mark
flags, and the hit port run every cycle. The registers that hold between loads, the request's address and data
among them, have clock gates of their own (see Clock gates).

The time recursion runs on every wire in real time. The wire-coupled recursion runs along the plane from wire 0 to
wire 119 within one sample, at two slots a wire, so each chain covers a whole frame and each later chain works
further back in time. A chain's lag is the number of frames between a sample and the frame in which the chain
processes it.

=========================  ===================  ==============================
Chain                      Wires of the plane   Sample processed in frame ``f``
=========================  ===================  ==============================
lower half, chain A        0 to 29              ``f``
lower half, chain B        30 to 59             ``f - 1``
upper half, chain A        60 to 89             ``f - 2``
upper half, chain B        90 to 119            ``f - 3``
=========================  ===================  ==============================

The partition frame ``f`` of an upper half is counted from its own (delayed) start, so ``L = 0`` in the lower half
and ``L = 2`` in the upper half, with chain A at ``f - L`` and chain B at ``f - L - 1``. The strap input
``plane_upper`` tells a partition which half it is. The coupled recursion takes its y input from the wire's history
(``y1``, ``y2`` or ``y3``) or, at lag 0, from the fresh y.

Chain A's wire 0 takes its seed ``z[w-1]`` from ``xlo_z_in`` (the last word received, 0 in a lower half). Chain B's
wire 30 takes chain A's wire 29 of the same sample, kept from the previous frame.

UPPER_OFFSET
------------

The upper halves receive the same strobes, lane data and configuration bus ``UPPER_OFFSET`` = 6 cycles after the
lower halves, so every partition sees every event at the same point of its own frame.

The tight case is the chain seed. Upper wire 60 of sample ``s`` needs lower wire 59 of the same sample. The lower
half processes that wire at slot 59 of its frame ``s + 1``, and the upper half processes wire 60 at slot 0 of its
frame ``s + 2``, which comes 1 + ``UPPER_OFFSET`` = 7 cycles later at one strobe a cycle. Inside a chain a
neighbour's z arrives 2 cycles before it is used, and the hop adds at most 3 registers (the lower half's
``xhi_z_out`` register, the channel register in the top and the upper half's input register). The seed therefore
needs 2 + 3 = 5 cycles, so ``UPPER_OFFSET`` must be at least 4, and 6 leaves 2 cycles of margin (room for one more
channel register if the hop needs it). The exchange output, channel and input registers move every cycle with their
valid bit, not with the strobe, so a gap in the strobes only adds time.

The other direction is relaxed. The upper half's first ``h`` wires of sample ``s`` leave it in its frame ``s + 2``
and are used by the lower half in its frame ``s + 3``, about 54 cycles later.

Processing
----------

``sat16(v)`` clamps to [-32768, 32767], and ``rnd(v, n) = (v + 2^(n-1)) >>> n`` (arithmetic shift, so ties round
up). The reference model is bit exact to these formulas.

- Pedestal: ``x = sat16(raw - ped[w])``, from the 16-bit unsigned lane word and the wire's 16-bit unsigned pedestal.
- Time recursion, per wire: ``y[s] = sat16(x[s] + rnd(a1*y[s-1] + a2*y[s-2], 14))``.
- Coupled recursion, per sample along the plane: ``z[w] = sat16(y[w] + rnd(c*z[w-1], 11))`` for ``w`` = 0 to 119,
  with ``z[-1] = 0``. The product is 16 x 12 bits.
- Regularizer, per wire and sample:
  ``r[w,s] = sat16(rnd(sum over t = 0..3 of (g[0][t]*z[w,s-t] + sum over d = 1..h of g[d][t]*(z[w-d,s-t] + z[w+d,s-t])), 10))``.
  ``z`` outside the plane (``w`` < 0 or ``w`` > 119) and before sample 0 is 0.
- Hit finder, per wire on ``r`` in sample order, described below.

Each wire is processed with the registers of the partition that owns it, also where its neighbours' ``z`` come from
the other half. Wire 60's coupled term takes wire 59's ``z`` with the upper half's ``c``, and with 3 or 5 taps the
regularizer of the lower half's last wires (58 and 59) takes the upper half's first (60 and 61) with the lower half's
``g``.

Precision
---------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Scaling
     - Saturation
   * - raw
     - 16
     - unsigned
     - ADC counts
     - none (input)
   * - pedestal
     - 16
     - unsigned
     - ADC counts
     - none
   * - x
     - 16
     - signed
     - ADC counts
     - sat16 of the 17-bit signed difference
   * - a1, a2
     - 16
     - signed Q2.14
     - [-2, 2), step 2^-14
     - none
   * - y
     - 16
     - signed
     - ADC counts
     - sat16 of a 19-bit sum. The two products are added in 33 bits before rounding
   * - c
     - 12
     - signed Q1.11
     - [-1, 1), step 2^-11
     - none
   * - z
     - 16
     - signed
     - ADC counts
     - sat16 of an 18-bit sum, after a 28-bit product
   * - g
     - 12
     - signed Q2.10
     - [-2, 2), step 2^-10
     - none
   * - r
     - 16
     - signed
     - ADC counts
     - sat16 after rounding. The sum fits 32 bits for ``h`` up to 2 (at most 2^28 + 2^30)
   * - th, tl
     - 15
     - unsigned
     - ADC counts of r, compared with the signed r
     - none
   * - tot
     - 7
     - unsigned
     - samples, 1 to 127
     - the hit closes by force at 127
   * - peak
     - 11
     - unsigned
     - 16 counts (``r >> 4``)
     - none needed, ``r >> 4`` is at most 2047
   * - integral
     - 14
     - unsigned
     - 16 counts (sum of ``r >> 4``)
     - saturates at 16383
   * - sample and frame index, start sample
     - 16
     - unsigned
     - samples, modulo 2^16
     - wraps
   * - open hit (record word)
     - 32
     - ``[31:25]`` tot (0 = idle), ``[24:14]`` peak, ``[13:0]`` integral
     - as its fields
     - as its fields
   * - primitive
     - 64
     - start, global wire id, tot, peak, integral
     - as its fields, zero-extended
     - as its fields

The bit layout of the 64-bit primitive is given in *Almonte-TPG interface*, section Primitives.

Record
------

Each wire owns a 128-bit record, one 32-bit word in each of the four SRAMs, at the wire's local index as address
(60 of the 256 words are used). The record is split by schedule so that every SRAM sees at most one read and one
write a slot, and the testbench asserts that no SRAM port is used twice in a cycle.

=====  =====================  ===================  =====================================================
SRAM   Bits 31:16             Bits 15:0            Access
=====  =====================  ===================  =====================================================
0      ``y1``                 ``y2``               read (port A) at the wire's slot, written (port B) a
                                                   fixed number of slots later
1      ``y3``                 ``z1``               as SRAM 0
2      ``z2``                 ``z3``               as SRAM 0
3      open hit (32 bits)                          read and written on the output schedule, only while
                                                   the wire holds an open hit (below)
=====  =====================  ===================  =====================================================

Read in frame ``f``, ``y1`` to ``y3`` hold the wire's time-recursion outputs ``y[f-1]`` to ``y[f-3]``, and ``z1``
to ``z3`` hold its coupled outputs for the three samples before the one that its chain processes in frame ``f``. The
regularizer takes them as its three older ticks. The start
time of an open hit follows from its time over threshold, so the open hit needs no start field.

Most wires hold no open hit in most frames, and an idle record word is 0. The hit finder therefore keeps one flag a
wire, ``hit_open``, in registers on the hit stage's gated clock with the core reset. At every write-back slot of a
wire the flag takes whether the new word is nonzero, whether or not the word is written; the word itself is written
only if it is nonzero. At the wire's output slot SRAM 3 is read only if the flag is set; the flag as it stood at
that read strobe follows the read to the stage that takes the read word, and 0 is taken there in place of the word
when it was clear. A wire with a flag of 0 therefore reads as 0, the value that its last write-back would have
left, and its stale word in the SRAM is never read. The flag is written three slots after the read and read again
one frame later, so a wire's read and its own write never meet. The rule of Start and zeroing after reset, which
takes 0 in place of the read word in the first frames after a core reset, stays as it was and is still needed: a
hit can open in those frames, while the sample index is below 0, and set a flag.

Regularizer outputs
-------------------

The regularizer's output for a wire waits until its neighbour ``w + h`` has arrived, so wires near the end of a
chain or of a partition wait for the next chain or the other half. Those wires keep their columns (the z of four
ticks) in registers until then, and their outputs fall into slots that no other wire uses. Every wire gets exactly
one output slot a frame, and the open hit is read and written at that slot. The lag is the number of frames between
the sample and the frame in which its output is made.

=======================================  ==================================  ==========  ==========
Output slot                              Wire                                Lag lower   Lag upper
=======================================  ==================================  ==========  ==========
even ``2k``, ``k = h .. 29``             chain A wire ``k - h``              0           2
odd ``2k+1``, ``k = 0 .. h-1``           chain A wire ``30 - h + k``         1           3
odd ``2k+1``, ``k = h .. 29``            chain B wire ``30 + k - h``         1           3
even ``2k``, ``k = 0 .. h-1``            chain B wire ``60 - h + k``         3           5
=======================================  ==================================  ==========  ==========

The second row waits for chain B's first wires, and the fourth for the other half's first ``h`` wires. For the
three allowed tap counts this gives the following map (local wires, lags lower/upper).

==========  ====================  =====================================  =====================================
Slots       h = 0 (1 tap)         h = 1 (3 taps)                         h = 2 (5 taps)
==========  ====================  =====================================  =====================================
0           wire 0, 0/2           wire 59, 3/5                           wire 58, 3/5
1           wire 30, 1/3          wire 29, 1/3                           wire 28, 1/3
2           wire 1, 0/2           wire 0, 0/2                            wire 59, 3/5
3           wire 31, 1/3          wire 30, 1/3                           wire 29, 1/3
4 to 58     wire s/2, 0/2         wire s/2 - 1, 0/2                      wire s/2 - 2, 0/2
5 to 59     wire 30 + (s-1)/2,    wire 29 + (s-1)/2, 1/3                 wire 28 + (s-1)/2, 1/3
            1/3
==========  ====================  =====================================  =====================================

The largest lag is 3 in a lower half and 5 in an upper half, which sets the watermarks below. The upper half's
last ``h`` wires have no neighbours beyond wire 119 and read zero columns, but they keep the same slots and lag so
that both halves run one schedule.

Edge exchange
-------------

The lower half sends the z of its last ``max(h, 1)`` wires on ``xhi_z_out`` with ``xhi_z_out_valid``, one word per
valid, in processing order (wire 59 is always among them, because it seeds the upper half). The upper half sends its
first ``max(h, 1)`` wires on ``xlo_z_out`` the same way. Each receiver keeps the current and three past ticks of
every wire it receives, in a 4-deep shift per received wire that moves on the valid. The top registers both
directions in the channel between the two partitions and ties ``xlo_z_in`` of ``u_part0`` and ``u_part2`` and
``xhi_z_in`` of ``u_part1`` and ``u_part3`` (data and valid) to zero, so the received columns and seeds there stay 0
and both halves run the same schedule.

Hit finder
----------

The hit finder works per wire on ``r`` in sample order, with the thresholds ``th`` and ``tl``:

- With no open hit and ``r >= th``, a hit opens with tot = 1, peak = ``r >> 4`` and integral = ``r >> 4``.
- With an open hit and ``r >= tl``, tot grows by 1, peak becomes ``max(peak, r >> 4)`` and integral becomes
  ``min(integral + (r >> 4), 16383)``. If tot reaches 127 with this sample, the hit closes by force. It is emitted
  with close sample ``c = s + 1``, and the wire is idle at sample ``s + 1``, where it may open again.
- With an open hit and ``r < tl``, the hit closes and is emitted with close sample ``c = s``, with tot, peak and
  integral as they stand (this sample excluded). The sample that closes a hit never opens a new one, even when
  ``r >= th`` (possible when ``tl`` is above ``th``).

The start sample is ``c - tot`` modulo 2^16. Because ``th`` and ``tl`` are unsigned, every ``r`` that opens or
extends a hit is 0 or more, so ``r >> 4`` lies in 0 to 2047. The partition sends the wire as
``60 * plane_upper + local wire`` (0 to 119), and the top adds 120 for plane V.

A wire closes at most one hit every two samples, so a partition makes at most 30 primitives a frame on average,
which its two-beat port carries in 60 cycles. Within one frame chain A and chain B can both close every wire, one
primitive a slot.

Hit queue and watermarks
------------------------

Each partition has a 32-entry queue. An entry is a primitive or a watermark, and entries leave in order. A primitive
that finds the queue full is dropped and counted in ``HITDROP`` (16 bits, saturating).

The depth follows from the hit finder. A wire closes at most one hit in two samples, so at most once in 120 cycles,
and at most 60 closures reach the queue in any 120 cycles. The port sends one primitive every two cycles. At the
highest closure rate all 60 closures fall in 60 consecutive cycles every 120 cycles, for example on slots 30 to 59
of one frame and slots 0 to 29 of the next, and the primitives alone take every beat of the port. A mark with a
beat of its own would then make 121 beats in 120 cycles, and the backlog would grow by half a primitive a burst, so
no mark takes a beat of its own at that rate (below). The backlog is largest at the end of a burst, with 30
primitives sent and 30 waiting, and it has left 60 cycles later. The queue therefore loses nothing while the merge
takes every beat, and it drops only when the merge's back-pressure keeps it full.

After the last output slot of partition frame ``f`` has passed the hit finder, the partition queues the mark
``m = f - 3`` (lower half) or ``m = f - 5`` (upper half), once ``f`` is at least 3 (lower) or 5 (upper). Mark ``m``
promises that every primitive with close sample ``c <= m`` (within a modulo 2^16 window) has already been queued or
dropped. This holds because the largest lag is 3 or 5 frames and a forced close is emitted one sample before its
close sample.

The hit port sends a primitive as two beats, ``[63:32]`` with ``hit_last`` = 0 and then ``[31:0]`` with
``hit_last`` = 1, over ``hit_valid`` and ``hit_ready``. When the frame's mark is made and no mark waits, it is carried
by the primitive written in that cycle or else by the newest queued primitive that has not started to leave. That
primitive's second beat has ``hit_mark`` = 1, which tells the merge that the watermark moves on by one after it.
Marks are made once a frame with consecutive values, so the merge knows the value. A mark that no primitive can
carry waits in one register and is carried by the next primitive written. It takes a beat of its own, ``{16'b0, m}``
with ``hit_mark`` = 1 and ``hit_last`` = 1, which gives its value, only in two cases. It enters a queue that is
empty, with no primitive written in that cycle, where its beat delays no primitive. Or a newer mark replaced it while
it waited, which needs a frame with no primitive written while the queue is never empty, so a backlog of over 30
primitives that only back-pressure makes, and the replacing mark enters as soon as there is room, ahead of later
primitives. The partition ports are listed in *Almonte-TPG interface*, section Partition ports.

Top
===

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - AXI4-Lite slave
     - port logic in ``axi_clk``. Each accepted transfer passes to the core domain as one request
   * - register file
     - control, status and counters in the core domain. Partition registers and pedestals are reached over the
       configuration bus
   * - sample distributor
     - lane input registers at the west pins. Lanes 0 and 2 go to the lower halves, and lanes 1 and 3 and the
       configuration ports of ``u_part1`` and ``u_part3`` are delayed by ``UPPER_OFFSET``
   * - edge exchange
     - one register each way for each plane, in the vertical channel
   * - pass-through
     - ``raw_out`` is ``raw_in`` delayed by exactly two ``core_clk`` register stages, with no reset and no enable.
       Bits ``[71:0]`` and ``[143:72]`` are separate instances, placed in different channels
   * - merge
     - four hit ports into two single-port SRAMs, drained in order of close sample to the east port
   * - test
     - scan clock multiplexers and reset synchronizers

Merge
-----

The merge holds up to 1024 primitives in two single-port 512 x 64 SRAMs, as 64 blocks of 16 entries. Entry ``k`` of
block ``b`` of close sample ``c`` lives in SRAM ``(k + c) % 2`` at word ``8b + k/2``, so consecutive entries alternate
between the SRAMs and the 64 blocks fill both SRAMs exactly (64 x 8 = 512 words each). Blocks come from one free pool
and are linked into lists.

Each close sample that the merge holds has a descriptor at index ``c mod 64`` (valid, head block, tail block and the
count in the tail block). An arriving primitive is appended to its close sample's list, and it takes a new block from
the pool when the sample has none or its tail block is full. The descriptor index limits the window to 64 close
samples. A primitive is dropped and counted in ``MERGEDROP`` only in two cases:

- it needs a new block and none is free,
- its close sample is 64 or more samples after the drain sample, the oldest close sample that the drain has not
  moved on from, even when that sample holds nothing.

A stall of ``prim_ready`` alone therefore drops nothing until the 64 blocks or the 64-sample window are used up.
Each close sample's last block is only partly filled, so the blocks run out before 1024 primitives are held: with
close samples of 60 primitives (four blocks each, the last holding 12) about 960 are held when the first drop comes.
When ``prim_ready`` rises again, the drain reads the held primitives at one a cycle and then passes the stall's empty
samples, 64 a cycle. Until it reaches the samples that arrive, they lie 64 or more samples after the drain sample
and are dropped, so after a stall of ``S`` frames drops go on for at most about 1033 + ``S`` / 64 cycles. At one
primitive a cycle they went on for 17, 18 and 19 frames after stalls of 100, 1000 and 4431 frames (``make
rated-load-test``).

The drain takes close samples in order from the oldest. Once every older sample has left, it reads the entries of
its sample ``d`` as they are appended, and it moves on only once all four partitions' watermarks are ``d`` or more,
``d`` holds no unread entry and the insert stage holds no entry of ``d``. It then moves in one step to the next
sample that holds entries or has one in the insert stage, passing every empty sample before it, but not beyond the
first sample that a watermark has not passed, and at most 64 samples on. Passing over empty samples costs no read
cycle, so at one primitive a cycle the port takes a primitive in every cycle. Late wires, queue delays and
stalls therefore cannot reorder the stream, and the port keeps running while a late partition still sends to ``d``.
Empty samples are passed over, even while ``prim_ready`` is low, once their watermarks have passed them. Within one
close sample, the primitives of one partition leave in that partition's order, and the order across partitions is
free. A descriptor is valid while its sample holds unread entries: the drain clears it when it reads the last
stored entry and returns that block to the pool, and a later entry of the same sample takes a new block. The drain
neither reads the last stored entry nor moves on while the insert stage holds an entry of its sample, because that
entry may be appended to the block being emptied. With one wire tap every entry of ``d`` leaves its partition ahead
of the mark of ``d - 2``, so none reaches the drain sample and this hold never acts. With 3 or 5 taps the last wires
of each chain B reach it a few cycles after the drain has taken ``d``.

The drain reads ahead of the watermarks to keep the port busy. A drain that starts on ``d`` only once every
watermark has passed it idles the port for two cycles behind full hit queues, while the upper halves' entries of
``d`` still wait in their queues, and the primitives of ``d`` then leave after their deadline behind that gap.

Each primitive costs one write and one read. Because consecutive entries of a close sample alternate between the
SRAMs, a sample with ``n`` primitives puts ``ceil(n/2)`` of them in its first SRAM (SRAM 0 for an even ``c``, SRAM 1
for an odd one) and the rest in the other, and costs its first SRAM ``2 * ceil(n/2)`` accesses. A new close sample
comes every 60 cycles, and at one primitive a cycle two samples hold 120 primitives together. Take samples ``c``
(even) and ``c + 1`` with ``n0 + n1`` primitives. Each SRAM gets ``n0 + n1`` accesses when both totals are even or
both are odd, and at most ``n0 + n1 + 1`` when one is odd, in which case ``n0 + n1`` is odd and at most 119. Either
way no SRAM needs more than 120 accesses in the 120 cycles, the one access a cycle that a single-port macro gives.
With every sample starting in SRAM 0, alternate totals of 59 and 61 would cost SRAM 0 122 accesses in 120 cycles.
Larger samples (a calibration pulse closes up to 240 wires in one sample) are spread evenly in the same way and wait
in the merge. The merge takes at
most one insert and one drain read a cycle. The drain's read has priority on each SRAM, and a write waits in its
SRAM's write buffer for the next free cycle. The hit ports are back-pressured (``hit_ready`` low) only while the
merge's input buffers are full, and the hit queues absorb the bursts. The SRAM outputs go straight into registers
and the order logic works a cycle later (see Timing budgets).

``MERGELEVEL`` counts each primitive from its insert until it passes the port. The east port (``prim_valid``,
``prim_ready``, ``prim_data[63:0]``) is driven from registers that clear synchronously.

Configuration and APPLY
-----------------------

Each partition has 60 pedestals and a set of shadowed registers (``A1``, ``A2``, ``C``, ``TH``, ``TL`` and the
``G[d][t]``), reached over its configuration bus. The register maps are in *Almonte-TPG interface*, section
Registers. Pedestals act directly, from the next sample of that wire after the write reaches the partition. The
shadowed registers read back as written, and the units use an active copy, loaded from the shadows at the
partition's first frame start after an APPLY write reaches it. ``CTRL`` sends APPLY to all four partitions, and a
partition's own ``APPLY`` register to one. Because the upper halves' configuration ports run ``UPPER_OFFSET`` cycles
behind, all four partitions switch at the same frame index ``F``.

Every unit uses the active set for all the work it does in frame ``F`` and later. The first sample that sees the new
set therefore depends on the unit's lag.

.. list-table::
   :header-rows: 1

   * - Unit (registers)
     - First sample with the new set, lower half
     - Upper half
   * - time recursion (``A1``, ``A2``)
     - ``F``
     - ``F``
   * - coupled recursion (``C``), chain A
     - ``F``
     - ``F - 2``
   * - coupled recursion (``C``), chain B
     - ``F - 1``
     - ``F - 3``
   * - regularizer and hit finder (``G``, ``TH``, ``TL``) at an output slot of lag ``L``
     - ``F - L``
     - ``F - L``

At reset every pedestal is 0, ``A1`` = ``A2`` = ``C`` = 0, ``G[0][0]`` = 1024 (1.0), every other ``G`` is 0,
``TH`` = 32767 and ``TL`` = 0. With these values ``r`` equals ``z``, and no hit opens unless ``z`` reaches 32767.

Long-life constraints
=====================

A constraint script applies the long-life rules to the installed PDK at build time. It is sourced by every mode's
SDC and by the flow, and it only tightens:

- a 5% late cell derate for aging, on top of the 5% OCV and taken as a product (1.1025 late on cells in ``func``),
- a maximum transition of 1.2 ns on data nets and 0.6 ns on clock nets,
- clock trunks, from each clock pin through the level above the leaf drivers and including each partition's own
  trunk, on Metal4 and Metal5 at twice minimum width and spacing (0.40 um wide at 0.42 um spacing on both layers,
  whose minimum is 0.20 um and 0.21 um).

A clock net is a trunk net when each of its loads passes the clock on, through a buffer, inverter, gate or
multiplexer, or into a partition's clock pin, where the partition's own trunk goes on. Nets into register and SRAM
clock pins are leaves, and antenna diodes are no loads. At the top the net from each partition's clock tap to its
clock pin is therefore trunk, and only its entry into the pin is narrow wire. The trunk report lists every trunk net
with its wire by layer and width, and it is clean when all trunk wire is on Metal4 or Metal5 at double width.

Floorplan
=========

The die is the 2 x 2 array of partitions with a strip for the top's own logic along the north edge. The channels are
40 um wide: one vertical and one horizontal between the partitions, and a ring between the array and the die edge on
the west, south and east. The partition outline is about 1515 x 950 um at 52% starting utilization and the die about
3150 x 2310 um in the plan. Both outlines are fixed from the measured cell area at RTL freeze, at
1635.84 x 1028.16 um and 3391.20 x 2570.82 um (see RTL freeze).

.. list-table::
   :header-rows: 1

   * - Item
     - Width (east-west)
     - Height (north-south)
   * - partition
     - 1515 um
     - 950 um
   * - die
     - 40 + 1515 + 40 + 1515 + 40 = 3150 um
     - 40 + 950 + 40 + 950 + 330 (strip) = 2310 um

Partition
---------

Each partition has two record SRAMs along its north edge (R0, pins facing south) and two along its south edge (MX,
pins facing north), with the logic band between them. Two SRAMs side by side take 2 x 702.83 = 1405.66 um of the
width, and the two rows take 2 x 136.97 = 273.94 um of the height, which leaves a logic band about 665 um high. The
partition's pins are on its two short edges, away from the SRAMs. The outer (west, in R0) edge takes the lane, hit
and scan ports, and the inner (east) edge takes the clock, reset, configuration and exchange ports and
``plane_upper``.

In the array the partitions are mirrored (see Levels) so that their inner edges face the vertical channel and their
clock pins sit at the corners nearest the array centre. The ``xlo`` and ``xhi`` pins alternate along the inner edge,
so each exchange hop runs straight across the channel.

Top
---

The merge SRAMs sit along the strip's north edge in R0, with their pins facing south into the strip. The AXI pins
are on the north edge beside them, and the primitive port is at the east end of the strip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``smp_data[63:0]``, ``smp_valid[3:0]``, ``smp_first``, ``raw_in[143:0]``
   * - east
     - ``raw_out[143:0]``, ``prim_data[63:0]``, ``prim_valid``, ``prim_ready``
   * - north
     - ``s_axi_aclk``, ``s_axi_aresetn`` and every other ``s_axi_*`` port
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
       ``scan_out[19:0]``

The pass-through is split into two halves of 72 bits, because one channel cannot take all 144 beside its clock,
scan and grid. ``raw_in[71:0]`` crosses in the south ring and ``raw_in[143:72]`` in the horizontal channel, both
beside SRAM rows, each half with its first stage in the west part and its second in the east part. The vertical
channel carries the clock trunk, the configuration bus and read data, the resets and the two exchange hops. The west
ring takes lanes 0 and 2 and the hit ports of ``u_part0`` and ``u_part2`` up to the strip. Lane 1 runs along the
south ring and lane 3 through the strip, and the east ring takes them and the hit ports of ``u_part1`` and
``u_part3``.

A channel 40 um wide has 40 / 0.42 = 95 tracks on each horizontal layer (Metal3, Metal5) and 40 / 0.48 = 83 on each
vertical layer (Metal2, Metal4). Metal1 is left to the cells' rails. A double-width trunk wire takes
0.40 + 2 x 0.42 = 1.24 um, which is 3 tracks. No channel is planned above 75% of its raw tracks once trunks and grid
are counted.

.. list-table::
   :header-rows: 1

   * - Channel
     - Planned signals
     - Raw tracks
     - Signals and trunk
   * - horizontal
     - 72 pass-through, clock trunk, scan
     - 190 (Metal3, Metal5)
     - 75 (39%)
   * - south ring
     - 72 pass-through, lane 1 (18), clock trunk, scan
     - 190 (Metal3, Metal5)
     - 93 (49%)
   * - vertical, north half
     - about 100, clock trunk
     - 166 (Metal2, Metal4)
     - 103 (62%)
   * - west ring
     - about 80
     - 166 (Metal2, Metal4)
     - 80 (48%)
   * - east ring
     - about 100
     - 166 (Metal2, Metal4)
     - 100 (60%)

The rest, up to the 75% ceiling (142 tracks in a horizontal channel, 124 in a vertical one), is left for scan wires,
grid vias and detours. From release 2.1 the top's grid takes 6 tracks of a vertical channel (one strap pair with one
cut column from each rail), against 20 before, and the scan enable runs on a trunk from the array centre, so that
its buffers do not line the vertical channel; the north half then carries 113 nets on 116 tracks, 73% with the
supplies (run record *Vertical channel of release 2.1*). Unsplit, the 144 bits and the trunk alone would take 147 of 190 tracks (77%) before scan and
grid. The signal counts are planning estimates, and the routed top reports the real usage.

Clock and power
===============

``core_clk`` enters at the south edge under the vertical channel, passes its multiplexer and runs up the channel to
the array centre, where it branches to the four partition clock pins and on to the strip. ``axi_clk`` enters at the
north edge and stays in the strip. From each clock pin to the level above the leaf drivers, at both levels, the
trunk runs on Metal4 and Metal5 at twice minimum width and spacing, and must still meet the 0.6 ns clock transition.
A partition's clock pin sits on the die edge, where the router keeps no wide wire, so the partition's root clock
buffer stands beside the pin and drives the trunk from there.

A partition's grid is Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``), and TopMetal1 straps that are also the partition's supply pins. The top adds TopMetal2 straps, which join
the partitions' TopMetal1 and feed the top's own rows. The top's rows reach its TopMetal1 row straps by one cut
column from each rail, on the Metal2 and Metal4 tracks, so that a strap takes one track of each upright layer; one
strap pair stands in the vertical channel, and a Metal2 bus along each of its columns joins the rail vias there.
The core reset and the scan enable each run on a trunk of buffers from the array centre to a tap for each region. The Metal5 straps leave room for the trunks. The static IR drop
of 2% per rail is split as 1% in the partition and 1% at the top, because the two drops add.

Power
=====

The block's power is judged on the testbench's ``workload`` run at the typical corner, from the routed netlists with
their sign-off parasitics, as the sign-off's power check computes it; the whole block counts its four partitions with
the partition's own figure. Release 1.3.1 took 66.26 mW a partition and 310.1 mW for the block, 85.5% of it in the
partitions (run record *Power of release 1.3.1*). Release 2.0 aims at 10% less at both levels, at 59.6 and 279.1 mW
at most, with setup at least +0.40 ns at either level and +0.13 ns in the flat view, and hold at least +0.05 ns at
either level and +0.013 ns in the flat view; slack is spent on power only down to these floors. The sign-off
configurations hold these goals.

.. list-table:: Power on the ``workload`` run at the typical corner, mW (each release from its clean rebuild)
   :header-rows: 1

   * - group
     - partition, 1.3.1
     - partition, 2.0
     - block, 1.3.1 (top's own groups; partitions with the SRAMs)
     - block, 2.0
   * - clock network (tree, gates, trunks)
     - 7.55
     - 4.25
     - 10.23
     - 10.17
   * - registers
     - 29.01
     - 13.99
     - 29.45
     - 29.44
   * - other cells
     - 3.73
     - 4.11
     - 5.36
     - 5.59
   * - SRAMs (partition) / partitions and SRAMs (top)
     - 25.97
     - 20.22
     - 265.10
     - 170.32
   * - total
     - 66.26
     - 42.56
     - 310.14
     - 215.52

.. list-table:: The partition's largest units, mW (each release from its clean rebuild)
   :header-rows: 1

   * - unit
     - 1.3.1
     - 2.0
   * - ``g_history`` (three history SRAMs)
     - 20.04
     - 20.03
   * - ``u_open_hit_sram``
     - 6.46
     - 0.71
   * - ``u_hit_queue``
     - 13.03
     - 1.46
   * - ``u_config``
     - 8.00
     - 0.68
   * - ``u_front``
     - 7.11
     - 7.47
   * - ``u_regularizer``
     - 6.13
     - 6.34
   * - ``u_coupled``
     - 3.31
     - 3.25
   * - ``u_hit_finder``
     - 1.76
     - 2.13

Release 2.0 takes 42.56 mW a partition, 36% under release 1.3.1, and 215.5 mW for the block, 31% under (run record
*Clean rebuild of release 2.0*). The partition's clock pins of registers that only hold between loads, and the
open-hit SRAM's reads and writes of idle words, took the most power that did no work, and release 2.0 removes both
(sections Clock gates and Record).
The three history SRAMs, each read and written on nearly every strobe with new words, are now the largest row; the
pipeline registers move with every strobe. The top's own logic is led by the merge's registers, most of them queue
and descriptor registers that load on a write; gating them the same way raised the skew inside the strip's tree by
0.5 ns and was left for a later release (run record *Power changes of release 2.0*).

Spare cells
===========

Each level's base layers carry clusters of unused cells, so that a fix found after tape-out can be made by a new
set of metal masks alone. The block runs for twenty years in a sealed cryostat and is built in more than one lot;
between lots a metal-only fix is the cheapest one.

Fixes to serve
--------------

The spares are sized for the fixes that this design's logic makes likely. Each needs only a few gates near the logic
it changes:

- a changed condition in a compare or a state decode: a term inverted (XOR, inverter), added (NAND, NOR,
  AND-OR-invert) or taken out of a decode, such as an address decode of the configuration registers;
- a changed reset value of a register: the kit's flip-flops all reset to 0, so a register that must reset to 1 gets an
  inverter on its D input and one on its output, and keeps its place in the clock tree and its scan chain;
- an added enable or qualifier term: a 2-input multiplexer from the register's output back to its input, or an
  AND-OR-invert or OR-AND-invert gate in the data path;
- an added register bit, such as a sticky status flag that an existing read register returns: a spare flip-flop, a
  gate for its set term and one or two for the read path.

Cell mix
--------

The clusters draw on these cells of the kit's library. The smallest drive is taken except for the inverters and
the buffer, whose drive 2 can also drive a new net of 100 um or more.

.. list-table::
   :header-rows: 1

   * - Cell
     - Serves
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - inverting a term or a reset value, driving a new net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - adding or removing a term of a decode
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - an added qualifier in front of an existing term, an OR into a read path
   * - ``sg13g2_xor2_1``
     - a changed compare, a polarity that depends on another signal
   * - ``sg13g2_mux2_1``
     - an added enable (hold), a changed select
   * - ``sg13g2_sdfrbpq_1``
     - an added register bit, with or without a reset
   * - ``sg13g2_slgcp_1``
     - a clock gate for added or existing registers
   * - ``sg13g2_dlygate4sd3_1``
     - a hold delay on a new short path, since a metal-only fix can add no hold buffer
   * - ``sg13g2_antennanp``
     - a diode for a long new net, since a metal-only fix can add no diode
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - the spares' own input ties

The kit has no flip-flop without a reset pin, so the spare flip-flop serves both kinds: its reset pin stays tied
high for a register without reset, and the fix moves it onto a branch of the level's reset tree for a register
with one. A register with a reset value of 1 uses the inverter pair above.

Clusters
--------

.. list-table::
   :header-rows: 1

   * - Cluster
     - Where
     - Content
     - Cells
     - Area
   * - full
     - the partition; the top's strip
     - one ``sdfrbpq_1``, one ``slgcp_1``, two ``inv_2``, one each of ``buf_2``, ``nand2_1``, ``nor2_1``,
       ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1``, ``dlygate4sd3_1`` and ``antennanp``; four ``tielo`` and one
       ``tiehi``
     - 18
     - 241.3 um2
   * - ring
     - the top's rings and channels
     - one ``sdfrbpq_1``, two ``inv_2``, one each of ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``mux2_1``,
       ``dlygate4sd3_1`` and ``antennanp``; three ``tielo`` and one ``tiehi``
     - 13
     - 170.6 um2

The rings and channels hold pipeline stages of the pass-through and the lanes, and no gated clock, compare or
decode, so their clusters have no clock gate, XOR, OR-AND-invert or buffer. Each tie cell drives at most eight
spare inputs, the kit's fanout limit: a full cluster ties 27 inputs low and one high, a ring cluster 18 and one. A
fix that needs more than a cluster holds (two flip-flops, say) takes the next cluster as well.

Every placed standard cell has a cluster within 100 um at the partition and 160 um at the top, in a straight line
from the cell's centre to the mean of its cluster's cell centres. 100 um is about the reach of a fix's new net on
Metal2 and Metal3 at the partition's cell density without a repeater. The top's logic lies in rings and channels
40 um wide and in the strip: at 100 um its rings alone would need about 115 clusters, 14% of their cell area, and
at 150 um the top's clusters took 3.07% of its cell area, over the ceiling below. Route lengths are longer than
these distances, up to about 1.4 times around an SRAM or a partition corner. The clusters are set from the placed
logic, not from a fixed grid:

1. A hexagonal lattice of spacing sqrt(3) times the target distance is laid over the core, and each lattice point
   is moved to the nearest placed standard cell; points with no cell within the target distance are dropped.
2. Until every cell and point to cover has a cluster within the target distance, a cluster is added at the cell
   nearest to the one farthest from all.
3. A cluster whose cells all have another cluster within the target distance is taken out, the one that is the
   only near cluster for the fewest cells first.

Besides the placed cells, the clusters cover the signal ports, since the tree stage puts a buffer beside each, and
at the top points every 100 um along both L-shaped paths of each long net from its driver to each load, since the
repairs put buffers along the channels and rings there; a cluster stands at a placed cell, and at such a point
only where no cell lies within reach. Cells that global placement left over a macro do not count, since
legalization moves them off it. The target distance is 2 um under the limit, for the legalizer's moves. After the
repairs of the global-route stage, a second pass adds clusters (step 2 alone) wherever the repairs put cells out of
reach of every cluster.

The spares take 2 to 3% of each level's placed standard-cell area: about 70 full clusters at the partition (2.8%),
and about 35 full clusters in the strip and 55 ring clusters at the top (2.7%). One percent would leave the
partition with a cluster every 200 um, too far for the fixes above; the 3% ceiling bounds the base-layer area that
is spent on fixes that may never come.

Placement and ties
------------------

The clusters are placed in the detailed-placement stage, after the second (incremental) global placement and
before legalization, so that the scan chains, which are stitched before, do not take them and the legalizer
places them with the rest. Each cluster's cells are laid in two rows round its site; the legalizer then moves them
to free sites nearby. After legalization they are fixed (``FIRM``), so that later legalizations of the tree and
repair stages keep them where the cluster was measured. A cluster at the top whose site lies in a fence of the
rings and channels joins that fence's group.

Every spare input is tied through the cluster's own tie cells, and spare outputs are left open. The combinational
spares and the tie cells are ``dont_touch``, so that buffer removal and repair leave them. The spare flip-flops are
not, and the tree builder is free to take them, but it finds none: a spare flip-flop's clock pin is tied low with
its data, scan data and scan enable inputs, and its reset pin is tied high. The spare clock gate's inputs are tied
low too.

Spare flip-flops on the tree were tried first, with their clock pins on the ungated clock net of the nearest
register: at the partition the 69 spare flip-flops then took 0.64 mW more of clock and register power (18.65
against 18.01 mW, sign-off's power check on two layouts of this release), 1.5% of the partition's power, over the
1% that the release allows. So the clock pins are tied, and a fix that uses a spare flip-flop moves its clock pin
onto a leaf net of the tree that clocks the registers it joins: the nearest leaf of that tree with fewer than eight
sinks, so that the leaf stays within the fanout limit. That leaf net is routed again, and the sign-off of the
patched layout times the new sink, its clock skew and its hold, which a metal-only fix can mend only with the
cluster's delay cell. A fix that needs a clock gate moves the spare gate's clock input onto a leaf net in the
same way, its scan enable onto the level's scan enable, and the registers' clock pins onto its output.

The spares hold no function and join no scan chain: the scan figures (four chains a partition and four at the top,
20 at the pins) stay as they are. A spare flip-flop that a fix uses stays out of the chains too; its scan inputs
stay tied, so it is a register that scan cannot load, and the record of the fix says so.

A project script (``make spare-report``) reads each level's routed layout and reports the spares by cell, their
share of the level's placed standard-cell area, and the largest distance from a standard cell to its nearest
cluster. It fails on a share outside 1 to 3%, a distance over the limit, a cluster with a cell missing, or a
spare that is not tied as above.

Metal-only ECO
==============

A fix goes onto a routed release as a scripted stage, ``make eco ECO=NAME``. The change is a folder ``eco/NAME``
with the level it changes, an RTL patch and a netlist edit that maps the patch onto spares. The edit names the
released nets it reads by instance pins, asks for the nearest unused spare of a cell beside a named instance, and
moves pins onto nets. The stage:

1. reads the level's routed release database and applies the edit: spare pins leave their tie nets and join the
   named nets, and outputs drive the new nets; no instance is added, removed, moved or resized. A spare whose pins
   lie under another net's Metal1 is passed over, since the router could reach it only by moving that wire;
2. takes up the wires of every net whose pins changed (the edited nets, and the tie nets that lost a load), holds
   every other net's wires fixed, and routes those nets alone again by the global router, started incrementally,
   and the detailed router; the fill cells stay. A routing violation left at a spare ends the try, and the next try
   passes that spare over;
3. writes the patched database, DEF, netlist and GDS and, for the partition, its abstract and timing views, into a
   flow variant of its own (``build/eco/NAME``), beside the release.

No antenna diode can be added in a metal-only change, so a long new net is protected by the router's layer changes
or by the cluster's spare diode, and an antenna violation stops the stage.

The stage's checks are:

- the instances are those of the release, with the same masters, places and orientations; every pin that changed
  its net is one that the edit moved; and every other net keeps its wires as they were;
- the patched GDS, compared layer by layer with the release's by an XOR, differs on no layer below Metal1 (the
  front-end layers and Cont); the record lists the layers that differ and the number of masks that change;
- the patched netlist is proved equal to the patched RTL and unequal to the released RTL, as for a mutant;
- the sign-off command's logic, timing, drawn (DRC, LVS) and layout checks pass on the patched layout at the
  release's floors, each group by ``signoff run --only`` with its own folder, with a ``[frozen]`` table that keeps
  the base layers, ports, pins and outline of the release. The bench checks the released function, so the function
  group and the checks that read the bench (power and drop) are not run on a patch;
- the trunk report of the patched level is clean.

A fix inside the partition is the hard case: the top then takes a changed partition with the same pins and
abstract. The top's own layout stays as it is: the stage checks that the patched partition's abstract equals the
release's, and that the top's GDS, built from the released top with the patched partition, differs from the
release's only inside the partitions' outlines.

Timing budgets
==============

The budgets below are at the slow corner with the aged derate. Port budgets count from the mean clock arrival at
the port registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic
     - Budget
   * - lanes, primitive port, partition ports (3.4 ns outside)
     - 8.5333 - 3.4 - 0.256
     - 4.877 ns between pin and register
   * - ``raw_in`` to stage 1, stage 2 to ``raw_out`` (3.8 ns outside)
     - 8.5333 - 3.8 - 0.256
     - 4.477 ns, so the stages stay within about 1 mm of their edges
   * - pass-through stage 1 to stage 2 (about 3 mm)
     - 8.5333 - 0.256
     - 8.277 ns of buffered wire
   * - AXI ports (8.5 ns outside)
     - 17.0667 - 8.5 - 0.256
     - 8.311 ns between pin and register
   * - ``core_clk`` to ``axi_clk`` and back
     - 8.5333 - 0.256 - 0.150
     - 8.127 ns
   * - record SRAM read (access 5.15 to 5.57 ns in the kit's slow view)
     - 8.5333 - 0.256 - 5.57 x 1.1025
     - 2.14 ns, so the read data go straight into registers beside the macro
   * - merge SRAM read (access 6.31 to 6.73 ns)
     - 8.5333 - 0.256 - 6.73 x 1.1025
     - 0.86 ns, so registers sit at the macro pins and the order logic works one cycle later
   * - coupled loop (16 x 12 multiply, add, saturation, one register inside)
     - 2 x (8.5333 - 0.256)
     - 16.55 ns over two cycles, or 7.51 ns of logic a cycle before derating
   * - scan ports in shift (12 ns outside)
     - 40 - 12 - 0.256
     - 27.744 ns

The SRAM access times are the kit's slow Liberty tables over their range of input slew and load. These are planning
figures, and the sign-off timing runs give the real slacks. The partition's
port budget of 3.4 ns outside, each way, is 40% of the period, and the top's paths between a partition pin and a top
register get the same 3.4 ns.

Sizes and margins
=================

The macro areas follow from the kit's LEF sizes.

.. list-table::
   :header-rows: 1

   * - Macro
     - LEF size
     - Area
     - Count
     - Total
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97 um
     - 96,266.6 um2
     - 4 per partition
     - 385,066 um2
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34 um
     - 150,102.4 um2
     - 2 at the top
     - 300,205 um2

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (estimate)
     - Standard-cell area (estimate)
     - Macro area
   * - partition
     - 17,000 (the hit queue about 4,000 of them at 32 entries)
     - about 350,000 um2 (about 20.6 um2 a cell)
     - 385,066 um2
   * - top
     - 12,000
     - about 290,000 um2
     - 300,205 um2

The block holds about 4 x 17,000 + 12,000 = 80,000 placed cells and 4 x 4 + 2 = 18 SRAMs, and 29,000 unique cells.

Partition utilization counts cells and macros over the core. At 52% the partition needs a core of
(350,000 + 385,066) / 0.52 = 1,413,589 um2. An outline of 1500 x 940 um (1,410,000 um2) would give 52.1% with no core
margin at all. The outline of 1515 x 950 um (1,439,250 um2) leaves 25,661 um2, a margin of about 5 um on each side
(1505 x 940 um = 1,414,700 um2, 51.96%).

At the top the die of 3150 x 2310 um (7,276,500 um2) minus four partitions (5,757,000 um2) leaves 1,519,500 um2 of
strip, channels and rings. The top's cells and macros (590,205 um2) fill 38.8% of it. The strip alone is
3150 x 330 um (1,039,500 um2), of which the merge SRAMs take 29%.

RTL freeze
==========

The RTL is frozen at commit 5a30405. Later RTL changes need a reason from a report, a review or a failing test,
written in their commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Cell area at placement (um2)
     - Macro area (um2)
     - Outline (um)
   * - partition
     - 28,378
     - 577,021
     - 385,067
     - 1635.84 x 1028.16, 52% starting utilization
   * - top
     - 24,797
     - 634,483 (routed)
     - 7,027,826 (four partitions and two SRAMs)
     - die 3391.20 x 2570.82

The planned partition of about 1515 x 950 um grew with the measured cell area (one regularizer tap, the 32-entry
hit queue), and the die with it. The channels stay at 40 um (39.84 and 39.90 um on the routing grid).

Four RTL changes followed the freeze. At commit 28ee677 the partition takes each sample's pedestal on the strobe that
takes the sample, because the testbench case ``pedestal_pause`` showed a pedestal written while the lanes paused
reaching a sample already inside (design review C7). It adds 16 registers, and the partition starts at 51.91% inside
the same outline. At commit 4e3ba17 the merge puts entry ``k`` of close sample ``c`` into SRAM ``(k + c) mod 2``,
because the dense run's close samples of 59 and 61 primitives lost 0.77% of them (design review C6). It adds two
gates to the top and none to the partition. From release 2.0 the merge reads a close sample's entries as they
arrive (section Merge), because 115 primitives of the dense run left after their deadline behind full hit queues
(design review C5). It changes the top alone, which synthesizes to 24,745 cells with this drain against 24,682
before. Release 2.0 also adds clock gates to registers that hold between loads (section Clock gates) and reads and writes
the open hit SRAM only for wires with an open hit (section Record), because the power table of release 1.3.1 put a
third of the partition's power in the clock pins of such registers and a tenth in open-hit words that were read and
written back as 0 (section Power). Neither changes a port's behaviour in any cycle. The partition synthesizes to
26,413 cells with them against 28,292 before, since the queue's entries lose their hold multiplexers.

Release 2.2 makes two more: the drain passes every empty close sample up to the next one with entries in one step
(section Merge), and a mark that no primitive can carry rides on the next primitive written (section Hit queue and
watermarks). Both change the ports' cycles where they act.
