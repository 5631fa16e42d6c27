# Flat timing across the hierarchy: the top's and the slices' final
# netlists and parasitics from their sign-off runs, one corner a session.
set corner $::env(CORNER)
set top_run $::env(TOP_RUN)
set slice_run $::env(SLICE_RUN)
set report $::env(REPORT)
set ::env(LEVEL) elbe_mtt
source flow/platform.tcl
source flow/settings/elbe_mtt.tcl
set slice_macros {fakeram_256x128 fakeram7_256x32}

foreach lib [concat [kit_liberty $corner] [macro_liberty [concat $macros $slice_macros]]] {
  read_liberty $lib
}
foreach path [list $slice_run/layout/final.v $top_run/layout/final.v] {
  if {![file exists $path]} {
    error "missing netlist $path"
  }
  read_verilog $path
}
link_design elbe_mtt

# parasitics, each slice copy from the slice's own extraction
read_spef $top_run/parasitics/$corner.spef
foreach slice [get_cells -filter "ref_name==mtt_slice"] {
  read_spef -path [get_full_name $slice] $slice_run/parasitics/$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/elbe_mtt.func.sdc
set_propagated_clock [all_clocks]

# The slices' SRAMs get the same typical-view derate as in the slice's SDC.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap name $slice_macros { string cat */$name }]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap name $slice_macros { string cat */$name }]]

source flow/clock_report.tcl
set handle [open $report w]
puts $handle "flat timing at $corner, func mode"
puts $handle [port_clock_report]

# Each slice copy's registers against the mean of the whole design
dict for {clock arrivals} [clock_arrivals [all_registers -clock_pins]] {
  set average [mean $arrivals]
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
