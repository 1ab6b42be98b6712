M2.d markers of the extra DRC rules at the vertical channel
===========================================================

The kit's extra DRC rules, run on the patched top of releases 1.3 and 1.3.1 (run records *Extra DRC rules on the
patched top* and *Extra DRC rules on the patched top of release 1.3.1*), logged three errors of rule M2.d (minimum
Metal2 area, 0.144 um2) in one rule group's log, at x = 1675.1 and 1715.9 um and y = 228 to 266 um, while the
command's verdict counted none. This record says what they are. It reads release 1.3.1's clean-rebuild files: the
patched top's GDS (SHA-256 ``c092d8d1``) and DEF (``adb6d58e``), the partition's GDS (``c338db88``), and the rule
run's own folder (``extra5.lyrdb`` and ``extra5.log`` of its ``drc`` folder), whose command line shows that the deck
read the layout that the sign-off command writes for the run (``checked.gds``), not the top's GDS itself.

What the markers are
--------------------

All three lie on the partition's own Metal2, 0.4 um inside the outlines of ``u_part0`` and ``u_part1``: the short
wires of the stacked Via1 and Via2 that drop from the partition's Metal1 wire to its Metal3 output pins
``xhi_z_out[14]`` (``u_part0``) and ``xlo_z_out[15]`` (``u_part0`` and ``u_part1``). The top reaches those pins on
Metal3 and owns no Metal2 there.

.. list-table::
   :header-rows: 1

   * - marker (um)
     - pin
     - area in the checked layout (um2)
     - area with the partition merged (um2)
   * - 1675.1 to 1675.3 x 265.905 to 266.425
     - ``u_part0`` ``xhi_z_out[14]``
     - 0.1040 (wire only)
     - 0.1449
   * - 1675.095 to 1675.305 x 227.96 to 228.625
     - ``u_part0`` ``xlo_z_out[15]``
     - 0.1359 (wire and Via2 pad)
     - 0.1449
   * - 1715.895 to 1716.105 x 227.96 to 228.625
     - ``u_part1`` ``xlo_z_out[15]``
     - 0.1359
     - 0.1449

The sign-off command checks the top with the partitions as signed-off black boxes: it keeps only the partitions'
metal within 3 um of the top's own metal of the same layer. The partition's GDS names each wire's net in a property
and not its via cells, and KLayout merges only shapes with equal properties, so each wire and its via pads were kept
or dropped apart, and the pieces kept near the top's Metal2 fell under the minimum area. The verdict leaves out a
marker inside a black box that touches none of the top's metal of its layer, so it counted none.

How it was found
----------------

- The top's GDS holds the partition's cell four times (``flow/gds.py`` merges the partition's GDS as a macro
  layout); compared layer by layer with the partition's GDS, the embedded cell differs on no layer. A merged copy
  was also built with the cell's content taken from the partition's GDS (5 min 35 s, one core).
- Rule M2.d alone, with the kit deck's own definitions and its limit, on the whole merged top in deep mode: 0
  errors (33 s). The same rule on the checked layout of release 1.3.1's run: 3 errors, the logged three (13 s), and
  on release 1.3's: the same three (12 s). The checked layout is the bad input on which this check fails.
- On windows of 300 um round the markers, cut from both layouts, the merged one has no marker more than 1 um inside
  the window; the checked one has the three.
- The partition's own sign-off, which runs the extra rules inside its outline, counts no M2.d error on ``c338db88``.

Outcome
-------

The markers are not errors: with the partition's GDS in place each of these pins' Metal2 is one polygon of
0.1449 um2, and the rule finds nothing on the merged top. Nothing was changed, and no row is listed against the
command, whose verdict was right. The pin's Metal2 clears the limit by only 0.0009 um2 (0.6%), so a change of the
router's pin patches could make it a real error in the partition's own run, which would then fail.

Release 2.0
-----------

The extra rules on release 2.0's top (run record *Clean rebuild of release 2.0*: top GDS ``1c4157cc``, DEF
``e8cbe049``, partition GDS ``d24e595c``) passed, and their rule group log counts 4 M2.d errors, all of the same
kind: 0.4 um inside the partitions' outlines at x = 1675.1 um (y = 228, 402 and 576 um) and x = 1715.9 um (y = 228 um),
on the partitions' pin metal. The same M2.d rule, run as above (``klayout -b`` with the rule alone, deep mode, one
thread), finds 0 errors on the top merged with the partition's GDS (merge 250 s, rule 33 s; the embedded cell
differs from the partition's GDS on no layer) and the same 4 on the layout that the sign-off command checked.
