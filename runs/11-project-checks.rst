The project's own checks on the routed levels
=============================================

``make scan-shift four-state flat-timing`` on the routed netlists of the
frozen RTL (partition from the flow of commit 54bfcd1, top from the run
recorded in 09-top-port-skew-shift-hold).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, partition
     - passes, 4 chains
   * - scan shift, whole block
     - passes, 20 chains at the pins
   * - four-state simulation
     - passes: 8,747 cycles after the resets at their minimum length, no control output unknown
   * - flat timing
     - fails: hold -0.050 ns on ``prim_data`` outputs

.. code-block:: text

   mode       corner    setup  setup tns     hold   hold tns edge setup  edge hold
   func       slow      0.529      0.000   -0.050     -0.548      1.401      0.470
   func       fast      3.270      0.000   -0.036     -0.825      3.500      0.153
   func_fresh slow      0.904      0.000    0.030      0.000      1.649      0.555
   func_fresh fast      3.374      0.000   -0.004     -0.021      3.598      0.186
   shift      slow     12.864      0.000   -0.050     -0.567     12.864      0.470
   shift      fast     21.551      0.000   -0.036     -1.018     21.551      0.153

Every path across a partition's edge meets setup and hold (the edge
columns). The only misses are output hold on ``prim_data``: its budget of
zero minimum delay counts from the mean clock arrival of the registers, and
in the flat view that mean includes the partitions' registers, whose trees
start later (2.72 ns against 1.87 ns among the top's own registers). In the
top's own sign-off run, which times the partitions through their timing
views, the same outputs pass. The fix is a small hold delay on those
outputs, placed by an ECO on the routed top; it was not made in this run and
the miss stands in ``signoff/pending``. The flat view also reports the clock
tap that drives the four partitions at a fanout of 12 once the partitions'
own first clock buffers are counted, against 8 in the top's own check.

Across both levels at the slow corner in mode ``func`` the core clock reaches
its registers between 1.762 ns (the distributor's lane registers in the
rings) and 2.851 ns (a partition's lane input register), a skew of 1.089 ns
over the whole block; the AXI clock between 0.778 and 0.928 ns. Timing of
every path across a partition's edge allows for it (edge columns above).

The flat run reads parasitics extracted by the flow with one extraction
model at both corners, so its slow-corner setup is a little optimistic
against the sign-off's corner RC.
