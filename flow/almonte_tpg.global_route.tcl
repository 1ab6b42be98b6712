# Top routing capacity by region

# The rings and channels hold only their fenced registers and repair buffers, so the level's layer adjustments
# keep a small reserve for pin access there. The strip's logic is dense, and its box is cut further to the
# reserve that the logic needs, since a region's cut applies to what the layer adjustment left. The cut starts a
# little above the array, because it covers every routing cell that it touches, and the row of cells across the
# array's top edge holds the channels' mouths.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set array_top 0
foreach partition [instances_of $PARTITION_MASTER] {
  set array_top [expr {max($array_top, [[$partition getBBox] yMax])}]
}
set die [$block getDieArea]
set strip [list [expr {[$die xMin] / double($dbu)}] [expr {$array_top / double($dbu) + $GRT_STRIP_OFFSET}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set layer_adjustments [dict create {*}$GRT_LAYER_ADJUSTMENTS]
foreach {layer reserve} $GRT_STRIP_ADJUSTMENTS {
  set left [expr {1.0 - [dict get $layer_adjustments $layer]}]
  set cut [expr {1.0 - (1.0 - $reserve) / $left}]
  set_global_routing_region_adjustment $strip -layer $layer -adjustment $cut
  puts [format "strip: %s keeps %.2f of its tracks (cut %.3f on the level's %.2f)" $layer [expr {1.0 - $reserve}] \
    $cut [dict get $layer_adjustments $layer]]
}
