// Reset synchroniser with synchronous assertion and release. ready_rst_n
// drops the port ready outputs at the edge where the sampled reset asserts,
// and logic_rst_n resets the logic behind them one cycle later, so a
// handshake is never taken away asynchronously. ready_rst_n stays low while
// either stage is low, so the ports stay closed through the logic reset
// even when the pin was low at a single clock edge. In test_mode both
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

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign ready_rst_n = test_mode ? rst_n_in : stage2 && stage3;
  assign logic_rst_n = test_mode ? rst_n_in : stage3;

endmodule
