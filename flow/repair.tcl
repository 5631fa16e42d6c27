# Electrical repair and setup repair on the global placement
source flow/setup.tcl
read_db $out/3_2_scan_chains.odb
source flow/load_timing.tcl
estimate_parasitics -placement

# Every edge pin gets a buffer of its own. At the mouth of a closed channel
# the buffer stands at the channel's spine end, so the logic behind the
# port is one load at the end of the channel's wire and repair sizes the
# buffer for that wire. A pin with a planned channel repeater keeps that
# repeater as its buffer, since the net from the pin is untouchable.
if {$port_buffers} {
  buffer_ports
}
# Outputs that share their net get their buffers here, after scan
# stitching, so that the ECO does not route again for them alone. The
# estimates are made again, since the buffers are made in the database.
buffer_shared_outputs
estimate_parasitics -placement
repair_electrical
repair_tie_fanout -separation 2 [join $tie_low /]
repair_tie_fanout -separation 2 [join $tie_high /]

# setup only, with a margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$setup_repair_args
# supplies of the new cells
global_connect
write_db $out/3_3_repair.odb
