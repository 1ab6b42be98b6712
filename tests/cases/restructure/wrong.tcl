# Wrong on purpose: f enters inverted
set rewrites {
  {y {g1 g2 g3} {
    {ab sg13g2_nand2_1 Y ab {{A {pin a Y}} {B {pin b Y}}}}
    {de sg13g2_nand2_1 Y de {{A {pin d Y}} {B {pin e Y}}}}
    {nf sg13g2_inv_1 Y nf {{A {pin drive_f X}}}}
    {g3 sg13g2_nand3_1 Y y {{A {new ab}} {B {new de}} {C {new nf}}}}
  }}
}
