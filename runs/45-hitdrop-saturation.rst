HITDROP saturation test
=======================

A partition's ``HITDROP`` counts the primitives that its full hit queue drops, saturating at ``0xFFFF``
(*Almonte-TPG interface*, section Registers). No test dropped 65,535 primitives in one partition, so a count whose
gate closed at ``0xFFFE`` (``tests/rated_load/hitdrop_short.patch``) passed every test. The rated load bench's
new run ``saturate`` drives all four partitions from the top's ports at their highest closure rate, all 60 wires
in 60 consecutive cycles every 120, from frame 4 to frame 4800. The merge takes one primitive a cycle, so each hit
queue drops about 15 primitives a frame, and ``MERGEDROP`` stays 0.

The run reads each ``HITDROP`` every 100 frames. It fails where a read is below the one before, or below the
partition's primitives already missing at the port (at most 65535). After the flush each ``HITDROP`` must read its
partition's missing count, or 65535 once that is 65535 or more, every partition must have lost more than 65535,
and a write to partition 0's ``HITDROP`` must clear that one alone. No RTL changed.

``make rated-load-test`` at commit b8ce06b: 70 runs in 75 s, all as they must be. The ``saturate`` run is in every
build; the build ``hitdrop_short`` applies the patch, and its run must fail with ``HITDROP 65534``.

.. code-block:: text

   rated-load: mended: saturate: HITDROP 65535 65535 65535 65535, missing 71896 71928 71897 71928, MERGEDROP 0
   rated-load: mended: saturate: HITDROP first read 65535 in frames 4400 4400 4400 4400; partition 0 every 1000 frames: 14866 29866 44866 59866
   rated-load: mended: saturate: PASS in 4 s
   rated-load: hitdrop_short: saturate: HITDROP 65534 65534 65534 65534, missing 71896 71928 71897 71928, MERGEDROP 0
   rated-load: hitdrop_short: saturate: FAIL as it must (saturate FAIL HITDROP 65534 of partition 0 with 71896 of its primitives missing; ...
   rated-load: mended_taps5: saturate: PASS in 3 s
   rated-load: 70 runs in 75 s, 0 not as they must be

Scratch runs of the ``saturate`` run on copies of the RTL, not part of ``make test``, before the commit:

- With 1000 frames of traffic (``+frames=1000``) each ``HITDROP`` read its partition's missing count exactly (14896,
  14928, 14897 and 14928), and the run failed as too short to saturate.
- A count with no saturation, which wraps: the run failed ("HITDROP of partition 0 fell from 64366 to 330"; 6360
  at the end).
- A write to ``HITDROP`` that does not clear it: the run failed ("HITDROP 65535 of partition 0 after a write to
  HITDROP of partition 0").

Weakness found and not mended: a ``MERGEDROP`` count whose saturation stops at ``0xFFFE`` (``tpg_regfile.sv``, the
same change to its compare) passed the rated load run ``stall4431`` in a scratch run, with "MERGEDROP 65534 during
the stall". That run prints the saturated count but does not check it, and no other run was tried on that copy.
The saturation of ``MISMATCH`` and ``REALIGN`` was not probed.

CI (``.ci/run`` with an empty HOME on a fresh clone of commit 1d0124b): 15 of 15 steps of ``make test`` passed in
541 s; its rated load test gave 70 runs in 60 s, all as they must be, with the ``hitdrop_short`` build's
``saturate`` run failing as it must.
