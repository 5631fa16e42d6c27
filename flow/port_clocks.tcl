# Port register clocks near the mean arrival

source flow/clock_report.tcl

proc output_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction==output"]
}

# clock gate behind a register, through buffers only
proc gate_of {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} { return $cell }
    if {![string match BUF* $master]} { return "" }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
}

# tree buffer taken out
proc remove_clock_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Sign-off holds port registers within 5% of the period of the mean
# arrival. The tree builder balances a clock gate's clock pin against the
# ungated registers and builds the gate's branch below it, so registers
# behind a gate come late by the gate and the branch (at the top, port
# registers spread -74/+70 ps around the mean after the tree).
#
# late_inputs, {PORTS FLOOR}, holds the registers that capture from those
# input ports no earlier than FLOOR ps from the mean (FLOOR above -window),
# so that the inputs with the least time inside the block get some of the
# window back.
proc balance_port_clocks {window stronger_gate early_buffer {late_inputs {}}} {
  # The tree's own repairs run first, once, because they move every arrival
  # (about 100 ps earlier at the top, where a port register balanced before
  # them ended 59 ps early).
  if {![info exists ::port_clocks_repaired]} {
    set ::port_clocks_repaired 1
    repair_clock_nets
    repair_design
    estimate_parasitics -placement
  }
  set all [clock_arrivals [all_registers -clock_pins]]
  set ports [clock_arrivals [port_register_pins]]
  set late_names {}
  set floor [expr {-$window}]
  if {[llength $late_inputs]} {
    lassign $late_inputs late_ports floor
    foreach port [get_ports $late_ports] {
      foreach inst [get_fanout -from $port -flat -endpoints_only -only_cells] {
        dict set late_names [get_full_name $inst] 1
      }
    }
    if {![dict size $late_names]} {
      error "balance_port_clocks: no register captures from $late_ports"
    }
  }
  set gates {}
  set early {}
  dict for {clock arrivals} $ports {
    set average [mean [dict get $all $clock]]
    dict for {name arrival} $arrivals {
      set low [expr {-$window}]
      if {[dict exists $late_names [get_full_name [get_cells -of_objects [get_pins $name]]]]} {
        set low $floor
      }
      if {$arrival > $average + $window} {
        set gate [gate_of [get_pins $name]]
        if {$gate ne ""} {
          dict set gates [get_full_name $gate] $gate
        }
      } elseif {$arrival < $average + $low} {
        set pin [get_pins $name]
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }

  # a buffer for early registers
  set block [ord::get_db_block]
  set buffers 0
  set master [[ord::get_db] findMaster $early_buffer]
  dict for {net pins} $early {
    set old_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    # Names count over all rounds, since a name already taken makes no object.
    incr buffers
    set index [incr ::port_clock_buffers]
    set new_net [odb::dbNet_create $block "[$old_net getName]_port_$index"]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "port_clock_buffer_$index"]
    set xs {}
    set ys {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $new_net
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
  }

  # A late gate loses its branch's root buffer, or in a later round the
  # buffer that feeds it alone, and takes a stronger cell.
  set roots 0
  set feeds 0
  dict for {name gate} $gates {
    set out [output_pin $gate]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction==input"]
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
    set feed [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    set feed_loads [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==input"]
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
      remove_clock_buffer [sta::sta_to_db_inst [get_cells -of_objects $loads]]
      incr roots
    } elseif {[llength $feed] == 1 && [llength $feed_loads] == 1
              && [string match BUF* [get_property [get_cells -of_objects $feed] ref_name]]} {
      remove_clock_buffer [sta::sta_to_db_inst [get_cells -of_objects $feed]]
      incr feeds
    }
    [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster $stronger_gate]
  }

  return [format "port clocks: %d gates with late port registers (%d branch roots and %d feeding buffers taken out), %d early groups buffered (%d registers)" \
    [dict size $gates] $roots $feeds $buffers [llength [concat {*}[dict values $early]]]]
}
