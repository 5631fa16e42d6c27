# Incremental detailed route of a routed database
#
# It can stop in pin access with DRT-1231 on a pin of a net that the edit
# did not touch, beside a changed cell: that pin's instance has its nets'
# wires destroyed too, routed again globally, and the detailed route run
# again, up to six times. A detailed route that stops leaves the database
# with no wire at all (read on the change's database: 47,982 routed nets
# before, none after), so a retry in the same session routes every net
# again. The change stage (flow/eco_change.py) therefore retries from a
# copy of its database written before the first attempt, in a session of
# its own (flow/route_fresh.tcl).

# One detailed route: the pin at which it stopped with DRT-1231, or an
# empty string once routed. Any other stop is an error.
proc route_attempt {stage attempt} {
  global out route_threads
  set_thread_count $route_threads
  # The error's message holds only its code, so the pin is read from a
  # copy of the router's output.
  set route_log $out/reports/${stage}_route_$attempt.log
  set route [list detailed_route -output_drc $out/reports/${stage}_route_drc.rpt -verbose 1]
  if {![catch {tee -file $route_log $route} message]} {
    return ""
  }
  set handle [open $route_log]
  set pin_name ""
  regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $handle] -> pin_name
  close $handle
  if {$pin_name eq ""} {
    error "detailed route stopped (attempt $attempt): $message"
  }
  return $pin_name
}

# The wires of the nets on the instances of pins without access point
# destroyed, and those nets routed again globally.
proc release_pin_nets {stage attempt pin_names} {
  global out
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach pin_name $pin_names {
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no instance for the pin without access point, $pin_name"
    }
    set destroyed {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend destroyed [$net getName]
    }
    puts "detailed route attempt $attempt, after DRT-1231 at $pin_name: the nets of [$inst getName] routed again: [join $destroyed {, }]"
  }
  global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion_$attempt.rpt
}

# Every attempt in this session.
proc route_incremental {stage} {
  set attempts 6
  for {set attempt 1} {1} {incr attempt} {
    set pin_name [route_attempt $stage $attempt]
    if {$pin_name eq ""} break
    if {$attempt >= $attempts} {
      error "detailed route stopped (attempt $attempt) on DRT-1231 at $pin_name"
    }
    release_pin_nets $stage $attempt [list $pin_name]
  }
}
