# writes the die, macros and placed cells of a database as text for layout_picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_TXT) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  if { $kind eq "cell" && [string match *TAP* [$master getName]] } {
    continue
  }
  puts $out "$kind [$inst getName] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]"
}
close $out
