# A further attempt of the change's detailed route, in a session of its
# own, from the database that the change wrote before its first attempt
# (DATABASE). The pins at which earlier attempts stopped with DRT-1231
# (PINS, a Tcl list) have their instances' nets released first. Exit 0
# with the routed database in ROUTED; exit 3 after another DRT-1231, with
# the line "stopped at PIN".
source flow/setup.tcl
source flow/route_incremental.tcl
read_db $::env(DATABASE)
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set stage $::env(STAGE)
set attempt $::env(ATTEMPT)
release_pin_nets $stage $attempt $::env(PINS)
set pin_name [route_attempt $stage $attempt]
if {$pin_name ne ""} {
  puts "stopped at $pin_name"
  exit 3
}
write_db $::env(ROUTED)
exit 0
