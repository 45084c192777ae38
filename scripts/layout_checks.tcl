set project [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
set platform /opt/orfs/flow/platforms/asap7

# clock network
# Nets reached from a clock port through buffers, inverters and clock gates. A net is marked trunk
# when every load on it is such a cell, and leaf when it reaches a register, a macro or anything else.
proc clock_network { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    return {}
  }
  set nets {}
  set next [list [$bterm getNet]]
  while { [llength $next] } {
    set net [lindex $next 0]
    set next [lrange $next 1 end]
    if { [dict exists $nets $net] } {
      continue
    }
    set tree_loads 0
    set other_loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|CKINV|INV|HB|ICG)} [[$inst getMaster] getName]] } {
        incr tree_loads
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      } else {
        incr other_loads
      }
    }
    dict set nets $net [expr {$tree_loads > 0 && $other_loads == 0 ? "trunk" : "leaf"}]
  }
  return $nets
}

# timing session for one corner and mode, started by the main run below
if { [info exists ::env(LAYOUT_SESSION)] } {
  lassign $::env(LAYOUT_SESSION) corner mode
  proc tell { args } {
    puts "layout_checks_session: [join $args]"
  }
  proc stop { message } {
    tell error $message
    exit 1
  }

  # libraries of the corner
  # SLVT views are read as well, so that a layout holding SLVT cells is timed rather than left unlinked.
  foreach vt {L R SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${date}.lib*]
      if { [llength $found] != 1 } {
        stop "no single $family ${vt}VT $corner library ([llength $found] found)"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    if { ![file exists $platform/lib/NLDM/$master.lib] } {
      stop "no library $master.lib"
    }
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_db $::env(LAYOUT_ODB)
  if { [info exists ::env(CHECK_SPOIL)] } {
    source $::env(CHECK_SPOIL)
  }
  set block [ord::get_db_block]

  # constraints of the mode with the flow's layer RC
  cd $project
  set ::env(PLATFORM_DIR) $platform
  set ::env(FLOW_DIR) $project/flow
  source flow/stage_setup.tcl
  if { ![file exists flow/constraints/$mode.sdc] } {
    stop "no constraints flow/constraints/$mode.sdc"
  }
  read_sdc flow/constraints/$mode.sdc
  foreach clock {core_clk smp_clk} {
    if { [llength [get_clocks -quiet $clock]] != 1 } {
      stop "$mode.sdc defines no clock $clock"
    }
  }
  set_propagated_clock [all_clocks]
  if { [info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne "" } {
    read_spef $::env(LAYOUT_SPEF)
    tell parasitics spef
  } else {
    estimate_parasitics -placement
    tell parasitics estimated
  }
  set ps [sta::time_sta_ui 1e-12]

  # slew at every pin of both clock networks
  foreach clock {core_clk smp_clk} {
    set nets [clock_network $block $clock]
    if { [dict size $nets] == 0 } {
      stop "no net behind the port $clock"
    }
    set slews {}
    set unresolved 0
    dict for {net role} $nets {
      foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if { $pin eq "NULL" || $pin eq "" } {
          incr unresolved
          continue
        }
        lappend slews [list $name [get_property $pin slew_max]]
      }
      foreach bterm [$net getBTerms] {
        lappend slews [list [$bterm getName] [get_property [get_ports [$bterm getName]] slew_max]]
      }
    }
    if { $unresolved > 0 } {
      stop "$unresolved pins of the $clock network are unknown to timing"
    }
    set slews [lsort -real -decreasing -index 1 $slews]
    set over 0
    foreach entry $slews {
      set slew [expr {[lindex $entry 1] / $ps}]
      if { $slew > 60.0 } {
        if { [incr over] <= 10 } {
          tell over $clock [lindex $entry 0] [format %.1f $slew]
        }
      }
    }
    lassign [lindex $slews 0] worst_pin worst_slew
    tell slew $clock [llength $slews] $over [format %.1f [expr {$worst_slew / $ps}]] $worst_pin
  }

  # core skew and latency spread at SS
  if { $corner eq "SS" } {
    # With SE high the conditional falling CLK to GCLK arc of a clock gate is true, and OpenSTA
    # then drops the gate's unconditional rising arc, so no rising edge reaches a gated register.
    # In shift mode the gates' SE pins are set low for the skew, whatever the mode's constraints
    # leave scan_en at, which keeps that arc and its delay as they are.
    if { $mode eq "shift" } {
      set gate_enables {}
      foreach inst [$block getInsts] {
        if { [string match ICG* [[$inst getMaster] getName]] } {
          lappend gate_enables [sta::find_pin "[$inst getName]/SE"]
        }
      }
      if { [llength $gate_enables] } {
        set_case_analysis 0 $gate_enables
      }
    }

    # flip-flop and macro clock pins of core_clk
    # all_registers gives no clock gates, so a gate's enable check is not taken for a register pair.
    set sinks {}
    foreach pin [all_registers -clock_pins -clock core_clk] {
      dict set sinks [string map {\\ {}} [get_full_name $pin]] 1
    }
    if { [dict size $sinks] == 0 } {
      stop "no core_clk register clock pins"
    }

    # register pairs
    # report_clock_skew adds the setup uncertainty to its setup figure, and its hold figure
    # subtracts CRPR from the early launch less late capture latency, which adds the pessimism
    # instead of removing it. So both figures are taken from the timer's debug listing of every
    # register pair with a path between them, with the pair's own CRPR.
    set listing $::env(LAYOUT_OUT)/clock_skew_pairs_$mode.txt
    sta::set_debug clk_skew 2
    sta::redirect_file_begin $listing
    sta::worst_clock_skew -setup
    sta::redirect_file_end
    sta::set_debug clk_skew 0

    # Each pair is listed once with its late launch and early capture latencies and once with its
    # early launch and late capture latencies. A pin's early latency never exceeds its late one, so
    # the largest launch less capture less CRPR over all lines is the setup skew, and the largest
    # capture less launch less CRPR the hold skew.
    set setup {}
    set hold {}
    set listed 0
    set file [open $listing]
    while { [gets $file line] >= 0 } {
      if { [scan $line "clk_skew: %s %s %f -> %s %s %f crpr = %f skew = %f%n" launch launch_edge \
        launch_latency capture capture_edge capture_latency crpr skew end] != 9 || $end != [string length $line] } {
        close $file
        stop "unparsed line in the clock skew listing: $line"
      }
      set launch [string map {\\ {}} $launch]
      set capture [string map {\\ {}} $capture]
      if { ![dict exists $sinks $launch] || ![dict exists $sinks $capture] } {
        continue
      }
      incr listed
      set uncertainty [expr {$skew - $launch_latency + $capture_latency + $crpr}]
      set late_launch [expr {$launch_latency - $capture_latency - $crpr}]
      set late_capture [expr {$capture_latency - $launch_latency - $crpr}]
      if { $setup eq {} || $late_launch > [lindex $setup 0] } {
        set setup [list $late_launch $uncertainty $crpr $launch $capture]
      }
      if { $hold eq {} || $late_capture > [lindex $hold 0] } {
        set hold [list $late_capture [expr {-$uncertainty}] $crpr $launch $capture]
      }
    }
    close $file
    file delete $listing
    if { $listed == 0 } {
      stop "no core_clk register pair in the clock skew listing"
    }
    foreach check {setup hold} {
      lassign [set $check] figure uncertainty crpr launch capture
      tell skew $check [expr {$figure / $ps}] [expr {$uncertainty / $ps}] [expr {$crpr / $ps}] $launch $capture
    }

    # clock arrival at every register
    set late_max -1e30
    set late_min 1e30
    set early_min 1e30
    set count 0
    set missing 0
    foreach pin [all_registers -clock_pins -clock core_clk] {
      incr count
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20 } {
        incr missing
        continue
      }
      set late_max [expr {max($late_max, $late / $ps)}]
      set late_min [expr {min($late_min, $late / $ps)}]
      set early_min [expr {min($early_min, $early / $ps)}]
    }
    if { $count == $missing } {
      stop "no core_clk register clock pin has a rising clock arrival"
    }
    tell latency $count $missing $late_max $late_min $early_min
  }
  tell done
  exit 0
}

