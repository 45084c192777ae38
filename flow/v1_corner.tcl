# Corner spacing of the router's V1 cuts against the cells' own V1 cuts.
# The kit's cells carry V1 cuts and M2 of their own (pin and OBS shapes in the LEF). The sign-off
# deck's rule V1.S.2 (two V1 cuts, each with a 5 nm M2 end-cap, at least 23 nm apart corner to
# corner) is not one that the detailed router models: in runs R10 and R14 it left one and two
# markers in the deck's windows, each a router V1 cut on a leaf clock gate's CLK pin beside a V1
# cut of the cell (ICGx8DC_ASAP7_75t_SL). v1_corner_pairs finds every router V1 cut whose corner
# lies closer than 23 nm to a cell's own V1 cut with no overlap in either projection (the end-cap
# condition is not tested, so the set holds the rule's cases and perhaps more); v1_corner_block
# keeps the router off those places for one more detailed route of the nets concerned.
# On run R14's final database v1_corner_pairs finds three pairs: the two markers of the deck's
# windows and one on a third ICGx8DC_ASAP7_75t_SL outside them.

set ::v1_corner_space 23
set ::v1_bin 200

# the V1 cut boxes of a master (signal pins and obstructions), in the master's coordinates
proc v1_master_cuts { master } {
  set name [$master getName]
  if { [info exists ::v1_master_cache($name)] } {
    return $::v1_master_cache($name)
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getName] eq "V1" } {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getName] eq "V1" } {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::v1_master_cache($name) $boxes
  return $boxes
}

# the V1 cut boxes of every routed signal net, binned: a dict from "bx,by" to {x1 y1 x2 y2 net}
proc v1_router_cuts { } {
  set block [ord::get_db_block]
  set bins [dict create]
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set name [$net getName]
    $pitr begin $wire
    while { [$pitr getNextPath $path] } {
      while { [$pitr getNextShape $pshape] } {
        set shape [$pshape cget -shape]
        if { ![$shape isVia] } {
          continue
        }
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        if { $via eq "NULL" } {
          error "v1: a via of net $name has no definition"
        }
        set cx [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
        set cy [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { $layer eq "NULL" || [$layer getName] ne "V1" } {
            continue
          }
          set cut [list [expr { $cx + [$box xMin] }] [expr { $cy + [$box yMin] }] \
            [expr { $cx + [$box xMax] }] [expr { $cy + [$box yMax] }] $name]
          dict lappend bins "[expr { [lindex $cut 0] / $::v1_bin }],[expr { [lindex $cut 1] / $::v1_bin }]" $cut
          incr count
        }
      }
    }
  }
  set ::v1_router_cut_count $count
  return $bins
}

# a master's box placed by an instance (the four orientations of a row)
proc v1_place { box inst } {
  lassign $box x1 y1 x2 y2
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]] }
    MX { return [list [expr { $x + $x1 }] [expr { $y + $h - $y2 }] [expr { $x + $x2 }] [expr { $y + $h - $y1 }]] }
    MY { return [list [expr { $x + $w - $x2 }] [expr { $y + $y1 }] [expr { $x + $w - $x1 }] [expr { $y + $y2 }]] }
    R180 { return [list [expr { $x + $w - $x2 }] [expr { $y + $h - $y2 }] [expr { $x + $w - $x1 }] [expr { $y + $h - $y1 }]] }
    default { error "v1: [$inst getName] has orientation [$inst getOrient]" }
  }
}

# every pair {instance master cell_cut router_cut net} closer than the corner spacing
proc v1_corner_pairs { } {
  set bins [v1_router_cuts]
  set block [ord::get_db_block]
  set space $::v1_corner_space
  set pairs {}
  foreach inst [$block getInsts] {
    set cuts [v1_master_cuts [$inst getMaster]]
    if { $cuts eq {} } {
      continue
    }
    foreach box $cuts {
      lassign [v1_place $box $inst] ax1 ay1 ax2 ay2
      set bx [expr { $ax1 / $::v1_bin }]
      set by [expr { $ay1 / $::v1_bin }]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr { $bx + $dx }],[expr { $by + $dy }]"
          if { ![dict exists $bins $key] } {
            continue
          }
          foreach cut [dict get $bins $key] {
            lassign $cut cx1 cy1 cx2 cy2 net
            set sx [expr { max($cx1 - $ax2, $ax1 - $cx2) }]
            set sy [expr { max($cy1 - $ay2, $ay1 - $cy2) }]
            if { $sx > 0 && $sy > 0 && $sx * $sx + $sy * $sy < $space * $space } {
              lappend pairs [list [$inst getName] [[$inst getMaster] getName] \
                [list $ax1 $ay1 $ax2 $ay2] [list $cx1 $cy1 $cx2 $cy2] $net]
            }
          }
        }
      }
    }
  }
  return $pairs
}

# drop the wires of each pair's net and put a V1 obstruction on its cut; returns the obstructions
proc v1_corner_block { pairs } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer V1]
  set obstructions {}
  set dropped [dict create]
  foreach pair $pairs {
    lassign $pair inst master cell_cut cut net_name
    lassign $cut x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    if { ![dict exists $dropped $net_name] } {
      set net [$block findNet $net_name]
      if { $net eq "NULL" } {
        error "v1: net $net_name not found"
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      dict set dropped $net_name 1
    }
  }
  puts "v1: [llength $pairs] V1 cuts closer than $::v1_corner_space nm to a cell's V1 cut, corner to corner;\
    [dict size $dropped] nets to route again with the cuts' places blocked"
  return $obstructions
}

proc v1_corner_unblock { obstructions } {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
