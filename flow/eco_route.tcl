# Detailed route of the ECO's rerouting round, one pass in an OpenROAD process of its own, started
# by eco.tcl after eco_reroute.tcl has written the round's cells, placed and globally routed.
#  1. read ECO_RR_ROUTE_IN: the round's database (pass 1) or the last pass's routed database
#  2. drop the wires of the nets of the pins in ECO_RR_DROP_PINS: pins that an earlier try of this
#     pass named in DRT-1231 (a pin without an access point). In run R15 the router stopped so on a
#     scan flop's SE pin at 60% of its first pass, on a net that the round had not changed, and a
#     second route in the same process kept the stopped try's 6,490 markers through iteration 19;
#     each try therefore starts from the database as it stood before the route.
#  3. find the router's V1 cuts that stand closer than the deck's corner spacing to a cell's own V1
#     cut (v1_corner.tcl), drop their nets' wires and block the cuts' places on V1
#  4. route in detail: the router keeps every net that still has wires and routes the others
#  5. unblock the places and count the V1 corner pairs again. With none left, or after ECO_V1_PASSES
#     passes, place the fillers, connect the supplies and write ECO_RR_OUT; otherwise write
#     ECO_RR_ROUTE_OUT for the next pass.
# The process prints its results as lines that start with "eco: route", which eco.tcl reads.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/v1_corner.tcl

set pass [eco_env ECO_RR_PASS 1]
set input [eco_env ECO_RR_ROUTE_IN 6_0_eco_rr_placed.odb]
read_db $::env(RESULTS_DIR)/$input
set block [ord::get_db_block]

foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "V1" } {
    error "eco: route pass $pass: $input holds a V1 obstruction, which only this script makes and removes"
  }
}

set dropped 0
set drop_file [eco_env ECO_RR_DROP_PINS ""]
if { $drop_file ne "" } {
  set in [open $drop_file]
  while { [gets $in pin_name] >= 0 } {
    if { $pin_name eq "" } {
      continue
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $slash < 0 || $inst eq "NULL" } {
      close $in
      error "eco: route pass $pass: DRT-1231 named $pin_name, which is not in the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" } {
      close $in
      error "eco: route pass $pass: no pin $pin_name"
    }
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr dropped
      puts "eco: route pass $pass: net [$net getName] of $pin_name loses its wires"
    }
  }
  close $in
}

set pairs [v1_corner_pairs]
puts "eco: route pass $pass: [llength $pairs] router V1 cuts closer than $::v1_corner_space nm to a\
  cell's V1 cut (of $::v1_router_cut_count) before the route"
foreach pair $pairs {
  puts "eco: route   $pair"
}
set obstructions [v1_corner_block $pairs]

set open 0
set unguided 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL" } {
    continue
  }
  incr open
  if { [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
puts "eco: route pass $pass: $open nets to route ($dropped for DRT-1231 pins), $unguided of them without guides"
if { $unguided > 0 } {
  error "eco: route pass $pass: $unguided nets to route have no guides"
}
if { $open == 0 } {
  puts "eco: route pass $pass: no net to route"
} else {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_[eco_env ECO_RR_TAG rr]_drc_$pass.rpt \
    -output_maze $::env(RESULTS_DIR)/6_0_eco_[eco_env ECO_RR_TAG rr]_maze.log \
    -droute_end_iter [eco_env ECO_ROUTE_END_ITERATION 19] -verbose 1
}
v1_corner_unblock $obstructions
if { ![design_is_routed] } {
  error "eco: route pass $pass left unrouted nets"
}

set pairs [v1_corner_pairs]
puts "eco: route pass $pass: [llength $pairs] router V1 corner pairs left (of $::v1_router_cut_count cuts)"
foreach pair $pairs {
  puts "eco: route   $pair"
}
if { [llength $pairs] > 0 && $pass < [eco_env ECO_V1_PASSES 2] } {
  orfs_write_db $::env(RESULTS_DIR)/[eco_env ECO_RR_ROUTE_OUT 6_0_eco_rr_routed.odb]
  puts "eco: route pass $pass written for another pass"
  exit
}
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/[eco_env ECO_RR_OUT 6_1_fill.odb]
puts "eco: route pass $pass: round rr written to [eco_env ECO_RR_OUT 6_1_fill.odb]"
