# Read-back of one hand-off SDC, alone in a plain session
source flow/platform.tcl
set core_period $::env(GRADE_PERIOD_PS)
source flow/settings/$::env(LEVEL).tcl
set handoff $::env(HANDOFF)
set sdc $::env(SDC)
set name [file tail $sdc]

# The file must carry its own figures, since a chip's session has neither
# the flow's environment nor the sign-off tool's procedures.
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*(source\s.*|.*\menv\(.*)$} $text -> line]} {
  error "$name reads from outside itself: $line"
}

# Liberty at SS, the blocks by their hand-off views
set block_libs [lmap master $block_masters { string cat $handoff/$master/${master}_SS.lib }]
foreach lib [concat [kit_liberty SS] [macro_liberty $macros] $block_libs] {
  read_liberty $lib
}
read_verilog $handoff/$design/$design.v
link_design -no_black_boxes $design

source scripts/sdc_tally.tcl
read_sdc $sdc

# core clock of the grade
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  error "$name defines no clock clk"
}
set period [get_property $clock period]
if {abs($period - $::env(CLOCK_PERIOD_PS)) > 0.01} {
  error "$name gives clk a period of $period ps, expected $::env(CLOCK_PERIOD_PS) ps"
}

# The bounds between the clocks are one functional core period in both
# modes.
set bounds [regexp -all -inline {set_max_delay[^\n]*\\\n\s*-from \[get_clocks \{\w+\}\]\\\n\s*-to \[get_clocks \{\w+\}\] (\S+)} $text]
foreach {match bound} $bounds {
  if {abs($bound - $::env(GRADE_PERIOD_PS)) > 0.01} {
    error "$name bounds a path between the clocks to $bound ps, expected $::env(GRADE_PERIOD_PS) ps"
  }
}

# reference and latency pins in the netlist
set pins {}
foreach {match names} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  lappend pins {*}$names
}
foreach {match names} [regexp -all -inline -line {^set_clock_latency .*\[get_pins \{([^\}]+)\}\]} $text] {
  lappend pins {*}$names
}
set pins [lsort -unique $pins]
foreach pin $pins {
  if {[get_pins -quiet $pin] eq ""} {
    error "$name names the pin $pin, which the netlist lacks"
  }
}

# counts against the committed constraints as sign-off read them
if {$::env(COUNTS) ne ""} {
  set handle [open $::env(COUNTS)]
  set committed [dict create {*}[read $handle]]
  close $handle
  set differ [lmap {command count} $committed {
    if {[dict get $tally $command] == $count} continue
    string cat "$command [dict get $tally $command] against $count"
  }]
  if {[llength $differ]} {
    error "$name differs from the committed constraints: [join $differ {, }]"
  }
}

puts "$name: clk [format %.1f $period] ps, [expr {[llength $bounds] / 2}] bounds between the clocks, reference pins [join $pins { }], counts as committed:\
  [join [lmap {command count} $tally { if {!$count} continue; string cat "$command $count" }] {, }]"
puts "read back complete"
