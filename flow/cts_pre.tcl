set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SLVT joins the database here (flow.mk): the tree's cells are SLVT, and the repairs from here on
# may use it.
if { [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)] eq "NULL" } {
  read_lef -library $::env(SLVT_LEF)
  puts "cts_pre: SLVT LEF read into the database"
}

# macro clock pins
# Each macro clock pin (25 fF) is taken off here and gets a leaf buffer of its own in the tree below.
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
    if { [[$iterm getNet] getName] ne "core_clk" } {
      error "cts_pre: [$inst getName] is clocked from [[$iterm getNet] getName], not from core_clk"
    }
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
    incr found
  }
  if { $found == 0 } {
    error "cts_pre: macro [$inst getName] has no clock pin"
  }
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off their nets"

# core clock trunk
# core_clk enters at the east edge and runs unbranched through repeaters to one buffer in the middle
# of the core domain, which feeds the tree both ways. The core domain starts at the first codebook
# column. The first buffer stands beside the pin; from there the trunk turns south on M7 to the
# tree's rail near the south edge and runs west along it on M6, buffers evenly spaced on that path, since
# the long horizontal buses that cross the middle of the block fill M6 there (run R6's global route
# detoured the trunk's nets along the middle by twice their length).
set core [$block getCoreArea]
set domain_west [$core xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    set domain_west [expr {min($domain_west, [lindex [$inst getLocation] 0])}]
  }
}
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set rail_y [expr {[$core yMin] + int($::env(CLOCK_SPINE_RAIL) * $units)}]
set trunk_east [expr {[$core xMax] - 5 * $units}]
set trunk_west [expr {($domain_west + [$core xMax]) / 2}]
set stages $::env(CTS_TRUNK_STAGES)
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_CELL)]

set net [[$block findBTerm core_clk] getNet]
set loads [$net getITerms]
for { set stage 0 } { $stage < $stages } { incr stage } {
  set name [expr {$stage == $stages - 1 ? "core_clk_trunk" : "core_clk_trunk_$stage"}]
  set buffer [odb::dbInst_create $block $trunk_master ${name}_buf]
  # evenly along the path from beside the pin south to the rail, then west along it
  set drop [expr {abs($pin_y - $rail_y)}]
  set along [expr {($drop + $trunk_east - $trunk_west) * $stage / double($stages - 1)}]
  if { $along <= $drop } {
    set x $trunk_east
    set y [expr {$pin_y + ($rail_y > $pin_y ? 1 : -1) * $along}]
  } else {
    set x [expr {$trunk_east - ($along - $drop)}]
    set y $rail_y
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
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

# reset synchronizers at their pins
# The pin's bound ends at the first synchronizer stage and counts from the mean clock arrival, so
# that stage stands beside the pin, behind one port buffer, and the buffers that placement put on
# the pin's net are taken out.
foreach {port prefix} {core_rst_n u_core_rst.u_sync.meta smp_rst_n u_smp_rst.u_sync.meta} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set removed 0
  while { 1 } {
    set buffer ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set buffer [$iterm getInst]
        break
      }
    }
    if { $buffer eq "" } {
      break
    }
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] != 0 } {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if { [$pin_box xMin] > [$core xMax] - $units } {
      set x [expr {[$core xMax] - $width - (2 + 4 * $moved) * $units}]
    } else {
      set x [expr {[$core xMin] + (2 + 4 * $moved) * $units}]
    }
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
    incr moved
  }
  if { $moved == 0 } {
    error "cts_pre: no synchronizer stage named $prefix* for $port"
  }

  # Sign-off wants a buffer at every digital port (electrical, port_buffers; run R13 failed it with
  # the first stage on the pin), so a small buffer beside the pin drives the first stage and the
  # bypass buffer below; the reset bound (+41.5 and +35.5 ps at SS in run R13) pays its delay.
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RESET_PORT_BUFFER)] ${port}_port_buf]
  if { [$pin_box xMin] > [$core xMax] - $units } {
    set px [expr {[$core xMax] - [[$port_buffer getMaster] getWidth] - $units}]
  } else {
    set px [expr {[$core xMin] + $units}]
  }
  $port_buffer setLocation $px [expr {$pin_y - $units}]
  $port_buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$port_buffer findITerm A] connect $net
  [$port_buffer findITerm Y] connect $buffered
  set net $buffered

  # The pin's other loads (the scan bypass) are far away, so a buffer beside the pin drives them
  # and the port buffer sees only the first stage and that buffer.
  set others {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string first $prefix [[$iterm getInst] getName]] != 0 } {
      lappend others $iterm
    }
  }
  if { [llength $others] } {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RESET_PIN_BUFFER)] ${port}_bypass_buf]
    $buffer setLocation $x [expr {$pin_y + $units}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set bypass [odb::dbNet_create $block ${port}_bypass]
    [$buffer findITerm Y] connect $bypass
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $bypass
    }
  }
  puts "cts_pre: $port: $removed buffers taken off, a port buffer and $moved synchronizer stage\
    beside the pin, [llength $others] loads behind a buffer beside it"
}

