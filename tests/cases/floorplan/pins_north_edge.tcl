# smp_tdata[0] moved onto the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {smp_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {[$die xMin] + 20000}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 48}] [expr {$x + 24}] [$die yMax]
