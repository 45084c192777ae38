# Macros stand west to east in data-flow order. R0 puts the signal pins on the west edge and MY
# on the east edge. Sizes in um: fakeram_256x64 16.72 x 42, fakeram_256x128 16.72 x 84,
# fakeregfile_64x64 8.36 x 28.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set row_height 0.27

proc find_macros_by { master patterns } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lappend found [$inst getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# place_macro moves a macro up onto the M4 tracks, so a macro on the north edge starts one track
# lower where its height is no multiple of the pitch
set track [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($units)}]
proc north_edge { top height track } {
  return [expr {floor(($top - $height) / $track + 1e-6) * $track}]
}

proc expect_macros { names count what } {
  if { [llength $names] != $count } {
    error "macros: expected $count $what, found [llength $names]: $names"
  }
}

set codebook [find_macros_by fakeram_256x128 $::env(CODEBOOK_MACROS)]
set beam [find_macros_by fakeram_256x64 $::env(BEAM_MACROS)]
set gram [find_macros_by fakeram_256x64 $::env(GRAM_MACROS)]
set proj [find_macros_by fakeregfile_64x64 $::env(PROJ_MACROS)]
expect_macros $codebook 3 "codebook macros"
expect_macros $beam 1 "per-beam macros"
expect_macros $gram 8 "Gram banks"
expect_macros $proj 1 "projection register files"

set ram_width 16.72
set bank_height 42.0
set rf_height 28.0
set codebook_height 84.0
set pin_channel 20.0
set bank_channel 30.0

# codebook columns, centered, 50 um east of the core edge after the sample domain
# The first two face each other across a shared channel; the third stands back to back with the
# second and faces the beam weighting.
set codebook_y [expr {$core_bottom + round(($core_top - $core_bottom - $codebook_height) / 2 / $row_height) * $row_height}]
set x [expr {$core_left + 50.0}]
place_macro -macro_name [lindex $codebook 0] -location [list $x $codebook_y] -orientation MY
set x [expr {$x + $ram_width + $pin_channel}]
place_macro -macro_name [lindex $codebook 1] -location [list $x $codebook_y] -orientation R0
set x [expr {$x + $ram_width}]
place_macro -macro_name [lindex $codebook 2] -location [list $x $codebook_y] -orientation MY

# per-beam macro on the north edge, facing the codebook word register
set x [expr {$x + $ram_width + $pin_channel}]
place_macro -macro_name [lindex $beam 0] -location [list $x [north_edge $core_top $bank_height $track]] -orientation R0

# Gram banks on the north edge in back-to-back pairs, pins facing the channels between pairs
set x [expr {$x + $ram_width + $bank_channel}]
foreach {west east} $gram {
  place_macro -macro_name $west -location [list $x [north_edge $core_top $bank_height $track]] -orientation R0
  set x [expr {$x + $ram_width}]
  place_macro -macro_name $east -location [list $x [north_edge $core_top $bank_height $track]] -orientation MY
  set x [expr {$x + $ram_width + $bank_channel}]
}

# projection register file on the north edge, facing the last pair across its channel
place_macro -macro_name [lindex $proj 0] -location [list $x [north_edge $core_top $rf_height $track]] -orientation R0
