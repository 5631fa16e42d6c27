# Kit views and the level's settings, for every stage
source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
# A trial run may read and write a folder of its own, and read a block's
# views from another.
set out build/$design
if {[info exists ::env(FLOW_OUT)]} {
  set out $::env(FLOW_OUT)
}
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
}
file mkdir $out/reports $out/logs
