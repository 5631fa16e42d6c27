# Liberty, functional constraints and wire estimates

# the report corner unless the stage set its corners
if {![info exists timing_corners]} {
  set timing_corners [list $report_corner]
}
# Block Liberty at one corner: the view for max delays and its min view,
# whose clock-to-output arcs carry the earliest arrival, for min delays.
proc read_block_liberty {corner args} {
  global block_views block_masters
  foreach master $block_masters {
    read_liberty {*}$args -max $block_views/${master}_$corner.lib
    read_liberty {*}$args -min $block_views/min/${master}_$corner.lib
  }
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [concat [kit_liberty $corner] [macro_liberty $macros]] {
      read_liberty -corner $corner $lib
    }
    read_block_liberty $corner -corner $corner
  }
} else {
  foreach lib [concat [kit_liberty $report_corner] [macro_liberty $macros]] {
    read_liberty $lib
  }
  read_block_liberty $report_corner
}
read_sdc [dict get $modes func]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The scan enable is freed, so that the scan input paths are timed and
# hold-repaired beside the functional ones. Its own paths stay untimed,
# since it changes only between shift and capture, and repair still fixes
# their slew and load.
#
# The reset pins keep the hold check that the shift mode gives them (a
# minimum input delay of 0 at the mean arrival), which the functional mode
# drops, so that one hold repair serves both modes.
proc free_test_controls {} {
  foreach port $::free_controls {
    unset_case_analysis [get_ports $port]
    set_false_path -from [get_ports $port]
  }
  foreach port $::shift_timed_resets {
    unset_path_exceptions -hold -from [get_ports $port]
  }
}

# Electrical repair frees the test controls that the functional mode holds
# (test_mode at the top) and reads the constraints again after it. Held,
# they got no repair, and the top's test_mode fanout reached 780 ps of slew
# after the clock tree.
proc free_held_controls {} {
  foreach port $::test_controls {
    if {$port in $::free_controls} continue
    unset_case_analysis [get_ports $port]
    set_false_path -from [get_ports $port]
  }
}
# The repairs give the checks at a hardened block's inputs a hold
# uncertainty of their own (block_hold_uncertainty, in place of the
# clock's). The block's timing model has no on-chip variation inside the
# block and takes an ideal clock edge at its clock pin, where the top
# delivers 32 to 51 ps at FF, so flat timing read a slice input's hold
# 13.2 ps worse than the model did (the release run of 25849ee). Sign-off's
# constraints are not changed by this; flat timing judges the result.
proc block_hold_margin {} {
  if {![info exists ::block_hold_uncertainty]} return
  set pins {}
  foreach master $::block_masters {
    foreach inst [get_cells -quiet -filter "ref_name==$master" *] {
      foreach port $::block_clock_pins {
        lappend pins [get_pins [get_full_name $inst]/$port]
      }
    }
  }
  if {![llength $pins]} {
    error "block_hold_uncertainty: no clock pin of a block found"
  }
  set_clock_uncertainty -hold $::block_hold_uncertainty $pins
}
proc restore_constraints {} {
  read_sdc [dict get $::modes func]
  block_hold_margin
  free_test_controls
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}
proc repair_electrical {args} {
  free_held_controls
  repair_design {*}$args
  restore_constraints
}
block_hold_margin
free_test_controls
