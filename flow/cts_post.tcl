set block [ord::get_db_block]

# macro clock pins onto the register tree
# Each macro gets a branch of its own from the input net of the nearest leaf buffer that drives
# flip-flops and is reached from the trunk through buffers only, so that the macro is clocked about
# at the level of the flip-flops around it and never behind a clock gate. The branch's buffers stand
# evenly from that leaf buffer to the pin, at most 44 um apart, so the leaf's input net gains no long
# stub.
proc output_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc ungated_leaf_buffers { net } {
  set leaves {}
  set next [list $net]
  while { [llength $next] } {
    set net [lindex $next 0]
    set next [lrange $next 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        # dummy loads of the tree builder have no output net
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend next $output
        }
      } elseif { [regexp {^(SDF|DFF)} $master] } {
        incr flops
      }
    }
    set driver [output_iterm $net]
    if { $flops > 0 && $driver ne "NULL" } {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

set units [$block getDbUnitsPerMicron]
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_repeater_pitch 30.0
set leaves [ungated_leaf_buffers [$block findNet core_clk_trunk]]
if { [llength $leaves] == 0 } {
  error "cts_post: no leaf buffer found under core_clk_trunk"
}
foreach entry $::macro_clock_pins {
  lassign $entry name pin_name
  set inst [$block findInst $name]
  set pin [$inst findITerm $pin_name]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }

  lassign [$best getLocation] best_x best_y
  set side [expr {[$pin_box xMin] < [[$inst getBBox] xMin] + 2 * $units ? -3 : 3}]
  set end_x [expr {$pin_x + $side * $units}]
  set stages [expr {max(1, int(ceil($best_distance / double($macro_repeater_pitch * $units))))}]
  set net [[$best findITerm A] getNet]
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_[$inst getId]_${pin_name}_$stage]
    set fraction [expr {$stages == 1 ? 0.5 : double($stage) / ($stages - 1)}]
    set x [expr {int($best_x + ($end_x - $best_x) * $fraction)}]
    set y [expr {int($best_y + ($pin_y - $best_y) * $fraction)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    # A net named like an instance makes its SPEF nodes (net:N) read as that instance's pins.
    set net [odb::dbNet_create $block [$buffer getName]_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  puts "cts_post: $name $pin_name on $stages buffers from beside [$best getName],\
    [format %.1f [expr {$best_distance / double($units)}]] um away"
}
global_connect
detailed_placement

# port budgets and repair against the built tree
# The flow has dropped SDC_FILE by this stage, so the path comes in under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# core clock groups brought to a common arrival (cts_balance.tcl)
source $::env(FLOW_DIR)/cts_balance.tcl
cts_balance::run 0.75
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock core_clk
report_clock_latency -clock smp_clk

# setup first, then hold, each only where the configuration asks for it
if { $::env(CTS_REPAIR_SETUP) } {
  repair_timing_helper -setup
}
if { $::env(CTS_REPAIR_HOLD) } {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
report_wns
report_tns
report_worst_slack -min
