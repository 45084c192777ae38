# Core clock group balancing after the tree
# The tree builder balances the gated branches against the ungated ones coarsely. In run R4 the core
# sinks arrived from 767 to 972 ps at SS: the registers behind the solve unit's gate about 790 ps,
# the ungated registers about 916 ps behind a chain of 16 delay buffers, the lanes about 860 ps.
# Each group here is the set of sinks below one clock gate, or below the root without a gate. Its
# median arrival at the slow corner is brought to a common target: groups that arrive early get
# buffers ahead of their gate's clock pin, and the ungated group, which the tree builder delayed with
# a chain at its root, loses buffers from that chain. Groups that arrive late are left as they are.
# Sourced by cts_post.tcl with the SDC read, clocks propagated and placement parasitics estimated.

namespace eval cts_balance {
  variable block [ord::get_db_block]
  variable units [$block getDbUnitsPerMicron]
  # a group within this much of the target is left alone
  variable tolerance 12.0
  variable delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  if { $delay_master eq "NULL" } {
    error "cts_balance: no BUFx4f_ASAP7_75t_L"
  }
  variable count 0
}

proc cts_balance::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# the gate or root buffer above a clock sink pin
proc cts_balance::group_of { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set inst [driver $net]
    if { $inst eq "" } {
      return ""
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] || $name eq "core_clk_trunk_buf" } {
      return $inst
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
}

proc cts_balance::arrival { iterm } {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

# sinks of the core clock, grouped; a gate belongs to the core clock if the core trunk reaches it
proc cts_balance::groups {} {
  variable block
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![regexp {^(SDF|DFF)} $name] && ![$master isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![regexp {^(CLK|clk|wclk|rclk)$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set top [group_of $iterm]
      if { $top eq "" } {
        continue
      }
      if { [$top getName] ne "core_clk_trunk_buf" } {
        # a gate of the sample clock is not reached from the core trunk
        if { [group_of [$top findITerm CLK]] eq "" } {
          continue
        }
      }
      dict lappend groups [$top getName] [arrival $iterm]
    }
  }
  return $groups
}

proc cts_balance::median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# a chain of delay buffers ahead of the ungated group's root buffer, nearest the root first
proc cts_balance::regs_chain {} {
  variable block
  set root [$block findInst clkbuf_regs_0_core_clk]
  if { $root eq "NULL" } {
    return {}
  }
  set chain {}
  set inst [driver [[$root findITerm A] getNet]]
  while { $inst ne "" && [string match delaybuf_* [$inst getName]] } {
    set out [[$inst findITerm Y] getNet]
    if { [llength [$out getITerms]] != 2 } {
      break
    }
    lappend chain $inst
    set inst [driver [[$inst findITerm A] getNet]]
  }
  return $chain
}

proc cts_balance::insert_ahead { gate stages } {
  variable block
  variable delay_master
  variable count
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  lassign [$gate getLocation] x y
  $pin disconnect
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set buffer [odb::dbInst_create $block $delay_master clkbal_$count]
    if { $buffer eq "NULL" } {
      error "cts_balance: clkbal_$count could not be created"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [$buffer getName]_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr count
  }
  $pin connect $net
}

proc cts_balance::remove_from_chain { chain stages } {
  variable block
  # the root buffer is taken off the chain's last net and put on the net ahead of the removed part
  set root [$block findInst clkbuf_regs_0_core_clk]
  set keep_end [lindex $chain $stages]
  set removed [lrange $chain 0 [expr {$stages - 1}]]
  set root_pin [$root findITerm A]
  $root_pin disconnect
  if { $keep_end eq "" } {
    set net [[[lindex $chain end] findITerm A] getNet]
  } else {
    set net [[$keep_end findITerm Y] getNet]
  }
  foreach inst $removed {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $out ne $net && [llength [$out getITerms]] == 0 } {
      odb::dbNet_destroy $out
    }
  }
  $root_pin connect $net
}

proc cts_balance::report { groups label } {
  set all {}
  dict for {name values} $groups {
    lappend all {*}$values
  }
  set all [lsort -real $all]
  puts [format "cts_balance: %s: %d core sinks in %d groups, %.1f to %.1f ps at SS, median %.1f" \
    $label [llength $all] [dict size $groups] [lindex $all 0] [lindex $all end] [median $all]]
}

proc cts_balance::run { target_quantile } {
  variable tolerance
  variable count
  set groups [groups]
  report $groups before
  set medians {}
  dict for {name values} $groups {
    lappend medians [median $values]
  }
  set medians [lsort -real $medians]
  set target [lindex $medians [expr {int($target_quantile * ([llength $medians] - 1))}]]
  puts [format "cts_balance: target %.1f ps, the %.2f quantile of %d group medians" $target $target_quantile [llength $medians]]

  # the ungated group: shorten its root chain, about 27 ps a buffer at SS
  set regs_median [median [dict get $groups core_clk_trunk_buf]]
  set chain [regs_chain]
  if { $regs_median > $target + $tolerance && [llength $chain] > 0 } {
    set chain_delay [expr {[arrival [[$::cts_balance::block findInst clkbuf_regs_0_core_clk] findITerm A]] \
      - [arrival [[lindex $chain end] findITerm A]]}]
    set per_buffer [expr {$chain_delay / [llength $chain]}]
    set stages [expr {min([llength $chain], int(round(($regs_median - $target) / $per_buffer)))}]
    puts [format "cts_balance: ungated group median %.1f ps, %d of %d chain buffers removed (%.1f ps each)" \
      $regs_median $stages [llength $chain] $per_buffer]
    if { $stages > 0 } {
      remove_from_chain $chain $stages
    }
  }

  # early gated groups: one buffer ahead of the gate first, which measures the delay of a stage at
  # that gate, then as many more as the remaining lag needs
  set block $::cts_balance::block
  set lags [dict create]
  set cap [lindex [lsort -real [dict get $groups core_clk_trunk_buf]] end]
  dict for {name values} $groups {
    if { $name eq "core_clk_trunk_buf" } {
      continue
    }
    # a group with a wide spread of its own is raised only until its latest sink meets the ungated
    # group's latest
    set lag [expr {min($target - [median $values], $cap - [lindex [lsort -real $values] end])}]
    if { $lag > $tolerance } {
      dict set lags $name $lag
      insert_ahead [$block findInst $name] 1
    }
  }
  estimate_parasitics -placement
  set groups [groups]
  dict for {name lag} $lags {
    set values [dict get $groups $name]
    set rest [expr {min($target - [median $values], $cap - [lindex [lsort -real $values] end])}]
    set stage [expr {max(5.0, $lag - $rest)}]
    set more [expr {int(round($rest / $stage))}]
    if { $more > 0 } {
      insert_ahead [$block findInst $name] $more
    }
  }
  estimate_parasitics -placement
  set groups [groups]
  set late {}
  dict for {name values} $groups {
    set sorted [lsort -real $values]
    lappend late [list [lindex $sorted end] [lindex $sorted 0] [median $values] [llength $values] $name]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $late] 0 7] {
    puts [format "cts_balance: latest sinks %.1f ps (from %.1f, median %.1f), %d sinks, %s" {*}$entry]
  }
  report $groups after
  puts "cts_balance: $count buffers inserted"
}
