ECO through the address match's gates
=====================================

Run record *Restructured read request term of the confined ECO* left the paths through the patched net at
+0.365 ns at sign-off, against the bar of +0.4 ns, and the flat view's setup at +0.079 ns, against +0.138 ns. This
record follows both edges of the patch's read request term (``_06591_``) from the path reports to the ECO of commit
6615ddc, which meets both bars.

Cause
-----

The term is ``(_22057_ & remap18166) | (_22002_ & _21611_ & ~_06560_) | ~(_06566_ & _06589_)``, and it drives the
descriptor writes' gate ``_24926_`` and, through a second copy of the last gate, ``_24806_`` and the read request.
The router's extraction with sign-off's rules and cut resistances (run on the ECO of record 28) gives both edges of
``_24926_/B`` nearly the same slack, +0.418 ns when the term rises and +0.439 ns when it falls: the paths after
``_24926_`` are about 0.26 ns slower for the falling term. Three inputs were within 5 ps of the worst:

- the address match's late edge: ``_22081_`` falls at 7.03 ns, ``_22094_`` (``and3``) and ``remap18166``
  (``nand3``, now loaded by two gates, 12.9 fF) take 0.34 ns, and the patch's ``nand2`` and ``nand3`` 0.26 ns more;
- the sample match: ``_22002_`` (``nor4``) rises at 7.22 ns with a slow edge, and the patch's ``nand3`` takes
  0.25 ns and the last gate, a ``nand3``, 0.16 ns;
- the falling term through the last ``nand3``, whose fall takes 0.22 ns.

Changes
-------

- ``eco/restructure.tcl`` takes an ``expand`` list: the rewrite may read a routed gate through its inputs, and the
  forms are compared over those inputs with the gate's function from the routed netlist. The term's rewrite now
  reads ``remap18166`` and ``_22094_`` so: ``match = nand2(_22081_, rest)``, with ``rest`` the ``and4`` of their
  other inputs, which arrive earlier, so that the late edge passes one gate instead of two, and ``remap18166`` keeps
  its released load alone.
- The output's credit goes into the query gate, ``a21oi(match, _22057_, nand2(_06589_, _06566_))``, so that the last
  gate is a ``nand2`` of the query and the sample terms, faster on both edges than the ``nand3``. The script proves
  the form equal to the synthesized one over all 2,048 values of its 11 inputs.
- ``_22081_`` is a ``nand4`` of the smallest size with a slow input, so the wire and pin that the patch adds to its net
  cost most there. A rewrite may now put a gate beside a routed gate whose output it reads (``beside``); the ECO
  stage places ``match`` next to ``_22081_``, keeps it at ``nand2_1`` and leaves it out of the repairs. The repair had
  made it a ``nand2_2`` 15 um away, which put 0.43 ns into ``_22081_`` in the flat view (+0.132 ns there).
