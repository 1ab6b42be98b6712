Long-life script on bad inputs
==============================

The long-life script (``constraints/long_life.tcl`` of commit 7a54423, unchanged at c40f63a) may only tighten the
kit. It was run once by hand on bad inputs to see it stop. Every input was a copy in a scratch folder outside
the repository, made from the kit in ``/opt/pdk/ihp-sg13g2/libs.ref``, and none is committed. The kit itself was only
read.

An unknown mode. A copy of ``tpg_partition.func.sdc`` set ``long_life_mode`` to ``func_aged`` and sourced
``constraints/tpg_partition.functional.tcl``. The router read the partition's routed netlist with the slow libraries
of the run-time kit copy and then this SDC. It stopped at line 3 of the SDC with the script's own message, exited 1
and wrote nothing.

.. code-block:: text

   long_life.tcl: unknown mode 'func_aged', expected one of func func_fresh shift

The same mode and ``source`` line, with a clock, in the SDC of a one-flop module were then given to synthesis. It
reported the same message as a warning only, ran the rest of the script as if from the command line (printing the
script's usage line) and exited 0. Synthesis alone therefore does not stop on a bad mode. The flow's first layout
stage that times, global placement, reads the SDC with the router and would stop there. That was reasoned from the
router's run above and not run through the flow.

A copy looser than the kit. In a copy of the record SRAM's slow view
(``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib``) the ``max_transition`` of the clock pin ``A_CLK`` was
raised from the kit's 0.5952 to 0.9 ns and that of the ``A_ADDR`` bus from 0.5952 to 1.0 ns. ``tclsh long_life.tcl
check KIT_FILE COPY`` listed every pin that the two edits reach and exited 1.

.. code-block:: text

   long_life: RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib: RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C/RM_IHPSG13_2P_256x32_c2_bm_bist/A_ADDR max_transition 1.0 is looser than the kit's 0.5952
   long_life: RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib: RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C/RM_IHPSG13_2P_256x32_c2_bm_bist/A_CLK max_transition 0.9 is looser than the kit's 0.5952
   long_life: RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib: RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C/RM_IHPSG13_2P_256x32_c2_bm_bist/A_CLK max_transition 0.9 is above the limit 0.6
   long_life: RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib: 11 max_transition values looser than allowed

The 1.0 ns of the address bus is under the data limit of 1.2 ns, so only the comparison with the kit caught it. The
same command on the script's own copy of that view passed (``76 pins checked``, exit 0).

A kit tighter than the script. A copy of the kit's 13 input files served as ``KIT_ROOT``, with three values of the
standard cells' slow view set below the script's limits: ``default_max_transition`` 0.9 ns, input ``A1`` of
``sg13g2_a21o_1`` 0.3 ns and the clock pin ``CLK`` of ``sg13g2_dfrbpq_1`` 0.4 ns (all 2.5074 ns in the kit). The
build (``tclsh long_life.tcl KIT_ROOT FOLDER``) exited 0, kept all three values and tightened the others as usual.

.. code-block:: text

   long_life: sg13g2_stdcell_slow_1p08V_125C.lib: 197 max_transition values tightened
   long_life: sg13g2_stdcell_slow_1p08V_125C.lib: 319 pins checked

The kit's SRAM views, whose limits (0.5952 and 1 ns) are already under the script's, came out byte for byte as they
went in, both in this run and in the build from the unchanged kit.

.. list-table::
   :header-rows: 1

   * - Input
     - Expected
     - Seen
   * - SDC with an unknown mode, read by the router
     - stop
     - stopped, exit 1
   * - the same mode in synthesis
     - stop
     - warning only, exit 0 (miss)
   * - SRAM view looser than the kit, ``check``
     - stop
     - 11 faults, exit 1
   * - the script's own copy of that view, ``check``
     - pass
     - 76 pins checked, exit 0
   * - cell view tighter than the limits, build
     - keep the kit's values
     - 0.9, 0.3 and 0.4 ns kept, 197 of the usual 200 values tightened, exit 0
   * - unchanged kit, build
     - as the flow's copy
     - every file equal to the run-time kit copy of the current build, 200 values tightened in each cell view
   * - trunk rule at 0.300 um on Metal4, ``check``
     - stop
     - stopped, exit 1

A trunk rule narrower than the plan's was tried on the LEF side as well. In a copy of the script's technology LEF
the Metal4 width of ``CLOCK_TRUNK`` was cut from 0.400 to 0.300 um, and ``check`` stopped with exit 1:

.. code-block:: text

   long_life: sg13g2_tech.lef: Metal4 trunk width 0.300 is under 2 times 0.20

The miss stands: the script cannot make synthesis stop, because synthesis does not end on an SDC error. The flow
still stops at its first timed layout stage, and the integration notes tell a chip team to read the synthesis log.
A trunk spacing under the kit's rule and a LEF changed outside the trunk rule were not tried.
