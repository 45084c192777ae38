# Hold misses that repair_timing leaves (RSZ-0064): in runs R6 and R8 about 200 endpoints behind the
# pkt_in inputs stayed 30 to 45 ps short, with over 300 ps of setup slack, while the repair went on
# without gain. Each such endpoint gets a buffer ahead of its pin, a round at a time, where its setup
# slack is at least HOLD_PATCH_SETUP_SLACK ps, until no endpoint misses or HOLD_PATCH_ROUNDS rounds
# have run. Returns the number of buffers inserted.
proc hold_patch { } {
  set master $::env(HOLD_PATCH_CELL)
  set inserted 0
  for { set round 0 } { $round < $::env(HOLD_PATCH_ROUNDS) } { incr round } {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0]
    # the pins are collected before the first insertion changes the timing graph, and kept as
    # objects, since their names hold bus brackets that a pattern would read as a character class
    # A setup query frees the path ends, so their pins are read out first.
    set count [llength $ends]
    set ends_pins {}
    foreach path_end $ends {
      lappend ends_pins [$path_end pin]
    }
    set pins {}
    set skipped 0
    foreach pin $ends_pins {
      if { [get_property $pin slack_max] < $::env(HOLD_PATCH_SETUP_SLACK) } {
        incr skipped
      } else {
        lappend pins $pin
      }
    }
    set patched 0
    foreach pin $pins {
      insert_buffer -buffer_cell $master -load_pins $pin \
        -buffer_name hold_patch_${round}_$patched -net_name hold_patch_${round}_${patched}_net
      incr patched
    }
    puts "hold_patch: round $round, $count endpoints short of hold, $patched buffered,\
      $skipped left for lack of setup slack"
    incr inserted $patched
    if { $patched == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  return $inserted
}
