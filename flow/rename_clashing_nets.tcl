# A net named like an instance makes the netlist that is written from the database unreadable
# (Yosys: "Cannot add cell ... because a signal with the same name was already created") and its SPEF
# nodes (net:N) read as that instance's pins. The clock tree hooks up to commit 3f908b7 named the
# macro clock branches' nets after their buffers. This renames each such net with an _out suffix,
# the name the hooks now give, in the final database of a run made before the fix. Connectivity and
# shapes are unchanged.
#   RENAME_ODB=6_final.odb openroad -no_init -no_splash -exit flow/rename_clashing_nets.tcl
read_db $::env(RENAME_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_out
    incr renamed
  }
}
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    error "rename_clashing_nets: [$net getName] still clashes"
  }
}
puts "rename_clashing_nets: $renamed nets renamed"
write_db $::env(RENAME_ODB)
