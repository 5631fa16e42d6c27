// Free map of the 512 pool buckets with a find-first allocator. The free
// bucket with the lowest pointer is searched by a binary tree and
// registered, so an append takes its pointer from a flop. The pool never
// allocates and releases in the same cycle, so both share one decoder.
module top_free_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       allocate,
  input  logic       release_valid,
  input  logic [8:0] release_pointer,
  output logic [8:0] candidate,
  output logic       candidate_any,
  output logic       candidate_fresh
);

  logic [511:0] free_bits;
  logic         update;
  logic [8:0]   update_pointer;
  logic [511:0] node_any;
  logic [8:0]   node_index [512];

  // find first
  always_comb begin
    for (int leaf = 0; leaf < 512; leaf++) begin
      node_any[leaf] = free_bits[leaf];
      node_index[leaf] = 9'(leaf);
    end
    for (int width = 256; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        node_index[node] = node_any[2 * node] ? node_index[2 * node] : node_index[2 * node + 1];
        node_any[node] = node_any[2 * node] || node_any[2 * node + 1];
      end
    end
  end

  assign update = allocate || release_valid;
  assign update_pointer = allocate ? candidate : release_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_bits <= '1;
    end else begin
      for (int bucket = 0; bucket < 512; bucket++) begin
        if (update && update_pointer == 9'(bucket)) begin
          free_bits[bucket] <= !allocate;
        end
      end
    end
  end

  // The candidate is one cycle old, so after any change to the map it is not
  // used until it has been searched again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_any <= 1'b0;
      candidate_fresh <= 1'b0;
    end else begin
      candidate_any <= node_any[0];
      candidate_fresh <= !allocate && !release_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate <= node_index[0];
  end

endmodule
