# netlist tracing shared by the scan stitcher and the floorplan check

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [master_of $inst]]
}

proc is_iterm { object } {
  return [string match *_p_odb__dbITerm $object]
}

proc driver_of { net } {
  if { $net eq "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return NULL
}

proc input_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock port behind buffers and clock gates, empty if none
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return ""
    }
    if { ![is_iterm $driver] } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if { [string match ICG* [master_of $inst]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer $inst] } {
      set net [lindex [input_nets $inst] 0]
    } else {
      return ""
    }
  }
  return ""
}

# domains and input ports that reach a net within a few gates
proc net_sources { net depth } {
  global net_sources_seen
  set key "$net,$depth"
  if { [info exists net_sources_seen($key)] } {
    return $net_sources_seen($key)
  }
  set found {}
  set driver [driver_of $net]
  if { $driver ne "NULL" } {
    if { ![is_iterm $driver] } {
      dict set found "port [$driver getName]" 1
    } else {
      set inst [$driver getInst]
      set clock [$inst findITerm CLK]
      if { [[$inst getMaster] isSequential] && $clock ne "NULL" } {
        dict set found "clock [clock_port $clock]" 1
      } elseif { $depth > 0 } {
        foreach input [input_nets $inst] {
          foreach source [dict keys [net_sources $input [expr {$depth - 1}]]] {
            dict set found $source 1
          }
        }
      }
    }
  }
  set net_sources_seen($key) $found
  return $found
}

# a register that takes another domain's data or an asynchronous pin within four gates
proc takes_foreign { inst domain async_ports } {
  foreach source [dict keys [net_sources [[$inst findITerm D] getNet] 4]] {
    lassign $source kind name
    if { ($kind eq "clock" && $name ne $domain) || ($kind eq "port" && $name in $async_ports) } {
      return 1
    }
  }
  return 0
}
