set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# macro clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the flops. Their
# clock pins are taken off here and hung on the nearest leaf of the register tree after CTS.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    if { ![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
    incr found
  }
  if { $found == 0 } {
    error "cts_pre: macro [$inst getName] has no clock pin"
  }
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off their nets"

# clock gates
# Synthesis maps every clock gate to ICGx1, which drives a gated tree's root at about 190 ps of slew.
# They are sized up here because the resizer may not touch them.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICGx1_* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts_pre: $gates clock gates sized to $::env(CTS_GATE_CELL)"

# clock gates at their registers
# Placement puts a gate near its enable logic; the solve unit's gate stood 159 um east of its
# tree's first buffer in run R4, which gave 652 ps of slew there. Each gate moves to the median
# position of the cells that its output clocks.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set mid [expr {[llength $xs] / 2}]
  $inst setLocation [lindex $xs $mid] [lindex $ys $mid]
  incr moved
}
detailed_placement
puts "cts_pre: $moved clock gates moved to the median of their registers"

# core clock trunk
# core_clk enters at the east edge and runs unbranched through evenly spaced repeaters to one
# buffer in the middle of the core domain, which feeds the tree both ways. The core domain starts
# at the first codebook column.
set core [$block getCoreArea]
set domain_west [$core xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    set domain_west [expr {min($domain_west, [lindex [$inst getLocation] 0])}]
  }
}
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_east [expr {[$core xMax] - 5 * $units}]
set trunk_west [expr {($domain_west + [$core xMax]) / 2}]
set stages $::env(CTS_TRUNK_STAGES)
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_CELL)]

set net [[$block findBTerm core_clk] getNet]
set loads [$net getITerms]
for { set stage 0 } { $stage < $stages } { incr stage } {
  set name [expr {$stage == $stages - 1 ? "core_clk_trunk" : "core_clk_trunk_$stage"}]
  set buffer [odb::dbInst_create $block $trunk_master ${name}_buf]
  set x [expr {$trunk_east - ($trunk_east - $trunk_west) * $stage / ($stages - 1)}]
  $buffer setLocation [expr {int($x)}] [expr {int($trunk_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
global_connect
puts "cts_pre: $stages trunk buffers from [format %.1f [expr {$trunk_east / double($units)}]] to\
  [format %.1f [expr {$trunk_west / double($units)}]] um, [llength $loads] loads on core_clk_trunk"

# sample clock pin buffer
# The port's driver would otherwise drive the wire to the tree's first buffer, which gave 145 ps of
# slew at the pin and 210 ps at that buffer.
set pin_master [[ord::get_db] findMaster $::env(CTS_TRUNK_CELL)]
set net [[$block findBTerm smp_clk] getNet]
set loads [$net getITerms]
set pin_box [[lindex [[$block findBTerm smp_clk] getBPins] 0] getBBox]
set buffer [odb::dbInst_create $block $pin_master smp_clk_pin_buf]
$buffer setLocation [expr {[$core xMin] + $units}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $net
set net [odb::dbNet_create $block smp_clk_root]
$net setSigType CLOCK
[$buffer findITerm Y] connect $net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
global_connect
puts "cts_pre: smp_clk_pin_buf at the west pin, [llength $loads] loads on smp_clk_root"