# main run
set failures 0
set lines {}
set ran {}
proc fail { item message } {
  global failures lines ran
  incr failures
  dict set ran $item 1
  lappend lines "fail $item: $message"
  puts "layout_checks: fail $item: $message"
}
proc note { item message } {
  global lines ran
  dict set ran $item 1
  lappend lines "$item: $message"
  puts "layout_checks: $item: $message"
}
proc finish {} {
  global failures lines estimated
  if { [info exists ::env(LAYOUT_OUT)] && [file isdirectory $::env(LAYOUT_OUT)] } {
    set file [open $::env(LAYOUT_OUT)/layout_checks.rpt w]
    puts $file [join $lines \n]
    close $file
  }
  if { $failures > 0 } {
    puts "layout_checks: fail ($failures)"
    exit 1
  }
  if { $estimated } {
    puts "layout_checks: pass (parasitics estimated from placement, development only)"
  } else {
    puts "layout_checks: pass"
  }
  exit 0
}

set estimated 0
set started [clock seconds]
if { ![info exists ::env(LAYOUT_OUT)] || $::env(LAYOUT_OUT) eq "" } {
  fail database "LAYOUT_OUT names no report folder"
  finish
}
set ::env(LAYOUT_OUT) [file normalize $::env(LAYOUT_OUT)]
file mkdir $::env(LAYOUT_OUT)
if { ![info exists ::env(LAYOUT_ODB)] || ![file exists $::env(LAYOUT_ODB)] } {
  fail database "no database [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : {(LAYOUT_ODB unset)}}]"
  finish
}
set ::env(LAYOUT_ODB) [file normalize $::env(LAYOUT_ODB)]
if { [info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne "" } {
  set ::env(LAYOUT_SPEF) [file normalize $::env(LAYOUT_SPEF)]
  if { ![file exists $::env(LAYOUT_SPEF)] } {
    fail database "no parasitics $::env(LAYOUT_SPEF)"
    finish
  }
  note database "$::env(LAYOUT_ODB) with $::env(LAYOUT_SPEF)"
} else {
  set estimated 1
  note database "$::env(LAYOUT_ODB), parasitics estimated from placement (development only)"
}
read_db $::env(LAYOUT_ODB)
if { [info exists ::env(CHECK_SPOIL)] } {
  note database "spoiled by $::env(CHECK_SPOIL)"
  source $::env(CHECK_SPOIL)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SLVT share of standard cells, fill, tap and decap cells aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    continue
  }
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
if { $cells == 0 } {
  fail slvt_share "no standard cells"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  note slvt_share [format "%.2f%% (%d SLVT of %d cells, FILLER, DECAP and TAPCELL masters left out)" $share $slvt $cells]
  if { $share > 25.0 } {
    fail slvt_share [format "%.2f%% of cells are SLVT, above 25%%" $share]
  }
}

# utilization: cells and taps with macros over the core, fill and decap aside
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if { $core_area <= 0 } {
  fail routed_utilization "the core has no area"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  note routed_utilization [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
  if { $utilization > 53.0 || $utilization < 45.0 } {
    fail routed_utilization [format "%.2f%%, outside 45 to 53%%" $utilization]
  }
}

# routed clock wire
set networks {}
foreach clock {core_clk smp_clk} {
  dict set networks $clock [clock_network $block $clock]
  if { [dict size [dict get $networks $clock]] == 0 } {
    fail clock_trunk_layers "no net behind the port $clock"
    fail clock_wire_by_layer "no net behind the port $clock"
  }
}
set decoder [odb::dbWireDecoder]
# segments of a routed net as {layer x0 y0 x1 y1}; patches are not wire and are left out
proc wire_segments { net } {
  global decoder
  set segments {}
  set last {}
  $decoder begin [$net getWire]
  while { [set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $step == $::odb::dbWireDecoder_POINT || $step == $::odb::dbWireDecoder_POINT_EXT } {
      set layer [[$decoder getLayer] getName]
      set point [lrange [$decoder getPoint] 0 1]
      if { [lindex $last 0] eq $layer } {
        lappend segments [list $layer {*}[lrange $last 1 2] {*}$point]
      }
      set last [list $layer {*}$point]
    } elseif { $step == $::odb::dbWireDecoder_VIA || $step == $::odb::dbWireDecoder_TECH_VIA } {
      if { $last ne {} } {
        set last [list [[$decoder getLayer] getName] {*}[lrange $last 1 2]]
      }
    } elseif { $step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE] } {
      set last {}
    }
  }
  return $segments
}
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" && [regexp {^M[0-9]+$} [$layer getName]] } {
    lappend layers [$layer getName]
  }
}

