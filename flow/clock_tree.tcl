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

# Leaf sinks far from their driver get a clock buffer of their own beside
# them, where the level sets clock_leaf_reach (um). The tree builder's
# H-tree spread some gated leaves of the slice over a tall column: a leaf
# buffer drove four flops 34 um below it, and once its routed wire had
# grown from 70 to 125 um around the spare flops' clock wires its two far
# flops read 96.9 ps of clock slew at typical against 60 (base of
# b2054ee). Behind a buffer the long wire carries one input pin, and the
# flops a short wire of their own. Far sinks are taken from the farthest
# one, each with the others within half the reach of it. Every flop counts,
# the synchronisers' stages without scan (DFFHQN) among them.
if {[info exists clock_leaf_reach]} {
  set reach [ord::microns_to_dbu $clock_leaf_reach]
  set far_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDFH|DFFH)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach} {
        lappend far [list $distance $x $y $iterm]
      }
    }
    set far [lsort -real -decreasing -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] - seed_x seed_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink - x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink - x y
        incr sum_x $x
        incr sum_y $y
      }
      set name far_[incr far_buffers]
      set new_net [odb::dbNet_create $block clknet_$name]
      $new_net setSigType CLOCK
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clkbuf_$name]
      foreach sink $group {
        set iterm [lindex $sink 3]
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      puts "clock leaf [$net getName]: [llength $group] sinks beyond $clock_leaf_reach um on clkbuf_$name"
    }
  }
  puts "far leaf sinks: $far_buffers buffers"
  legalise
}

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
    puts [balance_port_clocks $port_clock_window ICGx3_ASAP7_75t_R BUFx4_ASAP7_75t_R \
      [expr {[info exists port_input_late] ? $port_input_late : {}}]]
    legalise
    estimate_parasitics -placement
  }
  puts [port_clock_report]
}

# SRAM clock lag
#
# The tree clocks each SRAM within about 20 ps of the flops' mean arrival.
# Where the path into an SRAM's address and write pins is short of time and
# its read paths are not (the pool's step at 1.052 ns: -29.6 ps into the
# pool SRAMs' address after the tree's repairs, +677 ps out of their read
# data), the level's sram_clock_lag gives those SRAMs a least lag behind
# the mean (ps, at SS on placement parasitics). Buffers go in front of the
# SRAM's clock pin, beside it, one at a time until the lag is reached.
if {[info exists sram_clock_lag]} {
  set lag_buffers 0
  foreach entry $sram_clock_lag {
    lassign $entry pattern lag
    set srams [get_cells -quiet $pattern]
    if {![llength $srams]} {
      error "sram_clock_lag: no SRAM matches $pattern"
    }
    foreach sram $srams {
      set name [get_full_name $sram]
      set iterm [[sta::sta_to_db_inst $sram] findITerm clk]
      for {set count 0} {1} {incr count} {
        set flops [clock_arrivals [all_registers -clock_pins]]
        set mean_arrival [mean [dict get $flops clk]]
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        if {$arrival >= $mean_arrival + $lag} break
        if {$count >= 8} {
          error "sram_clock_lag: $name lags [format %.1f [expr {$arrival - $mean_arrival}]] ps after 8 buffers, short of $lag"
        }
        lassign [$iterm getAvgXY] found x y
        buffer_terminal $iterm "${name}_clk_lag_$count" "${name}_clk_lag_buffer_$count" $x $y
        [$iterm getNet] setSigType CLOCK
        incr lag_buffers
        legalise
        estimate_parasitics -placement
      }
      puts [format "SRAM clock lag: %s %.1f ps behind the mean of %.1f ps, %d buffers" $name \
        [expr {$arrival - $mean_arrival}] $mean_arrival $count]
    }
  }
  puts "SRAM clock lag buffers: $lag_buffers"
}

