`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 1000,
  parameter longint unsigned RING_CHAINS = 0
);

  localparam logic [CHAINS-1:0] RING_MASK = RING_CHAINS[CHAINS-1:0];

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] core_in = '0;
  logic [CHAINS-1:0] ring_in = '0;
  wire [CHAINS-1:0] scan_in = (core_in & ~RING_MASK) | (ring_in & RING_MASK);
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  int core_cycle = 0;
  int ring_cycle = 0;
  int core_log;
  int ring_log;

  // ring_clk runs at another rate than clk, so a flop of one domain that
  // sits in the other's chain breaks that chain's stream. Each clock stops
  // once its domain has shifted the whole pattern.
  always #5 if (core_cycle < CYCLES) clk = ~clk;
  always #7 if (ring_cycle < CYCLES) ring_clk = ~ring_clk;

  scan_shift_dut dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    $readmemb("scan_pattern.mem", pattern);
    core_log = $fopen("scan_core.log", "w");
    ring_log = $fopen("scan_ring.log", "w");
  end

  // sample, then shift the next bit
  always @(negedge clk) begin
    if (core_cycle < CYCLES) begin
      $fdisplay(core_log, "%b", scan_out);
      core_in <= pattern[core_cycle];
      core_cycle <= core_cycle + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle < CYCLES) begin
      $fdisplay(ring_log, "%b", scan_out);
      ring_in <= pattern[ring_cycle];
      ring_cycle <= ring_cycle + 1;
    end
  end

  initial begin
    wait (core_cycle == CYCLES && ring_cycle == CYCLES);
    $fclose(core_log);
    $fclose(ring_log);
    $display("scan shift done: %0d cycles", CYCLES);
    $finish;
  end

endmodule