- The estimated-wire repair aims at 0.6 ns instead of 0.4 ns. At 0.4 ns it left the drain's hold for its last entry,
  a new net of some 900 um, behind an ``inv_4`` whose wire took 0.60 ns once extracted, which made that path the
  worst (+0.398 ns by the router's extraction); at 0.6 ns the repair drives it with a ``buf_4`` and an ``inv_1`` at
  the far end.
- ``make restructure-check`` shows four right rewrites passing and eight wrong ones failing; the new wrong ones are
  a wrong function over an expanded gate's inputs, a gate not listed for expansion, an expanded gate with an undriven
  input, and a gate put beside a routed gate that it does not read.
- The ECO's ``reports/congestion.rpt`` is now the ECO's own global route's (7 markers, in the same gcells as the
  released top's last global route, ``reports/congestion_repaired.rpt``);
  the routed repair's rounds write theirs, with the stale in-memory routes, as ``congestion_routed_repair.rpt``.
- The ECO's goals are re-derived from the patch's 32 gates and 94 nets: 130 cells added, none removed, 390 nets
  rerouted.

Trials
------

Each trial ran the ECO stage on the working build and was judged by the router's extraction with sign-off's rules,
both edges at ``_24926_/B`` (worst of the two; release 1.3: +0.418 ns):

.. list-table::
   :header-rows: 1

   * - form
     - worst
     - left out because
   * - sample through ``_22002_``'s inputs (two ``nor2``, a ``nand4``), ``nand4`` last gate
     - +0.166 ns
     - the ``nand4``'s fall is slow, and the repair put an inverter pair on the long net ``net14257`` that it read
   * - ``nand3`` of ``_22094_``'s inputs and an ``o21ai`` for the address match, ``nand3`` last gate
     - +0.271 ns
     - gained 32 ps on the address match only; the drain's hold wire came out later
   * - credit in an ``a221oi`` with the address match, ``nand2`` last gate
     - +0.197 ns
     - the ``a221oi``'s rise takes 0.44 ns
   * - credit in an ``a21oi`` with ``remap18166``, ``nand2`` last gate
     - +0.417 ns
     - the address match's rise stays as it was; every other edge gained up to 0.09 ns
   * - the same, with the ``and4`` and ``nand2`` for the address match (this form)
     - +0.398 ns
     - repair aimed at 0.4 ns: the drain's hold wire took 0.60 ns
   * - this form, repair aimed at 0.6 ns
     - +0.478 ns
     - ``match`` as ``nand2_2`` 15 um from ``_22081_``: +0.4134 ns at sign-off, flat +0.132 ns
   * - this form, repair aimed at 0.6 ns, ``match`` beside ``_22081_`` (commit 6615ddc)
     - +0.479 ns
     - kept: +0.4356 ns at sign-off, flat +0.150 ns

Aiming the routed repair higher (0.55 ns) or letting it spend area on the worst paths (its ``-level`` option) changed
nothing: by its own extraction the layout stood at +0.415 ns, and it ended with no round kept, since the repairs of
its first round changed nothing.
Aiming the estimated repair at 0.5 ns gave +0.381 ns (the hold wire again).

Results
-------

Working build of commit 6615ddc (``make eco-route`` and ``make eco-final``; DEF ``adb6d58e``, GDS ``c092d8d1`` by
SHA-256). The ECO's whole sign-off run on it (``signoff run -j 4 signoff/almonte_tpg_eco.toml``) ended in SIGNOFF PASS,
32 checks passed, with the ECO's goals (62 cells added, none removed, 202 nets rerouted); the confinement check
passed (no old cell or net outside the patch changed, 78 old nets reopened by the router); the detailed route has 0
violations and 0 antennas. The flat figures come from the flat timing check on a ``--only slack`` run's parasitics of
the same DEF. The clean rebuild of run record *Clean rebuild and release 1.3.1* repeats all of them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - release 1.3
     - this ECO
   * - cells added, removed, moved or resized
     -
     - 303, 0, 0, 0
     - 51, 0, 0, 0
     - 62, 0, 0, 0
   * - nets rerouted
     -
     - 793
     - 188
     - 202
   * - worst setup through the patched net (sign-off)
     - +0.415 ns
     - +0.412 ns
     - +0.365 ns
     - +0.4356 ns (``desc_head[194]``)
   * - read request (``read_request_address[5]``, sign-off)
     - +0.500 ns
     -
     - +0.430 ns
     - +0.4366 ns
   * - worst setup off the patched net (SRAM read to ``read_data[3]``, sign-off)
     - +0.4305 ns
     -
     - +0.4304 ns
     - +0.4293 ns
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
     - +0.079 ns
     - +0.150 ns
   * - flat hold, ``func`` and shift at fast
     - +0.026 and +0.013 ns
     - +0.024 and +0.016 ns
     - +0.026 and +0.019 ns
     - +0.026 and +0.015 ns

The SRAM read to ``read_data[3]`` is 1.2 ps below release 1.1 (+0.430538 ns in the released top's sign-off,
+0.430420 ns in release 1.3's ECO, +0.429339 ns here, from the runs' ``sta.tsv``). Its cells and nets are as
released (the confinement check passes); the loss is below the 5 ps that would call for the path report, and it was
not traced further.
The flat view's hold in shift at fast is 4 ps thinner than in release 1.3 and 2 ps above release 1.1; it is a scan
path of the partitions and the top, not a path of the patch.

.. figure:: ../doc/images/almonte_tpg_eco_address_match_strip.png

   The merge strip after this ECO, with its 62 added cells in red (written by ``eco/eco_picture.py`` in
   ``make eco-final``).
