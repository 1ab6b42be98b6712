# Wrong on purpose: as expand.tcl, but d is not listed for expansion, so its inputs are not the old form's
set rewrites {
  {y {g1 g2 g3} {
    {ab sg13g2_nand2_1 Y ab {{A {pin a Y}} {B {pin b Y}}}}
    {ne sg13g2_inv_1 Y ne {{A {pin e Y}}}}
    {de sg13g2_a21o_1 X de {{A1 {pin drive_p X}} {A2 {pin drive_q X}} {B1 {new ne}}}}
    {g3 sg13g2_nand3_1 Y y {{A {new ab}} {B {new de}} {C {pin drive_f X}}}}
  }}
}
