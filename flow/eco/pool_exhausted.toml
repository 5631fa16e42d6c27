# STATUS.pool_exhausted, made on metal alone on the base's routed top
patch = "flow/eco/pool_exhausted.sv"
module = "pool_exhausted_patch"
# patch nets longer than this (um, half perimeter) get a buffer after their driver
drive_reach = 30.0

# New registers on spare flops, by the patch's D output and the input that
# reads the register's value.
[[register]]
name = "u_core_registers.pool_exhausted"
clock = "clk"
d = "flag_d"
q = "flag"

[[register]]
name = "u_core_registers.u_snapshot.data_out[174]"
clock = "clk"
d = "core_copy_d"
q = "core_copy"

[[register]]
name = "u_ring_node.u_snapshot.data_out[174]"
clock = "ring_clk"
d = "ring_copy_d"
q = "ring_copy"

# Patch inputs from the base netlist: a net by name, the net on an
# instance pin, or a flop's QN or D net. A pin or named net may be taken
# from any buffered copy of it.
[inputs]
"reply_valid_n[0]" = "qn u_pool.g_port[0].u_port.reply_valid"
"reply_valid_n[1]" = "qn u_pool.g_port[1].u_port.reply_valid"
"reply_valid_n[2]" = "qn u_pool.g_port[2].u_port.reply_valid"
"reply_valid_n[3]" = "qn u_pool.g_port[3].u_port.reply_valid"
"reply_append_n[0]" = "qn u_pool.g_port[0].u_port.reply_kind"
"reply_append_n[1]" = "qn u_pool.g_port[1].u_port.reply_kind"
"reply_append_n[2]" = "qn u_pool.g_port[2].u_port.reply_kind"
"reply_append_n[3]" = "qn u_pool.g_port[3].u_port.reply_kind"
"reply_fail_n[0]" = "qn u_pool.g_port[0].u_port.reply_fail"
"reply_fail_n[1]" = "qn u_pool.g_port[1].u_port.reply_fail"
"reply_fail_n[2]" = "qn u_pool.g_port[2].u_port.reply_fail"
"reply_fail_n[3]" = "qn u_pool.g_port[3].u_port.reply_fail"
core_reset_n = "pin u_slice0/rst_n"
snapshot_load = "net u_core_registers.snapshot_load"
snapshot_take = "net u_ring_node.snapshot_take"
expect_data_n = "qn u_ring_node.expect_data"
response_write_n = "qn u_ring_node.response_write"
response_done_n = "qn u_ring_node.response_status[0]"
"response_address_n[0]" = "qn u_ring_node.response_address[0]"
"response_address_n[1]" = "qn u_ring_node.response_address[1]"
"response_address_n[2]" = "qn u_ring_node.response_address[2]"
"response_address_n[3]" = "qn u_ring_node.response_address[3]"
"response_address_n[4]" = "qn u_ring_node.response_address[4]"
"response_address_n[5]" = "qn u_ring_node.response_address[5]"
"response_address_n[6]" = "qn u_ring_node.response_address[6]"
"response_address_n[7]" = "qn u_ring_node.response_address[7]"
read_data_old = "d u_ring_node.ring_out_data[2]"
test_mode = "net test_mode"
ring_reset_n = "net ring_rst_n"
ring_stage2_n = "qn u_ring_reset.stage2"
ring_stage3_n = "qn u_ring_reset.stage3"
data_slot_n = "qn u_ring_node.data_slot"
ring_in_valid = "net ring_in_valid"
"ring_in_top[0]" = "net ring_in_data[24]"
"ring_in_top[1]" = "net ring_in_data[25]"
"ring_in_top[2]" = "net ring_in_data[26]"
"ring_in_top[3]" = "net ring_in_data[27]"
"ring_in_top[4]" = "net ring_in_data[28]"
"ring_in_top[5]" = "net ring_in_data[29]"
"ring_in_top[6]" = "net ring_in_data[30]"
"ring_in_top[7]" = "net ring_in_data[31]"

# patch outputs onto base pins
[outputs]
read_data_d = "d u_ring_node.ring_out_data[2]"
