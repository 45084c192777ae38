# the first codebook column moved to leave a 10 um channel beside the second, with no blockage
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    lappend columns [list [[$inst getBBox] xMin] $inst]
  }
}
set columns [lsort -integer -index 0 $columns]
set first [lindex $columns 0 1]
set second [lindex $columns 1 1]
set width [[$first getBBox] getDX]
$first setPlacementStatus PLACED
$first setLocation [expr {[[$second getBBox] xMin] - $width - 10000}] [[$first getBBox] yMin]
$first setPlacementStatus FIRM