# trunk layers
# Wire off M6 and M7 is pin access when the segment lies wholly within 1.5 um of a pin of its own
# net; anything else off those layers fails.
set access [expr {round(1.5 * $units)}]
set trunk_buffer [$block findInst core_clk_trunk_buf]
if { $trunk_buffer eq "NULL" } {
  fail clock_trunk_layers "no core_clk_trunk_buf"
} else {
  # every net from the core_clk port to the last trunk buffer
  set net [[$trunk_buffer findITerm A] getNet]
  for { set stage 0 } { $stage < 20 } { incr stage } {
    if { $net eq "NULL" } {
      fail clock_trunk_layers "the trunk from the core_clk port to core_clk_trunk_buf is open"
      break
    }
    if { ![dict exists $networks core_clk $net] || [dict get $networks core_clk $net] ne "trunk" } {
      fail clock_trunk_layers "[$net getName] between the core_clk port and core_clk_trunk_buf is not a trunk net"
      break
    }
    if { [llength [$net getBTerms]] } {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || [$driver findITerm A] eq "NULL" } {
      fail clock_trunk_layers "[$net getName] between the core_clk port and core_clk_trunk_buf has no buffer driving it"
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
dict for {clock nets} $networks {
  set trunk_nets 0
  set unrouted 0
  set on_trunk_layers 0.0
  set pin_access 0.0
  set stray 0.0
  dict for {net role} $nets {
    if { $role ne "trunk" } {
      continue
    }
    incr trunk_nets
    if { [$net getWire] eq "NULL" } {
      incr unrouted
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set net_stray {}
    set first {}
    foreach segment [wire_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
      if { $layer in {M6 M7} } {
        set on_trunk_layers [expr {$on_trunk_layers + $length}]
        continue
      }
      set near 0
      foreach box $pins {
        if { min($x0, $x1) >= [$box xMin] - $access && max($x0, $x1) <= [$box xMax] + $access &&
             min($y0, $y1) >= [$box yMin] - $access && max($y0, $y1) <= [$box yMax] + $access } {
          set near 1
          break
        }
      }
      if { $near } {
        set pin_access [expr {$pin_access + $length}]
        continue
      }
      set stray [expr {$stray + $length}]
      dict set net_stray $layer [expr {[dict exists $net_stray $layer] ? [dict get $net_stray $layer] + $length : $length}]
      if { $first eq {} } {
        set first [format "(%.3f %.3f) um" [expr {$x0 / double($units)}] [expr {$y0 / double($units)}]]
      }
    }
    if { [dict size $net_stray] } {
      fail clock_trunk_layers "$clock net [$net getName] has wire off M6 and M7 away from its pins\
        ([join [lmap {layer length} $net_stray {format "%s %.2f um" $layer $length}] {, }]), first at $first"
    }
  }
  note clock_trunk_layers [format "%s: %d trunk nets, %.1f um on M6 and M7, %.1f um pin access, %.1f um elsewhere" \
    $clock $trunk_nets $on_trunk_layers $pin_access $stray]
  if { $trunk_nets == 0 } {
    fail clock_trunk_layers "$clock has no trunk nets"
  }
  if { $unrouted > 0 } {
    fail clock_trunk_layers "$clock: $unrouted of $trunk_nets trunk nets have no routed wire (not routed)"
  }
}

# clock wire by layer for hand-off
set table {}
set measured 1
dict for {clock nets} $networks {
  set lengths {}
  foreach layer $layers {
    dict set lengths $layer 0
  }
  set unrouted 0
  dict for {net role} $nets {
    if { [$net getWire] eq "NULL" } {
      incr unrouted
      continue
    }
    foreach segment [wire_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  if { $unrouted > 0 || [dict size $nets] == 0 } {
    fail clock_wire_by_layer "$clock: $unrouted of [dict size $nets] clock nets have no routed wire"
    set measured 0
    continue
  }
  set microns [lmap layer $layers {format %.1f [expr {[dict get $lengths $layer] / double($units)}]}]
  set total [format %.1f [expr {[tcl::mathop::+ {*}[dict values $lengths]] / double($units)}]]
  lappend table [list $clock [dict size $nets] {*}$microns $total]
  note clock_wire_by_layer "$clock: [dict size $nets] nets, $total um\
    ([join [lmap layer $layers length $microns {string cat $layer " " $length}] {, }])"
}
set csv $::env(LAYOUT_OUT)/clock_wire_by_layer.csv
file delete $csv
if { $measured } {
  set file [open $csv w]
  puts $file [join [list clock nets {*}[lmap layer $layers {string cat $layer _um}] total_um] ,]
  foreach row $table {
    puts $file [join $row ,]
  }
  close $file
  note clock_wire_by_layer "written to $csv"
}

# timing sessions, one corner and mode each
set openroad [auto_execok openroad]
if { $openroad eq "" } {
  fail clock_slew "no openroad on the PATH for the timing sessions"
  fail core_skew "no openroad on the PATH for the timing sessions"
  finish
}
set slew_results 0
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set session "$corner $mode"
    set ::env(LAYOUT_SESSION) $session
    set start [clock seconds]
    catch { exec {*}$openroad -no_init -no_splash -threads 1 -exit $script 2>@1 } output
    unset ::env(LAYOUT_SESSION)
    set log $::env(LAYOUT_OUT)/session_${corner}_$mode.log
    set file [open $log w]
    puts $file $output
    close $file

    set done 0
    set skews {}
    foreach line [split $output \n] {
      if { ![regexp {^layout_checks_session: (\S+) ?(.*)$} $line -> key values] } {
        continue
      }
      switch $key {
        error {
          fail clock_slew "$session: $values"
          if { $corner eq "SS" } {
            fail core_skew "$session: $values"
          }
        }
        parasitics {
          if { $values eq "estimated" } {
            set estimated 1
          }
        }
        slew {
          lassign $values clock pins over worst pin
          incr slew_results
          note clock_slew "$session $clock: worst $worst ps at $pin, $over of $pins pins over 60 ps"
          if { $over > 0 } {
            fail clock_slew "$session $clock: $over pins over 60 ps, worst $worst ps at $pin"
          }
        }
        over {
          lassign $values clock pin slew
          lappend lines "clock_slew: $session $clock over 60 ps: $pin $slew ps"
        }
        skew {
          lassign $values check figure uncertainty crpr launch capture
          dict set skews $check $figure
          note core_skew [format "%s %s skew %.2f ps from %s to %s (CRPR %.2f ps removed, clock uncertainty %.2f ps not included)" \
            $session $check $figure $launch $capture $crpr $uncertainty]
          if { $figure > 80.0 } {
            fail core_skew [format "%s %s skew %.2f ps from %s to %s, beyond 80 ps" $session $check $figure $launch $capture]
          }
        }
        latency {
          lassign $values count missing late_max late_min early_min
          note core_skew [format "%s latency over %d register clock pins: %.1f to %.1f ps late, %.1f ps early,\
            spread %.1f ps late less early, %.1f ps at the late derate (information)" $session \
            [expr {$count - $missing}] $late_min $late_max $early_min [expr {$late_max - $early_min}] \
            [expr {$late_max - $late_min}]]
          if { $missing > 0 } {
            fail core_skew "$session: $missing of $count core_clk register clock pins have no rising clock arrival,\
              so their pairs are missing from the skew"
          }
        }
        done {
          set done 1
        }
      }
    }
    note timing "$session session took [expr {[clock seconds] - $start}] s, log $log"
    if { !$done } {
      fail clock_slew "$session session did not finish, see $log"
      if { $corner eq "SS" } {
        fail core_skew "$session session did not finish, see $log"
      }
    } elseif { $corner eq "SS" && [dict size $skews] != 2 } {
      fail core_skew "$session gave no setup and hold skew"
    }
  }
}
if { $slew_results != 12 } {
  fail clock_slew "$slew_results of 12 corner, mode and clock results were measured"
}

foreach item {clock_slew core_skew slvt_share clock_trunk_layers routed_utilization clock_wire_by_layer} {
  if { ![dict exists $ran $item] } {
    fail $item "did not run"
  }
}
note timing "total [expr {[clock seconds] - $started}] s"
finish
