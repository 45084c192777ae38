# Clock trunk nets back on M6 and M7, for the ECO's rerouting round (eco_reroute.tcl).
#
# The specification puts every clock net above the last buffer level on M6 and M7. The global
# route is given that range for clock nets (route_layers.tcl), yet its guides for the trunk nets
# run partly on M5 and M4: in run R17 core_clk_tree_s4_r1011_t0_out had 22 guide boxes on M5, a
# staircase of M5 and M6 from (338, 70) to (358, 76) um, and the detailed router followed them
# (39 um of its wire on M5), so that 703 um of core trunk wire lay off M6 and M7 away from the pins.
# A trunk net (every load a buffer, inverter or clock gate; the same reading as the own layout
# check) with wire off M6 and M7 beyond access_um of its pins loses its wires here, and its guides
# are drawn again: the boxes at its pins' gcells keep their layers (the via stack from the pin),
# every other box below M6 moves to M7 where its layer runs vertically and to M6 where it runs
# horizontally, a via point between two layers below M6 becomes one between M6 and M7, and each
# pin's stack reaches M7. The detailed route that follows routes the nets on those guides.
# Returns the nets drawn again.

proc trunk_network { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "trunk guides: no net on the port $port"
  }
  set nets [dict create]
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
    dict set nets $net [expr { $tree_loads > 0 && $other_loads == 0 ? "trunk" : "leaf" }]
  }
  return $nets
}

# a routed net's wire as segments {layer x0 y0 x1 y1} along its centre lines (dbu), read as the own
# layout check reads them
proc trunk_segments { net } {
  set decoder [odb::dbWireDecoder]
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

# the length (um) of a net's wire off M6 and M7 beyond access (dbu) of its pins
proc trunk_stray { net access } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  if { [$net getWire] eq "NULL" } {
    return 0
  }
  set stray 0
  foreach segment [trunk_segments $net] {
    lassign $segment layer x0 y0 x1 y1
    if { $layer in {M6 M7} } {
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
    if { !$near } {
      incr stray [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    }
  }
  return [expr { $stray / 1000.0 }]
}

proc trunk_box_key { box } {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc eco_trunk_guides { ports access_um } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set access [expr { round($access_um * 1000) }]
  set drawn {}
  set total 0.0
  foreach port $ports {
    dict for {net role} [trunk_network $block $port] {
      if { $role ne "trunk" || [$net getWire] eq "NULL" } {
        continue
      }
      set stray [trunk_stray $net $access]
      if { $stray <= 0 } {
        continue
      }
      set guides {}
      set term_cells [dict create]
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [trunk_box_key $box] [$guide isCongested] \
          [$guide isConnectedToTerm]]
        if { [$guide isConnectedToTerm] } {
          dict set term_cells [trunk_box_key $box] 1
        }
      }
      if { [llength $guides] == 0 || [dict size $term_cells] == 0 } {
        error "trunk guides: [$net getName] has no guides or none at its pins"
      }
      odb::dbWire_destroy [$net getWire]
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      set made [dict create]
      set moved 0
      foreach item $guides {
        lassign $item layer via_layer key congested to_term
        set layer_name [$layer getName]
        if { ![dict exists $term_cells $key] && $layer_name ni {M6 M7} && [$layer getRoutingLevel] > 1 } {
          set target [expr { [$layer getDirection] eq "VERTICAL" ? $m7 : $m6 }]
          if { $via_layer eq $layer } {
            set layer $target
            set via_layer $target
          } else {
            set layer $m6
            set via_layer $m7
          }
          incr moved
        }
        set made_key "[$layer getName] [$via_layer getName] $key"
        if { [dict exists $made $made_key] } {
          continue
        }
        dict set made $made_key 1
        lassign $key x0 y0 x1 y1
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        if { $to_term } {
          $guide setIsConnectedToTerm 1
        }
      }
      # each pin's stack up to M7
      foreach key [dict keys $term_cells] {
        lassign $key x0 y0 x1 y1
        foreach {layer via_layer} [list $m6 $m7 $m7 $m7] {
          set made_key "[$layer getName] [$via_layer getName] $key"
          if { ![dict exists $made $made_key] } {
            dict set made $made_key 1
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
          }
        }
      }
      lappend drawn $net
      set total [expr { $total + $stray }]
      puts [format "trunk guides: %s net %s: %.2f um of wire off M6 and M7 away from its pins, %d of %d guide boxes\
        moved to M6 and M7" $port [$net getName] $stray $moved [llength $guides]]
    }
  }
  puts [format "trunk guides: %d trunk nets drawn again on M6 and M7, %.1f um of wire off those layers before" \
    [llength $drawn] $total]
  return $drawn
}
