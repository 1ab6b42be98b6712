# Timing-driven form of the patch's read request term
#
# The patch's term for the drain's read request (the net that drives the read enables of the merge banks and the
# descriptor writes) reads the write buffer's address match (remap18166, _22057_) and the insert stage's sample
# match (_21611_, _22002_). All four come from the routed top and arrive 6.8 to 7.3 ns into the 8.53 ns period at
# the slow corner; in the released top the address match reached the descriptor writes with 0.415 ns to spare at
# sign-off. The synthesized form (an a21o whose third input comes through an and2, a nand2b and a nand3) puts the
# sample match four gates deep, and reads _21611_ where it stands, far from the other gates. Here both matches go
# through two gates (nand-nand). The sample match reads the released top's own copy of _21611_, whose wire already
# runs to _22002_ (rebuffer17303), and takes the drain's hold for its last entry (_06560_, from gates of the patch
# some 450 um away) through a large inverter that drives that wire. The output's credit (_06566_ and _06589_, by
# 6.2 ns) enters the last gate. The last gate is built twice, so that the descriptor writes' gate (_24926_) has one
# of its own.
#
#   _06591_ = (_22057_ & remap18166) | (_21611_ & _22002_ & ~_06560_) | ~_06566_ | ~_06589_
set aliases {
  {{pin rebuffer17303 Y} {pin _21611_ Y}}
}
set rewrites {
  {_06591_ {_25301_ _25300_ _25271_ _25089_} {
    {_25301_hold sg13g2_inv_8 Y _25301_hold {{A {new _06560_}}}}
    {_25301_early sg13g2_and2_1 X _25301_early {{A {new _06566_}} {B {new _06589_}}}}
    {_25301_query sg13g2_nand2_2 Y _25301_query {{A {pin _22057_ Y}} {B {pin remap18166 Y}}}}
    {_25301_sample sg13g2_nand3_1 Y _25301_sample {{A {pin _22002_ Y}} {B {pin rebuffer17303 Y}} {C {new _25301_hold}}}}
    {_25301_copy sg13g2_nand3_1 Y _25301_copy {{A {new _25301_query}} {B {new _25301_sample}} {C {new _25301_early}}}}
    {_25301_ sg13g2_nand3_1 Y _06591_ {{A {new _25301_query}} {B {new _25301_sample}} {C {new _25301_early}}}}
  } {
    {_24806_ A {new _25301_copy}}
    {remap18178_copy A {new _25301_copy}}
  }}
}

