Status counter saturation tests
===============================

The top's ``MISMATCH``, ``REALIGN`` and ``MERGEDROP`` are 16-bit counts that saturate at ``0xFFFF`` and that any
write that takes effect clears (*Almonte-TPG interface*, section Top registers). No step of ``make test`` took
any of them to 65,535, so a copy of ``tpg_regfile.sv`` in which one of them stopped at ``0xFFFE`` passed every
step that simulates the top. The rated load bench gets three run kinds, and each count has a one-line patch that
stops it at ``0xFFFE`` (``tests/rated_load/mismatch_short.patch``, ``realign_short.patch`` and
``mergedrop_short.patch``); the build with each patch must fail its run. No RTL changed.

- ``mismatch``: the lane driver steps through the 14 valid patterns that are neither ``4'b0000`` nor ``4'b1111``,
  with those two between them, which must not count, and raises ``smp_first`` in the cycles with
  ``smp_valid[0]`` = 0, which must not count in ``REALIGN`` (*Almonte-TPG interface*, section Sample lanes).
- ``realign``: ``smp_first`` on every second strobe, with a gap carrying ``smp_first`` in every eighth cycle,
  which must not count. The bench follows the block's slot counter as the interface defines it and counts a
  strobe with ``smp_first`` = 1 whose slot would not be 0.
- Both read the count after 65,534 events (must read 65534), after 65,535 (65535), while 5000 more come and after
  them (65535). It must keep 65535 through writes that do not take effect on it: writes to the other two counters,
  to ``ID``, a write of 0 to ``CTRL``, and writes to its own address with strobes ``1101`` and ``0010``, which must
  be answered SLVERR. It must read 0 after a write of ``0xFFFF`` with strobes ``0011``, and 3 after 3 more events.
- ``mergedrop``: ``prim_ready`` is held low from frame 40 for 100 frames (``mergedrop100``) or 1200 frames
  (``mergedrop``, with ``+past_limit``) under the drain pattern. ``HITDROP`` must read 0 in every partition, so
  every primitive that never left the port was dropped by the merge. ``MERGEDROP``, read every 10 frames and
  never cleared before the end, may never fall, and must read the count of missing primitives, or 65535 once that
  is 65,535 or more; the ``+past_limit`` run fails below 70,535 drops. The writes are checked as above. The bench
  knows the merge's drops only after the flush, so it cannot read ``MERGEDROP`` right at 65,535 drops.

``make rated-load-test`` at commit be859ce: 140 runs in 103 s, all as they must be (70 runs before).

.. code-block:: text

   rated-load: mended: mismatch: MISMATCH read 0 65534 65535 65535 after 0 65534 65535 70535 events, with 477 reads while the last 5000 came
   rated-load: mended: mismatch: reads 3 after a write that clears it and 3 more events; MISMATCH 3 REALIGN 0 MERGEDROP 0 at the end, 0 primitives left
   rated-load: mended: realign: REALIGN read 0 65534 65535 65535 after 0 65534 65535 70535 events, with 953 reads while the last 5000 came
   rated-load: mended: mergedrop 100: MERGEDROP 6297 with 6297 primitives dropped by the merge, HITDROP 0 0 0 0, 16 reads, first 65535 in frame none
   rated-load: mended: mergedrop 1200: MERGEDROP 65535 with 72314 primitives dropped by the merge, HITDROP 0 0 0 0, 126 reads, first 65535 in frame 1150
   rated-load: mismatch_short: mismatch: FAIL as it must (mismatch FAIL 480 errors, first: MISMATCH 65534 after 65535 events, not 65535;)
   rated-load: realign_short: realign: FAIL as it must (realign FAIL 956 errors, first: REALIGN 65534 after 65535 events, not 65535;)
   rated-load: mergedrop_short: mergedrop: FAIL as it must (mergedrop 1200 FAIL MERGEDROP 65534 with 72314 primitives dropped by the merge;)
   rated-load: 140 runs in 103 s, 0 not as they must be

Every other run passes on the three new copies, as it does on the copy with the short ``HITDROP`` count, so each
count's own run is the only one that catches its fault.

Scratch runs on copies of the RTL, not part of ``make test``, each failing as shown:

- ``MISMATCH`` counted only on strobes: "MISMATCH 32767 after 65534 events, not 65534".
- ``REALIGN`` counted in gaps as well: "REALIGN 65535 after 65534 events, not 65534".
- ``MISMATCH`` and ``REALIGN`` counts that wrap: "MISMATCH 3 while events came, 65545 driven, not 65535" and
  "REALIGN 1 while events came, 65540 driven".
- ``MISMATCH`` cleared by any write to a top register: "MISMATCH 0 after writes that do not take effect on it".
- ``REALIGN`` cleared only by a write of 0: "REALIGN 65535 after a write of FFFF with strobes 0011, not 0".
- Every write taking effect whatever its strobes: "write of ffff with strobes 1101 to 0010 answered 00".
- A ``MERGEDROP`` count that wraps: "MERGEDROP fell from 65284 to 348", and 6778 at the end.
- ``MERGEDROP`` reset to 1: "MERGEDROP 6298 with 6297 primitives dropped by the merge".
- ``HITDROP`` reset to 1: "HITDROP 1 1 1 1, so the merge's drops are not known".
- The unchanged RTL with a stall of 1000 frames and ``+past_limit``: "only 60311 primitives dropped by the merge,
  fewer than 70535".
- A ``realign`` run with 2000 frames of lanes, too few for its events: "the lanes stopped with 5246 events owed".

Weakness found and not mended (no RTL change was asked for): a realignment whose strobe the block would number slot 7
makes a partition's history SRAM read and write the same word in one cycle, since the read at the front and the write
seven slots later then address the same wire. The assertion ``read_write_apart`` in ``tpg_sram_2p_256x32.sv`` stops
the simulation there. A scratch run that realigns at slot 7 stopped on it at its first realignment; scratch runs with
over 5000 realignments, all at slot 6, all at 8 or all at 30, did not. ``smp_first`` on every strobe, one-slot
frames, stopped on it at once; frames of seven slots would meet it by the same reasoning, which was not run. The
interface leaves primitives undefined after a realignment; what the SRAM macro gives for such a read, and whether it
keeps the written word, was not examined. The top-level testbench realigns at the source's slots 23 and 41 and at the
source's next frame starts after them, which the block would number 37 and 19, and not at 7. This is why the
``realign`` run raises ``smp_first`` on every second strobe.

CI (``.ci/run`` with an empty HOME on a fresh clone of commit f58cd4a): 15 of 15 steps of ``make test`` passed in
451 s; its rated load test gave 140 runs in 94 s, all as they must be, with the ``mismatch_short``,
``realign_short`` and ``mergedrop_short`` builds' runs failing as they must.
