# Timing-driven form of the patch's read request term
#
# The patch's term for the drain's read request (the net that drives the read enables of the merge banks and the
# descriptor writes) is
#
#   _06591_ = (_22057_ & remap18166) | (_22002_ & _21611_ & ~_06560_) | ~(_06566_ & _06589_)
#
# with the write buffer's address match (remap18166 and _22057_), the insert stage's sample match (_22002_ and
# _21611_), the drain's hold for its last entry (_06560_, from gates of the patch some 900 um away) and the output's
# credit (_06566_ and _06589_). The matches come from the routed top at 6.8 to 7.3 ns into the 8.53 ns period at
# the slow corner, and the descriptor writes' gate (_24926_) that the term drives leaves little more: both edges of
# the term are late, its fall by about 0.3 ns more than its rise, since the paths after _24926_ are slower that way.
# The synthesized form (an a21o whose third input comes through an and2, a nand2b and a nand3) puts the sample match
# four gates deep.
#
# Here the last gate is a nand2 of two terms, each one gate deep from the late nets:
#   sample  = nand3(_22002_, _21611_, ~_06560_), where the released top's own copy of _21611_ (rebuffer17303), whose
#             wire already runs to _22002_, is read, and ~_06560_ comes from a large inverter that drives the long
#             wire;
#   query   = a21oi(match, _22057_, late) = ~((_22057_ & remap18166) | ~(_06566_ & _06589_)), with
#             late = nand2(_06589_, _06566_).
# remap18166 is the nand3 of _22094_ (an and3 of _22081_, _22093_ and _22004_), remap18165 and _22106_. Its rise,
# the address match's late edge, comes 0.34 ns after _22081_ falls, through the and3 and the nand3, and it drove the
# released a21o as well as the patch's gate. Here the rewrite reads through both gates: match =
# nand2(_22081_, rest) with rest = and4(_22093_, remap18165, _22106_, _22004_), which arrive earlier, so that the
# late edge passes one gate instead of two, and remap18166 keeps the released load alone. _22081_ is a nand4 of the
# smallest size whose own input is slow: match stands beside it, at the smallest size, and drives the wire on.
# The last gate is built twice, so that the descriptor writes' gate (_24926_) has one of its own.
set aliases {
  {{pin rebuffer17303 Y} {pin _21611_ Y}}
}
set expand {remap18166 _22094_}
set rewrites {
  {_06591_ {_25301_ _25300_ _25271_ _25089_} {
    {_25301_hold sg13g2_inv_8 Y _25301_hold {{A {new _06560_}}}}
    {_25301_late sg13g2_nand2_1 Y _25301_late {{A {new _06589_}} {B {new _06566_}}}}
    {_25301_sample sg13g2_nand3_1 Y _25301_sample {{A {pin _22002_ Y}} {B {pin rebuffer17303 Y}} {C {new _25301_hold}}}}
    {_25301_rest sg13g2_and4_1 X _25301_rest {{A {pin _22093_ Y}} {B {pin remap18165 X}} {C {pin _22106_ Y}} {D {pin _22004_ Y}}}}
    {_25301_match sg13g2_nand2_1 Y _25301_match {{A {pin _22081_ Y}} {B {new _25301_rest}}}}
    {_25301_query sg13g2_a21oi_1 Y _25301_query {{A1 {new _25301_match}} {A2 {pin _22057_ Y}} {B1 {new _25301_late}}}}
    {_25301_copy sg13g2_nand2_1 Y _25301_copy {{A {new _25301_sample}} {B {new _25301_query}}}}
    {_25301_ sg13g2_nand2_2 Y _06591_ {{A {new _25301_sample}} {B {new _25301_query}}}}
  } {
    {_24806_ A {new _25301_copy}}
    {remap18178_copy A {new _25301_copy}}
  }}
}
set beside {
  {_25301_match _22081_}
}
