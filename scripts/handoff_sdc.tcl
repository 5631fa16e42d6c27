# Hand-off constraints of one mode at one speed grade
source flow/setup.tcl
read_db $::env(DATABASE)
set mode $::env(MODE)
set grade $::env(GRADE)
set handoff $::env(HANDOFF)

# hand-off Liberty and parasitics at every corner
# The port budgets then count from the register nearest the mean clock
# arrival at all three corners, where sign-off picks one at each.
define_corners SS TT FF
foreach corner {SS TT FF} {
  set block_libs [lmap master $block_masters { string cat $handoff/$master/${master}_$corner.lib }]
  foreach lib [concat [kit_liberty $corner] [macro_liberty $macros] $block_libs] {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $handoff/$design/${design}_$corner.spef
}

# committed constraints on the built tree
source scripts/sdc_tally.tcl
set committed [dict get $modes $mode]
set ::clock_tree_built 1
read_sdc $committed
set_propagated_clock [all_clocks]

set handle [open $::env(COUNTS_OUT) w]
dict for {command count} $tally {
  puts $handle "$command $count"
}
close $handle

# Repeated commands are dropped, since write_sdc gives each SRAM derate
# once for every corner's copy of the library. A command may run over
# several lines.
set written $::env(SDC_OUT).written
write_sdc -no_timestamp $written
set handle [open $written]
set commands {}
set seen {}
set command ""
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command "\n"
    continue
  }
  if {[string match "#*" $command] || ![dict exists $seen $command]} {
    dict set seen $command 1
    lappend commands $command
  }
  set command ""
}
close $handle
file delete $written

set handle [open $::env(SDC_OUT) w]
puts $handle "# $design, $mode mode, for the $grade MHz grade (functional core clock $core_period ps): $committed on the final database with the clock tree built"
puts $handle "set_units -time ps -capacitance fF"
puts $handle [join $commands "\n"]
close $handle
puts "[file tail $::env(SDC_OUT)]: [llength $commands] commands from $committed at $core_period ps"
