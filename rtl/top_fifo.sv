// FIFO whose oldest entry sits in its own register, so its user sees the
// head straight from a flip-flop. The other entries are written through one
// clock gate each and never move.
module top_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 51,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [COUNT_BITS-1:0] count
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);

  logic [WIDTH-1:0]        store [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   store_count;
  logic                    full;

  logic head_free;
  logic store_empty;
  logic refill;
  logic direct;
  logic store_push;

  assign head_free = !head_valid || pop;
  assign store_empty = store_count == '0;
  assign refill = head_free && !store_empty;
  assign direct = head_free && store_empty && push;
  assign store_push = push && !direct;
  assign full = head_valid && store_count == COUNT_BITS'(STORE);
  assign count = store_count + COUNT_BITS'(head_valid);

  // storage
  for (genvar index = 0; index < STORE; index++) begin : g_entry
    top_gated_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(store_push && write_pointer == POINTER_BITS'(index)),
      .data_in(push_data),
      .data_out(store[index])
    );
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count + COUNT_BITS'(store_push) - COUNT_BITS'(refill);
    end
  end

  // head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= refill || push;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_data <= store[read_pointer];
    end else if (direct) begin
      head_data <= push_data;
    end
  end

endmodule
