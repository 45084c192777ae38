# Procs shared by the ECO stage (eco.tcl) and its rerouting round (eco_reroute.tcl).

proc eco_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# the corners that the stage loaded
proc eco_corners { } {
  if { [info exists ::env(CORNERS)] && $::env(CORNERS) ne "" } {
    return $::env(CORNERS)
  }
  return {}
}

# setup and hold slack in the SDC's units (ps), and the count of slew violations
proc eco_figures { round } {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: round %s setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew and %d capacitance violations" \
    $round $setup $tns $hold $slews $caps]
  return [list $setup $hold $slews $caps]
}

# a master's footprint: its name without the Vt, since the kit's cells of one function and size
# have the same outline and pins in every Vt
proc eco_footprint { master } {
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "" name
  return $name
}

# every placed instance's footprint and location, and every signal net's pins
proc eco_snapshot { } {
  set insts [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [eco_footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName /]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# the nets whose pins changed, or whose instances were added, resized or moved (a Vt swap alone
# keeps the wires)
proc eco_touched_nets { before } {
  lassign $before insts nets
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [eco_footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $insts $name] && [dict get $insts $name] eq $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { [dict exists $touched $name] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName /]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if { ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins] } {
      dict set touched $name $net
    }
  }
  return [dict values $touched]
}

# The same cell in another Vt (R, L or SL), or "" if the kit has none loaded.
proc eco_vt_cell { lib_cell vt } {
  set name [get_name $lib_cell]
  if { ![regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$vt" other] || $other eq $name } {
    return ""
  }
  set cells [get_lib_cells -quiet */$other]
  if { [llength $cells] == 0 } {
    return ""
  }
  return [lindex $cells 0]
}
