Restructured read request term of the confined ECO
===================================================

The confined ECO of run record *Confined merge drain ECO* left the paths through the patch at +0.274 ns at
sign-off, against the bar of +0.4 ns. Its worst path ended in the patch's term for the drain's read request
(``_06591_``, which drives the read enables of the merge banks through ``_24806_`` and the descriptor writes through
``_24926_``). This record follows that term from the path reports to the layout of commit 9ee1423.

Cause
-----

The term is ``(_22057_ & remap18166) | (_21611_ & _22002_ & ~_06560_) | ~_06566_ | ~_06589_``. Its first product is
the write buffer's address match, which in release 1.1 went through one ``sg13g2_a21o_2`` (``_22171_``) to the same
two gates. The second is the insert stage's sample match, new to this net, and ``_22002_`` arrives only 0.14 ns
ahead of ``remap18166``. Synthesis gave an ``a21o`` whose third input came through an ``and2``, a ``nand2b`` and a
``nand3``, four gates after the sample match, and it read ``_21611_`` where that gate stands, 255 um from the rest.
The repair then rebuilt the cone (its ``-remap`` option) into inverter pairs, an ``a21oi``, a ``nand2`` and a buffer
on the address match: 0.465 ns where release 1.1 had 0.249 ns.

Changes
-------

- ``eco/restructure.tcl`` rewrites the patch before the ECO stage places it, from ``eco/merge_drain.restructure.tcl``:
  both matches go through two gates (nand-nand); the sample match reads ``rebuffer17303``, the released top's copy of
  ``_21611_`` whose wire already runs to ``_22002_``; the drain's hold for its last entry (``_06560_``, from gates of
  the patch about 450 um away) comes through a large inverter that drives that wire; and the last gate is built twice,
  so that ``_24926_`` has one of its own. The script proves the rewrite equal to the synthesized form over all 128
  values of its 7 inputs, traces the copy through two inverters in the routed netlist, and checks that each moved
  reader gets a net of the same function. ``make restructure-check`` shows two right rewrites passing and four wrong
  ones failing (a wrong function, a removed net that another gate reads, an inverted copy, a reader moved to a net of
  another function); it runs in CI and in the project checks.
- The repair keeps the form of the patch's logic and no longer rebuilds cones (``tools/README.rst``).
- The repair's buffers on old nets that the patch reads had taken old loads behind them: ``rebuffer21368`` on
  ``_20738_`` put 0.274 ns into the old path from ``drain_sample[0]`` to ``desc_head[124]``, which became the worst
  path (+0.357 ns at sign-off). The ECO stage now puts every old cell's input that the patch does not move back on its
  released net after the setup repair (7 inputs), takes out the cell that this leaves without load, and repairs again
  with every old net marked don't-touch. Only the patch's 5 pins now differ from the released netlist.

.. figure:: ../doc/images/almonte_tpg_eco_restructured_strip.png

   The merge strip after the restructured ECO, with its 51 added cells in red (working build of commit 9ee1423,
   written by ``eco/eco_picture.py`` in ``make eco-final``).

Tried and left out, judged by the router's extraction with sign-off's rules and cut resistances on the patched
paths (worst ``desc_head[194]``): placing the new gates beside ``_22002_`` by hand (0.385 ns, against 0.426 ns
without), the routed repair on sign-off's extraction rules (no round kept; its worst end is the old SRAM read to
``read_data[3]``, which it may not change), marking every old net before the first repair (-0.957 ns: the patch's long
branches from old gates stayed unbuffered), a maximum wire length in the slew repair (0.12 ns worse), and the
rebuilding repair on the rewritten term (0.305 ns against 0.418 ns).

Results
-------

Working build of commit 9ee1423 (DEF ``b0fd55d6``, GDS ``81a39f65`` by SHA-256; ``make eco-final``), with ``signoff run
--only slack`` on the same DEF, ``--only equiv,frozen,electrical`` (all passed; ``goals`` needs figures of a whole
run) and the flat timing check on the slack run's parasitics (passed).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - confined ECO (record 27)
     - restructured
   * - cells added, removed, moved or resized
     -
     - 303, 0, 0, 0
     - 83, 0, 0, 0
     - 51, 0, 0, 0
   * - nets rerouted
     -
     - 793
     - 214
     - 188
   * - worst setup through the patched net (``desc_head[194]``, sign-off)
     - +0.415 ns
     - +0.412 ns
     - +0.335 ns
     - +0.365 ns
   * - read request (``read_request_address[5]``, sign-off)
     - +0.500 ns
     -
     - +0.274 ns
     - +0.430 ns
   * - worst setup off the patched net (SRAM read to ``read_data[3]``, sign-off)
     - +0.4305 ns
     -
     - not reported
     - +0.4304 ns
   * - recovery at the register file (sign-off)
     - +1.664 ns
     - +0.606 ns
     - +1.664 ns
     - +1.664 ns
   * - worst hold (sign-off, shift at fast)
     - +0.063 ns
     - +0.063 ns
     - +0.063 ns
     - +0.063 ns
   * - hold in ``func_fresh`` at slow (sign-off)
     - +0.455 ns
     - +0.446 ns
     - +0.455 ns
     - +0.455 ns
   * - flat setup, ``func`` at slow (``desc_head[194]``)
     - +0.138 ns
     - +0.197 ns
     - +0.047 ns
     - +0.079 ns
   * - flat hold, ``func`` and shift at fast
     - +0.026 and +0.013 ns
     - +0.024 and +0.016 ns
     - +0.032 and +0.020 ns
     - +0.026 and +0.019 ns

Release 1.1's top setup of +0.415 ns is the path through ``_22171_`` to ``_24926_`` and ``desc_head[194]``: the
patch moves ``_24926_``'s input, so that path passes through the patched net. Off that net, the worst setup is the
merge SRAM's read to ``read_data[3]``, kept at +0.4304 ns.

Open: the patched paths miss the +0.4 ns bar by 35 ps, and the flat view's setup misses +0.138 ns by 59 ps. From the
path report, ``_24926_`` switches 47 ps later than in release 1.1 by the router's extraction: ``remap18166`` now
drives two gates, the old ``_22171_`` (kept, since old gates outside the patch still read it) and the patch's
``nand2``, 14 fF against 4 fF, which costs 51 ps; the ``nand2`` and ``nand3`` take 242 ps where the ``a21o`` took
254 ps. Release 1.2 reached +0.412 ns by putting old loads behind buffers, which the confinement forbids. Within it,
only a sample match that arrives earlier, which is old logic, would close the gap.
