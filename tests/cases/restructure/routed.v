// Hand-written routed netlist for the check of eco/restructure.tcl: f_copy carries f through two inverters, f_bar
// carries it inverted, and the gate d is the nand of p and q
module routed (input a, b, d, e, f_in, p_in, q_in, output f_copy, f_bar, d_out);
  wire f, n1, n2, p, q;
  sg13g2_buf_1 drive_f (.A(f_in), .X(f));
  sg13g2_inv_2 copy_1 (.A(f), .Y(n1));
  sg13g2_inv_4 copy_2 (.A(n1), .Y(f_copy));
  sg13g2_inv_1 invert (.A(f), .Y(f_bar));
  sg13g2_buf_1 drive_p (.A(p_in), .X(p));
  sg13g2_buf_1 drive_q (.A(q_in), .X(q));
  sg13g2_nand2_1 d (.A(p), .B(q), .Y(d_out));
endmodule
