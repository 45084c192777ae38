set project [file normalize [file join [file dirname [info script]] ..]]
set work [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project/build/flow"}]
set results $work/results/asap7/fillet_bcc/base
set logs $work/logs/asap7/fillet_bcc/base
set reports $work/reports/asap7/fillet_bcc/base
set platform /opt/orfs/flow/platforms/asap7
set failures 0

proc fail { item message } {
  global failures
  incr failures
  puts "ci_place: fail $item: $message"
}

# stage logs and reports
foreach stage {1_2_yosys 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp} {
  set path $logs/$stage.log
  if { ![file exists $path] } {
    fail logs "$stage.log is missing"
    continue
  }
  set file [open $path]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if { [regexp {\[ERROR|^Error:} $line] } {
      fail logs "$stage: $line"
    }
    # OpenSTA names each object that an SDC query did not find
    if { [regexp {\[WARNING STA-[0-9]+\] .*'[^']+' not found} $line] } {
      fail sdc "$stage: $line"
    }
  }
}
foreach report {synth_stat.txt scan_chains.txt} {
  if { ![file exists $reports/$report] } {
    fail reports "$report is missing"
  }
}
if { ![file exists $results/3_place.odb] } {
  puts "ci_place: fail (no placed database)"
  exit 1
}

# libraries at both repair corners, then the placed database
define_corners slow fast
foreach corner {slow fast} {
  set tag [expr {$corner eq "slow" ? "SS" : "FF"}]
  foreach vt {L R} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*] {
      if { ![string match *FAKE* $lib] } {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}
read_db $results/3_place.odb

# constraints as written: a command whose object query finds nothing is a failure
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
cd $project
read_sdc flow/constraints/flow.sdc
foreach query $unmatched {
  fail sdc "matches nothing: $query"
}
source $platform/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints and other setup faults
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if { $text ne "" } {
  foreach line [lrange [split $text \n] 0 40] {
    fail constrained $line
  }
}
puts "ci_place: [sta::endpoint_count] timing endpoints"

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    fail macros "[$inst getName] is not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macros "[$inst getName] lies outside the core"
  }
  foreach other [$block getInsts] {
    if { $other eq $inst || ![[$other getMaster] isBlock] } {
      continue
    }
    set b [$other getBBox]
    if { [$b xMin] < [$box xMax] && [$b xMax] > [$box xMin] && [$b yMin] < [$box yMax] && [$b yMax] > [$box yMin] } {
      fail macros "[$inst getName] overlaps [$other getName]"
    }
  }
}
sta::redirect_string_begin
set placement [catch { check_placement -verbose } message]
set text [sta::redirect_string_end]
if { $placement } {
  fail placement $message
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type) } {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    fail supply "$net: $message"
  }
}

# timing at placement, slow corner with the derates
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay max -corner slow -fields {slew cap fanout}

if { $failures > 0 } {
  puts "ci_place: fail ($failures)"
  exit 1
}
puts "ci_place: pass"
