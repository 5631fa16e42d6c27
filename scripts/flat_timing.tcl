# Flat timing across the hierarchy, one corner a session
set corner $::env(CORNER)
set top_run $::env(TOP_RUN)
set slice_run $::env(SLICE_RUN)
set report $::env(REPORT)
set ::env(LEVEL) elbe_mtt
set core_period $::env(CORE_PERIOD_PS)
source flow/platform.tcl
source flow/settings/elbe_mtt.tcl
set slice_macros {fakeram_256x128 fakeram7_256x32}

# The flop Liberty is sign-off's own copy, in which a clock gate that a
# constant holds open still passes the rising edge. With the kit's view,
# OpenSTA drops that edge, and in the shift mode the gated registers would
# go untimed.
foreach lib [concat [kit_liberty $corner] [macro_liberty [concat $macros $slice_macros]]] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $top_run/liberty$lib
    if {![file exists $lib]} {
      error "missing Liberty $lib"
    }
  }
  read_liberty $lib
}
foreach path [list $slice_run/layout/final.v $top_run/layout/final.v] {
  if {![file exists $path]} {
    error "missing netlist $path"
  }
  read_verilog $path
}
link_design elbe_mtt

# parasitics of the top and each slice
read_spef $top_run/parasitics/$corner.spef
foreach slice [get_cells -filter "ref_name==mtt_slice"] {
  read_spef -path [get_full_name $slice] $slice_run/parasitics/$corner.spef
}

# The constraints are those that the top's sign-off read, where the port
# delays count from the mean arrival at the top's own registers. Read again
# here, the SDC would take the mean over the slices' registers too, which
# are most of the design and sit earlier in the tree.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set constraints $top_run/timing/$mode/$corner/effective.sdc
if {![file exists $constraints]} {
  error "missing constraints $constraints"
}
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $constraints
set_cmd_units -time ps

# slice SRAM derate, as in the slice's SDC
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap name $slice_macros { string cat */$name }]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap name $slice_macros { string cat */$name }]]

source flow/clock_report.tcl
set handle [open $report w]
puts $handle "flat timing at $corner, $mode mode"
puts $handle [port_clock_report]

# top and slice arrivals against the whole mean
dict for {clock arrivals} [clock_arrivals [all_registers -clock_pins]] {
  set average [mean $arrivals]
  puts $handle [summary "$clock top" [dict filter $arrivals script {pin arrival} { expr {![string match u_slice* $pin]} }] $average]
  foreach slice [get_cells -filter "ref_name==mtt_slice"] {
    set name [get_full_name $slice]
    puts $handle [summary "$clock $name" [dict filter $arrivals key "$name/*"] $average]
  }
}
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
set handle [open $report a]
# STA's own units are seconds
foreach side {max min} {
  puts $handle "worst slack $side [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"
}
puts $handle "tns max [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
close $handle
puts [exec tail -3 $report]

# verdict
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  puts "FLAT TIMING FAIL: $mode mode at $corner"
  exit 1
}
puts "FLAT TIMING PASS: $mode mode at $corner"
