# Wrong on purpose: as expand.tcl, but the a21o reads p twice and q not at all
set expand {d}
set rewrites {
  {y {g1 g2 g3} {
    {ab sg13g2_nand2_1 Y ab {{A {pin a Y}} {B {pin b Y}}}}
    {ne sg13g2_inv_1 Y ne {{A {pin e Y}}}}
    {de sg13g2_a21o_1 X de {{A1 {pin drive_p X}} {A2 {pin drive_p X}} {B1 {new ne}}}}
    {g3 sg13g2_nand3_1 Y y {{A {new ab}} {B {new de}} {C {pin drive_f X}}}}
  }}
}
