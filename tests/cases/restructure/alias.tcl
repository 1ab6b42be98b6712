# Right: as right.tcl, with f read from its copy behind two inverters, and a second last gate for the reader load
set aliases {
  {{pin copy_2 Y} {pin drive_f X}}
}
set rewrites {
  {y {g1 g2 g3} {
    {ab sg13g2_nand2_1 Y ab {{A {pin a Y}} {B {pin b Y}}}}
    {de sg13g2_nand2_1 Y de {{A {pin d Y}} {B {pin e Y}}}}
    {y2 sg13g2_nand3_1 Y y2 {{A {new ab}} {B {new de}} {C {pin copy_2 Y}}}}
    {g3 sg13g2_nand3_1 Y y {{A {new ab}} {B {new de}} {C {pin copy_2 Y}}}}
  } {
    {load A {new y2}}
  }}
}
