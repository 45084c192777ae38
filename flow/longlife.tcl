# sourced by every mode's SDC after its clocks; times in ps

# derates
set ocv 0.05
set aging 0.07
set macro_margin 0.10
set cell_late [expr {round(1000 * (1 + $ocv) * (1 + $aging)) / 1000.0}]
set macro_late [expr {round(1000 * (1 + $aging) * (1 + $macro_margin)) / 1000.0}]
set cell_early [expr {1 - $ocv}]
set macro_early [expr {1 - $macro_margin}]
set_timing_derate -late -cell_delay $cell_late
set_timing_derate -early -cell_delay $cell_early
set_timing_derate -late -net_delay [expr {1 + $ocv}]
set_timing_derate -early -net_delay [expr {1 - $ocv}]

# typical-only macros
# The kit ships one Liberty view for each fakeram and fakeregfile, so their delays take the
# margin on top of aging instead of a corner of their own.
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  set cells [get_lib_cells -quiet */$master]
  if { [llength $cells] == 0 } {
    error "longlife: no Liberty cell $master is loaded"
  }
  set_timing_derate -late -cell_delay $macro_late $cells
  set_timing_derate -early -cell_delay $macro_early $cells
}

# transitions
set_max_transition 100 [current_design]
set_max_transition 60 -clock_path [all_clocks]
