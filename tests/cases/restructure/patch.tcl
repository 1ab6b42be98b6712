# Hand-written patch for the check of eco/restructure.tcl: y = (a & b) | n2, with n2 = (d & e) | ~f through a nand2b
set eco_gates {
  {{g1} sg13g2_and2_1 X {n1} {{A {pin {d} Y}} {B {pin {e} Y}}}}
  {{g2} sg13g2_nand2b_1 Y {n2} {{A_N {new n1}} {B {pin {drive_f} X}}}}
  {{g3} sg13g2_a21o_1 X {y} {{A1 {pin {a} Y}} {A2 {pin {b} Y}} {B1 {new n2}}}}
}
set eco_endpoints {
  {{load} A {new y}}
}
