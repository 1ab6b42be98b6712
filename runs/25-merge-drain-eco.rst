Merge drain ECO
===============

Release 1.2 patches the merge's drain into the routed top of release 1.1 (plan, sections Merge and ECO; run record
*Merge drain probes*). The partition does not change. This record covers the patch, the two ECO layouts that were
signed off, and why the first was not kept. Every figure below comes from the clean rebuild of the commit named in
run record *Clean rebuild of release 1.2* unless a line names another run; the working build gave the same layout
byte for byte.

The patch
---------

``make eco-source`` applies ``eco/merge_drain.rtl.patch`` and ``eco/merge_drain.tb.patch`` to a copy of the sources
and synthesizes the patched top as the released one. The netlist comparison (``eco/cone_diff.py``) takes every
input pin of a register, macro or partition in the routed and the patched netlist. 11,155 pins have fan-in cones
of another structure; random simulation and then SAT sweeping prove 10,617 of them equal, and 538 change, all
behind the drain's read enable. One routed net carries that enable to every changed pin. The patch therefore
creates 26 gates of the patched netlist, copies 2 routed gates that also feed unchanged pins, and moves the
5 pins of that net whose loads reach only changed pins; all 584 pins that the net reaches are proved equal to the
patched netlist. No register is added or removed.

First layout, not kept
----------------------

The first ECO stage (commit b273861) placed each new gate at the mean of the cells it reaches, then by
timing-driven incremental placement with every old cell locked, and repaired to the flow's setup margin of 0.1 ns.
The patched top passed its whole sign-off (SIGNOFF PASS, 30 checks), but its setup slack at the slow corner in
mode ``func`` fell from +0.415 to +0.152 ns, and the flat view of the four partitions and the top missed by
0.099 ns, so ``make signoff`` stopped in the project checks:

.. code-block:: text

   mode       corner    setup  setup tns     hold   hold tns edge setup  edge hold  no rc misfits electrical
   func       slow     -0.099     -1.668    0.219      0.000      1.203      0.624      0       0          0
   flat-timing: FAILED, 1 faults

The worst path ran from ``drain_sample`` through the descriptor-valid multiplexer ``_22002_`` and the new read
enable to ``desc_head``. Its new gates stood far apart: ``eco_25089`` at x = 2455 um, ``eco_25271`` at 1890 um and
``eco_25300`` at 2180 um, against 2199 um for the multiplexer that drives them. The drain-hold comparison's inputs
(``stage_sample`` and ``drain_sample``) lie across the whole strip, from 474 to 2470 um, and pulled the means
there. The zigzag cost about 0.3 ns of wire: sign-off read 0.105 ns more than the flow's extraction on the input
wire of ``eco_25271`` alone (144 fF, driven by a repair inverter).

Kept layout
-----------

The ECO stage now pulls each new cell on the 100 worst paths, after the slew repair, to the middle of its
neighbours on the worst path through it, for three rounds with old cells locked, and keeps the round with the
best slack (the last here: -1.083, -1.528 and -0.686 ns on estimated wires). The timing repair then aims at a
setup margin of 0.4 ns with the old cells locked. With the flow's margin of 0.1 ns, the straightened layout
reached +0.231 ns at sign-off; with 0.6 ns, the repair added 556 cells, over the goal of 400, for no better
estimate than 0.4 ns gave. A run without the router's area-per-period setting stopped at -0.041 ns, and its second
repair then sized 426 cells, old ones among them, and legalization moved 218 old cells; the setting is in
``tools/eco_repair.tcl``. These trials ran in the working build with ``signoff run --only slack`` on their
layouts.

The new gates now stand between 2205 and 2244 um. What the ECO stage did:

.. list-table::
   :header-rows: 1

   * - step
     - cells
   * - patch: new gates and copies
     - 28, 5 pins moved, 0 gates swept
   * - slew and load repair
     - 25 buffers, 2 new gates sized
   * - timing repair, old cells locked
     - 248 buffers, 66 new cells sized
   * - hold repair
     - 2 buffers
   * - second repair with old cells free
     - not run (setup met)
   * - legalization
     - 34,232 old cells kept their places

The sign-off's frozen check against the released routed top (``signoff/almonte_tpg_eco.toml``):

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - first layout
     - kept layout
   * - cells added
     - at most 400
     - 357
     - 303
   * - cells removed
     - at most 10
     - 0
     - 0
   * - cells resized
     - (not a goal)
     - 0
     - 0
   * - cells moved
     - (not a goal)
     - 0
     - 0
   * - nets rerouted
     - at most 1,200
     - 904
     - 793
   * - ports, pins, pin order, outline, placement, clock tree
     - no change
     - no change
     - no change

Timing, before and after
------------------------

