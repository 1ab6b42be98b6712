Power changes of release 2.0
============================

The changes that release 2.0 makes for power, each with the row of the table of release 1.3.1 (run record *Power
of release 1.3.1*) that it reduces, and its power and timing before and after. All figures are the sign-off's own
(``signoff run --only power,slack,electrical,clocks`` with its own ``--out``) on layouts of the working build,
typical corner for power, slow and fast corners for slack; the clean rebuild of release 2.0 gives the final
figures (run record *Clean rebuild of release 2.0*).

Clock gates on registers that hold between loads
-------------------------------------------------

Rows reduced: partition, ``u_hit_queue`` and ``u_config``, registers and clock network (13.0 and 8.0 mW).

Each of the hit queue's 32 entries (65 bits) and each group of configuration registers (the request's address and
data, each of the 60 pedestals, each shadow register, the active copies, the drop count and the read answer) gets a
``tpg_clock_gate`` of its own, opened by the condition that loads it; 109 gates a partition, 4 before (plan,
section Clock gates). First version, in which the configuration gates also opened while the reset was asserted:

.. list-table::
   :header-rows: 1

   * - partition
     - power (mW)
     - ``u_hit_queue`` (mW)
     - ``u_config`` (mW)
     - setup (ns)
     - hold (ns)
   * - release 1.3.1
     - 66.26
     - 13.04
     - 8.00
     - +1.699
     - +0.072
   * - clock gates
     - 47.25
     - 1.38
     - 0.60
     - +1.595
     - +0.076

The review of the changed plan (design review, section *Review of the power changes of release 2.0*, G1) found
that a gate open during reset also opens at the edge that releases it, where a pedestal, whose data side was the
unreset write data, could load that word in a removal race or in a simulator that sees the release first. The
configuration gates now take ``reset_open``, a register that the reset sets and the first edge after the release
clears, and keep their load condition on the data side; synthesis had removed that condition while the gate's
reset term was the reset itself, since the gate then seemed to open only in reset. The hit queue's entries have no
reset and no reset term.

Open-hit SRAM read and written only for wires with an open hit
---------------------------------------------------------------

Row reduced: partition, ``u_open_hit_sram``, macros (6.41 mW).

A flag a wire (``hit_open``, 60 registers on the hit stage's gated clock) says whether the wire's open-hit word is
nonzero; the word is read only when the flag is set and written back only when it is nonzero, and 0 is taken
otherwise (plan, section Record). Measured together with the final form of the clock gates:

.. list-table::
   :header-rows: 1

   * - partition
     - power (mW)
     - ``u_open_hit_sram`` (mW)
     - ``u_hit_finder`` (mW)
     - setup (ns)
     - hold (ns)
   * - release 1.3.1
     - 66.26
     - 6.47
     - 1.76
     - +1.699
     - +0.072
   * - clock gates with ``reset_open``, and the open-hit accesses
     - 42.28
     - 0.73
     - 2.10
     - +1.600
     - +0.058

The flags cost the hit finder 0.34 mW. With the partition's hold margin at 0.15 ns (below), the partition took
42.56 mW, setup +1.620 ns and hold +0.088 ns; with the top's own logic at 45.27 mW the block takes 215.5 mW, 31%
under release 1.3.1's 310.1 mW. The partition is 36% under release 1.3.1; its registers' power fell from
29.0 to 14.0 mW and its clock network's from 7.55 to 4.24 mW. The largest row is now the three history SRAMs
(20.0 mW), whose every access carries a new word.

The partition's clock root beside its pin
-----------------------------------------

With the gates, the trunk report of the partition failed on the net from the clock pin to the tree's root buffer:
95 um of default-width Metal4 along the die edge, which the router wrote as a taper (DRT-9919), since it keeps no
wide wire at the edge. In release 1.3.1 the same net ran 216 um so, but an antenna diode on it made it a leaf net
in the report's eyes, so the report did not judge it. The tree's root buffer now stands beside the clock pin,
as a ``buf_16`` that drives the wire from the edge to the tree (``CLOCK_ROOT_PORTS`` and ``CLOCK_ROOT_BUFFER``
in the partition's settings, applied after the tree is built), and the pin's net is a pin entry. The partition's
registers then sit 1.315 ns behind its clock pin at the slow corner, against 1.135 ns in release 1.3.1 (0.10 ns from
the gates' deeper branches), and the top's tree is balanced to them.

Clock gates on the top merge's queues (dropped)
-----------------------------------------------

Row aimed at: top, ``u_merge``, registers and clock network (21.4 and 6.5 mW). The merge inputs' entries and
first-beat registers, the banks' write buffers and the output queue (2,600 registers) got 36 gates. The top's own
tree builder only builds below the nets that its trunk script lists, so at first the gates drove their 64 to 82
registers with no tree (a slew of 3.5 ns); listing the gates' outputs built trees below them, but the strip's
registers then spread from 2.195 to 2.723 ns, hold repair wanted 5,000 buffers, and detailed placement found no
room for them in the fenced pass-through regions (DPL-0036). The change was taken back, before the top's layout
work was settled, and its plan rows and review findings with it. It is left for a later release, with a tree
builder that balances gated branches inside the strip.

The folded top
--------------

The top is laid out afresh from the RTL with the merge drain folded in (no ECO stage), with the new partition's
views. Its first layouts, each checked by ``signoff run --only slack,electrical,clocks,power`` in its own folder,
needed these changes, each for a finding of the one before:

.. list-table::
   :header-rows: 1

   * - layout
     - finding at sign-off
     - change
   * - first, with the partition's root at its pin
     - slew 1.216 ns at one inverter that the last setup repair left on 1.4 mm of the south ring (limit 1.2);
       setup +0.539 ns, hold +0.128 ns
     - the top's repair repairs slew and load once more after that setup repair
   * - second
     - trunk report: 1.7 um of default-width Metal3 beside the AXI clock multiplexer's output pin, where the router
       jogs four tracks (1.92 um) before the wide wire rises
     - the trunk report's reach for a cell pin's entry is 2.5 um at both levels, against 2.0 (the port reach stays
       at 10 um)
   * - third
     - slew 1.272 ns at a ``load_slew`` buffer on a wire that global routing took round the south ring; partition
       hold +0.038 ns into the history SRAMs' data pins at the fast corner (floor +0.05)
     - the top's slew margin for repair 50%, against 35%; the partition's hold margin 0.15 ns, against 0.1
   * - fourth
     - setup +0.199 ns on one merge drain path (``drain_sample[0]`` to ``drain_sample[4]``), whose last stages
       drive 146 fF with an ``inv_2``, against +0.388 ns by the flow's own extraction (floor +0.40)
     - the top's setup repair aims at 0.5 ns, against 0.1
   * - fifth
     - setup +0.477 ns; hold +0.036 ns in shift mode at the fast corner (floor +0.05)
     - one more hold repair after the last setup and slew repairs
   * - sixth
     - setup +0.566 ns, hold +0.092 ns (shift mode, fast corner), slew, clocks and the trunk report clean; the
       top's own logic 45.27 mW; flat view (``make flat-timing`` on these runs' parasitics) setup +0.364 ns and hold
       +0.046 ns (shift mode, fast corner)
     - none; this form goes to the clean rebuild

Port behaviour
--------------

``make lockstep`` ran the new partition beside release 1.3.1's in all four places of the top on all twelve bench
runs, every output compared in every cycle: 0 mismatches (for example 21,527 cycles of ``workload`` and 114,549 of
``stall``, each partition). The same check fails on a copy with one deliberate change (75,317 mismatches).
