# west edge: the sample domain; east edge: everything else; no pins on the long edges
set west_pins {}
set east_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if { [string match smp_* $name] } {
    lappend west_pins $name
  } else {
    lappend east_pins $name
  }
}

# clocks at mid-edge, where their trees start
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set right [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
place_pin -pin_name smp_clk -layer M4 -location [list 0 $middle] -pin_size {0.024 0.024} -force_to_die_boundary
place_pin -pin_name core_clk -layer M4 -location [list $right $middle] -pin_size {0.024 0.024} -force_to_die_boundary

# sides, and buses in bit order
set_io_pin_constraint -region left:* -pin_names [lsearch -all -inline -not $west_pins smp_clk]
set_io_pin_constraint -region right:* -pin_names [lsearch -all -inline -not $east_pins core_clk]
foreach bus {smp_tdata pkt_in_tdata pkt_out_tdata} {
  set bits [lmap port [get_ports $bus\[*\]] {get_name $port}]
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary $bits]
}
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude bottom:*