# spare flops onto the free tree
#
# Each spare flop gets a clock buffer of its own, standing beside the tree
# pin that feeds it, so that the tree net takes only the buffer's input
# and the buffer drives the wire to the flop. The pin is the nearest one
# of a leaf net that drives flops with no clock gate above them, where
# one lies within spare_clock_reach; the spare is then clocked one buffer
# after that leaf's flops. Beyond that reach (the slice's west column
# holds gated flops alone) it is the nearest pin of any net of the clock's
# tree that no clock gate drives, those feeding clock gates included; such
# a spare is clocked up to a clock gate and its branch ahead of the
# ungated flops, and the stage lists it. The pins are taken before any
# spare joins, and a net takes at most three spare buffers.
#
# Hung on the nearest leaf directly, the slice's spare flops lay up to
# 79 um from that leaf's driver (89 ps of slew at sign-off against 60).
# With their buffers beside the flops and each new buffer's pin counted
# as a pin of the tree, 13 of them chained onto one leaf across the
# slice's west column (93 ps on that leaf's six flops at sign-off, run of
# 78b1f5e). With the nearest pin of any ungated net, a top spare on a
# clock gate's net was clocked 170 ps before the spare after it in the
# change, which missed hold by 18 ps (run of 285c797). With leaves alone,
# the slice's four westmost spares lay 77 to 95 um from their buffers (77
# to 101 ps of slew, estimated at SS on the tree of 285c797's placement).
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
# leaf nets of ungated flops, and every ungated net (the port's own net
# left out: spare buffers on it put 428 ps of slew on the slice's clock
# root at SS)
set leaf_nets {}
set tree_nets {}
set roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  if {[dict exists $spare_clocks [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set leaf [string match SDFH* $master]
  while {$net ne "NULL"} {
    if {![dict exists $roots [$net getName]]} {
      dict set roots [$net getName] [free_tree_root $net]
    }
    set root [dict get $roots [$net getName]]
    if {$root eq "" || [llength [$net getBTerms]]} break
    if {$leaf} {
      dict set leaf_nets $net $root
      set leaf 0
    }
    if {[dict exists $tree_nets $net]} break
    dict set tree_nets $net $root
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set net [[$driver findITerm A] getNet]
  }
}
proc tree_pins {nets} {
  set pins {}
  dict for {net port} $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      dict lappend pins $port [list $net $pin_x $pin_y]
    }
  }
  return $pins
}
set leaf_pins [tree_pins $leaf_nets]
set all_pins [tree_pins $tree_nets]
# reach to an ungated leaf (um), and spare buffers on one net, at most
set spare_clock_reach 30
set spare_clock_loads 3
set spare_loads {}
proc nearest_pin {pins x y} {
  global spare_loads spare_clock_loads
  set best ""
  foreach pin $pins {
    lassign $pin net pin_x pin_y
    if {[dict exists $spare_loads $net] && [dict get $spare_loads $net] >= $spare_clock_loads} continue
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 3]} {
      set best [list $net $pin_x $pin_y $distance]
    }
  }
  return $best
}
set reach [ord::microns_to_dbu $spare_clock_reach]
set early {}
dict for {name port} $spare_clocks {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  if {[dict exists $leaf_pins $port]} {
    set best [nearest_pin [dict get $leaf_pins $port] $x $y]
  }
  if {$best eq "" || [lindex $best 3] > $reach} {
    if {![dict exists $all_pins $port]} {
      error "no ungated tree net of $port for $name"
    }
    set best [nearest_pin [dict get $all_pins $port] $x $y]
    if {$best eq ""} {
      error "no tree net of $port has room for the clock buffer of $name"
    }
    lappend early "$name on [[lindex $best 0] getName]"
  }
  lassign $best net pin_x pin_y
  dict incr spare_loads $net
  set iterm [$inst findITerm CLK]
  $iterm connect $net
  buffer_terminal $iterm clknet_$name clkbuf_$name $pin_x $pin_y
}
puts "spare flops beyond $spare_clock_reach um of an ungated leaf: [llength $early]"
foreach line $early {
  puts "  $line"
}
legalise
puts "spare flops on the free tree: [dict size $spare_clocks]"

# The repairs run in a new session on the written database. In this one
# the top's electrical repair stopped with a segmentation fault
# (dbITerm::getInst under RepairDesign::repairDriver) on the release
# placement, and the same repair on the database read again ran through.
global_connect
write_db $out/4_1_tree.odb
