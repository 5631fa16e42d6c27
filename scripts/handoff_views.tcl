# Read-back of a level's hand-off abstract and Liberty
source flow/platform.tcl
set design $::env(LEVEL)
set folder $::env(HANDOFF_LEVEL)
set handle [open $::env(PORTS)]
set netlist_ports [lsort [split [string trim [read $handle]] "\n"]]
close $handle
if {![llength $netlist_ports]} {
  error "no ports in $::env(PORTS)"
}

# ports against the netlist
proc compare_ports {view names} {
  global netlist_ports
  set names [lsort $names]
  if {$names ne $netlist_ports} {
    set missing [lmap name $netlist_ports { if {$name in $names} continue; set name }]
    set extra [lmap name $names { if {$name in $netlist_ports} continue; set name }]
    error "$view has [llength $names] ports against the netlist's [llength $netlist_ports]:\
      missing [llength $missing] ([lrange $missing 0 4]), extra [llength $extra] ([lrange $extra 0 4])"
  }
  puts "$view: [llength $names] ports, as in the netlist"
}

# abstract
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $folder/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$design.lef holds no macro $design"
}
if {[$master getType] ne "BLOCK"} {
  error "$design.lef gives $design the class [$master getType]"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
if {$width <= 0 || $height <= 0} {
  error "$design.lef gives $design a size of $width x $height um"
}

set signals {}
set supplies {}
foreach term [$master getMTerms] {
  if {![llength [$term getMPins]]} {
    error "$design.lef: pin [$term getName] has no shape"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict lappend supplies [$term getSigType] [$term getName]
  } else {
    lappend signals [$term getName]
  }
}
if {[lsort [dict keys $supplies]] ne {GROUND POWER}} {
  error "$design.lef lacks a power or a ground pin: $supplies"
}
compare_ports $design.lef $signals
puts "$design.lef: class BLOCK, [format %.3f $width] x [format %.3f $height] um, supplies $supplies"

# Liberty at each corner
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [kit_liberty $corner] {
    read_liberty -corner $corner $lib
  }
  # the timing model for max delays and its min view for min delays
  foreach {file library_name min_max} [list ${design}_$corner.lib ${design}_$corner -max \
                                            min/${design}_$corner.lib ${design}_${corner}_min -min] {
    read_liberty -corner $corner $min_max $folder/$file
    set library [sta::find_liberty $library_name]
    if {$library eq "NULL"} {
      error "$file holds no library $library_name"
    }
    if {[$library find_liberty_cell $design] eq "NULL"} {
      error "$file holds no cell $design"
    }
    # write_timing_model lists the supply pins as plain inputs.
    set names {}
    foreach pin [get_lib_pins $library_name/$design/*] {
      set name [get_name $pin]
      if {![$pin is_bus] && $name ni [concat {*}[dict values $supplies]]} {
        lappend names $name
      }
    }
    compare_ports $file $names
  }
}

puts "read back complete"
