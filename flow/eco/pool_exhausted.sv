// STATUS.pool_exhausted on spare cells. The base netlist's flops give QN
// alone, so their outputs come in inverted (_n); the new registers' values
// come in true.
module pool_exhausted_patch (
  input  logic [3:0] reply_valid_n,
  input  logic [3:0] reply_append_n,
  input  logic [3:0] reply_fail_n,
  input  logic       core_reset_n,
  input  logic       flag,
  input  logic       snapshot_load,
  input  logic       core_copy,
  input  logic       snapshot_take,
  input  logic       ring_copy,
  input  logic       expect_data_n,
  input  logic       response_write_n,
  input  logic       response_done_n,
  input  logic [7:0] response_address_n,
  input  logic       read_data_old,
  input  logic       test_mode,
  input  logic       ring_reset_n,
  input  logic       ring_stage2_n,
  input  logic       ring_stage3_n,
  input  logic       data_slot_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_top,
  output logic       flag_d,
  output logic       core_copy_d,
  output logic       ring_copy_d,
  output logic       read_data_d
);

  logic refused;
  logic status_read;

  // sticky flag, cleared by the core reset alone
  assign refused = |(~reply_valid_n & ~reply_append_n & ~reply_fail_n);
  assign flag_d = core_reset_n && (flag || refused);

  // snapshot bit 174 on each side, loaded with the rest of its snapshot
  assign core_copy_d = snapshot_load ? flag : core_copy;
  assign ring_copy_d = snapshot_take ? core_copy : ring_copy;

  // A read of STATUS that is answered as done puts the ring copy on data
  // bit 2, which is 0 for that address in the base. The base's synthesis
  // keeps one flop of the response status, under the name
  // response_status[0], and it holds "the response is done".
  // The data beat is taken only where no header for this node arrives in
  // the same cycle, as the forwarding register's own priority has it.
  logic ready_reset_n;
  logic logic_reset_n;
  logic header;

  assign ready_reset_n = test_mode ? ring_reset_n : !ring_stage2_n;
  assign logic_reset_n = test_mode ? ring_reset_n : !ring_stage3_n;
  assign header = ready_reset_n && logic_reset_n && data_slot_n && ring_in_valid
                  && (ring_in_top[7:6] == 2'b01 || ring_in_top[7:6] == 2'b10) && ring_in_top[5:0] == 6'd5;
  assign status_read = !header && !expect_data_n && response_write_n && !response_done_n
                       && ~response_address_n == 8'h02;
  assign read_data_d = read_data_old || (status_read && ring_copy);

endmodule
