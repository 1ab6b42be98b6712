// Lockstep totals
package tpg_lockstep_pkg;

  localparam int PRINTED_MISMATCHES = 20;

  int partitions = 0;
  int finished = 0;
  longint fewest_cycles = -1;
  longint mismatches = 0;
  int printed = 0;

endpackage
