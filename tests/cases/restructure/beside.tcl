# Right: as right.tcl, with the last gate, which reads drive_f's output, standing beside it
set rewrites {
  {y {g1 g2 g3} {
    {ab sg13g2_nand2_1 Y ab {{A {pin a Y}} {B {pin b Y}}}}
    {de sg13g2_nand2_1 Y de {{A {pin d Y}} {B {pin e Y}}}}
    {g3 sg13g2_nand3_1 Y y {{A {new ab}} {B {new de}} {C {pin drive_f X}}}}
  }}
}
set beside {
  {g3 drive_f}
}
