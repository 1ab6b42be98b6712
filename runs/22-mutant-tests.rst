Tests and proofs for the top's surviving mutants
===============================================

After the merge change the top's draw left mutants 4, 11 and 22 alive over all modules and 93, 97 and 103 in
control logic (run record *Top mutants after the merge change*). Two new testbench segments catch mutants 4 and 103.
Mutants 11, 22 and 97 change nothing that the specification lets a port show, and 93 was already proved invisible
at its module's ports.

The run was ``signoff run signoff/almonte_tpg.toml --only lock,design,bench,coverage,mutants -j 8`` on commit
5032642:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  mutants      2 of 2 items passed, 310 s
           note: survivor 11 (all): rtl/tpg_coupled.sv:134: u_part1.u_coupled.z1_8 is never reset
           note: survivor 22 (all): rtl/tpg_exchange.sv:16: u_exchange_v.upper_z_in_valid is never reset
           note: survivor 93 (control): rtl/tpg_hit_queue.sv:125: u_part0.u_hit_queue.low_mark stuck at 1 in 'if (low_pending) begin', ...
           note: survivor 97 (control): rtl/tpg_front.sv:66: 'slot1 == LAST_SLOT' stuck at 0, in the logic of u_part1.u_front.next_slot

.. list-table::
   :header-rows: 1

   * - draw
     - before (e00816b)
     - after (5032642)
   * - all modules
     - 27 of 30 (90%)
     - 28 of 30 (93%)
   * - control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - mutant 4
     - survived
     - caught by ``queue_boundary``
   * - mutant 103
     - survived
     - caught by ``stall``

No other mutant changed its verdict. The bench check took 34 s, most of it compiling.

Mutant 4: a drain read behind a buffered write
----------------------------------------------

The mutant breaks the compare of one place (place 2) of merge SRAM 1's write buffer against the drain's read
address, so a drain read of an entry whose write still waits there returns the word that the address held before.
A probe in a copy of the merge showed that none of the twelve runs ever held a drain read on a buffer match, on
either SRAM.

The ``queue_boundary`` run now ends with the segment "drain behind a buffered write". In each of four cases the
only primitive of an odd close sample c (entry 0, so SRAM 1) comes from partition 1 behind a nearly full hit queue
(30 closures and 20 forced closes at c+1), while the other partitions keep the merge busy, so it reaches the insert
stage two frames late with partition 1's marks right behind it. ``prim_ready`` is low from frame c+1 and rises a
set number of cycles into frame c+6, so that the drain finishes the older close samples from SRAM 1 as the
primitive is stored, and reaches c about three cycles later while the write still waits behind two older ones. The
unmutated design holds the read until the write is done. The four cases put the primitive in each of the buffer's
four places. With the mutant the run fails with:

.. code-block:: text

   ERROR drain behind a buffered write: close sample 128 after 129: start 127 wire 0 tot 1 ... (007f000100440044)
   ERROR drain behind a buffered write: close 131 partition 1: 0 of 1 left the port, first missing start 130 wire 119 ...

The run grows from 34,731 to 68,049 cycles. The release points come from simulation: every case still reaches the
buffered write with its release a cycle earlier or later, but only two cases do at two cycles. A later change of
the merge's or the partitions' timing can make the segment miss the case without failing, and the bench, which
looks only at the ports, cannot tell. The latency rule is not judged in this segment, since ``prim_ready`` is held
low.

Mutant 103: a carried mark counted on every primitive
-----------------------------------------------------

The mutant never writes ``queue_carry`` in merge input 0. Mutant runs start every register at all ones, so every
primitive of partition 0 then counts as a carried mark and its watermark runs ahead, which is harmless as long as
partition 0 is never the last partition that the drain waits for. The merge compares each watermark with the drain
sample modulo 2^16. The ``stall`` run now adds 1200 frames of partition 0 at its highest sustained rate (30
primitives a frame, 36,000 primitives). The mutant's watermark passes 2^15 ahead after about 1130 frames, then reads
as behind, and the drain stops for good at close sample 1127 (``MERGEDROP`` rose to 88). The segment's checks (every
primitive leaves, the latency rule, no drop counted) fail. Without the mutant all 36,000 primitives leave, none
late, the largest latency 453 strobes. The run grows from 41,111 to 114,573 cycles. Gate-level simulation of all
runs passed on both levels' netlists with the longer run (``--only gatesim``, 24 of 24 items each).

Mutant 97: the slot counter's wrap without a frame start
--------------------------------------------------------

