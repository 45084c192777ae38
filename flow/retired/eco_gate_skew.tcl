# Useful skew at clock gates, for the ECO's rerouting round (eco_reroute.tcl), after re-driving.
#
# A clock gate's enable is checked against the gate's own clock pin, which the tree reaches one
# level before the registers behind the gate. In run R18 the enables of Gram bank 7's port clock
# gates (u_port_icg.u_cell_3 to u_cell_8, at x = 369 to 374 um) still missed setup at SS by up to
# 8.0 ps after re-driving: the enable comes from the address decode at x = 249 um through a chain
# of buffers that runs round bank pair 4/5, with no point of its tree near the gates. The gates'
# registers (the bank's port registers) launch into the bank's macro and take their inputs from the
# address multiplexer, paths with room to spare, so a buffer on the gates' clock pins delays the
# gates and their registers together and gives the enable that time.
#
# For the clock gates whose enable is short of margin (ps), grouped by the net that clocks them,
# one cell (a buffer) is put on that net ahead of their clock pins, beside them. The buffer stays
# only if the gates' worst enable slack improves, the worst setup slack of the paths launched by
# the registers behind the gates stays at least margin (or no worse than before where it was
# less), and the worst hold slack at those registers' inputs and over the design stays at least
# hold_margin (or no worse than before); otherwise the gates go back on their net and the buffer is
# removed. The new net has no parasitics in this session; the changed nets are judged by the next
# extraction and by sign-off. Returns the buffers kept.

proc gate_skew_slacks { gates } {
  set enable 1e9
  set launch 1e9
  set capture 1e9
  foreach gate $gates {
    set enable [expr { min($enable, [get_property [get_pins -of_objects $gate -filter "name == ENA"] slack_max]) }]
    set gclk [get_pins -of_objects $gate -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $gclk] -filter "direction == input"] {
      set inst [$load instance]
      foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set launch [expr { min($launch, [get_property $out slack_max]) }]
      }
      foreach in [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if { [get_name $in] ne "CLK" } {
          set capture [expr { min($capture, [get_property $in slack_min]) }]
        }
      }
    }
  }
  return [list $enable $launch $capture]
}

proc eco_gate_skew { margin hold_margin cell report } {
  set out [open $report w]
  set block [ord::get_db_block]
  # the short enables, grouped by the gates' clock nets
  set groups [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pin [$path_end pin]
    if { [$pin is_top_level_port] || [get_name $pin] ne "ENA" } {
      continue
    }
    set gate [$pin instance]
    if { ![string match ICG* [get_name [$gate liberty_cell]]] } {
      continue
    }
    set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
    set clock_net [get_nets -of_objects $clock_pin]
    dict lappend groups [get_full_name $clock_net] $gate
  }
  puts $out "gate skew: [dict size $groups] clock nets with clock gates whose enable is short of $margin ps"
  set kept {}
  set made 0
  dict for {net_name gates} $groups {
    set gates [lsort -unique $gates]
    lassign [gate_skew_slacks $gates] enable0 launch0 capture0
    set hold0 [worst_slack -min]
    set db_net [sta::sta_to_db_net [get_nets $net_name]]
    set loads {}
    set sx 0
    set sy 0
    foreach gate $gates {
      set term [sta::sta_to_db_pin [get_pins -of_objects $gate -filter "name == CLK"]]
      lappend loads $term
      lassign [$term getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
    set x [expr { $sx / [llength $gates] / 1000.0 }]
    set y [expr { $sy / [llength $gates] / 1000.0 }]
    set name "eco_gate_skew_$made"
    set buffer [insert_buffer -buffer_cell $cell -net $net_name \
      -load_pins [lmap gate $gates { get_full_name [get_pins -of_objects $gate -filter "name == CLK"] }] \
      -location [list $x $y] -buffer_name $name -net_name "${name}_net"]
    incr made
    lassign [gate_skew_slacks $gates] enable1 launch1 capture1
    set hold1 [worst_slack -min]
    set keep [expr { $enable1 > $enable0 && $launch1 >= min($launch0, $margin) &&
                     $capture1 >= min($capture0, $hold_margin) && $hold1 >= min($hold0, $hold_margin) }]
    set line [format "gate skew: %s, %d gates: enable %.1f to %.1f ps, setup from their registers %.1f to %.1f ps,\
      hold at their registers %.1f to %.1f ps, worst hold %.1f to %.1f ps" $net_name [llength $gates] $enable0 $enable1 \
      $launch0 $launch1 $capture0 $capture1 $hold0 $hold1]
    if { $keep } {
      lappend kept [get_full_name $buffer]
      puts $out "$line: [get_full_name $buffer] kept"
      continue
    }
    # taken back: the gates on their net again, the buffer and its net gone
    set db_buffer [sta::sta_to_db_inst $buffer]
    set out_net [[$db_buffer findITerm Y] getNet]
    foreach term $loads {
      $term disconnect
      $term connect $db_net
    }
    odb::dbInst_destroy $db_buffer
    if { $out_net ne "NULL" && [llength [$out_net getITerms]] == 0 } {
      odb::dbNet_destroy $out_net
    }
    lassign [gate_skew_slacks $gates] enable2 launch2 capture2
    puts $out [format "%s: taken back (enable %.1f ps again)" $line $enable2]
  }
  puts $out "gate skew: [llength $kept] buffers kept of $made tried"
  close $out
  puts [exec grep {^gate skew} $report]
  return $kept
}
