# Constraint counts of an SDC as it is read
#
# A command counts once for each object that it names and each side that it
# sets, so that one command over a bus and write_sdc's line for each bit
# count alike. An exception counts once for each pair of a start and an
# end, since write_sdc merges exceptions that share their end. Objects are
# counted by name, since a session with several corners holds each
# library cell once for every corner.
set tally_sides {
  create_clock {}
  set_clock_uncertainty {{{-setup -hold} 2}}
  set_case_analysis {}
  set_timing_derate {{{-early -late} 2} {{-cell_delay -net_delay -cell_check} 2}}
  set_driving_cell {{{-min -max} 2} {{-rise -fall} 2}}
  set_load {{{-min -max} 2}}
  set_input_delay {{{-min -max} 2} {{-rise -fall} 2}}
  set_output_delay {{{-min -max} 2} {{-rise -fall} 2}}
  set_false_path {{{-setup -hold} 2} {{-rise -fall} 2}}
  set_max_delay {{{-rise -fall} 2}}
  set_multicycle_path {{{-setup -hold} 1}}
}
set tally_objects {set_case_analysis set_timing_derate set_driving_cell set_load set_input_delay set_output_delay}
set tally_ends {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
set tally [dict map {command sides} $tally_sides { expr 0 }]

proc tally_names {objects} {
  return [llength [lsort -unique [lmap object $objects { get_full_name $object }]]]
}

proc tally_command {command_line operation} {
  set command [namespace tail [lindex $command_line 0]]
  set count 1
  set last [lindex $command_line end]
  if {$command in $::tally_objects && ![string match -* $last] && ![string is double -strict $last]} {
    set count [tally_names $last]
  }
  foreach word [lrange $command_line 1 end-1] next [lrange $command_line 2 end] {
    if {$word in $::tally_ends} {
      set count [expr {$count * [tally_names $next]}]
    }
  }
  foreach group [dict get $::tally_sides $command] {
    lassign $group flags default
    set given [llength [lmap word $command_line { if {$word ni $flags} continue; set word }]]
    set count [expr {$count * ($given ? $given : $default)}]
  }
  dict incr ::tally $command $count
}

foreach command [dict keys $tally_sides] {
  trace add execution [namespace origin $command] enter tally_command
}
