Power of release 1.3.1
======================

The power of release 1.3.1 by group and by unit, from its clean rebuild (run record *Clean rebuild of release
1.3.1*, commit 6615ddc): the sign-off's power check on the testbench's ``workload`` run at the typical corner, on the
routed netlists with the sign-off's own parasitics. The check writes the power of every instance
(``power/instances.tsv`` of its run folder); ``scripts/power_table.py`` sums it by group and unit, with the routed
netlist that the check read and the Liberty files that give each pin's direction::

   python3 scripts/power_table.py --instances build/signoff/tpg_partition/power/instances.tsv \
     --netlist build/signoff/tpg_partition/layout/final.v --liberty <typical cell Liberty> \
     --liberty build/signoff/tpg_partition/power/macro0.lib --liberty build/signoff/tpg_partition/power/macro1.lib \
     --clock-port clk

A cell belongs to the clock network if a clock port reaches its input through buffers, inverters, multiplexers and
clock gates alone; registers and macros belong to the unit that their name begins with, and every other cell to
the unit whose registers and macros its output reaches first. The groups' sums equal the sign-off's own figures
(partition: clock network 7.551, sequential 29.007, combinational 3.729, macros 25.972 mW; top: sequential 29.446
mW, clock network 10.227 against the check's 10.208 mW, the difference being clock cells that the script counts as
the network and the check does not). At the top the four partitions count with the partition's own figure, as the
check takes them. The activity comes from a simulation without cell delays, so glitches are not counted, as the
check notes.

Partition, 66.259 mW
--------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock network
     - sequential
     - combinational
     - macros
     - total
     - share
   * - ``g_history``
     - 0.033
     - 0.000
     - 0.446
     - 19.565
     - 20.044
     - 30.3%
   * - ``u_hit_queue``
     - 2.969
     - 9.995
     - 0.071
     - 0.000
     - 13.035
     - 19.7%
   * - ``u_config``
     - 1.742
     - 6.239
     - 0.015
     - 0.000
     - 7.995
     - 12.1%
   * - ``u_front``
     - 0.903
     - 4.866
     - 1.345
     - 0.000
     - 7.113
     - 10.7%
   * - ``u_open_hit_sram``
     - 0.011
     - 0.000
     - 0.047
     - 6.407
     - 6.465
     - 9.8%
   * - ``u_regularizer``
     - 0.783
     - 4.085
     - 1.259
     - 0.000
     - 6.127
     - 9.2%
   * - ``u_coupled``
     - 0.668
     - 2.232
     - 0.410
     - 0.000
     - 3.310
     - 5.0%
   * - ``u_hit_finder``
     - 0.380
     - 1.292
     - 0.091
     - 0.000
     - 1.763
     - 2.7%
   * - ``u_low_rx``
     - 0.040
     - 0.163
     - 0.000
     - 0.000
     - 0.203
     - 0.3%
   * - own registers
     - 0.022
     - 0.125
     - 0.045
     - 0.000
     - 0.192
     - 0.3%
   * - ``u_reset_sync``
     - 0.000
     - 0.011
     - 0.000
     - 0.000
     - 0.011
     - 0.0%
   * - block ports
     - 0.000
     - 0.000
     - 0.002
     - 0.000
     - 0.002
     - 0.0%
   * - total
     - 7.551
     - 29.007
     - 3.729
     - 25.972
     - 66.259
     - 100.0%

Of the registers' 29.0 mW, 16.2 mW is in registers that only hold between loads: the hit queue's 2,112 entry bits
(9.5 mW) and the configuration unit's 1,206 pedestal, shadow and copy bits (6.0 mW), which load on a bus write or
a hit and otherwise take their clock for nothing. With their share of the clock network (4.7 mW) they are 31% of
the partition. The record SRAMs take 26.0 mW: each of the three history SRAMs 6.5 mW, a read and a write on nearly
every strobe, and the open-hit SRAM 6.4 mW, the same, though most of its words are 0 (no open hit) and are read and
written back as 0. The pipeline units (front end, recursions, regularizer, hit finder) take 18.3 mW, most of it in
registers that move on every strobe.

Top, 310.135 mW
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock network
     - sequential
     - combinational
     - macros
     - total
     - share
   * - ``u_part3``
     - 0.080
     - 0.000
     - 0.020
     - 66.259
     - 66.359
     - 21.4%
   * - ``u_part2``
     - 0.042
     - 0.000
     - 0.002
     - 66.259
     - 66.303
     - 21.4%
   * - ``u_part0``
     - 0.041
     - 0.000
     - 0.002
     - 66.259
     - 66.302
     - 21.4%
   * - ``u_part1``
     - 0.041
     - 0.000
     - 0.002
     - 66.259
     - 66.302
     - 21.4%
   * - ``u_merge``
     - 6.458
     - 21.411
     - 0.410
     - 0.065
     - 28.345
     - 9.1%
   * - ``u_distributor``
     - 1.245
     - 2.591
     - 0.785
     - 0.000
     - 4.621
     - 1.5%
   * - ``u_passthrough_low``
     - 0.716
     - 1.602
     - 1.808
     - 0.000
     - 4.127
     - 1.3%
   * - ``u_passthrough_high``
     - 0.618
     - 1.542
     - 1.877
     - 0.000
     - 4.037
     - 1.3%
   * - ``u_regfile``
     - 0.575
     - 1.872
     - 0.016
     - 0.000
     - 2.463
     - 0.8%
   * - ``u_axi_slave``
     - 0.202
     - 0.266
     - 0.002
     - 0.000
     - 0.470
     - 0.2%
   * - block ports
     - 0.000
     - 0.000
     - 0.430
     - 0.000
     - 0.430
     - 0.1%
   * - ``u_exchange_v``
     - 0.177
     - 0.074
     - 0.000
     - 0.000
     - 0.252
     - 0.1%
   * - ``u_exchange_u``
     - 0.030
     - 0.072
     - 0.000
     - 0.000
     - 0.102
     - 0.0%
   * - ``u_core_reset_sync``
     - 0.000
     - 0.011
     - 0.007
     - 0.000
     - 0.018
     - 0.0%
   * - ``u_axi_reset_sync``
     - 0.000
     - 0.005
     - 0.000
     - 0.000
     - 0.005
     - 0.0%
   * - total
     - 10.227
     - 29.446
     - 5.361
     - 265.100
     - 310.135
     - 100.0%

The partitions are 85.5% of the block. Of the top's own 45 mW, the merge takes 28.3 mW, 21.4 mW of it in its
registers, most of them queue and descriptor registers that load on a write.

What this decided
-----------------

The changes of release 2.0 go first at the rows that hold the most power that does no work: the clock pins of the
hit queue's entries and the configuration registers (partition, sequential and clock network, 21 mW), and the
open-hit SRAM's reads and writes of idle words (partition, macros, 6.4 mW). The history SRAMs' accesses all carry
new words, and the pipeline's registers move with every strobe, so they stay. The top's merge registers are the
largest row of the top's own logic (record *Power changes of release 2.0*).
