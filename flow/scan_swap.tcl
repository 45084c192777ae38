# Swap every plain rising-edge flip-flop for the scan flip-flop of the same drive and Vt, with SE on
# scan_en. scan_replace crashes on this kit, so the swap is done in odb: a master with more pins can't
# be swapped in place, so each flip-flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm scan_en]
if { $enable_term eq "NULL" } {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_term getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name] } {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setLocation {*}$location
  $scan_inst setOrient $orient
  $scan_inst setPlacementStatus $status
  incr swapped
}

puts "scan_swap: $swapped flip-flops swapped"
dict for {master count} $kept {
  puts "scan_swap: $count $master kept out of the chains"
}
