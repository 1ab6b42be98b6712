// Hand-written routed netlist for the check of eco/restructure.tcl: f_copy carries f through two inverters, and
// f_bar carries it inverted
module routed (input a, b, d, e, f_in, output f_copy, f_bar);
  wire f, n1, n2;
  sg13g2_buf_1 drive_f (.A(f_in), .X(f));
  sg13g2_inv_2 copy_1 (.A(f), .Y(n1));
  sg13g2_inv_4 copy_2 (.A(n1), .Y(f_copy));
  sg13g2_inv_1 invert (.A(f), .Y(f_bar));
endmodule