# own tree below the trunk and the sample pin buffer
source $::env(FLOW_DIR)/clock_tree.tcl
set levels [clock_tree::build [$block findNet core_clk_trunk] core_clk_tree $::macro_clock_pins 0 \
  [list $domain_west [$core yMin] [$core xMax] [$core yMax]]]
puts "cts_pre: core_clk tree of $levels levels above the leaf drivers"
set levels [clock_tree::build [$block findNet smp_clk_root] smp_clk_tree {} 0]
puts "cts_pre: smp_clk tree of $levels levels above the leaf drivers"
# The sample pin buffer's loads are split north and south of the pin between it and a twin beside
# it on the same input, so that each drives half the domain's wire: with one driver for the eight
# first-level buffers the far ones saw 73 ps of slew (run R8's tree stage), and a level more would
# take about 35 ps from the sample reset pin's bound.
set pin_buffer [$block findInst smp_clk_pin_buf]
set root [$block findNet smp_clk_root]
lassign [$pin_buffer getLocation] pin_x pin_y
set north {}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] && [lindex [[$iterm getInst] getLocation] 1] > $pin_y } {
    lappend north $iterm
  }
}
if { [llength $north] } {
  set twin [odb::dbInst_create $block [$pin_buffer getMaster] smp_clk_pin_buf_north]
  $twin setLocation $pin_x [expr {$pin_y + 2 * $units}]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$pin_buffer findITerm A] getNet]
  set twin_net [odb::dbNet_create $block smp_clk_root_north]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  foreach iterm $north {
    $iterm disconnect
    $iterm connect $twin_net
  }
}
puts "cts_pre: smp_clk_pin_buf_north drives [llength $north] of the sample tree's top buffers"
global_connect
# Every cell made above must have its supply pins on the supply nets before any is kept from the
# resizer: the database refuses connections to a kept instance, and run R14's reset port buffers,
# kept before this global_connect, reached sign-off with their VDD and VSS pins on no net (grid
# and ir failed).
set unsupplied {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend unsupplied [$iterm getName /]
    }
  }
}
if { [llength $unsupplied] } {
  error "cts_pre: [llength $unsupplied] supply pins on no net: [lrange $unsupplied 0 9]"
}

# The tree's buffers and the reset pins' port buffers are kept from the resizer, so that the repair
# after the tree neither removes nor resizes them and every branch keeps its levels. The leaf gates
# stay free, because the repair buffers their enables, and no gate is resized (ICG cells are barred
# from its use).
set kept 0
foreach inst [$block getInsts] {
  if { [regexp {^(core_clk_tree_|smp_clk_tree_|core_clk_trunk|smp_clk_pin_buf|core_rst_n_port_buf|smp_rst_n_port_buf)} \
    [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "cts_pre: $kept clock tree and reset port buffers kept from the resizer"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# The tree builder would add a tree of its own below the leaf drivers, so its command is replaced.
rename ::clock_tree_synthesis ::clock_tree_synthesis_stock
proc ::clock_tree_synthesis { args } {
  puts "cts_pre: clock_tree_synthesis $args skipped, the tree is built by clock_tree.tcl"
}
