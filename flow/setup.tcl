# Common setup of every stage
source flow/platform.tcl
# the speed grade's core clock period (ps), which the SDCs read as well
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS, the grade's core clock period in ps, is not set"
}
set core_period $::env(CORE_PERIOD_PS)
source flow/settings/$::env(LEVEL).tcl
# build folder and block views
set out build/$design
if {[info exists ::env(FLOW_OUT)]} {
  set out $::env(FLOW_OUT)
}
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views $::env(BLOCK_VIEWS)
  set block_lefs [lmap master $block_masters { string cat $block_views/$master.lef }]
}
file mkdir $out/reports $out/logs

# BUFx4 between a terminal and its net
#
# The new names keep letters, digits and underscores alone. Names built
# from an instance inside a generate block (u_pool.g_ram\[1\].u_ram.u_macro)
# kept its escapes, and sign-off's extraction and power analysis did not
# find those nets and buffers.
proc buffer_terminal {terminal net_name buffer_name x y} {
  set block [ord::get_db_block]
  set net_name [regsub -all {[^A-Za-z0-9_]} $net_name _]
  set buffer_name [regsub -all {[^A-Za-z0-9_]} $buffer_name _]
  set net [$terminal getNet]
  set new_net [odb::dbNet_create $block $net_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $buffer_name]
  $terminal disconnect
  $terminal connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# An output port whose net also reaches logic or another port gets a
# buffer at the port. Synthesis merged the slice's pool_req_mask[3:0] and
# pool_req_entry[3:0] into one register on one net, which sign-off's LVS
# at the top, with separate nets, read as 16 shorts. A scan chain's last
# flop also feeds the function logic.
proc buffer_shared_outputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] < 2} continue
    # New names drop the bus brackets, since sign-off's extraction wrote
    # bracketed names escaped in the SPEF and its power analysis then
    # failed to find pool_req_mask[0]_port_buffer.
    set name [$bterm getName]
    set base [string map {[ _ ] {}} $name]
    set box [$bterm getBBox]
    buffer_terminal $bterm ${base}_port ${base}_port_buffer \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
    puts "port buffer: $name"
  }
  puts "port buffers added: $count"
}

# Legalisation reaches from the die edge to the spine, since a cell that
# repair put inside a closed channel may have to travel that far.
proc legalise {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft]} {
      set box [$blockage getBBox]
      set length [expr {min([$box xMax] - [$die xMin], [$die xMax] - [$box xMin])}]
      set reach [expr {max($reach, int(ceil([ord::dbu_to_microns $length])) + 1)}]
    }
  }
  if {$reach} {
    detailed_placement -max_displacement [list $reach 30]
  } else {
    detailed_placement
  }
}
