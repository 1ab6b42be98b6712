# Scan flop swap

source $::env(FLOW_DIR)/load.tcl
open_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm $SCAN_ENABLE_PORT]
if {$enable_port eq "NULL"} {
  error "no port $SCAN_ENABLE_PORT"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $SCAN_ENABLE_PORT]
  $enable_port connect $enable_net
}

# Replace every plain flop by its scan twin under the same name, with the scan enable tied on. The twin has more
# pins, so the flop is made anew rather than swapped in place, and joins the placement group of the old one.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $SCAN_FLOP_PAIRS $plain]} {
    continue
  }
  set twin [$db findMaster [dict get $SCAN_FLOP_PAIRS $plain]]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# Leave no plain flop behind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![dict exists [lreverse $SCAN_FLOP_PAIRS] [$master getName]] &&
      [$master findMTerm SCE] eq "NULL" && [$master findMTerm GATE] eq "NULL"} {
    puts "warning: [$inst getName] ([$master getName]) has no scan twin"
  }
}
save_stage 2_scan_swap
