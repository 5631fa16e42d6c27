# Kit views and the level's settings, for every stage
source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
# A trial run may read and write a folder of its own.
set out build/$design
if {[info exists ::env(FLOW_OUT)]} {
  set out $::env(FLOW_OUT)
}
file mkdir $out/reports $out/logs
