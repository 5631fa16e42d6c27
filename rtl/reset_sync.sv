// Reset synchroniser with synchronous assertion and release. ready_rst_n
// drops the port ready outputs at the edge where the sampled reset asserts,
// and logic_rst_n resets the logic behind them one cycle later, so a
// handshake is never taken away asynchronously. The logic reset lasts at
// least two cycles, even when the pin was low at a single clock edge, since
// the slices take it through a register of their own and a slice result of
// their last cycle out of reset must not reach logic that already runs.
// ready_rst_n stays low until the logic reset ends. In test_mode both
// follow the pin.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic ready_rst_n,
  output logic logic_rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic logic_stage;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
    logic_stage <= stage2 && stage3;
  end

  assign ready_rst_n = test_mode ? rst_n_in : stage2 && logic_stage;
  assign logic_rst_n = test_mode ? rst_n_in : logic_stage;

endmodule
