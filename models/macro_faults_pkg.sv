// Fault setting for the register file model
/* verilator lint_off DECLFILENAME */
package macro_faults;

  timeunit 1ns;
  timeprecision 1ps;

  // A testbench sets stuck_path to one macro's hierarchical name (as %m prints it)
  // to make that instance write bit stuck_bit as 1 on every write.
  string stuck_path = "";
  /* verilator lint_off UNUSEDSIGNAL */
  int stuck_bit = 0;
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
