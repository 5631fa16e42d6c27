# Liberty, the functional constraints and wire estimates. A stage that
# repairs hold sets timing_corners to the slow and the fast corner before
# sourcing this; the rest read the report corner alone.
if {![info exists timing_corners]} {
  set timing_corners [list $report_corner]
}
# A hardened block's Liberty at one corner
proc block_liberty {corner} {
  global block_views block_masters
  return [lmap master $block_masters { string cat $block_views/${master}_$corner.lib }]
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [concat [kit_liberty $corner] [macro_liberty $macros] [block_liberty $corner]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [kit_liberty $report_corner] [macro_liberty $macros] [block_liberty $report_corner]] {
    read_liberty $lib
  }
}
read_sdc [dict get $modes func]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The flow frees the scan enable, which the functional mode holds, so the
# scan input paths are timed beside the functional ones and get their hold
# repair too. It changes only between shift and capture, so its own paths
# stay untimed, while repair still fixes their slew and load.
proc free_test_controls {} {
  foreach port $::free_controls {
    unset_case_analysis [get_ports $port]
    set_false_path -from [get_ports $port]
  }
}
free_test_controls
