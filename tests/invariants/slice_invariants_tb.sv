// Bank queue depth and search step invariants of mtt_slice
`timescale 1ns/1ps

module slice_invariants_tb;

  // engine states that matter here, as encoded in slice_insert_engine
  localparam logic [4:0] IDLE = 5'd0;
  localparam logic [4:0] SEARCH_WAIT = 5'd4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  // slice ports
  logic        lookup_valid;
  logic [31:0] lookup_tag;
  logic [7:0]  lookup_bucket;
  logic [1:0]  lookup_page;
  logic [7:0]  lookup_id;
  logic        result_valid;
  logic [7:0]  result_id;
  logic        result_hit;
  logic [41:0] result_data;
  logic        result_handoff;
  logic        insert_valid;
  logic        insert_op;
  logic [31:0] insert_tag;
  logic [7:0]  insert_bucket;
  logic [3:0]  insert_mask;
  logic [27:0] insert_base;
  logic [3:0]  insert_limit;
  logic        insert_done_valid;
  logic        insert_done_dropped;
  logic        pool_req_valid;
  logic [2:0]  pool_req_kind;
  logic [31:0] pool_req_tag;
  logic [7:0]  pool_req_bucket;
  logic [1:0]  pool_req_page;
  logic [7:0]  pool_req_id;
  logic [3:0]  pool_req_mask;
  logic [19:0] pool_req_chain0;
  logic [19:0] pool_req_chain1;
  logic        pool_req_keep;
  logic [8:0]  pool_req_ptr;
  logic [1:0]  pool_req_slot;
  logic [63:0] pool_req_entry;
  logic        pool_rsp_valid;
  logic        pool_rsp_kind;
  logic [8:0]  pool_rsp_ptr;
  logic        pool_rsp_fail;
  logic [15:0] pool_rsp_occupancy;
  logic        pool_rsp_credit;
  logic [3:0]  scan_out;

  mtt_slice dut (
    .scan_en(1'b0),
    .scan_in(4'd0),
    .*
  );

  // run options
  string test_name;
  bit    plant_fault;
  int    seed = 1;
  int    first_seed;
  string run_name;
  bit    traffic_on = 1'b0;
  int    cycle = 0;
  int    failures = 0;

  // Keys live in buckets 0 to 31 of both banks, twice as many as fit, so
  // that searches run through full buckets and often meet their own path.
  localparam int REGION_BUCKETS = 32;
  localparam int KEYS = 512;
  logic [31:0] key_tag [KEYS];
  logic [7:0]  key_bucket [KEYS];
  int          traffic_cycles;

  function automatic logic [31:0] tag_with_fold(input logic [31:0] raw, input logic [7:0] fold);
    tag_with_fold = raw;
    tag_with_fold[7:0] = fold ^ raw[15:8] ^ raw[23:16] ^ raw[31:24];
  endfunction

  // lookup credits
  // A returned credit is spent in the cycle its result leaves the slice, the
  // earliest a sender can react, to make the credit loop as short as it gets.
  int  lookup_credits;
  bit  lookup_wanted;
  int  lookup_key;
  int  returned;

  assign returned = int'(result_valid) + int'(result_handoff);
  assign lookup_valid = traffic_on && lookup_wanted && lookup_credits + returned > 0;
  assign lookup_tag = key_tag[lookup_key];
  assign lookup_bucket = key_bucket[lookup_key];

  always @(posedge clk) begin
    if (!traffic_on) begin
      lookup_credits <= dut.LOOKUPS_IN_FLIGHT;
      lookup_id <= 8'd0;
    end else begin
      lookup_credits <= lookup_credits + returned - int'(lookup_valid);
      if (lookup_valid) begin
        lookup_id <= lookup_id + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    lookup_key <= $unsigned($random(seed)) % KEYS;
    lookup_page <= 2'($random(seed));
    lookup_wanted <= test_name == "bank_queue" || $random(seed) % 2 == 0;
  end

  // inserts, one at a time
  // The next operation goes out in the cycle of the previous one's done pulse.
  bit insert_busy;
  int insert_key;
  int inserts_sent;
  int inserts_done;
  int inserts_dropped;

  assign insert_valid = traffic_on && (!insert_busy || insert_done_valid);
  assign insert_tag = key_tag[insert_key];
  assign insert_bucket = key_bucket[insert_key];

  always @(posedge clk) begin
    if (!traffic_on) begin
      insert_busy <= 1'b0;
      inserts_sent <= 0;
      inserts_done <= 0;
      inserts_dropped <= 0;
    end else begin
      insert_busy <= insert_valid || (insert_busy && !insert_done_valid);
      inserts_sent <= inserts_sent + int'(insert_valid);
      inserts_done <= inserts_done + int'(insert_done_valid);
      inserts_dropped <= inserts_dropped + int'(insert_done_dropped);
    end
  end

  always @(posedge clk) begin
    if (!traffic_on || insert_valid) begin
      if (traffic_on && inserts_sent + 1 < KEYS) begin
        insert_key <= inserts_sent + 1;
      end else begin
        insert_key <= $unsigned($random(seed)) % KEYS;
      end
      insert_op <= $unsigned($random(seed)) % 8 == 0;
      insert_mask <= 4'($unsigned($random(seed)) % 15 + 1);
      insert_base <= 28'($random(seed));
    end
  end

  // The limit may change in any cycle, also in mid-search.
  always @(posedge clk) begin
    if (test_name == "bank_queue") begin
      insert_limit <= 4'd8;
    end else if ($unsigned($random(seed)) % 4 == 0) begin
      insert_limit <= 4'($unsigned($random(seed)) % 9);
    end
  end

  // pool
  // Every append fails (no free pool bucket), so no chain forms and every
  // lookup retires in the slice, which keeps the credit loop at its shortest.
  localparam int POOL_DELAY = 3;
  logic [POOL_DELAY-1:0] credit_line;
  logic [POOL_DELAY-1:0] append_line;
  int unexpected_pool;

  always @(posedge clk) begin
    if (!traffic_on) begin
      credit_line <= '0;
      append_line <= '0;
      unexpected_pool <= 0;
    end else begin
      credit_line <= {credit_line[POOL_DELAY-2:0], pool_req_valid};
      append_line <= {append_line[POOL_DELAY-2:0], pool_req_valid && pool_req_kind == mtt_pkg::POOL_APPEND};
      if (pool_req_valid && pool_req_kind != mtt_pkg::POOL_APPEND) begin
        unexpected_pool <= unexpected_pool + 1;
      end
    end
  end

  assign pool_rsp_credit = credit_line[POOL_DELAY-1];
  assign pool_rsp_valid = append_line[POOL_DELAY-1];
  assign pool_rsp_kind = 1'b1;
  assign pool_rsp_fail = 1'b1;
  assign pool_rsp_ptr = 9'd0;
  assign pool_rsp_occupancy = 16'd0;

  // bank queue bound
  // The queue holds at most the credits less the lookups granted in the last
  // 5 cycles, which still hold their credit or whose replacement has not
  // reached the tracker yet. Grant to result port is 4 cycles and the slice
  // input register adds one. While lookups wait, the engine takes a bank
  // cycle at most once in every wait limit + 1 cycles, so once in those 5.
  //   bound = 24 credits - (5 loop cycles - 1 engine cycle) = 20
  localparam int RESULT_LATENCY = 4;
  localparam int LOOP_CYCLES = RESULT_LATENCY + 1;
  int credits;
  int wait_limit;
  int engine_cycles;
  int queue_bound;
  int asserted_bound;
  int deepest;
  int deepest_cycle;
  int cycles_at_bound;
  int grant_cycle [256];
  int shortest_latency;
  int last_steal;
  int closest_steals;

  always @(posedge clk) begin
    if (dut.reset_n === 1'b1) begin
      if (dut.u_tracker.u_bank_queue.count > deepest) begin
        deepest <= dut.u_tracker.u_bank_queue.count;
        deepest_cycle <= cycle;
      end
      if (dut.u_tracker.u_bank_queue.count == queue_bound) begin
        cycles_at_bound <= cycles_at_bound + 1;
      end
      if (dut.u_tracker.u_bank_queue.count > asserted_bound) begin
        failures++;
        if (failures <= 3) begin
          $display("INVARIANTS FAIL bank_queue: depth %0d above the bound %0d at cycle %0d",
                   dut.u_tracker.u_bank_queue.count, asserted_bound, cycle);
        end
      end
    end
  end

  // The bound rests on the result latency and the steal spacing, so both are measured.
  always @(posedge clk) begin
    if (dut.lookup_grant) begin
      grant_cycle[dut.lookup_id_next] <= cycle;
    end
    if (result_valid && cycle - grant_cycle[result_id] < shortest_latency) begin
      shortest_latency <= cycle - grant_cycle[result_id];
    end
    if (dut.engine_bank_grant && dut.lookup_request) begin
      last_steal <= cycle;
      if (cycle - last_steal < closest_steals) begin
        closest_steals <= cycle - last_steal;
      end
    end
  end

  // search step
  int least_step;
  int search_reads;
  int deciding_reads;
  int revisits;
  int limit_cuts;
  int longest_step;

  always @(posedge clk) begin
    if (dut.reset_n === 1'b1 && dut.u_engine.state == SEARCH_WAIT) begin
      if (dut.u_engine.step < least_step) begin
        failures++;
        if (failures <= 3) begin
          $display("INVARIANTS FAIL search_step: step %0d in SEARCH_WAIT, below %0d, at cycle %0d",
                   dut.u_engine.step, least_step, cycle);
        end
      end
      // past 8 steps the path buckets are no longer stored
      if (dut.u_engine.step > mtt_pkg::MAX_DISPLACEMENTS) begin
        failures++;
        if (failures <= 3) begin
          $display("INVARIANTS FAIL search_step: step %0d in SEARCH_WAIT, above %0d, at cycle %0d",
                   dut.u_engine.step, mtt_pkg::MAX_DISPLACEMENTS, cycle);
        end
      end
      if (dut.u_engine.read_valid) begin
        search_reads <= search_reads + 1;
        if (dut.u_engine.path_free == 4'd0 && dut.u_engine.step < dut.u_engine.insert_limit) begin
          deciding_reads <= deciding_reads + 1;
          revisits <= revisits + int'(dut.u_engine.next_on_path);
        end
        if (dut.u_engine.insert_limit <= dut.u_engine.step) begin
          limit_cuts <= limit_cuts + 1;
        end
        if (dut.u_engine.step > longest_step) begin
          longest_step <= dut.u_engine.step;
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "bank_queue";
    end
    plant_fault = $test$plusargs("plant_fault");
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    run_name = test_name;
    if (plant_fault) begin
      run_name = {test_name, " with planted fault"};
    end

    credits = dut.LOOKUPS_IN_FLIGHT;
    wait_limit = dut.u_bank.ENGINE_WAIT_LIMIT;
    engine_cycles = (LOOP_CYCLES + wait_limit) / (wait_limit + 1);
    queue_bound = credits - (LOOP_CYCLES - engine_cycles);

    // planted faults tighten the asserted limits by one
    asserted_bound = queue_bound - int'(plant_fault && test_name == "bank_queue");
    least_step = 1 + int'(plant_fault && test_name == "search_step");
    deepest = 0;
    cycles_at_bound = 0;
    shortest_latency = 1000;
    last_steal = -1000;
    closest_steals = 1000;
    search_reads = 0;
    deciding_reads = 0;
    revisits = 0;
    limit_cuts = 0;
    longest_step = 0;

    for (int k = 0; k < KEYS; k++) begin
      key_bucket[k] = 8'($unsigned($random(seed)) % REGION_BUCKETS);
      key_tag[k] = tag_with_fold($random(seed), 8'($unsigned($random(seed)) % REGION_BUCKETS));
    end
    traffic_cycles = 6000;
    if (test_name == "search_step") begin
      traffic_cycles = 20000;
    end

    // Ports open after the init sweep, as the top opens them.
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    wait (dut.u_bank.sweep_active === 1'b0);
    @(posedge clk);
    traffic_on <= 1'b1;
    repeat (traffic_cycles) @(posedge clk);
    traffic_on <= 1'b0;
    @(posedge clk);

    $display("INVARIANTS %s: %0d cycles, %0d operations done, %0d dropped, seed %0d", run_name, traffic_cycles,
             inserts_done, inserts_dropped, first_seed);
    if (unexpected_pool != 0) begin
      failures++;
      $display("INVARIANTS FAIL %s: %0d pool requests other than append", test_name, unexpected_pool);
    end
    if (test_name == "bank_queue") begin
      $display("INVARIANTS bank_queue: bound %0d = %0d credits - (%0d loop cycles - %0d engine cycle), asserted %0d",
               queue_bound, credits, LOOP_CYCLES, engine_cycles, asserted_bound);
      $display("INVARIANTS bank_queue: deepest %0d at cycle %0d, %0d cycles at the bound", deepest, deepest_cycle,
               cycles_at_bound);
      $display("INVARIANTS bank_queue: grant to result %0d cycles at least, engine steals %0d cycles apart at least",
               shortest_latency, closest_steals);
      if (shortest_latency < RESULT_LATENCY || closest_steals < wait_limit + 1) begin
        failures++;
        $display("INVARIANTS FAIL bank_queue: the loop is shorter than the bound assumes");
      end
      if (deepest < queue_bound) begin
        failures++;
        $display("INVARIANTS FAIL bank_queue: the traffic reached depth %0d, short of the bound", deepest);
      end
    end else begin
      $display("INVARIANTS search_step: %0d reads of next_on_path, %0d deciding, %0d revisits, step %0d at most",
               search_reads, deciding_reads, revisits, longest_step);
      $display("INVARIANTS search_step: %0d reads with the limit at or below the step, step asserted >= %0d",
               limit_cuts, least_step);
      if (search_reads == 0 || revisits == 0) begin
        failures++;
        $display("INVARIANTS FAIL search_step: the traffic did not reach the revisit check");
      end
    end
    if (failures == 0) begin
      $display("INVARIANTS PASS %s", test_name);
    end else begin
      $display("INVARIANTS FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  end

endmodule
