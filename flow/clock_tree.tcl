# Clock tree on the legal placement
source flow/setup.tcl
read_db $out/3_place.odb
set timing_corners {SS FF}
source flow/load_timing.tcl

# Each SRAM clock pin gets a buffer beside it, which the tree builder takes
# for a clock gate on the register tree's root. The SRAMs are then clocked
# about 200 ps ahead of the flops, which covers their 50 ps of hold and
# costs their write paths the same setup. On a branch of their own they
# came up to 200 ps after the slice's flops, and every SRAM input needed
# 170 ps of hold delay.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $block_masters} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lassign [$iterm getAvgXY] found x y
  buffer_terminal $iterm "[$inst getName]_clk" "[$inst getName]_clk_buffer" $x $y
}
legalise
global_connect

# Spare flops leave the clock while the tree is built and join it after.
# As sinks, the slice's 34 took its register tree one level deeper, and at
# global route its port registers came 134 ps after the mean arrival (64.8
# ps with half of them, 16.1 ps with none, from the same placement).
set spare_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_(ring_)?flop$} [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  set port [lindex [[$iterm getNet] getBTerms] 0]
  if {$port eq ""} {
    error "[$inst getName] is not on a clock port's net"
  }
  dict set spare_clocks [$inst getName] [$port getName]
  $iterm disconnect
}

# Clock wires are estimated on M5, at about a third of the platform's
# default clock resistance, and route on the signal layers. The root nets
# get no double-spacing rule, which on the slice took the detailed
# router's first pass from 26 min to under 8 (6 threads, 11,903 markers
# against 10,010) for setup +23.1 ps at global route.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load -apply_ndr none

set_propagated_clock [all_clocks]

# The functional constraints are read again, since port budgets count
# from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
restore_constraints
estimate_parasitics -placement
source flow/clock_report.tcl
puts [port_clock_report]

# port registers near the mean arrival
if {[info exists port_clock_window]} {
  source flow/port_clocks.tcl
  for {set round 1} {$round <= 3} {incr round} {
    puts [balance_port_clocks $port_clock_window ICGx3_ASAP7_75t_R BUFx4_ASAP7_75t_R]
    legalise
    estimate_parasitics -placement
  }
  puts [port_clock_report]
}

# spare flops onto the free tree
#
# Each spare flop gets a clock buffer of its own, fed from the nearest pin
# of a net of its clock's tree that no clock gate drives (those that feed
# the clock gates included), and standing beside that pin, so that the
# tree net takes only the buffer's input and the buffer drives the wire
# to the flop. The pins are taken before any spare joins, and a net takes
# at most three spare buffers. Hung on the nearest leaf directly, the
# slice's spare flops lay up to 79 um from that leaf's driver (89 ps of
# slew at sign-off against 60). With their buffers beside the flops and
# each new buffer's pin counted as a pin of the tree, 13 of them chained
# onto one leaf across the slice's west column (93 ps on that leaf's six
# flops at sign-off in the run of 78b1f5e; 54.8 ps at most on any clock
# pin of the same placement with this rule, estimated at SS).
proc free_tree_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set tree_nets {}
set roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  if {[dict exists $spare_clocks [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![dict exists $roots [$net getName]]} {
    set root [free_tree_root $net]
    dict set roots [$net getName] $root
    if {$root eq ""} break
    # The port's own net is left out: spare buffers on it put 428 ps of
    # slew on the slice's clock root at SS.
    if {![llength [$net getBTerms]]} {
      dict lappend tree_nets $root $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set net [[$driver findITerm A] getNet]
  }
}
set tree_pins {}
dict for {port nets} $tree_nets {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      dict lappend tree_pins $port [list $net $pin_x $pin_y]
    }
  }
}
# spare clock buffers on one tree net, at most
set spare_clock_loads 3
set spare_loads {}
dict for {name port} $spare_clocks {
  set inst [$block findInst $name]
  if {![dict exists $tree_pins $port]} {
    error "no ungated tree net of $port for $name"
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach pin [dict get $tree_pins $port] {
    lassign $pin net pin_x pin_y
    if {[dict exists $spare_loads $net] && [dict get $spare_loads $net] >= $spare_clock_loads} continue
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_x $pin_x
      set best_y $pin_y
    }
  }
  if {$best eq ""} {
    error "no tree net of $port has room for the clock buffer of $name"
  }
  dict incr spare_loads $best
  set iterm [$inst findITerm CLK]
  $iterm connect $best
  buffer_terminal $iterm clknet_$name clkbuf_$name $best_x $best_y
}
legalise
puts "spare flops on the free tree: [dict size $spare_clocks]"

# The repairs run in a new session on the written database. In this one
# the top's electrical repair stopped with a segmentation fault
# (dbITerm::getInst under RepairDesign::repairDriver) on the release
# placement, and the same repair on the database read again ran through.
global_connect
write_db $out/4_1_tree.odb
