# setup paths of a placed database at SS in functional mode, grouped later by start and end register
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    if { ![string match *FAKE* $lib] } {
      read_liberty $lib
    }
  }
}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(PATHS_ODB)
source $platform/setRC.tcl
read_sdc flow/constraints/func.sdc
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

set out [open $::env(PATHS_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
  puts $out "[get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}
close $out
