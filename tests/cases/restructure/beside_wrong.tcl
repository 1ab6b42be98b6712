# Wrong on purpose: as beside.tcl, but the gate put beside drive_f does not read its output
set rewrites {
  {y {g1 g2 g3} {
    {ab sg13g2_nand2_1 Y ab {{A {pin a Y}} {B {pin b Y}}}}
    {de sg13g2_nand2_1 Y de {{A {pin d Y}} {B {pin e Y}}}}
    {g3 sg13g2_nand3_1 Y y {{A {new ab}} {B {new de}} {C {pin drive_f X}}}}
  }}
}
set beside {
  {ab drive_f}
}