Sign-off of the top (``slack``), and the flat view of the four partitions and the top (``make flat-timing``, from
each level's sign-off parasitics), in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first layout
     - kept layout
   * - sign-off setup, func, slow
     - +0.415
     - +0.152
     - +0.397
   * - sign-off setup, func_fresh, slow
     - +0.797
     - +0.538
     - +0.768
   * - sign-off hold (shift, fast)
     - +0.063
     - +0.063
     - +0.063
   * - flow's extracted setup, func, slow
     - +0.415
     - +0.298
     - +0.383
   * - flat setup, func, slow
     - +0.138
     - -0.099
     - +0.197
   * - flat hold, func, fast
     - +0.026
     - +0.031
     - +0.024
   * - flat hold, shift, fast
     - +0.013
     - +0.020
     - +0.016

The kept layout keeps the released hold (+0.062983 against +0.062909 ns) and the flat view's hold in shift mode at
the fast corner (+0.016 against +0.013 ns), and loses these margins:

- Setup at the slow corner, 0.018 ns (+0.415 to +0.397 ns in ``func``, +0.797 to +0.768 in ``func_fresh``). The
  worst path is no longer in the patched cone but a merge SRAM's read, bank 1 ``A_DOUT[12]`` to ``read_data[12]``,
  which had +0.500 ns in the released layout by the flow's extraction. The timing repair, aiming at 0.4 ns on
  estimated wires, put a buffer (``rebuffer21381``) in series with the one that already drove that register, and
  the routed path came out 0.117 ns slower. The patched cone's own worst path, ``drain_sample[0]`` to a bank's read
  request address, has +0.412 ns.
- Recovery of the core reset at the register file, 1.058 ns at the slow corner in ``func`` (+1.664 to +0.606 ns on
  ``u_regfile.read_valid[0]``; the same branch loses 0.4 to 1.05 ns in every mode and corner). The slew repair,
  which judges every net on estimated wires, buffered that branch of the reset (``load_slew21369`` to
  ``load_slew21375``), and the timing repair added three more buffers on it (``rebuffer21453``, ``rebuffer21477``,
  ``rebuffer21489``). The ECO stage repairs old nets as well as the patched cone; a later ECO should confine both
  repairs to the patched cone's nets.
- Hold in ``func_fresh`` at the slow corner, 0.009 ns (+0.455 to +0.446 ns), on an exchange register's scan input.
- The flat view's hold in ``func`` at the fast corner, 0.002 ns (+0.026 to +0.024 ns), on the raw input port 81 to
  the pass-through's first stage. The ECO does not touch that path; its input budget follows the core clock's mean
  arrival over the registers (the SDC helper), which moved by a few picoseconds with the rerouted wiring.

In the patched cone, the added gates (``eco_25089``, ``eco_25271``, ``eco_25300``, ``eco_25301``) put two more levels
of logic behind the descriptor-valid multiplexer, which the released paths from ``drain_sample`` did not have; placed
along their paths, they leave that cone +0.412 ns at sign-off.

Routing
-------

The incremental global route reopened 40 routed nets besides the new ones. Its congestion report holds the same
seven markers as the released top's, at the same places and with the same usage: six cells over capacity by one
track each and one at capacity, all beside the merge SRAMs' pins. Detailed routing ended at 0 violations, and the
antenna check after it found 0 nets to repair. Sign-off's routing, antenna, DRC and LVS checks pass on the patched
GDS (run record *Clean rebuild of release 1.2*).

The strip after the ECO, with the 303 added cells in red (``make eco-final``, ``eco/eco_picture.py``):

.. image:: ../doc/images/almonte_tpg_eco_strip.png

Function
--------

The patched top's sign-off proves the ECO netlist equal to the patched synthesized netlist and to the patched RTL
(250 outputs, 6,013 registers, 920 macro inputs), and runs all sixteen bench items and the gate-level simulation
with the segment behind full hit queues judged. Coverage is 100% of 1,025 lines and 452 branches. The mutants
on the patched RTL:

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.1
     - release 1.2
     - survivors
   * - all modules
     - 28 of 30
     - 28 of 30
     - 11, 22: proved invisible (``make mutant-proofs``)
   * - control logic
     - 18 of 20
     - 17 of 20
     - 93: proved invisible; 96 (the front's slot wrap, 97 in release 1.1): reasoning and simulation only;
       109: caught by ``make merge-probes``

The patch moved the draw's numbering. Survivor 109, a hit finder that sends its first marks before its lag allows
(``tpg_hit_finder.sv`` line 251), is visible only at the partitions' hit ports inside the top, which the sign-off
bench may not reach; the testbench built with the merge probes checks those marks and fails on it, on RTL only,
and the sign-off command still counts it as a survivor.

The kit's antenna deck as shipped (``antenna.drc``, deep mode, one thread) ran once by hand on the patched top's GDS
in the working build, whose DEF has the same checksum as the clean rebuild's (``7ac80160``), from 04:58 to 05:54
(3,359 s, exit status 0), and wrote a report with no marker in any of its 31 rule categories. The stricter copy of
the deck (``make antenna-check``) found no marker either.

Not run
-------

- The kit's extra DRC rules: started in the working build at 04:56 on the same layout (DEF checksum 7ac80160), with their own configuration (``signoff/almonte_tpg_eco.extra_rules.toml``, DRC only); they had not finished after more than three hours when this record was written, so no result is claimed for them.
- The drain's hold for an entry that arrives for the close sample being drained cannot be reached with one wire
  tap, so the ports never show it (design review D1); it ran in builds with 3 and 5 taps outside the repository,
  not in this layout.
- Power was not compared beyond sign-off's figure (310.2 mW at the typical corner in the first layout, against
  310.1 mW released).
