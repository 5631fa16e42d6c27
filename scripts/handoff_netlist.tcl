# Read-back of a level's hand-off netlist and parasitics
source flow/platform.tcl
set core_period $::env(BUILD_PERIOD_PS)
source flow/settings/$::env(LEVEL).tcl
set handoff $::env(HANDOFF)
set corners $::env(CORNERS)
set parasitics $::env(PARASITICS)
set folder $handoff/$design

define_corners {*}$corners
foreach corner $corners {
  set block_libs [lmap master $block_masters { string cat $handoff/$master/${master}_$corner.lib }]
  foreach lib [concat [kit_liberty $corner] [macro_liberty $macros] $block_libs] {
    read_liberty -corner $corner $lib
  }
}

read_verilog $folder/$design.v
link_design -no_black_boxes $design
puts "$design.v: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# Each corner's parasitics under a name of their own, so that each is
# counted alone. A driver whose net reaches nothing else, or that has no
# net at all, has no wire to extract, and is listed but not counted.
foreach corner $parasitics {
  read_spef -name $corner -corner $corner $folder/${design}_$corner.spef
  # The body runs in the procedure's own scope, so the corner goes in by value.
  with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
  if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
    error "no annotation report for $corner"
  }
  set missing {}
  set unloaded {}
  foreach line [split $text "\n"] {
    if {![string match " *" $line]} {
      continue
    }
    set pin [get_pins [string trim $line]]
    # An output left open (a spare gate's) has no net: OpenSTA gives NULL.
    set net [get_nets -quiet -of_objects $pin]
    set ends [expr {$net in {"" NULL} ? 1 : [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends == 1} {
      lappend unloaded [get_full_name $pin]
    } else {
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing] || $partial} {
    error "${design}_$corner.spef leaves [llength $missing] drivers without parasitics ([lrange $missing 0 4])\
      and $partial in part"
  }
  set others [lsearch -all -inline -not -glob $unloaded spare_*]
  puts "${design}_$corner.spef: every loaded net annotated; [llength $unloaded] drivers reach no load,\
    [expr {[llength $unloaded] - [llength $others]}] of them spare cells' (others: [llength $others], [lrange $others 0 5])"
}

puts "read back complete"
