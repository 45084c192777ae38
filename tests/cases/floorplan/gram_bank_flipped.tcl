# one Gram bank mirrored in place, so that its pins face its partner
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0" && ![string match *beam_mem* [$inst getName]] } {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    break
  }
}
