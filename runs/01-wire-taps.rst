Regularizer wire taps from the first cell count
===============================================

The regularizer's wire taps (``REG_WIRE_TAPS``) were fixed from the first
synthesis of the whole partition, at the slow corner with the aged derate and
the registers kept under their names. Each value was synthesized from the same
RTL (commit e421b8b) with the parameter overridden at the partition's top.

.. list-table::
   :header-rows: 1

   * - taps
     - cells
     - without buffers and ties
     - registers
     - cell area (um2)
     - worst slack before layout (ns)
   * - 1
     - 23,094
     - 21,449
     - 4,344
     - 386,478
     - -0.67
   * - 3
     - 33,281
     - 31,369
     - 5,577
     - 530,612
     - -0.80
   * - 5
     - 42,420
     - 40,236
     - 6,809
     - 664,367
     - not read

The specification asks for the value that comes nearest 17,000 cells per
partition, so ``REG_WIRE_TAPS`` is 1. Every value is well above the planned
17,000: the registers alone (4,344 at one tap, each with its reset pin) and
the 16-entry hit queue account for most of the difference. The slack is
synthesis's own estimate with ideal clocks and fan-out wires; placed timing is
recorded separately.

Cell area leaves out the four record SRAMs (385,067 um2 together).
