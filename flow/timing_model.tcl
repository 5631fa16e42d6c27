# Liberty model of a hardened level
source flow/setup.tcl
read_db $::env(DATABASE)
set corner $::env(CORNER)

# One corner a session, since a session with several gives the fast view
# the slow clock-to-output. A level with hardened blocks reads their
# Liberty too, or its paths through them (the top's scan ports) get no arcs.
foreach lib [concat [kit_liberty $corner] [macro_liberty $macros]] {
  read_liberty $lib
}
foreach master $block_masters {
  read_liberty -max $block_views/${master}_$corner.lib
  read_liberty -min $block_views/min/${master}_$corner.lib
}

# The port drivers and the derates are left out of the constraints.
# write_timing_model counts the clock port's driver into every arc (about
# 25 ps) and writes the late derate into arcs that the parent also reads
# for hold, so the parent read a slice's clock-to-output 18 ps later than
# flat timing did at SS, which hid a hold miss. The parent derates the view
# with its own early and late factors instead.
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set handle [open [dict get $modes func]]
set constraints [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*(set_driving_cell|set_timing_derate)}]
close $handle
set view_sdc $view_dir/${design}_no_driver.sdc
set handle [open $view_sdc w]
puts $handle [join $constraints "\n"]
close $handle
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Scan enable is left free, so the scan paths have arcs for the parent's
# shift mode too.
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
# placement or extracted parasitics
#
# On placement parasitics the wires take the kit's layer values and the
# tree stages' wire settings (clock on M5, signals on M3). Without them the
# estimate had no wire at all: the early FF view of the grade's first
# build gave the slice's clock 36.8 ps of insertion and pool_req_kind[2]
# 145.9 ps from clk, against 79.6 and 233.1 ps in the routed slice's view,
# and the top put about 480 ps of hold buffers on such paths, which missed
# setup by 75.9 ps on the routed views. With the settings the same early
# view gives 72.6 and 240.8 ps.
if {$::env(PARASITICS) eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
} else {
  read_spef $::env(PARASITICS)
}

set view $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Min view
#
# The view's clock-to-output arcs carry the latest arrival at each output,
# and a parent reads the same arcs for hold. Within one corner the kit's
# pin capacitances have a range, so the earliest arrival at the slice's
# outputs comes some 20 to 35 ps before the latest at SS. The min view
# lowers each clock-to-output table by its port's spread, rise and fall
# apart; a parent reads it with read_liberty -min beside this view with
# -max. Sign-off reads one view a corner, this one.
if {[info exists ::env(MIN_VIEW_DIR)]} {
  set spreads $view_dir/${design}_${corner}_spreads.txt
  set handle [open $spreads w]
  set count 0
  foreach port [get_ports -filter "direction==output"] {
    set name [get_full_name $port]
    set row [list $name]
    foreach rf {rise fall} {
      set arrivals {}
      foreach min_max {min max} {
        # Paths from inputs (an asynchronous reset through a flop's clear)
        # make no clock-to-output arc, so the first path from a register
        # counts, as write_timing_model takes the clocked paths alone.
        set ends [find_timing_paths -path_delay $min_max -${rf}_to $port -unconstrained \
          -group_path_count 100 -endpoint_path_count 100]
        foreach end $ends {
          set start [get_full_name [get_property $end startpoint]]
          if {![llength [get_ports -quiet $start]]} {
            lappend arrivals [expr {[$end data_arrival_time] * 1e12}]
            break
          }
        }
      }
      if {[llength $arrivals] == 2} {
        lappend row [format %.3f [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]]
      }
    }
    # an output that no register drives (a tied one) has no arc
    if {[llength $row] == 3} {
      puts $handle [join $row "\t"]
      incr count
    } elseif {[llength $row] != 1} {
      error "$name has a clocked path on one edge only"
    }
  }
  close $handle
  file mkdir $::env(MIN_VIEW_DIR)
  puts [exec python3 flow/min_view.py $view $spreads $::env(MIN_VIEW_DIR)/${design}_$corner.lib ${design}_${corner}_min]
}

