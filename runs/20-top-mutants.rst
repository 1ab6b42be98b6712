Top mutants after the merge change
==================================

The top's mutant score stood at its bar with no margin, 26 of 30 over all modules, with survivors 4, 11, 22 and 25
(run record *Release run*). The merge's bank change (commit 4e3ba17) left the draw as it was, since the draw comes
from each expression's own text.

Mutant 25 sets bit 18 of the value that ``u_part2.u_hit_queue.mark_follows`` takes on a primitive write to 0, so
the mark carried by a primitive in that queue position is lost. No run had a carried mark wait long enough behind
a backlog for the loss to show. The ``queue_boundary`` run now ends with a segment of 520 frames in which partition 0
floods the merge while partition 2 keeps a backlog, so each of partition 2's marks rides on a primitive that waits
more than a frame in its queue behind the one that carried the mark before. A lost mark then holds the drain back
until the merge overflows. The segment allows drops only in partition 0 and requires ``MERGEDROP`` to stay 0
(commit 7b7a822).

The run was ``signoff run signoff/almonte_tpg.toml --only lock,design,bench,coverage,mutants -j 12`` on commit
e00816b:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 236 s
   mutants all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 2 set aside)
   mutants control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   coverage lines 100 % (at least 90), 1025 of 1025 covered
   coverage branches 100 % (at least 90), 452 of 452 covered

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - before
     - after
   * - 4
     - ``u_merge.g_bank[1].u_bank.query_match`` never matches the write buffer on a drain read
     - survived
     - survived
   * - 11
     - ``u_part1.u_coupled.z1_8`` never reset
     - survived
     - survived
   * - 22
     - ``u_exchange_v.upper_z_in_valid`` never reset
     - survived
     - survived
   * - 25
     - bit 18 of ``u_part2.u_hit_queue.mark_follows`` stuck at 0 on a write
     - survived
     - caught by ``queue_boundary``
   * - 93 (control)
     - ``u_part0.u_hit_queue.low_mark`` stuck at 1 while a second beat is pending
     - survived
     - survived
   * - 97 (control)
     - ``slot1 == LAST_SLOT`` stuck at 0 in ``u_part1.u_front.next_slot``
     - survived
     - survived
   * - 103 (control)
     - ``push`` stuck at 0 for ``u_merge.g_input[0].u_input.queue_carry``
     - survived
     - survived

Mutant 22 is reasoned, not proved, to be invisible. Without its reset the register keeps copying the lower half's
valid flag in the two cycles before the partitions' own reset follows the top's, and the upper half's reset then
clears whatever that flag reached. While the partitions are in reset the lower half's flag is 0, so the register
holds 0 when they leave reset, as it would with its reset. Mutant 4 needs a drain read of an entry that still waits in bank 1's write buffer, which no
run was seen to reach.

Mutant 93 was given to the partition's equivalence run by hand, as ``make equiv-mutant
MUTANT=tests/cases/mutants/hit_queue_low_mark_stuck.patch`` with the usual budget of 1800 s. It ended undecided
(exit 2): the search for a relation used up its share at 1224 s, and no run was found in which the designs part. An
undecided proof is not a proof. The hit queue alone was then proved equal to its mutated copy with
``scripts/module_mutant_proof.sh tpg_hit_queue tests/cases/mutants/hit_queue_low_mark_stuck.patch WORK
rtl/tpg_pkg.sv rtl/tpg_hit_queue.sv``, which writes both as AIGER models from a start of zeros with every input free
and runs ABC's sequential equivalence check (``dsec``): ``Networks are equivalent``, exit 0, in 0.3 s. The mutated
register therefore changes nothing at the queue's ports, and so nothing at the block's. The same script on a bad
input, a copy whose second beat always sets ``hit_mark``, ended ``NOT EQUIVALENT after simulation`` with exit 1.
The sign-off command still counts mutant 93 as a survivor, since its own proof did not finish. Mutants 97 and 103
were not worked to a test or a proof.

The same script was tried on mutant 11, ``tpg_coupled`` alone with ``tests/cases/mutants/coupled_z1_8_no_reset.patch``
(files ``rtl/tpg_pkg.sv rtl/tpg_clock_gate.sv rtl/tpg_coupled.sv``). It ended ``NOT EQUIVALENT after simulation``,
exit 1: at the module's own ports the unreset register shows. Whether the rest of the partition hides it is the
question that the two partition-level runs left undecided, so mutant 11 stays open in ``signoff/pending``.
