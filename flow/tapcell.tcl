# Channels under 14 um between macros are too narrow for placed logic: they get a hard placement
# blockage and lose their taps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set narrow [expr {round(14.0 * $units)}]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

set channels {}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if { $first eq $second } {
      continue
    }
    set b [$second getBBox]
    set gap_x [expr {[$b xMin] - [$a xMax]}]
    set gap_y [expr {[$b yMin] - [$a yMax]}]
    set y_low [expr {max([$a yMin], [$b yMin])}]
    set y_high [expr {min([$a yMax], [$b yMax])}]
    set x_low [expr {max([$a xMin], [$b xMin])}]
    set x_high [expr {min([$a xMax], [$b xMax])}]
    if { $gap_x > 0 && $gap_x < $narrow && $y_high > $y_low } {
      lappend channels [list [$a xMax] $y_low [$b xMin] $y_high]
    }
    if { $gap_y > 0 && $gap_y < $narrow && $x_high > $x_low } {
      lappend channels [list $x_low [$a yMax] $x_high [$b yMin]]
    }
  }
}

foreach channel $channels {
  set blockage [odb::dbBlockage_create $block {*}$channel]
  puts "tapcell: narrow channel blocked at [lmap c $channel {expr {$c / double($units)}}] um"
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set removed 0
foreach channel $channels {
  lassign $channel x_low y_low x_high y_high
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_WELLTAP" } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "tapcell: [llength $channels] narrow channels, $removed taps removed from them"
