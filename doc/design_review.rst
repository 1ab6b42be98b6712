=============
Design review
=============

The plan of the Almonte-TPG was reviewed before any design work, with only the requirements and the plan in hand, by
working concrete cases through it. The cases covered area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards. Every finding below comes with a case that fails, and the plan was
changed as stated. A second review of the changed plan found five more cases (S1 to S5), and some of its fixes replace
earlier ones (R5 by S2, R10 and R11 by S1 and S5).

The last column tells you which testbench run or flow result covers each finding. The testbench runs named there
pass on the RTL of this commit (``signoff run --only bench``), and flow and sign-off results name their run record.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - History fields and the open hit sat in the same record words, and the open hit was read at the output slot as
       well as the wire's slot. At slot 10, SRAM 2 needed reads for wires 5 and 4 and two writes, four accesses on two ports.
     - The record is split by schedule. SRAMs 0 to 2 hold the history, read at the wire's slot and written back a
       fixed number of slots later, and SRAM 3 holds the open hit on the output schedule. Every SRAM sees one read and
       one write a slot.
     - an assertion in the record SRAM wrapper that a read never meets a write of the same word (seen to fail once on
       a start-up collision, then fixed), and ``workload`` with the model comparison over whole frames
   * - R2
     - serious
     - A track closing wires 0 to 14 at sample F and wires 30 to 44 at F-1 gives 30 primitives in 30 cycles. The
       two-beat port sends 15 of them, and a 4-entry queue lost 12.
     - The hit queue holds 16 entries. The worst case, 60 closures in one frame, loses up to 15, counted in
       ``HITDROP``. Replaced by I3: the queue holds 32 entries and loses nothing while the merge takes every beat.
     - ``burst``, in which 30 closures in 30 cycles and 60 in one frame lose nothing
   * - R3
     - serious
     - Upper wire 119's primitive for sample s reaches the merge after upper frame s+4 begins, later than the
       assumed largest lag of 3 frames. Its bin could drain first and the primitive leave out of order.
     - Each partition sends watermarks in order with its primitives, and a close sample drains only once all four
       watermarks have passed it.
     - ``burst`` with hits on the last wires of the upper halves, checking the output order
   * - R4
     - serious
     - After reset the records hold random or unknown contents. The first frame reads an open hit with an unknown
       tot, emits a false primitive and drives ``prim_valid`` unknown.
     - Record read data are replaced by zero until every record has been rewritten from zero (see S3 for where the
       count starts).
     - ``restart``, gate simulation from random and all-ones starts (partition sign-off, 18 of 18) and the
       four-state simulation (8,747 cycles, no control output unknown)
   * - R5
     - serious
     - ``s_axi_aresetn`` falls 0.2 ns before the core edge that takes an AXI request. The asynchronous clear reaches
       the core flops untimed and a coefficient is written torn.
     - The registers between the domains have no reset, and the core drops a response while the AXI domain is in
       reset. Replaced in part by S2.
     - ``reset_sweep``, with the AXI reset in every cycle of a write and of a read
   * - R6
     - serious
     - A pedestal read is in flight when ``core_rst_n`` is asserted. The reply never comes, and the AXI read hangs
       until an AXI reset.
     - An outstanding transfer completes with SLVERR. AWREADY, WREADY and ARREADY stay low until the whole core
       domain, partitions included, is out of reset.
     - ``reset_sweep`` and ``reset_mid``, with the core reset in every cycle of a read and a write and an access in
       the first cycle after it
   * - R7
     - serious
     - ``smp_valid[0]`` drops for 3 cycles while lane 1 stays valid. The upper half's wire 60 takes an old seed, and
       the 3-slot shift stays for good.
     - All partitions advance on one strobe, taken from ``smp_valid[0]``, and the upper halves get it
       ``UPPER_OFFSET`` cycles later. Differing valid bits are counted in ``MISMATCH``.
     - ``lanes``, where ``MISMATCH`` reads 5 and the model follows lane 0; ``make rated-load-test``, run
       ``mismatch``, every mismatching valid pattern until ``MISMATCH`` saturates
   * - R8
     - serious
     - A core reset released while the source is at slot 23 makes that sample wire 0, and the rotation stays
       unseen.
     - ``smp_first`` marks slot 0, and a frame start at any other slot is counted in ``REALIGN`` and realigns the
       slot counter.
     - ``restart`` (reset released at slot 23) and ``lanes`` (``REALIGN``); ``make rated-load-test``, run
       ``realign``, frame starts two slots apart until ``REALIGN`` saturates
   * - R9
     - serious
     - The horizontal channel has 190 tracks. The 144 pass-through bits, the clock trunk (3 tracks at double width),
       scan and grid vias fill 98% of it, and it overflows.
     - The pass-through is split, 72 bits in the horizontal channel and 72 in the south ring. No channel is planned
       above 75% of its tracks.
     - global routing of the top, with 0 overflow and the pass-through split 72/72 (the vertical channel is over
       the plan's ceiling, see I6)
   * - R10
     - minor
     - Ties ordered by partition needed four passes over a bin. Partitions 0 and 2 write in the same cycles as a
       drain, so the even and odd split kept no writer off the draining SRAM.
     - Within a close sample, each partition's order is kept and the order across partitions is free. Each SRAM has
       a write buffer, and the drain's read has priority.
     - ``burst``, closes in all four partitions in one sample
   * - R11
     - minor
     - One cycle of ``prim_ready`` low could drop primitives with 1024 entries free, and a long stall let a
       primitive of sample t0+9 land in the bin of t0+1.
     - Bins were tagged with their sample. Replaced by the descriptors and block pool of S1.
     - ``stall``, with ``prim_ready`` low for 10 frames
   * - R12
     - minor
     - ``prim_valid`` fell asynchronously at a core reset, possibly inside the receiver's setup window.
     - The east port's registers clear synchronously.
     - ``restart``, with a core reset while ``prim_valid`` waits on ``prim_ready``
   * - R13
     - minor
     - 5% aging on top of 5% OCV taken as 1.10 is about 40 ps short over the two-cycle coupled loop, against
       1.05 x 1.05.
     - The late cell derate of mode ``func`` is 1.1025.
     - the ``func`` constraints, and the sign-off constraint check (``--early``) passes
   * - R14
     - minor
     - The merge SRAMs' access of 6.4 to 6.7 ns, derated, leaves about 1 ns of the cycle, not 2.2 ns.
     - Registers sit at the merge SRAM pins, and the order logic works a cycle later.
     - placed timing of the top, where the read path to the registers at the pins has +0.475 ns with ideal clocks
   * - R15
     - minor
     - z was 16 bits in the loop and on the exchange but 14 bits in the record.
     - The history words hold 16-bit y and z, and the open hit takes the fourth word.
     - *Almonte-TPG plan*, section Precision, and ``workload`` (model comparison)
   * - R16
     - minor
     - A 1500 x 940 um partition gives 52.1% utilization with no core margin.
     - The outline is about 1515 x 950 um until the measured area fixes it at RTL freeze.
     - the floorplan check, 51.9% at the floorplan inside the outline fixed at RTL freeze

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - The merge dropped primitives while most of its memory was empty. It kept one bin of 128 entries per close
       sample, so a calibration pulse of 240 closes in one sample overflowed its bin, and a stall of ``prim_ready``
       made a later sample find its bin still occupied.
     - The merge allocates blocks of 16 entries from one pool of 64 and links them per close sample. It drops only
       when no block is free or when the window of 64 close samples is exceeded.
     - ``stall``, in which a 240-wire pulse in one sample loses nothing and the first loss comes only once 64 blocks
       are in use
   * - S2
     - serious
     - An asynchronous reset assertion could corrupt a configuration write or the last primitive, because the clears
       of the crossing registers and of the registers feeding them followed an untimed assertion.
     - Both resets are synchronized on assertion as well as release, so every clear happens on a clock edge and is
       timed. The crossing registers have no reset, and the east port clears synchronously.
     - ``reset_min`` and ``reset_sweep``
   * - S3
     - serious
     - Old records survived a core reset that ended in mid-frame, because zeroing was counted from the reset release
       and not from the first ``smp_first``.
     - After a core reset the lanes are ignored until every partition is out of reset and ``smp_first`` arrives, and
       zeroing is counted from there.
     - ``restart``, with the reset released at slot 23 while the lanes run
   * - S4
     - serious
     - The timing constraints lacked the phase tolerance between ``core_clk`` and ``axi_clk``, so the paths between
       them were timed 150 ps optimistic.
     - The 150 ps phase tolerance is added to the setup and hold uncertainty of every path between the two clocks,
       in both directions.
     - the ``func`` and ``func_fresh`` constraints (0.406 ns setup and 0.200 ns hold uncertainty between the
       clocks), and the top's whole sign-off run, whose slack check passes in every mode and corner
   * - S5
     - serious
     - When hits close on samples of one parity, every write and every drain read went to one SRAM (even bins in
       SRAM 0), and the merge fell to one primitive every second cycle.
     - Consecutive entries of a close sample alternate between the two SRAMs.
     - ``stall``, in which 30 wires of every partition closing on every even sample lose nothing (it failed before
       the merge stopped giving watermarks an insert cycle)

Found during implementation
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - I1
     - minor
     - The plan stood the merge SRAMs in MX with their pins facing south, but the kit's single-port SRAM has every
       signal pin on its bottom edge, so MX turned them toward the die edge, away from the logic.
     - The merge SRAMs stand in R0 along the strip's north edge.
     - floorplan check, ``sram_orientation``
   * - I2
     - minor
     - The testbench's window case never brings a close sample 64 samples past the oldest one not yet drained, so the
       merge's window drop is not exercised.
     - None yet. It is listed as a weakness of the testbench.
     - not covered
   * - I3
     - serious
     - 30 closures on slots 30 to 59 of one frame and 30 on slots 0 to 29 of the next, in one partition, lost 16
       primitives in the 16-entry hit queue, although no frame held more than 30 closures.
     - The hit queue holds 32 entries, the largest backlog a partition can build (30 primitives), since a wire
       closes at most once in 120 cycles and no mark takes a beat of its own at that rate (F2).
     - ``queue_boundary``; ``make rated-load-test``
   * - I4
     - minor
     - Gate simulation from random and all-ones starts fired the merge's internal consistency assertions in the two
       edges before the synchronized reset reached them.
     - Those assertions, which checked invariants that hold by construction, were dropped. The record SRAM's
       read-write assertion of R1 stays.
     - gate simulation of the partition, where 18 of 18 runs pass
   * - I5
     - serious
     - Every wire of one partition closing on every second sample, the highest rate the hit finder allows, needs
       120 beats of primitives and 2 of watermarks every 120 cycles on the two-beat hit port. The queue grew by one
       entry every two frames and dropped after about 64 frames with ``hit_ready`` high.
     - A watermark rides on the newest queued primitive that has not started to leave, as ``hit_mark`` on its
       second beat. Only when none can carry it does it take a beat of its own.
     - ``stall``, whose sustained case loses none of 2,100 primitives
   * - I6
     - minor
     - The vertical channel's north half carries 123 signals on 166 raw tracks, about 88% once supply vias and the
       trunk are counted, above the plan's ceiling of 75%. No split of the same signals over the three vertical
       paths meets it (338 nets on 498 tracks, about 80%).
     - None. The top routes with no overflow and no router violation. Wider rings would add about 80 tracks each.
     - the top's global routing with 0 overflow and its detailed routing with 0 violations

Closure review
==============

A review of the signed-off layouts and the testbench before release found the following cases. Each is covered as
the last column says, and the run records named there hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - The top's tree was built without the partitions' own insertion delay, so every top register took the core
       clock about 0.85 ns before the partitions' registers (1.762 ns against 2.851 ns at the slow corner). In the
       flat view the outputs' zero hold budget, which counts from the mean register arrival, was spent, and
       ``prim_data`` missed hold by 50 ps. The tap that drove the four partitions had a fanout of 12 once their
       first clock cells were counted.
     - The top's taps and the AXI clock's root are delayed to the partitions' mean register arrival, the arrival
       at each clock pin plus the delay that the partition's timing view gives inside it. Each partition has a tap
       of its own.
     - ``make flat-timing`` with each level's sign-off parasitics at each corner, which passes in every mode
       (run record *Clock balance across the levels*)
   * - C2
     - minor
     - The vertical channel's north half carried 124 signal tracks and 20 supply via tracks of its 166 upright
       tracks (87%), above the plan's ceiling of 75% (I6). Only the upper halves' copy of the configuration bus
       need not cross it.
     - None. Every placement of that bus's delay registers outside the strip overflowed global routing or found
       no room. On the routed top of commit e00816b the cut holds 111 signal tracks (79% with the supply vias),
       the top routes with no violation, and 35 upright tracks stay free at the cut for a metal-only ECO.
       Release 2.0 measured 83%. From release 2.1 the top's grid takes 6 supply tracks there instead of 20, and
       the scan enable runs on a trunk, which brings the north half to 73%.
     - ``make channel-usage`` (run records *Vertical channel occupancy* and *Vertical channel of release 2.1*)
   * - C3
     - serious
     - The partition's abstract holds no antenna values, so a long top wire into a partition pin, or from a
       partition output to a top gate, can break the antenna rule while the kit's deck passes it. Repair at global
       routing then moved 116 of the diodes placed beside partition pins and driven gates onto nets that no longer
       reach a partition.
     - Diodes are placed beside every partition input and every gate that a partition output drives, again after
       repair at global routing.
     - ``make antenna-check``, a stricter copy of the kit's antenna deck, with 0 markers on both levels (run record
       *Antennas across the partition edge*)
   * - C4
     - minor
     - The top's mutant score met its bar with no margin (26 of 30). Survivors: a merge bank's write-buffer match
       on a drain read, ``z1_8`` and the exchange's valid flag without reset, and one bit of a hit queue's
       watermark carry.
     - The watermark carry is caught by a run of carried marks behind a hit queue backlog, and the write-buffer
       match by a run in which the drain reaches a primitive whose write still waits in the buffer, so the score is
       28 of 30. ``z1_8`` and the exchange's flag are proved invisible on the smallest assemblies of RTL modules
       that hold all their readers, in function and in test mode with the specified reset length.
     - ``queue_boundary`` for the carry and the write buffer, ``make mutant-proofs`` for ``z1_8`` and the exchange
       (run records *Top mutants after the merge change* and *Tests and proofs for the top's surviving mutants*)
   * - C5
     - serious
     - The interface's latency rule (within 480 strobes of the frame start of the close sample) was never
       checked. Checked on every primitive, it fails wherever a close sample holds more than about 80 primitives
       or the merge runs at one primitive a cycle (largest 631 strobes), because a close sample drains only once
       the upper halves' watermarks pass it, about 400 strobes after its frame start.
     - The rule as written could not hold: at one primitive a cycle a close sample of 240 primitives takes 240
       cycles at the port. It now allows a primitive past its deadline only inside a gapless run of transfers at
       the port, and that passes in every segment but one. Behind full hit queues the drain waits two cycles for
       the upper halves' watermark, and 115 primitives leave after that gap. Two changes of the merge's insert
       order did not mend it (one lost primitives), so that segment stands in ``signoff/pending``.
     - the latency check of every run (run record *Latency rule and merge banks*). In release 1.1 the full-queue
       segment of ``dense`` was a listed miss; release 1.2 closes it by draining a close sample ahead of its watermarks
       (D1 to D8, run records *Merge drain probes* and *Merge drain ECO*), and the segment is judged like the others
   * - C6
     - serious
     - The highest rate of the plan was never run on all four partitions. At one primitive a cycle from all
       four, with close samples of 59 and 61 primitives in turn, each close sample fills the merge SRAMs from the
       first SRAM, which then needs 122 accesses in 120 cycles, and 0.77% of the primitives are lost (1.46% once
       the hit queues are full).
     - Entry ``k`` of close sample ``c`` goes to SRAM ``(k + c) mod 2``, so consecutive samples put their odd
       entry in different SRAMs, and no SRAM needs more than one access a cycle at the port's rate.
     - ``stall`` (all four partitions at one primitive a cycle for 140 frames) and ``dense`` (the odd-total case,
       also behind full hit queues), none lost (run record *Latency rule and merge banks*)
   * - C7
     - serious
     - A pedestal written while the lanes pause reached a sample already inside a partition, against the
       interface's pedestal rule, because the pedestal was read on the strobe after the sample arrived.
     - The partition takes each sample's pedestal on the strobe that takes the sample (16 more registers).
     - ``config``, which runs the pedestal pause case at its end

Review of the merge drain
=========================

Release 1.2 changes the merge's drain (plan, section Merge): once every older close sample has left, the drain
reads the entries of its sample as they arrive, ahead of the watermarks, and it moves on only once every watermark
has passed that sample. The change was reviewed before the layout work, with the plan's Merge section, the
interface's ordering and latency rules and the RTL change in hand, by working the cases below cycle by cycle and
then in simulation. No case breaks the change. The plan's text was restated as D2 and D3 ask.

The port-level checks named in the last column run in ``queue_boundary`` (its last segments, "late entries of the
drain sample" to "after a core reset inside the drain sample"). The merge store probes reach into the RTL, so they
run only in ``make merge-probes``, which builds the bench with ``MERGE_PROBES`` on the RTL: a shadow of
every merge SRAM word checked on each drain read, no entry behind the drain sample, no watermark past a sample with
an entry of it in the insert stage, no entry of the drain sample in the insert stage with one wire tap, and a
count of each case. With one wire tap (``REG_WIRE_TAPS`` = 1, the built value) every entry of close sample ``d``
leaves its partition ahead of the mark of ``d - 2``, so no entry can reach the drain sample and cases D1a, D1b and
the held read of D4 cannot occur at the ports. ``make merge-probes`` also builds the bench with 3 and 5 taps and
runs ``merge_drain`` there: the 3-tap build must reach D1a and the 5-tap build D1a and D4, and either fails on a
zero count. With three taps wire 59 is the only late wire, and the bench closes wire 58 one sample later, in the
frame's last output slot, so that the mark of ``d - 1``, which rides on the next primitive written (F2), leaves
ahead of wire 59's late entry of ``d``. The 3-tap build reaches D1a (11 cycles), one entry of an emptied drain
sample and 2 core resets with the drain sample open ahead of its watermarks, and the 5-tap build D1a (30 cycles)
and D4 (2), in the clean ``make signoff`` run of commit a6763d4 (run record *Clean rebuild with the 3-tap merge
probe stimulus*). Sign-off does not run these builds.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Case
     - Outcome and fix
     - Covered by
   * - D1a
     - holds
     - An entry of the drain sample is appended to the tail block while the drain is on that block's last stored
       entry. Without a hold the drain reads it, clears the descriptor (the clear wins over the insert's set) and
       releases the block with the new entry in it, which is lost.
     - The drain neither reads the last stored entry nor moves on while the insert stage holds an entry of its
       sample. Seen in 3-tap builds (11 cycles of hold) and 5-tap builds (30). A copy without the hold loses
       primitives in the 3-tap build and none with one tap.
     - ``make merge-probes`` counts the hold and fails when a case reachable at the built tap count is not reached
   * - D1b
     - holds
     - The same, with the tail block full, so that the insert links a new block while the drain is on entry 15.
     - The hold stops the read for a cycle, the insert links the new block, and the drain then releases the old
       head as a full block. Not reachable at the ports at any tap count: the drain would need 15 reads between
       taking the sample and the late entry's arrival, two to three cycles.
     - ``make merge-store-test`` (``tests/merge_store``), a directed test of the merge store alone with its two
       SRAM banks: it holds the read credit back while a close sample fills its tail block, then sends a late entry
       of that sample timed by the drain's reads, so that it reaches the insert stage while the drain is on entry 15
       of the full block (one block, the second block of an odd close sample, two late entries in a row; D1b live in
       4 cycles), and checks every write, drain read and word against what it wrote. It fails when no cycle of D1b
       is counted, and a copy without the hold (``no_hold.patch``) reaches the same cycles, loses the late entry each
       time and fails. ``make merge-probes`` still reports D1b as not reached at the ports.
   * - D2
     - minor
     - The drain sample's descriptor is emptied and a later entry of the same sample arrives, or a sample 64 later
       reuses the descriptor index.
     - A later entry of the drain sample takes a new block, and the drain reads it from entry 0. A sample 64 later
       is outside the window while the drain is on ``d``, so it is dropped and counted. The plan now says that a
       descriptor is valid while it holds unread entries.
     - ``queue_boundary``, segment "window with the drain inside a sample" (4 of 30 primitives at ``d + 64``
       dropped, ``MERGEDROP`` 4); a copy with the window test forced open fails it
   * - D3
     - minor
     - The 64-sample window and ``MERGEDROP`` while the drain sample is open or already emptied.
     - Entries up to ``d + 63`` are stored and ``d + 64`` on are dropped. The window counts from the drain sample,
       which stays its base until every watermark has passed it, even when it holds nothing. The plan now says so.
     - ``queue_boundary``, segment "window with the drain inside a sample" (2 stored at ``d + 63``, 4 dropped)
   * - D4
     - holds
     - An entry still in its SRAM's write buffer when the drain wants it.
     - An entry stored in cycle ``t`` is in the descriptor from ``t + 1``, and from then the buffer match holds the
       read until the SRAM has taken the write. Ahead of the watermarks this is reached with five taps, not with one or three.
     - ``queue_boundary``, segment "drain behind a buffered write"; the probes' SRAM shadow fails on a copy without
       the buffer match ("merge SRAM 1 read 007f000100440044, but the last write to that word was
       0082770100440044")
   * - D5
     - holds
     - A ``prim_ready`` stall or a core reset in the middle of a sample that the drain reads ahead of its
       watermarks.
     - A stall takes the read credit away and the drain keeps its place. A core reset clears descriptors, pool,
       level and drain, and the watermarks restart.
     - ``queue_boundary``, segments "core reset inside the drain sample" and the one after it (``MERGELEVEL`` 0
       after the reset); a copy that leaves the level out of the reset fails ("MERGELEVEL 90 after a core reset")
   * - D6
     - holds
     - An empty sample passed over while a late partition still owes it an entry.
     - Cannot happen: the drain moves on only with all four watermarks past the sample, and a partition's entries
       of a sample are stored before its mark pops. For the same reason the insert-stage term in the advance
       never decides it, and it stays as a guard.
     - ``make merge-probes`` (no entry behind the drain sample); a copy that moves on without the watermarks fails
       every run
   * - D7
     - holds
     - Block pool, level count, output credit, and the order of one partition's primitives within a sample.
     - Blocks are released on the sixteenth or the last stored entry, entries are appended in grant order, and at
       most three reads are in flight.
     - every merge drain segment of ``queue_boundary`` ends with ``MERGELEVEL`` 0; the scoreboard's order check
   * - D8
     - minor
     - The documents described the released rule: a close sample starts to leave once every watermark has passed
       it, about 400 strobes after its frame start.
     - The plan and the interface are restated. An isolated primitive now leaves 336 to 339 strobes after its
       frame start, against 395 before, and the segment behind full hit queues of ``dense`` keeps the latency rule.
     - ``queue_boundary``, segment "isolated primitives" (every one before 360 strobes; the released rule fails
       it at 395), and ``dense``

Review of the power changes of release 2.0
==========================================

Release 2.0 changes the plan in two ways to save power (plan, sections Clock gates and Record): registers that
hold between loads, in the partition's configuration unit and hit queue, sit behind clock gates of their own; and
the open-hit SRAM is read and written only for wires that hold an open hit. Before
the layout work the changed plan was reviewed with only the requirements and the plan in hand, by working cases
through it. Three reviews of the partition's clock gates each hunted one kind of failure (ordinary operation;
limits, errors and mode changes; budgets); one review took the open-hit schedule and the gates' reset term
together, after the first three had changed it; and one took clock gates on the top merge's queues, which were
then dropped before release (run record *Power changes of release 2.0*), so its findings are not listed. The plan
was changed as the fourth column says. Findings that several reviews showed are merged.

Every change keeps each port's behaviour in every cycle, so the lockstep simulation (``make lockstep``) covers
them as a whole: it runs release 1.3.1's partition beside the new one in each of the four places of the top, on
all twelve runs of the top's bench list, and compares every output port in every cycle after reset. From release
2.2 the copy of release 1.3.1 takes the hit queue's new mark rule (F2) as a patch, since that rule changes the hit
port's cycles. A copy with one deliberate change fails it (``make lockstep-check-fails``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - A gate that opens while the reset is asserted opens also at the edge that releases it. A pedestal's data
       side was the request's write data, which has no reset, so a removal race at that edge, or a simulator that
       sees the release first, loads the last written word (or x) into the pedestal, and the wrong value reaches
       ``hit_valid``.
     - The reset term of the configuration unit's gates is ``reset_open``, a register that the reset sets and the
       first edge after the release clears, and every such register keeps its load condition on the data side, so
       that the gated edges at and after the release load nothing.
     - ``reset_min``, ``reset_mid``, ``reset_sweep`` and ``restart`` under ``make lockstep``; the sign-off's gate-level
       runs from three random starts and from all ones; the four-state simulation
   * - G2
     - minor
     - The active copies' gate was described as "an armed apply at a frame start"; read as one load for all units,
       it seemed to change which sample first sees a new set.
     - The plan says that the copies load in the one cycle in which they always have, and that each unit takes its
       set at its own stage, as before.
     - ``config`` under ``make lockstep``; the bench's APPLY checks
   * - G3
     - minor
     - The plan did not say which stage the write and read enables decode; decoded from the bus, a pedestal would
       take the previous request's data.
     - The enables decode the registered write and read flags and the registered address.
     - ``config`` (back-to-back writes and read-backs) under ``make lockstep``
   * - G4
     - minor
     - A clearing write to ``HITDROP`` and a counted drop in the same cycle had no stated outcome.
     - The clear wins, as before; both open the gate.
     - ``burst`` and ``dense`` under ``make lockstep``
   * - G5
     - minor
     - An entry gate opened by "a primitive arrives" would let a dropped primitive overwrite the head entry in the
       middle of its two beats.
     - An entry's gate opens on the same write selects that advance the write pointer, so a dropped primitive opens
       none.
     - ``burst``, ``dense`` and ``queue_boundary`` under ``make lockstep``
   * - G6
     - minor
     - An unknown enable in four-state simulation gives an unknown gated clock, which loads the register where a
       free-clock register with that enable would have held.
     - Every term of every enable comes from a register with a reset, or is qualified by one that is 0 after the
       reset (the request's address by the write and read flags).
     - the four-state simulation (``make four-state``) and the sign-off's gate-level runs
   * - G7
     - minor
     - The text said the bus runs every cycle while the table gated it, and the table had no reset column.
     - The paragraph names what runs every cycle; the table gives each group's reset.
     - the plan's text
   * - G8
     - minor
     - No power figure, baseline or scope was given for the release's aim.
     - Plan, section Power, from the power tables of release 1.3.1 and of this release.
     - run records *Power of release 1.3.1* and *Power changes of release 2.0*
   * - G9
     - minor
     - Hold between gated and free registers, whose clocks part at the gate, and scan hops between gate domains.
     - The layout repairs hold at every corner and mode; sign-off times them.
     - the sign-off's slack check at both levels; flat timing (``make flat-timing``)
   * - G10
     - minor
     - The request gate's enable comes from the partition's pins, so it has the input budget less the gate's clock
       lead.
     - The plan says so; sign-off times it as a clock gating check.
     - the partition's sign-off slack check
   * - G11
     - minor
     - Gate outputs that feed clock buffers are trunk nets; the largest groups (170 and 82 registers) need buffers
       below the gate.
     - A gate's output is a trunk net where the tree puts buffers below it and a leaf net where it drives its
       registers itself.
     - the trunk report of both levels; the sign-off's clocks and electrical checks
   * - P1
     - serious
     - "The flag is set to whether the word written back is nonzero" read with "a zero word is never written"
       leaves the flag at 1 after a hit closes, and the stale word is read again: a duplicate primitive.
     - At every write-back slot the flag takes whether the new word is nonzero, whether or not it is written.
     - ``workload``, ``burst`` and ``dense`` under ``make lockstep``
   * - P2
     - minor
     - The plan said the flags make the zeroing after reset redundant; a hit can open while the sample index is
       below 0 and set a flag.
     - The zeroing after reset stays, and the plan says it is still needed.
     - ``reset_mid``, ``reset_sweep`` and ``restart`` under ``make lockstep``
   * - P3
     - minor
     - When the flag is sampled was open; a later wire with a clear flag could take the previous read's word still
       on the macro's output.
     - The flag as it stood at the read strobe follows the read to the stage that takes the word.
     - ``lanes`` and ``stall`` (strobe gaps) under ``make lockstep``

Cases worked through and found sound include: a write then a read of the same register; back-to-back pedestal
writes; a primitive and a waiting mark written into two entries in one cycle; a queue that wraps; the hit port's
beats while entries are written; reset asserted at each phase of a configuration write, an APPLY and a queue
write; a simulation that starts with the reset low; scan shift with every gate's ``SCE`` at ``scan_en``; a hit
that opens, grows and closes, and one closed by force at tot 127; a hit open across an APPLY; a core reset with
hits open; and the output-slot map for 1, 3 and 5 taps. The reviews left out the AXI side, at-speed capture and the numbers of the gating checks, which
sign-off gives.

Review of the spare cells and the metal-only ECO stage of release 2.1
======================================================================

Release 2.1 adds clusters of spare cells to both levels and a scripted metal-only ECO stage (plan, sections Spare
cells and Metal-only ECO). Before the layout work the changed plan was reviewed with only the requirements and the
plan in hand, by working cases through both sections: the spares' ties under scan and reset, a spare flip-flop's
clock and hold once a fix connects it, the antenna on a long new net, a fix beside an SRAM row, the top's vertical
channel, the power of the spares, and what the stage's checks would let through. The plan was changed as the
fourth column says; the last column names what covers each finding, or says that it stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Finding
     - Change
     - Covered by
   * - S1
     - serious
     - No simulation runs the patched function; equivalence only ties the patched netlist to a patched RTL that no
       bench has run.
     - None for the rehearsal, which is not released. A fix for release carries a bench patch with a directed test
       of the fix, run on its RTL and netlists.
     - open: the rehearsal's function is proved against its RTL patch (``make eco-equiv``), not simulated
   * - S2
     - serious
     - The XOR compares with a rebuilt release, which could carry the same drift as the patch.
     - The stage reads the release's own routed database and GDS, and the record names the checksums of both, to
       be compared with the taped-out files.
     - run record *Metal-only ECO rehearsal*; the XOR check (``make eco-xor``)
   * - S3
     - moderate
     - A spare flip-flop has never been timed; once its data comes from nearby logic its hold may fail, and a
       metal-only fix can add no hold buffer.
     - Each cluster holds a delay cell (``dlygate4sd3_1``); the patched layout's sign-off times every new path.
     - ``make eco-signoff`` (timing group) on the rehearsal
   * - S4
     - moderate
     - A fix in the AXI domain at the top needs a flip-flop on the AXI clock and the AXI reset.
     - Spare flip-flops are tied, and the edit takes the nearest leaf and reset branch of the tree of the register
       that the fix joins, so the domain follows that register.
     - open: no AXI-domain rehearsal; the crossings check runs in the patch's logic group
   * - S5
     - serious
     - A spare clock gate with its scan enable tied would stop the clock of its registers in shift; its delay and
       transition need checking.
     - The plan has a fix move the gate's scan enable onto the level's scan enable and its clock input onto a leaf.
     - open: no rehearsal uses a spare clock gate
   * - S6
     - serious
     - A long new net has no diode, and with every other wire held the router may not find a jump.
     - Each cluster holds a diode (``antennanp``) that a fix can connect; the stage stops on an antenna violation.
     - the stage's antenna check and the sign-off antenna check on the rehearsal
   * - S7
     - moderate
     - The straight-line distance ignores SRAMs and partitions in the way; a route can be 1.4 times longer.
     - The plan says so.
     - open: the measure is a straight line; the rehearsal's route lengths are in its record
   * - S8
     - moderate
     - A fix needs a given spare, not the cluster's centre, and a cluster has one flip-flop.
     - A fix that needs more takes the next cluster, as the plan says.
     - open: distances are to cluster centres
   * - S9
     - moderate
     - Cells added after the clusters (port buffers, trunk buffers, hold buffers) could lie beyond the limit.
     - Ports count as cells when the sites are set, since a buffer stands beside each; the target is 5 um under
       the limit.
     - ``make spare-report`` on both routed levels
   * - S10
     - moderate
     - The vertical channel is crowded, and a fix that crosses it needs free tracks.
     - The top's grid takes fewer tracks in the channel (run record *Vertical channel of release 2.1*).
     - ``make channel-usage`` on the routed top
   * - S11
     - moderate
     - The power of spare flip-flops on the tree was underestimated, and the goals still allowed more.
     - Spare flip-flops are tied (the tree cost 0.64 mW at the partition); the sign-off goals are 43.0 and
       217.7 mW.
     - the sign-off's goals check at both levels
   * - S12
     - moderate
     - The router may move other nets' wires; rerouted clock and reset nets change their timing; the top is not
       timed with the patched partition.
     - Every other net's wires are held fixed, and the stage checks each net's wires against the release; the
       patched level is signed off with the trunk report.
     - ``make eco-compare``, ``make eco-signoff``; open: the top is not timed again with the patched partition's
       views, whose abstract is proved equal
   * - S13
     - moderate
     - Cleanup could delete or resize a spare flip-flop, which is not ``dont_touch``.
     - The spare report checks every cluster's content on the routed layout.
     - ``make spare-report``
   * - S14
     - moderate
     - A used spare flip-flop is a register that scan cannot load.
     - The plan and the fix's record say so.
     - open: the rehearsal's flag is outside the chains
   * - S15
     - moderate
     - One rehearsal inside the partition leaves the top, the AXI domain, a channel crossing and a clock gate out.
     - None.
     - open
   * - S16
     - minor
     - Clusters among the SRAM-pin and port registers could cost their paths timing.
     - None beyond the floors.
     - the sign-off's slack check and goals at both levels
   * - S17
     - minor
     - The full cluster's cell count was given as 19; the measure guesses cluster kinds from counts.
     - The table says 18 and 17.
     - ``make spare-report``; open: kinds are not read from the plan's table

Found after release 2.1
=======================

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - Every wire closing a hit at every fourth sample is one primitive a cycle. Behind the first pulses the drain
       passed the three empty close samples between two pulses in three cycles without a read, so the port idled 3
       cycles in 240: late runs with gaps from frame 207 and ``MERGEDROP`` 197 after 1200 frames.
     - The drain moves from the sample it empties to the next sample with entries in one step, passing the empty
       ones up to the first that a watermark has not passed, at most 64 a cycle.
     - ``make rated-load-test``, runs ``drain`` and ``parity``, which fail on a copy without the fix
   * - F2
     - serious
     - All 60 wires of one partition closing in 60 consecutive cycles every 120: the quiet frame's mark waited a
       cycle and took a beat of its own beside the next burst's first primitive, 121 beats in 120 cycles, and
       ``HITDROP`` counted 26 in 110 frames.
     - A waiting mark rides on the next primitive written, and takes a beat of its own only in an empty queue or
       once a newer mark replaced it.
     - ``make rated-load-test``, runs ``queue`` in each partition, which fail on a copy without the fix
   * - F3
     - moderate
     - The top's nets from the clock taps to the partitions' clock pins lie above the partition's leaf drivers, but
       the trunk test ended the clock at a partition's clock pin, and the antenna diode beside the pin made each a
       leaf too: no trunk rule, no layer hold, no line in the trunk report.
     - A net into a partition's clock pin is trunk, and antenna diodes are no loads.
     - ``make trunk-choice-test``, which fails on the script without the fix; the top's trunk report
