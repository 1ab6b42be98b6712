# The patch of patch.tcl with a second reader of n1
set eco_gates {
  {{g1} sg13g2_and2_1 X {n1} {{A {pin {d} Y}} {B {pin {e} Y}}}}
  {{g2} sg13g2_nand2b_1 Y {n2} {{A_N {new n1}} {B {pin {drive_f} X}}}}
  {{g3} sg13g2_a21o_1 X {y} {{A1 {pin {a} Y}} {A2 {pin {b} Y}} {B1 {new n2}}}}
  {{g4} sg13g2_inv_1 Y {z} {{A {new n1}}}}
}
set eco_endpoints {
  {{load} A {new y}}
  {{load2} A {new z}}
}