The mutant changes the front's next slot only when a strobe meets slot 59 without ``lane_first``. In function mode
that does not happen: the distributor raises ``lane_first`` on every 60th strobe and on every realignment, each
partition's strobe and ``lane_first`` are delayed copies of it, a core reset clears the distributor's pipeline and
sets the partitions' slot to the bubble, and the distributor starts only on ``smp_first`` after the partitions leave
reset. A probe that watched all four fronts for such a strobe found none in 4,316 strobes at slot 59 a partition over
the twelve runs from all ones, and none in ``restart``, ``lanes`` and ``reset_min`` from three random starts each
(in ``reset_sweep`` from random starts the probe did not arm and checked nothing). The mutant shows only with
``scan_en`` raised in function, which opens the clock gates so the slot counter runs alone, a state whose outputs
the interface leaves unspecified. A formal proof of the invariant on the whole top with ``scan_en`` at 0 was still
running when its 3,000 s limit stopped it, so mutant 97 rests on this argument and simulation, not on a proof.

Mutants 11 and 22: proofs on assemblies of RTL modules
------------------------------------------------------

The earlier attempts on mutant 11 (two equivalence runs of the whole partition, undecided at 1800 s and 5400 s, and
the module check of ``tpg_coupled`` alone) used ``tests/cases/mutants/coupled_z1_8_no_reset.patch``, which drops
``z1_8`` from the reset branch, so the register holds its value through the reset. The sign-off command's lost
reset is a different mutation: in its mutated netlist the register's reset input is tied inactive, so ``z1_8`` keeps
taking ``z1_7`` on every edge of the loop clock, which runs while the reset is asserted. Those three runs therefore
judged another mutant. ``coupled_z1_8_reset_lost.patch`` and ``exchange_upper_valid_reset_lost.patch`` now give
mutants 11 and 22 in the command's form; the older patch stays for ``make equiv-mutant``.

The module check was unsound for gated clocks as well: it merged every clock into one, so a register behind a clock
gate took every edge. Moving ``z1_8`` onto the ungated clock, a visible change, came out as proved. The script
(``scripts/module_mutant_proof.sh``) now converts every register with Yosys ``clk2fflogic``, so that clocks and resets
are free inputs at every step and a gated clock ticks only where its latch lets it. Yosys cannot read the kit's
model of the clock gate cell, which is built on a UDP latch, so the proofs read a model of the same function in
``scripts/mutant_proof/sg13g2_slgcp_1.sv``. A simulation outside the repository compared the two over 200,000
random input changes without a mismatch. The script exits 0 on a proof, 1 on a difference (and prints the step and
signal that differ) and 2 when undecided or out of time.

``make mutant-proofs`` runs each proof and a visible mutation of the same assembly, which must fail:

.. code-block:: text

   mutant_proofs: mutant_93 passed (exit 0, 5 s)
   mutant_proofs: queue_bad passed (exit 1, 17 s)
   mutant_proofs: mutant_11 passed (exit 0, 2 s)
   mutant_proofs: mutant_11_test_mode passed (exit 0, 2 s)
   mutant_proofs: loop_bad passed (exit 1, 3 s)
   mutant_proofs: mutant_22 passed (exit 0, 0 s)
   mutant_proofs: mutant_22_test_mode passed (exit 0, 1 s)
   mutant_proofs: exchange_bad passed (exit 1, 0 s)
   mutant_proofs: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - proof
     - assembly of RTL modules
     - compared outputs
   * - mutant 93
     - ``tpg_hit_queue``
     - every port
   * - mutant 11
     - the partition's reset synchronizer, strobe register, loop and regularizer clock gates, ``tpg_coupled`` and
       ``tpg_regularizer``, connected as in the partition (``coupled_loop``)
     - the regularizer's first stage (``window``, ``slot9``, ``apply9``), the only reader of ``column8``, ``slot8``
       and ``apply8``, and the history write data masked by the SRAMs' write enable
   * - mutant 22
     - the top's and both partitions' reset synchronizers, ``u_exchange_v`` and the upper half's receiver, the only
       reader of ``upper_z_in_valid`` (``plane_exchange``); the lower half's outputs are reset registers with free data
     - the receiver's words and the exchange's words for the lower half

Every other input is free at every step, ``scan_en`` included, and every register starts at 0, which covers every
state that a reset leaves. Everything after the compared outputs reads only them and inputs that both copies share.
The bad inputs were the second hit queue beat always setting ``hit_mark``, ``z1_8`` on the ungated clock, and the
receiver shifting on the exchange's early valid.

In test mode the reset pin reaches the registers without a synchronizer. The test-mode proofs hold the reset over
one rising clock edge at least, which the interface's minimum reset length of 16 cycles of the core clock
(``scan_clk`` in test mode) gives. A shorter pulse, falling after a clock edge and rising before the next one, shows
mutant 22 at its assembly's output: the upper half's received seed word keeps the value from before the reset.
Such a pulse is outside the specification, and no testbench run uses one. With a pulse that short, mutant 11 reaches
the regularizer as a bubble, and the assembly with the hit finder added stayed undecided (565 s of ``dsec``, then
3,600 s of PDR), so that case is not proved.

The sign-off command still counts mutants 11, 22 and 93 as survivors, since its own proof on the whole top does not
finish.
