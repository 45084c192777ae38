# SLVT for the repairs from the tree on
# The stage's load bars every cell that DONT_USE_CELLS names, SLVT included. Here the SLVT cells are
# freed again, except those that another pattern of the list bars (scan flops, clock gates, the
# smallest sizes), so that repair can swap a cell on a failing path to SLVT.
proc slvt_allow { } {
  set freed 0
  foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { $pattern ne "*_ASAP7_75t_SL" && [string match $pattern $name] } {
        set barred 1
        break
      }
    }
    if { !$barred } {
      unset_dont_use $cell
      incr freed
    }
  }
  if { $freed == 0 } {
    error "slvt: no SLVT cell freed; are the SLVT libraries loaded?"
  }
  puts "slvt: $freed SLVT library cells freed for repair"
}
