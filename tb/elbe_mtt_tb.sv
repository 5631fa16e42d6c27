// Self-checking top-level testbench of elbe_mtt, one scenario per +test run.
`timescale 1ns/1ps

module elbe_mtt_tb;

  import elbe_mtt_tb_pkg::*;

  // Clocks
  real clock_period = 1.176;
  real ring_period = 5.0;
  real clock_rise_time = 0.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clock_period));
    forever begin
      #(clock_period / 2.0);
      clock_rise_time = $realtime;
      clk = 1'b1;
      #(clock_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(ring_period / 2.0);
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
    end
  end

  // Design
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [11:0] req_region = '0;
  logic [31:0] req_vpn = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [27:0] rsp_frame;
  logic [1:0] rsp_status;
  logic ins_valid = 1'b0;
  logic ins_ready;
  logic ins_op = 1'b0;
  logic [11:0] ins_region = '0;
  logic [31:0] ins_vpn = '0;
  logic [27:0] ins_frame = '0;
  logic [1:0] ins_pages = '0;
  logic miss_valid;
  logic miss_ready = 1'b0;
  logic [11:0] miss_region;
  logic [31:0] miss_vpn;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  elbe_mtt dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_region(req_region),
    .req_vpn(req_vpn),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_frame(rsp_frame),
    .rsp_status(rsp_status),
    .ins_valid(ins_valid),
    .ins_ready(ins_ready),
    .ins_op(ins_op),
    .ins_region(ins_region),
    .ins_vpn(ins_vpn),
    .ins_frame(ins_frame),
    .ins_pages(ins_pages),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_region(miss_region),
    .miss_vpn(miss_vpn),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Failure reporting
  int errors = 0;
  string test_name = "";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 5) begin
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $time);
    end
    if (errors == 5) begin
      $display("BENCH FAIL %s: stopping after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // Random numbers: the scenario, port noise in each clock domain
  longint unsigned scenario_random = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned noise_random = 64'hD1B5_4A32_D192_ED03;
  longint unsigned ring_random = 64'h94D0_49BB_1331_11EB;

  function automatic longint unsigned next_scenario_random();
    scenario_random ^= scenario_random << 13;
    scenario_random ^= scenario_random >> 7;
    scenario_random ^= scenario_random << 17;
    return scenario_random;
  endfunction

  function automatic int pick(input int count);
    longint unsigned value;
    value = next_scenario_random();
    return int'(value % longint'(count));
  endfunction

  function automatic bit noise_chance(input int percent);
    noise_random ^= noise_random << 13;
    noise_random ^= noise_random >> 7;
    noise_random ^= noise_random << 17;
    return int'(noise_random % 100) < percent;
  endfunction

  function automatic int ring_pick(input int count);
    ring_random ^= ring_random << 13;
    ring_random ^= ring_random >> 7;
    ring_random ^= ring_random << 17;
    return int'(ring_random % longint'(count));
  endfunction

  function automatic int noise_pick(input int count);
    noise_random ^= noise_random << 13;
    noise_random ^= noise_random >> 7;
    noise_random ^= noise_random << 17;
    return int'(noise_random % longint'(count));
  endfunction

  // Scoreboard types
  typedef struct {
    logic [11:0] region;
    logic [31:0] vpn;
  } request_t;

  typedef struct {
    logic [11:0] region;
    logic [31:0] vpn;
    longint accepted;
    bit miss_sent;
  } lookup_t;

  typedef struct {
    bit invalidate;
    logic [11:0] region;
    logic [31:0] vpn;
    logic [27:0] frame;
    logic [1:0] pages;
    bit dropped;
  } operation_t;

  typedef struct {
    longint accepted;
    bit mapped;
    logic [27:0] frame;
  } change_t;

  typedef struct {
    logic [11:0] region;
    logic [31:0] vpn;
    bit optional;
  } miss_t;

  // Core-domain state
  longint cycle = 0;
  request_t request_queue[$];
  lookup_t pending[$];
  operation_t insert_queue[$];
  miss_t miss_expected[$];
  change_t history[logic [43:0]][$];
  int seen_latest[logic [43:0]];
  logic [43:0] frame_owner[logic [27:0]];

  int request_idle_percent = 0;
  int insert_idle_percent = 0;
  int response_ready_percent = 100;
  int miss_ready_percent = 100;

  bit stream_on = 0;
  logic [43:0] stream_pages[$];
  int stream_miss_percent = 0;

  longint lookups_accepted = 0;
  longint inserts_accepted = 0;
  longint miss_responses = 0;
  longint drops_expected = 0;
  longint last_insert_cycle = 0;
  int response_stall = 0;
  bit table_full_expected = 0;
  bit pool_exhausted_expected = 0;
  logic [31:0] full_vpn_expected = '0;
  logic [11:0] full_region_expected = '0;
  bit full_hold_in_core = 0;

  bit core_in_reset = 1;
  bit core_waiting_open = 0;
  bit ports_open = 0;
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
  bit flush_done = 0;
  // Outputs are judged once the first reset has acted. Before that, every
  // register of the design may hold any value.
  bit powered_up = 0;

  logic [31:0] control_value = CONTROL_DEFAULT;
  bit miss_enable_now = 1;
  longint control_settle_cycle = 0;
  localparam longint CONTROL_SETTLE = 240;

  bit protocol_armed = 0;
  logic held_rsp_valid = 0;
  logic [29:0] held_rsp = '0;
  logic held_miss_valid = 0;
  logic [43:0] held_miss = '0;
  bit ready_edge_check = 0;
  longint last_latency = 0;
  int request_wait = 0;
  int longest_request_wait = 0;

  // Page keys
  function automatic logic [43:0] page_key(input logic [11:0] region, input logic [31:0] vpn);
    return {region, vpn};
  endfunction

  function automatic string page_text(input logic [43:0] page);
    return $sformatf("region %03h vpn %08h", page[43:32], page[31:0]);
  endfunction

  function automatic string value_text(input bit mapped, input logic [27:0] frame);
    if (mapped) begin
      return $sformatf("frame %07h", frame);
    end
    return "miss";
  endfunction

  // A lookup may return the last mapping at least V old or any later one
  function automatic void check_response(input lookup_t lookup, input logic [1:0] status, input logic [27:0] frame);
    logic [43:0] page;
    change_t changes[$];
    bit got_hit;
    bit allowed;
    int first;
    int last;
    string choices;
    page = page_key(lookup.region, lookup.vpn);
    if (status !== 2'b00 && status !== 2'b01) begin
      fail($sformatf("response status %b for %s", status, page_text(page)));
      return;
    end
    got_hit = (status == 2'b00);
    if (!got_hit && frame !== 28'd0) begin
      fail($sformatf("miss response for %s carries frame %07h, not 0", page_text(page), frame));
    end

    // Index -1 stands for the empty table
    if (history.exists(page)) begin
      changes = history[page];
    end
    first = -1;
    last = changes.size() - 1;
    foreach (changes[i]) begin
      if (changes[i].accepted <= lookup.accepted - VISIBILITY) begin
        first = i;
      end
    end

    allowed = 0;
    choices = "";
    for (int i = first; i <= last; i++) begin
      change_t change;
      change.mapped = 0;
      change.frame = '0;
      if (i >= 0) begin
        change = changes[i];
      end
      choices = {choices, (i == first) ? "" : " or ", value_text(change.mapped, change.frame)};
      if (change.mapped == got_hit && (!got_hit || change.frame == frame)) begin
        allowed = 1;
        if (i == last) begin
          seen_latest[page] = last;
        end
      end
    end

    if (!allowed) begin
      string owner;
      owner = "";
      if (got_hit && frame_owner.exists(frame) && frame_owner[frame] != page) begin
        owner = $sformatf(", which is the frame of %s, another key", page_text(frame_owner[frame]));
      end
      fail($sformatf("lookup of %s accepted at cycle %0d returned %s%s, expected %s",
                     page_text(page), lookup.accepted, value_text(got_hit, frame), owner, choices));
    end
  endfunction

  // Applies an accepted insert or invalidate to the page map
  function automatic void record_operation(input operation_t operation);
    for (int k = 0; k <= int'(operation.pages); k++) begin
      change_t change;
      logic [31:0] vpn;
      logic [43:0] page;
      vpn = operation.vpn + 32'(k);
      page = page_key(operation.region, vpn);
      change.accepted = cycle;
      change.mapped = !operation.invalidate && !operation.dropped;
      change.frame = operation.frame + 28'(k);
      history[page].push_back(change);
      if (change.mapped) begin
        frame_owner[change.frame] = page;
      end
    end
    if (operation.dropped) begin
      drops_expected++;
      if (!table_full_expected && !full_hold_in_core) begin
        table_full_expected = 1;
        full_vpn_expected = operation.vpn;
        full_region_expected = operation.region;
      end
    end
  endfunction

  function automatic bit miss_enable_certain();
    return cycle >= control_settle_cycle;
  endfunction

  // Everything in flight is discarded once the core logic is in reset
  function automatic void flush_core();
    pending.delete();
    miss_expected.delete();
    history.delete();
    seen_latest.delete();
    lookups_accepted = 0;
    inserts_accepted = 0;
    miss_responses = 0;
    drops_expected = 0;
    table_full_expected = 0;
    pool_exhausted_expected = 0;
    miss_enable_now = control_value[4];
    full_hold_in_core = control_value[8];
    control_settle_cycle = 0;
  endfunction

  // Core clock: drivers, monitors and checks
  always @(posedge clk) begin
    logic sampled_req_ready;
    logic sampled_ins_ready;
    logic sampled_rsp_valid;
    logic sampled_miss_valid;
    cycle = cycle + 1;
    sampled_req_ready = req_ready;
    sampled_ins_ready = ins_ready;
    sampled_rsp_valid = rsp_valid;
    sampled_miss_valid = miss_valid;

    // Reset rules
    if (core_in_reset && cycle >= core_reset_cycle + 3) begin
      if (sampled_req_ready !== 1'b0 || sampled_ins_ready !== 1'b0) begin
        fail($sformatf("req_ready %b ins_ready %b while the core is in reset", sampled_req_ready, sampled_ins_ready));
      end
    end
    // A reset over a single edge is released before the logic reset acts,
    // so the flush does not wait for core_in_reset
    if (!flush_done && cycle >= core_reset_cycle + 5) begin
      flush_core();
      flush_done = 1;
      powered_up = 1;
      protocol_armed = 0;
    end
    if (flush_done && (core_in_reset || core_waiting_open)) begin
      if (sampled_rsp_valid !== 1'b0 || sampled_miss_valid !== 1'b0) begin
        fail($sformatf("rsp_valid %b miss_valid %b after the core logic was reset", sampled_rsp_valid, sampled_miss_valid));
      end
    end
    // The ready outputs fall at the second edge after the pin, when a reset
    // over one edge has been released already
    if (core_waiting_open && cycle >= core_reset_cycle + 3 &&
        (sampled_req_ready === 1'b1 || sampled_ins_ready === 1'b1)) begin
      if (cycle < core_release_cycle + 256) begin
        fail($sformatf("ports opened %0d cycles after the core reset ended, before the init sweep could finish",
                       cycle - core_release_cycle));
      end
      core_waiting_open = 0;
      ports_open = 1;
      protocol_armed = 1;
      if (!ring_in_reset) begin
        miss_enable_now = control_value[4];
        full_hold_in_core = control_value[8];
        control_settle_cycle = 0;
      end
    end
    if (core_waiting_open && cycle > core_release_cycle + 3000) begin
      fail("ports still closed 3000 cycles after the core reset ended");
      core_waiting_open = 0;
    end

    // Valid held until the transfer
    if (protocol_armed && !core_in_reset) begin
      if (held_rsp_valid && sampled_rsp_valid !== 1'b1) begin
        fail("rsp_valid dropped before the response was taken");
      end else if (held_rsp_valid && {rsp_status, rsp_frame} !== held_rsp) begin
        fail("response payload changed while rsp_valid was held");
      end
      if (held_miss_valid && sampled_miss_valid !== 1'b1) begin
        fail("miss_valid dropped before the miss was taken");
      end else if (held_miss_valid && {miss_region, miss_vpn} !== held_miss) begin
        fail("miss payload changed while miss_valid was held");
      end
    end

    // Request port
    if (req_valid && sampled_req_ready !== 1'b1) begin
      request_wait++;
      longest_request_wait = request_wait > longest_request_wait ? request_wait : longest_request_wait;
    end else begin
      request_wait = 0;
    end
    if (req_valid && sampled_req_ready === 1'b1) begin
      lookup_t lookup;
      lookup.region = req_region;
      lookup.vpn = req_vpn;
      lookup.accepted = cycle;
      lookup.miss_sent = 0;
      pending.push_back(lookup);
      lookups_accepted++;
      void'(request_queue.pop_front());
      req_valid <= 1'b0;
    end
    if (stream_on) begin
      while (request_queue.size() < 2) begin
        request_t request;
        if (stream_pages.size() == 0 || noise_chance(stream_miss_percent)) begin
          request.region = 12'(noise_pick(4096));
          request.vpn = {16'(noise_pick(65536)), 16'(noise_pick(65536))};
        end else begin
          logic [43:0] page;
          page = stream_pages[noise_pick(stream_pages.size())];
          request.region = page[43:32];
          request.vpn = page[31:0];
        end
        request_queue.push_back(request);
      end
    end
    if (!(req_valid && sampled_req_ready !== 1'b1)) begin
      if (request_queue.size() > 0 && !noise_chance(request_idle_percent)) begin
        req_valid <= 1'b1;
        req_region <= request_queue[0].region;
        req_vpn <= request_queue[0].vpn;
      end else begin
        req_valid <= 1'b0;
      end
    end

    // Insert port
    if (ins_valid && sampled_ins_ready === 1'b1) begin
      record_operation(insert_queue[0]);
      inserts_accepted++;
      last_insert_cycle = cycle;
      void'(insert_queue.pop_front());
      ins_valid <= 1'b0;
    end
    if (!(ins_valid && sampled_ins_ready !== 1'b1)) begin
      if (insert_queue.size() > 0 && !noise_chance(insert_idle_percent)) begin
        ins_valid <= 1'b1;
        ins_op <= insert_queue[0].invalidate;
        ins_region <= insert_queue[0].region;
        ins_vpn <= insert_queue[0].vpn;
        ins_frame <= insert_queue[0].frame;
        ins_pages <= insert_queue[0].pages;
      end else begin
        ins_valid <= 1'b0;
      end
    end

    // Response port. Cycles in which the bench holds every response on
    // purpose do not count towards a stall.
    if (pending.size() == 0 || (rsp_ready && sampled_rsp_valid === 1'b1)) begin
      response_stall = 0;
    end else if (response_ready_percent > 0) begin
      response_stall++;
      if (response_stall == 8192) begin
        fail($sformatf("no response for 8192 cycles with %0d lookups outstanding", pending.size()));
      end
    end
    if (powered_up && rsp_ready && sampled_rsp_valid === 1'b1) begin
      if (pending.size() == 0) begin
        fail($sformatf("response (status %b frame %07h) with no request outstanding", rsp_status, rsp_frame));
      end else begin
        lookup_t lookup;
        lookup = pending.pop_front();
        check_response(lookup, rsp_status, rsp_frame);
        last_latency = cycle - lookup.accepted;
        if (rsp_status == 2'b01 && lookup.miss_sent) begin
          miss_responses++;
        end else if (rsp_status == 2'b01) begin
          miss_t miss;
          miss_responses++;
          miss.region = lookup.region;
          miss.vpn = lookup.vpn;
          miss.optional = !miss_enable_certain();
          if (miss.optional || miss_enable_now) begin
            miss_expected.push_back(miss);
          end
        end
      end
    end

    // Miss port
    if (powered_up && miss_ready && sampled_miss_valid === 1'b1) begin
      bit matched;
      matched = 0;
      while (miss_expected.size() > 0 && !matched) begin
        if (miss_expected[0].region == miss_region && miss_expected[0].vpn == miss_vpn) begin
          matched = 1;
        end else if (!miss_expected[0].optional) begin
          break;
        end
        void'(miss_expected.pop_front());
      end
      // The miss may leave while its response is still waiting at the response port
      if (!matched && miss_expected.size() == 0 && sampled_rsp_valid === 1'b1 && rsp_status == 2'b01 &&
          pending.size() > 0 && !pending[0].miss_sent && pending[0].region == miss_region &&
          pending[0].vpn == miss_vpn && (!miss_enable_certain() || miss_enable_now)) begin
        pending[0].miss_sent = 1;
        matched = 1;
      end
      if (!matched) begin
        fail($sformatf("miss for region %03h vpn %08h, expected %s", miss_region, miss_vpn,
                       miss_expected.size() > 0 ? page_text(page_key(miss_expected[0].region, miss_expected[0].vpn)) :
                       "no miss"));
      end
    end
    if (miss_expected.size() > 8) begin
      int required;
      required = 0;
      foreach (miss_expected[i]) begin
        required += miss_expected[i].optional ? 0 : 1;
      end
      if (required > 8) begin
        fail($sformatf("%0d miss responses given whose misses were not sent, more than the miss queue holds", required));
      end
    end

    held_rsp_valid = sampled_rsp_valid === 1'b1 && !rsp_ready;
    held_rsp = {rsp_status, rsp_frame};
    held_miss_valid = sampled_miss_valid === 1'b1 && !miss_ready;
    held_miss = {miss_region, miss_vpn};

    rsp_ready <= noise_chance(response_ready_percent);
    miss_ready <= noise_chance(miss_ready_percent);
  end

  // The ready outputs come from flip-flops, so they change only at a rising clk edge
  always @(req_ready or ins_ready) begin
    if (ready_edge_check && $realtime != clock_rise_time) begin
      fail($sformatf("req_ready or ins_ready changed at %0t, between clk edges", $time));
    end
  end

  // Register ring
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    int id;
  } ring_request_t;

  typedef struct {
    bit done;
    bit consumed;
    logic [31:0] header;
    logic [31:0] data;
  } ring_result_t;

  typedef struct {
    bit valid;
    bit header;
    bit ours;
    logic [31:0] beat;
    int id;
  } ring_beat_t;

  typedef enum int {CONSUME_MUST, CONSUME_NEVER, CONSUME_EITHER} consume_rule_t;

  longint ring_cycle = 0;
  ring_request_t ring_queue[$];
  ring_result_t ring_results[int];
  int ring_next_id = 0;
  int ring_idle_percent = 0;
  bit ring_sending_data = 0;
  ring_request_t ring_current;
  ring_beat_t ring_stage1;
  ring_beat_t ring_stage2;
  bit ring_header_consumed = 0;

  bit ring_in_reset = 1;
  longint ring_reset_cycle = 0;
  longint ring_release_cycle = 0;

  function automatic consume_rule_t consume_rule(input longint capture);
    if (ring_in_reset) begin
      if (capture <= ring_reset_cycle + 4) begin
        return CONSUME_EITHER;
      end
      return CONSUME_NEVER;
    end
    if (capture <= ring_release_cycle + 1) begin
      return capture > ring_reset_cycle + 4 ? CONSUME_NEVER : CONSUME_EITHER;
    end
    if (capture <= ring_release_cycle + 6) begin
      return CONSUME_EITHER;
    end
    return CONSUME_MUST;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;

    // One register from ring_in to ring_out
    if (ring_cycle > 3) begin
      if (ring_out_valid !== ring_stage2.valid) begin
        fail($sformatf("ring_out_valid %b, expected %b one ring cycle after the input beat", ring_out_valid,
                       ring_stage2.valid));
      end else if (ring_stage2.valid && ring_stage2.header && ring_stage2.ours) begin
        consume_rule_t rule;
        bit consumed;
        rule = consume_rule(ring_cycle - 1);
        consumed = ring_out_data[31:30] == KIND_RESPONSE;
        if (consumed) begin
          if (ring_out_data[7:0] != ring_stage2.beat[7:0] || ring_out_data[21:8] != 14'd0 ||
              ring_out_data[29:24] != 6'(NODE) || ring_out_data[23:22] == 2'b11) begin
            fail($sformatf("ring response header %08h for request %08h", ring_out_data, ring_stage2.beat));
          end
          if (rule == CONSUME_NEVER) begin
            fail($sformatf("request %08h consumed during a ring reset", ring_stage2.beat));
          end
        end else begin
          if (ring_out_data !== ring_stage2.beat) begin
            fail($sformatf("request %08h came out as %08h", ring_stage2.beat, ring_out_data));
          end
          if (rule == CONSUME_MUST) begin
            fail($sformatf("request %08h for this node was forwarded, not answered", ring_stage2.beat));
          end
        end
        ring_header_consumed = consumed;
        ring_results[ring_stage2.id].consumed = consumed;
        ring_results[ring_stage2.id].header = ring_out_data;
      end else if (ring_stage2.valid && !ring_stage2.header && ring_stage2.ours) begin
        if (!ring_header_consumed && ring_out_data !== ring_stage2.beat) begin
          fail($sformatf("data beat %08h of a forwarded request came out as %08h", ring_stage2.beat, ring_out_data));
        end
        ring_results[ring_stage2.id].data = ring_out_data;
        ring_results[ring_stage2.id].done = 1;
      end else if (ring_stage2.valid) begin
        if (ring_out_data !== ring_stage2.beat) begin
          fail($sformatf("beat %08h for another node came out as %08h", ring_stage2.beat, ring_out_data));
        end
        if (!ring_stage2.header) begin
          ring_results[ring_stage2.id].done = 1;
          ring_results[ring_stage2.id].data = ring_out_data;
        end
      end
    end
    ring_stage2 = ring_stage1;

    // Driver: a header and its data beat in consecutive cycles
    ring_stage1.valid = 0;
    ring_stage1.header = 0;
    ring_stage1.ours = 0;
    ring_stage1.beat = '0;
    ring_stage1.id = -1;
    if (ring_sending_data) begin
      ring_stage1.valid = 1;
      ring_stage1.beat = ring_current.data;
      ring_stage1.id = ring_current.id;
      ring_stage1.ours = ring_current.header[29:24] == 6'(NODE) &&
                         (ring_current.header[31:30] == KIND_READ || ring_current.header[31:30] == KIND_WRITE);
      ring_sending_data = 0;
    end else if (ring_queue.size() > 0 && ring_pick(100) >= ring_idle_percent) begin
      ring_current = ring_queue.pop_front();
      ring_stage1.valid = 1;
      ring_stage1.header = 1;
      ring_stage1.beat = ring_current.header;
      ring_stage1.id = ring_current.id;
      ring_stage1.ours = ring_current.header[29:24] == 6'(NODE) &&
                         (ring_current.header[31:30] == KIND_READ || ring_current.header[31:30] == KIND_WRITE);
      ring_sending_data = 1;
    end
    ring_in_valid <= ring_stage1.valid;
    ring_in_data <= ring_stage1.valid ? ring_stage1.beat : 32'(ring_pick(65536));
  end

  // Ring transactions
  task automatic ring_post(input logic [31:0] header, input logic [31:0] data, output int id);
    ring_request_t request;
    id = ring_next_id++;
    request.header = header;
    request.data = data;
    request.id = id;
    ring_results[id] = '{done: 0, consumed: 0, header: '0, data: '0};
    ring_queue.push_back(request);
  endtask

  task automatic ring_wait(input int id, output ring_result_t result);
    int waited;
    waited = 0;
    while (!ring_results[id].done) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring transaction %0d never came back", id));
        break;
      end
    end
    result = ring_results[id];
    ring_results.delete(id);
  endtask

  task automatic ring_transfer(input logic [31:0] header, input logic [31:0] data, output ring_result_t result);
    int id;
    ring_post(header, data, id);
    ring_wait(id, result);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [1:0] status, output logic [31:0] value);
    ring_result_t result;
    ring_transfer(ring_header(KIND_READ, 6'(NODE), address), 32'(pick(1 << 30)), result);
    status = result.header[23:22];
    value = result.data;
    if (!result.consumed) begin
      status = 2'b11;
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value, output logic [1:0] status);
    ring_result_t result;
    ring_transfer(ring_header(KIND_WRITE, 6'(NODE), address), value, result);
    status = result.consumed ? result.header[23:22] : 2'b11;
    if (result.consumed && result.data !== value) begin
      fail($sformatf("write response to %02h carries %08h, not the written %08h", address, result.data, value));
    end
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [1:0] status;
    logic [31:0] data;
    ring_read(address, status, data);
    if (status !== STATUS_DONE) begin
      fail($sformatf("read of register %02h returned status %b", address, status));
    end else if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h", address, data & mask, value & mask));
    end
  endtask

  task automatic ring_expect_status(input logic [7:0] address, input logic [1:0] expected, input bit is_write = 0);
    logic [1:0] status;
    logic [31:0] data;
    if (is_write) begin
      ring_write(address, 32'h5A5A_0000 | 32'(address), status);
    end else begin
      ring_read(address, status, data);
    end
    if (status !== expected) begin
      fail($sformatf("%s of register %02h returned status %b, expected %b", is_write ? "write" : "read", address,
                     status, expected));
    end
    if (!is_write && expected != STATUS_DONE && data !== 32'd0) begin
      fail($sformatf("read of register %02h with status %b carries data %08h", address, status, data));
    end
  endtask

  // Until the first snapshot after a reset has crossed, a core register
  // reads as unavailable, so the read is repeated a few times
  task automatic ring_expect_core(input logic [7:0] address, input logic [31:0] value);
    logic [1:0] status;
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      ring_read(address, status, data);
      tries++;
    end while (status === STATUS_UNAVAILABLE && tries < 16);
    if (status !== STATUS_DONE) begin
      fail($sformatf("read of register %02h returned status %b after %0d tries", address, status, tries));
    end else if (data !== value) begin
      fail($sformatf("register %02h reads %08h, expected %08h", address, data, value));
    end
  endtask

  // A CONTROL write, with the time the core may still run on the old value
  task automatic control_write(input logic [31:0] value);
    logic [1:0] status;
    ring_write(REG_CONTROL, value, status);
    if (status !== STATUS_DONE) begin
      fail($sformatf("CONTROL write returned status %b", status));
    end
    control_value = value;
    miss_enable_now = value[4];
    control_settle_cycle = cycle + CONTROL_SETTLE;
  endtask

  task automatic control_settle();
    while (cycle < control_settle_cycle) begin
      @(negedge clk);
    end
    full_hold_in_core = control_value[8];
    if (full_hold_in_core) begin
      table_full_expected = 0;
    end
  endtask

  // Scenario building tasks
  logic [27:0] frame_next = 28'h0100000;
  bit key_used[logic [41:0]];
  bit bucket_taken[4][2][256];
  logic [41:0] tracked_keys[$];
  bit tracked_set[logic [41:0]];

  function automatic logic [27:0] new_frame();
    logic [27:0] frame;
    frame = frame_next;
    frame_next = frame_next + 28'd4 + 28'(pick(4)) * 28'd4;
    return frame;
  endfunction

  function automatic logic [41:0] random_key();
    logic [41:0] key;
    do begin
      key = 42'(next_scenario_random());
    end while (key_used.exists(key));
    key_used[key] = 1;
    return key;
  endfunction

  // A new key with the given slice, bank 0 bucket and fold of its tag
  function automatic logic [41:0] colliding_key(input logic [1:0] slice, input logic [7:0] bucket0,
                                                input logic [7:0] folded);
    logic [41:0] key;
    do begin
      key = build_key(slice, bucket0, tag_with_fold(24'(next_scenario_random()), folded));
    end while (key_used.exists(key));
    key_used[key] = 1;
    return key;
  endfunction

  function automatic logic [7:0] take_bucket(input logic [1:0] slice, input bit bank);
    int bucket;
    do begin
      bucket = pick(256);
    end while (bucket_taken[slice][bank][bucket]);
    bucket_taken[slice][bank][bucket] = 1;
    return 8'(bucket);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic push_operation(input bit invalidate, input logic [11:0] region, input logic [31:0] vpn,
                                input logic [27:0] frame, input int pages, input bit dropped = 0);
    operation_t operation;
    operation.invalidate = invalidate;
    operation.region = region;
    operation.vpn = vpn;
    operation.frame = frame;
    operation.pages = 2'(pages - 1);
    operation.dropped = dropped;
    insert_queue.push_back(operation);
  endtask

  task automatic insert_key(input logic [41:0] key, input int first_page = 0, input int pages = 4,
                            input bit dropped = 0, input logic [27:0] frame = 28'd0);
    logic [27:0] chosen;
    chosen = frame;
    if (chosen == 28'd0) begin
      chosen = new_frame();
    end
    push_operation(0, region_of(key), vpn_of(key, 2'(first_page)), chosen, pages, dropped);
    if (!tracked_set.exists(key)) begin
      tracked_set[key] = 1;
      tracked_keys.push_back(key);
    end
  endtask

  task automatic invalidate_key(input logic [41:0] key, input int first_page = 0, input int pages = 4);
    push_operation(1, region_of(key), vpn_of(key, 2'(first_page)), 28'd0, pages);
  endtask

  task automatic lookup_page(input logic [43:0] page);
    request_t request;
    request.region = page[43:32];
    request.vpn = page[31:0];
    request_queue.push_back(request);
  endtask

  task automatic lookup_key(input logic [41:0] key);
    for (int p = 0; p < 4; p++) begin
      lookup_page(page_key(region_of(key), vpn_of(key, 2'(p))));
    end
  endtask

  task automatic stream_key(input logic [41:0] key);
    for (int p = 0; p < 4; p++) begin
      stream_pages.push_back(page_key(region_of(key), vpn_of(key, 2'(p))));
    end
  endtask

  task automatic wait_quiet(input int limit = 40000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || pending.size() > 0 || insert_queue.size() > 0 || req_valid || ins_valid) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d requests queued, %0d lookups unanswered, %0d inserts queued",
                       request_queue.size(), pending.size(), insert_queue.size()));
        break;
      end
    end
  endtask

  task automatic wait_misses(input int limit = 4000);
    int waited;
    bit required;
    waited = 0;
    do begin
      required = 0;
      foreach (miss_expected[i]) begin
        required |= !miss_expected[i].optional;
      end
      if (required) begin
        @(negedge clk);
        waited++;
      end
    end while (required && waited < limit);
    if (required) begin
      fail($sformatf("%0d misses never left on the miss port", miss_expected.size()));
    end
  endtask

  // Until every accepted insert must be seen
  task automatic wait_visible();
    wait_quiet();
    while (cycle <= last_insert_cycle + VISIBILITY) begin
      @(negedge clk);
    end
  endtask

  function automatic bit settled(input logic [43:0] page);
    if (!history.exists(page)) begin
      return 1;
    end
    if (history[page].size() == 0) begin
      return 1;
    end
    return seen_latest.exists(page) && seen_latest[page] == history[page].size() - 1;
  endfunction

  // Polls until every page of the keys has shown its latest mapping once; the
  // scoreboard fails any stale answer after V
  task automatic wait_settled(input logic [41:0] keys[$]);
    logic [43:0] pages[$];
    foreach (keys[i]) begin
      for (int p = 0; p < 4; p++) begin
        pages.push_back(page_key(region_of(keys[i]), vpn_of(keys[i], 2'(p))));
      end
    end
    wait_settled_pages(pages);
  endtask

  task automatic wait_settled_pages(input logic [43:0] pages[$]);
    longint start;
    int waiting;
    logic [43:0] example;
    wait_quiet();
    start = cycle;
    do begin
      waiting = 0;
      foreach (pages[i]) begin
        if (!settled(pages[i])) begin
          waiting++;
          example = pages[i];
          lookup_page(pages[i]);
        end
        if (request_queue.size() > 64) begin
          wait_quiet();
        end
      end
      wait_quiet();
      if (waiting > 0) begin
        wait_cycles(32);
      end
      if (cycle > start + 2 * VISIBILITY) begin
        fail($sformatf("%0d pages never showed their latest mapping, among them %s with %s", waiting,
                       page_text(example), value_text(history[example][$].mapped, history[example][$].frame)));
        break;
      end
    end while (waiting > 0);
  endtask

  task automatic check_keys(input logic [41:0] keys[$]);
    foreach (keys[i]) begin
      lookup_key(keys[i]);
      if (request_queue.size() > 64) begin
        wait_quiet();
      end
    end
    wait_quiet();
  endtask

  // Core reset, asserted and released between clock edges
  task automatic core_reset_assert(input real offset = 0.3);
    @(negedge clk);
    #(clock_period * offset);
    core_reset_cycle = cycle;
    core_in_reset = 1;
    flush_done = 0;
    ports_open = 0;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release(input real offset = 0.6);
    @(negedge clk);
    #(clock_period * offset);
    core_release_cycle = cycle;
    core_waiting_open = 1;
    core_in_reset = 0;
    rst_n = 1'b1;
  endtask

  task automatic wait_ports_open();
    while (!ports_open) begin
      @(negedge clk);
      if (!core_waiting_open && !ports_open) begin
        break;
      end
    end
  endtask

  task automatic ring_reset(input int hold_cycles, input real offset = 0.4);
    @(negedge ring_clk);
    #(ring_period * offset);
    ring_reset_cycle = ring_cycle;
    ring_in_reset = 1;
    ring_rst_n = 1'b0;
    control_value = CONTROL_DEFAULT;
    control_settle_cycle = 64'h7FFF_FFFF_FFFF;
    repeat (hold_cycles) @(negedge ring_clk);
    #(ring_period * offset);
    ring_release_cycle = ring_cycle;
    ring_in_reset = 0;
    ring_rst_n = 1'b1;
    miss_enable_now = CONTROL_DEFAULT[4];
    control_settle_cycle = cycle + CONTROL_SETTLE;
  endtask

  // Counters and flags over the ring once traffic has stopped
  task automatic check_registers();
    wait_quiet();
    wait_misses();
    repeat (24) @(negedge ring_clk);
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_CONTROL, control_value);
    ring_expect(REG_STATUS, {29'd0, pool_exhausted_expected, 1'b1, table_full_expected});
    ring_expect(REG_DROPS, 32'(drops_expected));
    ring_expect(REG_LOOKUPS, 32'(lookups_accepted));
    ring_expect(REG_MISSES, 32'(miss_responses));
    ring_expect(REG_INSERTS, 32'(inserts_accepted));
    if (table_full_expected) begin
      ring_expect(REG_FULL_VPN, full_vpn_expected);
      ring_expect(REG_FULL_REGION, {20'd0, full_region_expected}, 32'hFFF);
    end
  endtask

  // Hash check against the vectors in the test cases
  logic [83:0] hash_vectors[0:61];

  task automatic check_hash_vectors();
    $readmemh("tests/cases/hash_vectors.hex", hash_vectors);
    foreach (hash_vectors[i]) begin
      logic [41:0] key;
      logic [41:0] hashed;
      key = hash_vectors[i][83:42];
      hashed = hash_vectors[i][41:0];
      if ($isunknown(hash_vectors[i]) || hash_key(key) !== hashed || unhash_key(hashed) !== key) begin
        fail($sformatf("bench hash disagrees with hash vector %0d", i));
      end
    end
    if (hash_vectors[1] == 84'd0) begin
      fail("hash vectors were not read");
    end
  endtask

  // Scenario building blocks

  function automatic logic [41:0] next_group(input logic [41:0] key);
    return {key[41:30], key[29:0] + 30'd1};
  endfunction

  function automatic logic [41:0] key_in_slice(input logic [1:0] slice);
    logic [41:0] key;
    do begin
      key = random_key();
    end while (slice_of(key) != slice);
    return key;
  endfunction

  // A key that sits alone in fresh buckets of both banks
  function automatic logic [41:0] lone_key(input logic [1:0] slice);
    logic [7:0] bucket0;
    logic [7:0] bucket1;
    bucket0 = take_bucket(slice, 0);
    bucket1 = take_bucket(slice, 1);
    return colliding_key(slice, bucket0, bucket0 ^ bucket1);
  endfunction

  // A key whose buckets and whose next group's buckets are all fresh, so
  // that inserts across the group boundary stay out of a loaded table
  function automatic logic [41:0] spread_key(input logic [1:0] slice);
    logic [41:0] key;
    logic [41:0] hashed[2];
    bit fresh;
    do begin
      key = key_in_slice(slice);
      hashed[0] = hash_key(key);
      hashed[1] = hash_key(next_group(key));
      fresh = 1;
      foreach (hashed[i]) begin
        fresh &= !bucket_taken[hashed[i][1:0]][0][hashed[i][9:2]];
        fresh &= !bucket_taken[hashed[i][1:0]][1][hashed[i][9:2] ^ fold(hashed[i][41:10])];
      end
    end while (!fresh);
    foreach (hashed[i]) begin
      bucket_taken[hashed[i][1:0]][0][hashed[i][9:2]] = 1;
      bucket_taken[hashed[i][1:0]][1][hashed[i][9:2] ^ fold(hashed[i][41:10])] = 1;
    end
    return key;
  endfunction

  // Four new keys in bank 0 bucket A. The one in slot lead has its bank 1
  // bucket at target, the others sit alone in fresh bank 1 buckets; a
  // negative lead leaves every key alone.
  task automatic fill_bank0(input logic [1:0] slice, input logic [7:0] a, input int lead,
                            input logic [7:0] target, output logic [41:0] keys[4]);
    for (int slot = 0; slot < 4; slot++) begin
      if (slot == lead) begin
        keys[slot] = colliding_key(slice, a, a ^ target);
      end else begin
        keys[slot] = colliding_key(slice, a, a ^ take_bucket(slice, 1));
      end
      insert_key(keys[slot]);
    end
  endtask

  // Four new keys in bank 1 bucket X, whose bank 0 buckets are full already.
  // The one in slot lead is a key of bank 0 bucket source, the others are
  // keys of bank 0 bucket filler.
  task automatic fill_bank1(input logic [1:0] slice, input logic [7:0] x, input int lead,
                            input logic [7:0] source, input logic [7:0] filler);
    for (int slot = 0; slot < 4; slot++) begin
      if (slot == lead) begin
        insert_key(colliding_key(slice, source, source ^ x));
      end else begin
        insert_key(colliding_key(slice, filler, filler ^ x));
      end
    end
  endtask

  // Four entries in bank 0 bucket A, four in its partner B, so that the
  // newcomer moves the entry in A slot 0 one step to its free bucket X. With
  // leads_back set, X is first filled with keys of A, so that X slot 1 leads
  // back to A: the path fails and the newcomer goes to the pool. With 16
  // chained keys both chains are full and that newcomer is dropped, although
  // A slot 2 leads on to an empty bucket.
  task automatic scenario_one_move(input logic [1:0] slice, output logic [41:0] newcomer,
                                   input bit leads_back = 0, input int chained = 0);
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] x;
    logic [41:0] keys[4];
    a = take_bucket(slice, 0);
    b = take_bucket(slice, 1);
    x = take_bucket(slice, 1);
    fill_bank0(slice, a, 0, x, keys);
    if (leads_back) begin
      for (int i = 0; i < 4; i++) begin
        insert_key(colliding_key(slice, a, a ^ x));
      end
    end
    for (int i = 0; i < 4 + chained; i++) begin
      insert_key(colliding_key(slice, a, a ^ b));
    end
    newcomer = colliding_key(slice, a, a ^ b);
  endtask

  // The newcomer moves A slot 0 into X and X slot 1 back into bank 0 bucket Y.
  // Y is filled first so that the X entries land in bank 1, then one Y entry
  // is invalidated to leave the free slot at the end of the path.
  task automatic scenario_two_moves(input logic [1:0] slice, output logic [41:0] newcomer,
                                    output logic [41:0] home_key);
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] x;
    logic [7:0] y;
    logic [41:0] keys[4];
    a = take_bucket(slice, 0);
    y = take_bucket(slice, 0);
    b = take_bucket(slice, 1);
    x = take_bucket(slice, 1);
    fill_bank0(slice, y, -1, 8'd0, keys);
    for (int i = 0; i < 4; i++) begin
      insert_key(colliding_key(slice, y, y ^ x));
    end
    invalidate_key(keys[3]);
    fill_bank0(slice, a, 0, x, keys);
    home_key = keys[3];
    for (int i = 0; i < 4; i++) begin
      insert_key(colliding_key(slice, a, a ^ b));
    end
    newcomer = colliding_key(slice, a, a ^ b);
  endtask

  // A path of full buckets A, P1, P2 and P3 whose last step leads from P3
  // slot 3 back to P2, and both chains of the newcomer's pair full, so the
  // newcomer is dropped. P2 slot 0 leads on to an empty bucket, where a path
  // that went past the revisit would find room. Bank 1 entries are placed
  // there by filling their bank 0 bucket first (P2 or Z).
  task automatic scenario_late_revisit(input logic [1:0] slice, output logic [41:0] newcomer);
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] p1;
    logic [7:0] p2;
    logic [7:0] p3;
    logic [7:0] z;
    logic [41:0] keys[4];
    a = take_bucket(slice, 0);
    p2 = take_bucket(slice, 0);
    z = take_bucket(slice, 0);
    b = take_bucket(slice, 1);
    p1 = take_bucket(slice, 1);
    p3 = take_bucket(slice, 1);

    fill_bank0(slice, a, 0, p1, keys);
    fill_bank0(slice, p2, 2, p3, keys);
    fill_bank0(slice, z, -1, 8'd0, keys);
    fill_bank1(slice, p1, 1, p2, z);
    fill_bank1(slice, p3, 3, p2, z);

    for (int i = 0; i < 20; i++) begin
      insert_key(colliding_key(slice, a, a ^ b));
    end
    newcomer = colliding_key(slice, a, a ^ b);
  endtask

  // A path of full buckets P0 (bank 0) .. P8 (bank 0), whose move i takes
  // slot (i - 1) mod 4 of P(i-1) into P(i), and both chains of the newcomer's
  // bucket pair full. Bank 1 entries are placed there by filling their bank 0
  // bucket first (P(i+1) for the victims, Z for the rest).
  task automatic scenario_long_path(input logic [1:0] slice, output logic [41:0] newcomer,
                                    output logic [41:0] end_key);
    logic [7:0] path[9];
    logic [7:0] b;
    logic [7:0] z;
    logic [41:0] keys[4];
    for (int i = 0; i < 9; i++) begin
      path[i] = take_bucket(slice, 1'(i % 2));
    end
    b = take_bucket(slice, 1);
    z = take_bucket(slice, 0);

    for (int i = 0; i < 8; i += 2) begin
      fill_bank0(slice, path[i], i % 4, path[i + 1], keys);
    end
    fill_bank0(slice, path[8], -1, 8'd0, keys);
    end_key = keys[1];
    fill_bank0(slice, z, -1, 8'd0, keys);

    for (int i = 1; i < 9; i += 2) begin
      fill_bank1(slice, path[i], i % 4, path[i + 1], z);
    end

    for (int i = 0; i < 20; i++) begin
      insert_key(colliding_key(slice, path[0], path[0] ^ b));
    end
    newcomer = colliding_key(slice, path[0], path[0] ^ b);
  endtask

  // Keys on one fresh bucket pair of the slice, inserted in order
  task automatic pair_keys(input logic [1:0] slice, input int count, output logic [41:0] keys[$]);
    logic [7:0] a;
    logic [7:0] b;
    keys.delete();
    a = take_bucket(slice, 0);
    b = take_bucket(slice, 1);
    for (int i = 0; i < count; i++) begin
      keys.push_back(colliding_key(slice, a, a ^ b));
    end
  endtask

  // In every slice, with CONTROL.limit at 0 so that nothing moves: bank 0
  // bucket Z full, X1 and X2 in bank 1 full of keys of Z, A1 slot 0 a key of
  // X1 and A2 slot 0 a key of X2, B1 and B2 full, both chains of A2 full, and
  // then two Z slots freed. Newcomer 1 takes the path A1, X1, Z and newcomer
  // 2 the path A2, X2, Z, which must not take the first path's Z as a revisit.
  task automatic scenario_stale_path(output logic [41:0] first[4], output logic [41:0] second[4],
                                     output logic [41:0] keys[$]);
    logic [7:0] z[4];
    logic [7:0] x1[4];
    logic [7:0] x2[4];
    logic [7:0] a1[4];
    logic [7:0] a2[4];
    logic [7:0] b1[4];
    logic [7:0] b2[4];
    logic [41:0] gone[4][2];
    logic [41:0] key;
    keys.delete();
    for (int s = 0; s < 4; s++) begin
      z[s] = take_bucket(2'(s), 0);
      a1[s] = take_bucket(2'(s), 0);
      a2[s] = take_bucket(2'(s), 0);
      x1[s] = take_bucket(2'(s), 1);
      x2[s] = take_bucket(2'(s), 1);
      b1[s] = take_bucket(2'(s), 1);
      b2[s] = take_bucket(2'(s), 1);
    end
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 4; s++) begin
        key = colliding_key(2'(s), z[s], z[s] ^ take_bucket(2'(s), 1));
        if (i < 2) begin
          gone[s][i] = key;
        end
        keys.push_back(key);
        insert_key(key);
      end
    end
    for (int i = 0; i < 24; i++) begin
      for (int s = 0; s < 4; s++) begin
        case (i / 4)
          0: key = colliding_key(2'(s), z[s], z[s] ^ x1[s]);
          1: key = colliding_key(2'(s), z[s], z[s] ^ x2[s]);
          2: key = i % 4 == 0 ? colliding_key(2'(s), a1[s], a1[s] ^ x1[s])
                              : colliding_key(2'(s), a1[s], a1[s] ^ take_bucket(2'(s), 1));
          3: key = colliding_key(2'(s), a1[s], a1[s] ^ b1[s]);
          4: key = i % 4 == 0 ? colliding_key(2'(s), a2[s], a2[s] ^ x2[s])
                              : colliding_key(2'(s), a2[s], a2[s] ^ take_bucket(2'(s), 1));
          default: key = colliding_key(2'(s), a2[s], a2[s] ^ b2[s]);
        endcase
        keys.push_back(key);
        insert_key(key);
      end
    end
    for (int i = 0; i < 16; i++) begin
      for (int s = 0; s < 4; s++) begin
        key = colliding_key(2'(s), a2[s], a2[s] ^ b2[s]);
        keys.push_back(key);
        insert_key(key);
      end
    end
    for (int s = 0; s < 4; s++) begin
      invalidate_key(gone[s][0]);
      invalidate_key(gone[s][1]);
      first[s] = colliding_key(2'(s), a1[s], a1[s] ^ b1[s]);
      second[s] = colliding_key(2'(s), a2[s], a2[s] ^ b2[s]);
    end
  endtask

  // DROPS is polled, since a drop shows nowhere else
  task automatic wait_drops(input longint expected);
    logic [1:0] status;
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      ring_read(REG_DROPS, status, value);
      if (status == STATUS_DONE && value == 32'(expected)) begin
        break;
      end
      if (status == STATUS_DONE && value > 32'(expected)) begin
        fail($sformatf("DROPS reads %0d, expected %0d", value, expected));
        break;
      end
      if (cycle > start + 2 * VISIBILITY) begin
        fail($sformatf("DROPS still reads %0d, expected %0d", value, expected));
        break;
      end
      wait_cycles(64);
    end
  endtask

  task automatic check_tracked();
    check_keys(tracked_keys);
  endtask

  // A lookup of one of the keys offered every cycle until stream_stop
  task automatic stream_start(input logic [41:0] keys[$], input int miss_percent = 0);
    stream_pages.delete();
    foreach (keys[i]) begin
      stream_key(keys[i]);
    end
    stream_miss_percent = miss_percent;
    stream_on = 1;
  endtask

  task automatic stream_stop();
    stream_on = 0;
    wait_quiet();
  endtask

  // Pairs in all slices with 8 home keys and 13 chain keys, four chained
  // buckets each (4, 4, 4 and 1 entries), which take every pool bucket
  // beside the in_use ones
  task automatic fill_pool(input int in_use, output logic [41:0] filled[$]);
    logic [41:0] pair[$];
    int pairs;
    filled.delete();
    pairs = (512 - in_use) / 4;
    for (int i = 0; i < pairs; i++) begin
      pair_keys(2'(i % 4), 21, pair);
      foreach (pair[k]) begin
        filled.push_back(pair[k]);
      end
    end
    for (int first = 0; first < pairs; first += 4) begin
      for (int k = 0; k < 21; k++) begin
        for (int i = first; i < first + 4 && i < pairs; i++) begin
          insert_key(filled[21 * i + k]);
        end
      end
    end
    wait_quiet(200000);
  endtask

  // With the pool full, a new pair's first chain key finds no free bucket
  task automatic refuse_append(output logic [41:0] spare[$]);
    pair_keys(2'(pick(4)), 9, spare);
    for (int k = 0; k < 8; k++) begin
      insert_key(spare[k]);
    end
    insert_key(spare[8], 0, 4, 1);
    wait_quiet();
    wait_drops(drops_expected);
    pool_exhausted_expected = 1;
  endtask

  // Every pool bucket in use, then a refused append with full_hold set, so
  // that pool_exhausted rises alone. The chain keys of every fourth group of
  // pairs are invalidated, which frees their buckets all over the pool, and
  // inserted again; the next refusal latches its key.
  task automatic scenario_pool_fill(input int in_use);
    logic [41:0] filled[$];
    logic [41:0] spare[$];
    logic [41:0] deep[$];
    logic [43:0] pages[$];
    longint newest;
    int pairs;
    pairs = (512 - in_use) / 4;
    fill_pool(in_use, filled);
    wait_cycles(2000);
    ring_expect(REG_DROPS, 32'(drops_expected));
    ring_expect(REG_STATUS, 32'h2);
    foreach (filled[i]) begin
      pages.push_back(page_key(region_of(filled[i]), vpn_of(filled[i], 2'(pick(4)))));
    end
    wait_settled_pages(pages);

    // Pool full
    control_write(CONTROL_DEFAULT | 32'h100);
    control_settle();
    refuse_append(spare);
    ring_expect(REG_STATUS, 32'h6);
    control_write(CONTROL_DEFAULT);
    control_settle();
    ring_expect(REG_STATUS, 32'h6);
    ring_expect(REG_FULL_VPN, 32'd0);

    // Freed and used again, then full again
    for (int k = 8; k < 21; k++) begin
      for (int i = 0; i < pairs; i++) begin
        if ((i / 4) % 4 == 1) begin
          invalidate_key(filled[21 * i + k]);
        end
      end
    end
    wait_quiet(200000);
    for (int k = 8; k < 21; k++) begin
      for (int i = 0; i < pairs; i++) begin
        if ((i / 4) % 4 == 1) begin
          insert_key(filled[21 * i + k]);
        end
      end
    end
    wait_quiet(200000);
    ring_expect(REG_STATUS, 32'h6);
    insert_key(spare[8], 0, 4, 1);
    wait_quiet();
    wait_drops(drops_expected);
    ring_expect(REG_STATUS, 32'h7);
    ring_expect(REG_FULL_VPN, vpn_of(spare[8], 2'd0));
    pages.delete();
    foreach (filled[i]) begin
      pages.push_back(page_key(region_of(filled[i]), vpn_of(filled[i], 2'(pick(4)))));
    end
    wait_settled_pages(pages);
    wait_settled(spare);

    // Slice 0 keys of bank 0's second chained bucket from the last quarter
    // of the fill, whose pointers are in the upper half of the pool, looked
    // up every cycle once their inserts must be seen. Each follow reads two
    // pool buckets, so lookups wait for the pool in every tracker entry.
    newest = 0;
    for (int i = 3 * pairs / 4; i < pairs; i++) begin
      if (i % 4 == 0 && (i / 4) % 4 != 1) begin
        for (int k = 16; k < 20; k++) begin
          deep.push_back(filled[21 * i + k]);
        end
      end
    end
    foreach (deep[i]) begin
      for (int p = 0; p < 4; p++) begin
        logic [43:0] page;
        page = page_key(region_of(deep[i]), vpn_of(deep[i], 2'(p)));
        if (history[page][$].accepted > newest) begin
          newest = history[page][$].accepted;
        end
      end
    end
    while (cycle <= newest + VISIBILITY) begin
      wait_cycles(64);
    end
    stream_start(deep);
    wait_cycles(600);
    stream_stop();

    // Still set after that traffic, and a full_hold clears table_full alone
    ring_expect(REG_STATUS, 32'h7);
    control_write(CONTROL_DEFAULT | 32'h100);
    control_settle();
    ring_expect(REG_STATUS, 32'h6);
    control_write(CONTROL_DEFAULT);
    control_settle();
  endtask

  // Runs

  task automatic run_workload();
    logic [41:0] newcomers[$];
    logic [41:0] placed[$];
    logic [41:0] homes[$];
    logic [41:0] fresh[$];
    logic [41:0] key;
    logic [41:0] home;
    int latency;
    longint window_start;
    longint window_lookups;
    real rate;

    // Load: displacement set-ups in every slice and lone keys around them
    for (int round = 0; round < 6; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        scenario_two_moves(2'(slice), key, home);
        newcomers.push_back(key);
        homes.push_back(home);
        insert_key(lone_key(2'(slice)));
      end
    end
    for (int i = 0; i < 40; i++) begin
      fresh.push_back(lone_key(2'(i % 4)));
    end

    // Home-bucket hit latency, one lookup at a time once the keys show
    for (int slice = 0; slice < 4; slice++) begin
      placed.push_back(homes[slice]);
    end
    wait_settled(placed);
    latency = 0;
    for (int slice = 0; slice < 4; slice++) begin
      lookup_page(page_key(region_of(homes[slice]), vpn_of(homes[slice], 2'(slice))));
      wait_quiet();
      latency = int'(last_latency) > latency ? int'(last_latency) : latency;
    end
    $display("FIGURE hit_latency_cycles %0d", latency);
    if (latency > 14) begin
      fail($sformatf("home-bucket hit latency %0d cycles, above the limit of 14", latency));
    end

    // A lookup offered every cycle and an insert every 20 cycles
    placed.delete();
    stream_start(tracked_keys, 10);
    wait_cycles(100);
    window_start = cycle;
    window_lookups = lookups_accepted;
    for (int i = 0; i < 100; i++) begin
      if (i % 4 != 3 && newcomers.size() > 0) begin
        key = newcomers.pop_front();
      end else if (i % 8 == 3) begin
        key = fresh.pop_front();
      end else begin
        key = tracked_keys[pick(tracked_keys.size())];
      end
      insert_key(key);
      placed.push_back(key);
      wait_cycles(20);
    end
    rate = real'(lookups_accepted - window_lookups) / real'(cycle - window_start);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    stream_stop();
    wait_settled(placed);
  endtask

  task automatic run_directed();
    logic [41:0] keys[$];
    logic [41:0] racing[$];
    logic [41:0] checked[$];
    logic [41:0] key;
    logic [41:0] single;
    logic [41:0] pair;
    logic [41:0] cross_one;
    logic [41:0] cross_two;
    logic [41:0] cross_three;
    logic [41:0] cross_gone;
    logic [41:0] wrap;
    logic [41:0] frame_wrap;
    logic [41:0] scattered;
    logic [41:0] scattered_gone;
    logic [41:0] remapped;

    // Misses on the empty table, each one on the miss port
    for (int i = 0; i < 24; i++) begin
      key = random_key();
      lookup_page(page_key(region_of(key), vpn_of(key, 2'(i))));
    end
    wait_quiet();
    wait_misses();

    // Whole groups in every slice
    for (int i = 0; i < 16; i++) begin
      key = key_in_slice(2'(i % 4));
      insert_key(key);
      keys.push_back(key);
    end

    // Unaligned runs inside one group
    single = random_key();
    insert_key(single, 2, 1);
    pair = random_key();
    insert_key(pair, 1, 2);

    // Runs across a group boundary: pages 3 | 0, 2 3 | 0 1, 1 2 3 | 0
    cross_one = random_key();
    insert_key(cross_one, 3, 2);
    cross_two = random_key();
    insert_key(cross_two, 2, 4);
    cross_three = random_key();
    insert_key(cross_three, 1, 4);
    cross_gone = random_key();
    insert_key(cross_gone, 3, 2);

    // VPN FFFFFFFE to 00000001 of one region, and frames that wrap at 2^28
    wrap = {12'(pick(4096)), 30'h3FFF_FFFF};
    key_used[wrap] = 1;
    insert_key(wrap, 2, 4);
    frame_wrap = random_key();
    insert_key(frame_wrap, 0, 4, 0, 28'hFFF_FFFE);

    // Non-contiguous frames in one group, then part of a group remapped
    scattered = random_key();
    insert_key(scattered, 0, 1, 0, 28'h0A0_0000);
    insert_key(scattered, 1, 1, 0, 28'h0B0_0010);
    insert_key(scattered, 2, 2, 0, 28'h0C0_0020);
    scattered_gone = random_key();
    insert_key(scattered_gone, 0, 2, 0, 28'h0D0_0000);
    insert_key(scattered_gone, 2, 1, 0, 28'h0E0_0010);
    insert_key(scattered_gone, 3, 1, 0, 28'h0F0_0020);
    remapped = random_key();
    insert_key(remapped);
    insert_key(remapped, 1, 2);

    checked = tracked_keys;
    checked.push_back(next_group(cross_one));
    checked.push_back(next_group(cross_two));
    checked.push_back(next_group(cross_three));
    checked.push_back(next_group(cross_gone));
    checked.push_back(next_group(wrap));

    // Invalidates: whole, partial, across a boundary and the wrap, one of
    // several entries, nothing
    invalidate_key(keys[0]);
    invalidate_key(keys[1], 1, 2);
    invalidate_key(cross_gone, 3, 2);
    invalidate_key(scattered_gone, 2, 1);
    invalidate_key(wrap, 3, 2);
    invalidate_key(random_key(), 0, 4);
    insert_key(keys[2], 0, 4);
    insert_key(keys[3], 2, 2);

    // Inserts and invalidates racing lookups of the same pages
    for (int i = 4; i < 16; i++) begin
      racing.push_back(keys[i]);
    end
    stream_start(checked, 20);
    for (int i = 0; i < 48; i++) begin
      if (i % 6 == 5) begin
        invalidate_key(racing[pick(racing.size())], pick(4), 1 + pick(4));
      end else begin
        insert_key(racing[pick(racing.size())], pick(4), 1 + pick(4));
      end
      wait_cycles(6);
    end
    stream_stop();
    wait_visible();
    check_keys(checked);
  endtask

  task automatic run_displace();
    logic [41:0] one_move;
    logic [41:0] two_moves;
    logic [41:0] home;
    logic [41:0] revisit;
    logic [41:0] long_path;
    logic [41:0] end_key;
    logic [41:0] first[4];
    logic [41:0] second[4];
    logic [41:0] stale[$];
    logic [41:0] early_revisit;
    logic [41:0] late_revisit;
    logic [41:0] revisits[$];
    logic [41:0] limited[4];
    logic [41:0] built[$];
    int first_built;
    bit toggling;
    int slice;

    // Path entries left by an earlier operation are no revisit, in every slice
    control_write(CONTROL_DEFAULT & ~32'hF);
    control_settle();
    scenario_stale_path(first, second, stale);
    wait_settled(stale);
    control_write(CONTROL_DEFAULT);
    control_settle();
    for (int s = 0; s < 4; s++) begin
      insert_key(first[s]);
      stale.push_back(first[s]);
    end
    for (int s = 0; s < 4; s++) begin
      insert_key(second[s]);
      stale.push_back(second[s]);
    end
    wait_quiet();
    wait_cycles(1500);
    ring_expect(REG_DROPS, 32'(drops_expected));
    wait_settled(stale);

    slice = pick(4);
    scenario_one_move(2'(slice), one_move);
    scenario_two_moves(2'(slice + 1), two_moves, home);
    scenario_one_move(2'(slice + 2), revisit, 1);
    scenario_long_path(2'(slice + 3), long_path, end_key);
    wait_visible();
    check_tracked();

    // Every move made while the keys that move are looked up all the time
    stream_start(tracked_keys);
    insert_key(one_move);
    insert_key(two_moves);
    insert_key(revisit);

    // Eight moves are needed: with a limit of 7 the insert is dropped
    control_write(CONTROL_DEFAULT & ~32'hF | 32'd7);
    control_settle();
    invalidate_key(end_key, 0, 4);
    insert_key(long_path, 1, 3, 1);
    wait_drops(1);

    // Limit values above 8 act as 8, and the same insert now takes the path
    control_write(CONTROL_DEFAULT | 32'hF);
    control_settle();
    insert_key(long_path, 1, 3);
    wait_cycles(600);
    stream_stop();
    wait_settled(tracked_keys);

    // A path that comes back to one of its buckets fails after one move or
    // after three, and with both chains full the newcomer is dropped
    scenario_one_move(2'(slice), early_revisit, 1, 16);
    scenario_late_revisit(2'(slice + 1), late_revisit);
    insert_key(early_revisit, 0, 4, 1);
    insert_key(late_revisit, 0, 4, 1);
    wait_quiet();
    wait_drops(drops_expected);
    revisits.push_back(early_revisit);
    revisits.push_back(late_revisit);
    wait_settled(revisits);

    // CONTROL.limit written between 8 and low values while paths are being
    // searched, in every slice. Each newcomer's path is full for eight moves
    // and the victims in its last bucket have room, so whatever limit a step
    // sees, the path fails and the newcomer is dropped. A search that ran past
    // a lowered limit would find room with a ninth move.
    first_built = tracked_keys.size();
    for (int s = 0; s < 4; s++) begin
      scenario_long_path(2'(s), limited[s], end_key);
    end
    for (int i = first_built; i < tracked_keys.size(); i++) begin
      built.push_back(tracked_keys[i]);
    end
    wait_settled(built);

    // full_hold clears the flag, so the next drop latches its key
    control_write(CONTROL_DEFAULT | 32'h100);
    control_settle();
    control_write(CONTROL_DEFAULT);
    control_settle();
    insert_key(limited[0], 0, 4, 1);
    wait_quiet();
    wait_drops(drops_expected);
    ring_expect(REG_STATUS, 32'h3);

    // Limit low and high in turn, every newcomer twelve times
    stream_start(tracked_keys);
    toggling = 1;
    fork
      for (int i = 0; toggling; i++) begin
        if (i % 2 == 0) begin
          control_write(CONTROL_DEFAULT & ~32'hF | 32'(pick(4)));
        end else begin
          control_write(CONTROL_DEFAULT | 32'(pick(8)));
        end
        wait_cycles(pick(32));
      end
      begin
        for (int round = 0; round < 12; round++) begin
          for (int s = 0; s < 4; s++) begin
            insert_key(limited[s], 0, 4, 1);
          end
          wait_cycles(60 + pick(120));
        end
        while (insert_queue.size() > 0 || ins_valid) begin
          @(negedge clk);
        end
        wait_cycles(600);
        toggling = 0;
      end
    join
    control_write(CONTROL_DEFAULT);
    control_settle();
    stream_stop();

    // Every insert dropped, the first one latched, and no key lost
    wait_drops(drops_expected);
    ring_expect(REG_STATUS, 32'h3);
    ring_expect(REG_FULL_VPN, vpn_of(limited[0], 2'd0));
    ring_expect(REG_FULL_REGION, {20'd0, region_of(limited[0])}, 32'hFFF);
    wait_settled(tracked_keys);
  endtask

  task automatic run_chains();
    logic [41:0] group[$];
    logic [41:0] first_group[$];
    logic [41:0] second_group[$];
    logic [41:0] hot;
    logic [41:0] victim;
    logic [41:0] reuser;
    logic [41:0] moving;
    logic [41:0] list[$];
    logic [41:0] pair[$];
    logic [41:0] deep[$];
    logic [41:0] written[$];
    logic [41:0] appended[$];
    logic [7:0] a;
    logic [7:0] folded;
    logic [7:0] other;
    logic [31:0] tag;
    int slice;

    // Twenty keys on one bucket pair: eight at home, twelve in three pool buckets
    slice = pick(4);
    a = take_bucket(2'(slice), 0);
    folded = 8'(pick(256));
    bucket_taken[slice][1][a ^ folded] = 1;
    for (int i = 0; i < 20; i++) begin
      group.push_back(colliding_key(2'(slice), a, folded));
      insert_key(group[i]);
    end

    // Two groups whose keys victim and reuser share one tag; the victim sits
    // in a pool bucket of its own, which the reuser will be given
    slice = pick(4);
    a = take_bucket(2'(slice), 0);
    folded = 8'(pick(256));
    bucket_taken[slice][1][a ^ folded] = 1;
    for (int i = 0; i < 12; i++) begin
      first_group.push_back(colliding_key(2'(slice), a, folded));
      insert_key(first_group[i]);
    end
    victim = first_group[8];
    tag = tag_of(victim);
    other = take_bucket(2'(slice), 0);
    bucket_taken[slice][1][other ^ fold(tag)] = 1;
    for (int i = 0; i < 8; i++) begin
      second_group.push_back(colliding_key(2'(slice), other, fold(tag)));
      insert_key(second_group[i]);
    end
    reuser = build_key(2'(slice), other, tag);
    key_used[reuser] = 1;

    // In every slice: a pair with both chains full (24 keys), one with five
    // chain entries (13 keys) and one with four (12 keys). A new key written
    // into a chain slot of the second and one appended to the third are
    // invalidated at once, while the engine still holds the kept place.
    for (int s = 0; s < 4; s++) begin
      pair_keys(2'(s), 24, pair);
      foreach (pair[k]) begin
        deep.push_back(pair[k]);
      end
      pair_keys(2'(s), 14, pair);
      foreach (pair[k]) begin
        written.push_back(pair[k]);
      end
      pair_keys(2'(s), 13, pair);
      foreach (pair[k]) begin
        appended.push_back(pair[k]);
      end
    end
    for (int k = 0; k < 24; k++) begin
      for (int s = 0; s < 4; s++) begin
        insert_key(deep[24 * s + k]);
        if (k < 13) begin
          insert_key(written[14 * s + k]);
        end
        if (k < 12) begin
          insert_key(appended[13 * s + k]);
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      insert_key(written[14 * s + 13]);
      invalidate_key(written[14 * s + 13]);
      insert_key(appended[13 * s + 12]);
      invalidate_key(appended[13 * s + 12]);
    end
    wait_visible();
    check_tracked();

    // The last key sits in the second bucket of bank 0's chain
    hot = group[19];
    list.push_back(hot);
    stream_start(list);
    wait_cycles(300);
    list.push_back(group[0]);
    list.push_back(group[10]);
    stream_start(list);
    wait_cycles(200);

    // The victim's pool bucket is emptied, freed and handed to the reuser
    // while the victim is looked up every cycle
    list.delete();
    list.push_back(victim);
    list.push_back(reuser);
    stream_start(list);
    wait_cycles(50);
    for (int i = 8; i < 12; i++) begin
      invalidate_key(first_group[i]);
    end
    insert_key(reuser);
    wait_cycles(600);

    // A chained key remapped while its lookups are on the way to the pool:
    // first in its own pool slot, then into a home slot made free for it,
    // then two of its pages back into the pool
    moving = group[12];
    list.delete();
    list.push_back(moving);
    stream_start(list);
    wait_cycles(40);
    insert_key(moving);
    wait_cycles(300);
    invalidate_key(group[2]);
    insert_key(moving);
    wait_cycles(300);
    insert_key(moving, 1, 2);
    wait_cycles(300);
    stream_stop();
    wait_settled(tracked_keys);

    // In every slice, pages 1 and 2 of a home key go into a chain and back
    // home, while the key is looked up every cycle: a lookup that read the
    // home bucket just before the commit must still find the chain entry
    for (int s = 0; s < 4; s++) begin
      list.delete();
      list.push_back(written[14 * s + 1]);
      stream_start(list);
      for (int round = 0; round < 8; round++) begin
        insert_key(written[14 * s + 1], 1, 2);
        wait_cycles(100);
        insert_key(written[14 * s + 1]);
        wait_cycles(100);
      end
      stream_stop();
    end
    wait_settled(tracked_keys);
    ring_expect(REG_STATUS, 32'h2);

    // In use: seven pool buckets for each slice's three pairs, three for the
    // twenty keys and the one that the reuser took over
    scenario_pool_fill(32);
  endtask

  task automatic run_full();
    logic [41:0] keys[$];
    logic [41:0] missing[$];
    logic [7:0] a;
    logic [7:0] folded;
    int slice;

    // 24 keys fill both home buckets and both chains, the 25th is dropped
    slice = pick(4);
    a = take_bucket(2'(slice), 0);
    folded = 8'(pick(256));
    bucket_taken[slice][1][a ^ folded] = 1;
    for (int i = 0; i < 27; i++) begin
      keys.push_back(colliding_key(2'(slice), a, folded));
    end
    for (int i = 0; i < 24; i++) begin
      insert_key(keys[i]);
    end
    insert_key(keys[24], 1, 2, 1);
    wait_drops(1);
    ring_expect(REG_STATUS, 32'h3);
    ring_expect(REG_FULL_VPN, vpn_of(keys[24], 2'd1));
    ring_expect(REG_FULL_REGION, {20'd0, region_of(keys[24])}, 32'hFFF);
    lookup_key(keys[24]);

    // An invalidate makes room for it, then dropped remaps still clear their
    // pages: one entry in a chain, one at home. Meanwhile two missing keys of
    // the pair are looked up every cycle, each following all four pool
    // buckets, so these operations queue behind follows in the pool.
    missing.push_back(keys[25]);
    missing.push_back(keys[26]);
    stream_start(missing);
    invalidate_key(keys[2]);
    insert_key(keys[24], 1, 2);
    insert_key(keys[12], 0, 2, 1);
    insert_key(keys[1], 2, 2, 1);
    wait_drops(3);
    stream_stop();
    ring_expect(REG_STATUS, 32'h3);
    ring_expect(REG_FULL_VPN, vpn_of(keys[24], 2'd1));

    // full_hold clears the flag and keeps it clear; the next drop sets it
    control_write(CONTROL_DEFAULT | 32'h100);
    control_settle();
    ring_expect(REG_STATUS, 32'h2);
    insert_key(keys[25], 0, 4, 1);
    wait_drops(4);
    ring_expect(REG_STATUS, 32'h2);
    control_write(CONTROL_DEFAULT);
    control_settle();
    insert_key(keys[26], 3, 1, 1);
    wait_drops(5);
    ring_expect(REG_STATUS, 32'h3);
    wait_settled(keys);
  endtask

  task automatic run_hotkey();
    logic [41:0] hot;
    logic [41:0] others[$];
    logic [41:0] list[$];
    int slice;

    slice = pick(4);
    hot = key_in_slice(2'(slice));
    insert_key(hot);
    for (int i = 0; i < 32; i++) begin
      others.push_back(key_in_slice(2'(slice)));
      insert_key(others[i]);
    end
    wait_visible();

    // The hot key looked up every cycle: a remap, a partial invalidate and a
    // partial insert of it among inserts to the same slice every 16 cycles
    list.push_back(hot);
    stream_start(list);
    for (int i = 0; i < 60; i++) begin
      case (i)
        0: insert_key(hot);
        20: invalidate_key(hot, 2, 2);
        40: insert_key(hot, 2, 2);
        default: ;
      endcase
      if (i % 8 == 7) begin
        invalidate_key(others[pick(others.size())], pick(4), 1);
      end else begin
        insert_key(others[pick(others.size())], pick(4), 1 + pick(4));
      end
      wait_cycles(16);
    end

    // Still every cycle until each operation must be seen
    while (cycle <= last_insert_cycle + VISIBILITY + 300) begin
      wait_cycles(50);
    end
    stream_stop();
    check_tracked();
  endtask

  task automatic run_backpressure();
    logic [41:0] keys[$];
    logic [41:0] pair[$];
    logic [41:0] held[$];
    logic [41:0] placed[$];
    logic [41:0] newcomer;
    int slice;

    for (int i = 0; i < 40; i++) begin
      keys.push_back(key_in_slice(2'(i % 4)));
      insert_key(keys[i]);
    end
    wait_settled(keys);

    // No response taken for a long time: the ports must stall, not lose
    stream_start(keys, 30);
    response_ready_percent = 0;
    wait_cycles(800);
    if (req_ready !== 1'b0) begin
      fail("req_ready still high after 800 cycles with no response taken");
    end
    response_ready_percent = 100;
    wait_cycles(200);

    // Responses taken at random, misses always
    response_ready_percent = 50;
    wait_cycles(1000);

    // Misses not taken: the queue fills and the responses wait
    stream_start(keys, 100);
    response_ready_percent = 100;
    miss_ready_percent = 0;
    wait_cycles(600);
    miss_ready_percent = 100;
    wait_cycles(200);

    // Both ports at random, with bursts of inserts
    stream_start(keys, 50);
    response_ready_percent = 60;
    miss_ready_percent = 30;
    request_idle_percent = 20;
    for (int burst = 0; burst < 4; burst++) begin
      for (int i = 0; i < 12; i++) begin
        insert_key(keys[pick(keys.size())], pick(4), 1 + pick(4));
      end
      wait_cycles(400);
    end
    stream_stop();
    response_ready_percent = 100;
    miss_ready_percent = 100;
    request_idle_percent = 0;
    wait_misses();
    wait_settled(keys);

    // Held responses must not hold up the pool past V. From an empty table,
    // every slice gets a pair with eight home keys, four keys in a pool
    // bucket on chain 0 and four on chain 1.
    core_reset_assert();
    wait_cycles(24);
    core_reset_release();
    wait_ports_open();
    slice = pick(4);
    for (int s = 0; s < 4; s++) begin
      pair_keys(2'(s), 17, pair);
      foreach (pair[k]) begin
        held.push_back(pair[k]);
      end
    end
    for (int k = 0; k < 16; k++) begin
      for (int s = 0; s < 4; s++) begin
        insert_key(held[17 * s + k]);
        placed.push_back(held[17 * s + k]);
      end
    end
    wait_settled(placed);

    // Response register and spare full, then chained lookups in the other
    // slices, which fill the pool's result FIFO
    response_ready_percent = 0;
    lookup_page(page_key(region_of(held[17 * slice]), vpn_of(held[17 * slice], 2'd0)));
    lookup_page(page_key(region_of(held[17 * slice + 4]), vpn_of(held[17 * slice + 4], 2'd1)));
    for (int i = 0; i < 8; i++) begin
      logic [41:0] key;
      key = held[17 * ((slice + 1 + i % 3) % 4) + 8 + i];
      lookup_page(page_key(region_of(key), vpn_of(key, 2'(i))));
    end
    wait_cycles(500);

    // A chain 1 lookup in this slice, then an insert that needs an append
    newcomer = held[17 * slice + 16];
    lookup_page(page_key(region_of(held[17 * slice + 13]), vpn_of(held[17 * slice + 13], 2'd2)));
    wait_cycles(200);
    insert_key(newcomer);
    while (insert_queue.size() > 0 || ins_valid) begin
      @(negedge clk);
    end

    // Lookups of the new key at V and more after its insert: the scoreboard
    // takes only its frames then
    while (cycle <= last_insert_cycle + VISIBILITY + 50) begin
      @(negedge clk);
    end
    lookup_key(newcomer);
    wait_cycles(20);
    response_ready_percent = 100;
    wait_quiet();

    // With no response taken, lookups are taken until the ROB is full
    response_ready_percent = 0;
    stream_start(held);
    wait_cycles(800);
    if (pending.size() < 256 || pending.size() > 260) begin
      fail($sformatf("%0d lookups taken and not answered with responses held, expected 256 to 260", pending.size()));
    end
    response_ready_percent = 100;
    stream_stop();
    wait_settled(held);
  endtask

  task automatic run_ring();
    ring_result_t result;
    logic [1:0] status;
    logic [31:0] value;
    logic [41:0] keys[$];
    logic [41:0] newcomer;
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] x;
    int ids[$];
    int id;
    int slice;

    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_CONTROL, CONTROL_DEFAULT);
    ring_expect(REG_STATUS, 32'h2);
    ring_expect(REG_DROPS, 32'd0);
    ring_expect(REG_LOOKUPS, 32'd0);
    ring_expect(REG_MISSES, 32'd0);
    ring_expect(REG_INSERTS, 32'd0);

    // Refused accesses change nothing
    ring_expect_status(8'h09, STATUS_REFUSED);
    ring_expect_status(8'h40, STATUS_REFUSED);
    ring_expect_status(8'hFF, STATUS_REFUSED);
    ring_expect_status(REG_ID, STATUS_REFUSED, 1);
    ring_expect_status(REG_STATUS, STATUS_REFUSED, 1);
    ring_expect_status(REG_DROPS, STATUS_REFUSED, 1);
    ring_expect_status(REG_LOOKUPS, STATUS_REFUSED, 1);
    ring_expect_status(8'h20, STATUS_REFUSED, 1);
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_DROPS, 32'd0);
    ring_expect(REG_CONTROL, CONTROL_DEFAULT);

    // Beats for other nodes, back to back with beats for this one
    ring_post(ring_header(KIND_READ, 6'd3, REG_ID), 32'h1234_5678, id);
    ids.push_back(id);
    ring_post(ring_header(KIND_READ, 6'(NODE), REG_ID), 32'd0, id);
    ids.push_back(id);
    ring_post(ring_header(KIND_WRITE, 6'd4, REG_CONTROL), 32'h0000_0000, id);
    ids.push_back(id);
    ring_post(ring_header(KIND_RESPONSE, 6'(NODE), REG_CONTROL), ring_header(KIND_WRITE, 6'(NODE), REG_CONTROL), id);
    ids.push_back(id);
    ring_post(ring_header(KIND_READ, 6'd63, 8'h02), ring_header(KIND_READ, 6'(NODE), REG_ID), id);
    ids.push_back(id);
    ring_post(ring_header(KIND_WRITE, 6'd0, REG_CONTROL), ring_header(KIND_WRITE, 6'(NODE), REG_CONTROL), id);
    ids.push_back(id);
    ring_post(ring_header(2'b00, 6'(NODE), REG_CONTROL), 32'h0000_0001, id);
    ids.push_back(id);
    ring_post(ring_header(KIND_READ, 6'(NODE), REG_CONTROL), 32'hFFFF_FFFF, id);
    ids.push_back(id);
    foreach (ids[i]) begin
      ring_wait(ids[i], result);
      if (i == 1 && (!result.consumed || result.data !== ID_VALUE)) begin
        fail($sformatf("ID read between forwarded beats returned %08h", result.data));
      end
      if (i == 7 && (!result.consumed || result.data !== CONTROL_DEFAULT)) begin
        fail($sformatf("CONTROL read after forwarded beats returned %08h", result.data));
      end
    end
    ring_expect(REG_CONTROL, CONTROL_DEFAULT);

    // Other bits of CONTROL read back as written
    control_write(32'hABCD_0E15);
    ring_expect(REG_CONTROL, 32'hABCD_0E15);
    control_write(CONTROL_DEFAULT);
    control_settle();

    // Back-to-back writes end with the last value in the core: misses off
    for (int i = 0; i < 8; i++) begin
      keys.push_back(random_key());
    end
    ids.delete();
    ring_post(ring_header(KIND_WRITE, 6'(NODE), REG_CONTROL), 32'h0000_0008, id);
    ids.push_back(id);
    ring_post(ring_header(KIND_WRITE, 6'(NODE), REG_CONTROL), 32'h0000_0018, id);
    ids.push_back(id);
    ring_post(ring_header(KIND_WRITE, 6'(NODE), REG_CONTROL), 32'h0000_0008, id);
    ids.push_back(id);
    foreach (ids[i]) begin
      ring_wait(ids[i], result);
    end
    control_value = 32'h0000_0008;
    miss_enable_now = 0;
    control_settle_cycle = cycle + CONTROL_SETTLE;
    control_settle();
    ring_expect(REG_CONTROL, 32'h0000_0008);
    for (int round = 0; round < 3; round++) begin
      foreach (keys[i]) begin
        lookup_key(keys[i]);
      end
    end
    wait_quiet();
    wait_cycles(100);
    if (miss_expected.size() != 0 || miss_valid === 1'b1) begin
      fail("a miss was sent with CONTROL.miss_enable at 0");
    end

    // And misses back on
    ids.delete();
    ring_post(ring_header(KIND_WRITE, 6'(NODE), REG_CONTROL), 32'h0000_0008, id);
    ids.push_back(id);
    ring_post(ring_header(KIND_WRITE, 6'(NODE), REG_CONTROL), 32'h0000_0018, id);
    ids.push_back(id);
    foreach (ids[i]) begin
      ring_wait(ids[i], result);
    end
    control_value = CONTROL_DEFAULT;
    miss_enable_now = 1;
    control_settle_cycle = cycle + CONTROL_SETTLE;
    control_settle();
    foreach (keys[i]) begin
      lookup_key(keys[i]);
    end
    wait_quiet();
    wait_misses();

    // CONTROL.limit: with 0 the insert has no move and is dropped, with 1 it moves A slot 0 to X
    slice = pick(4);
    a = take_bucket(2'(slice), 0);
    b = take_bucket(2'(slice), 1);
    x = take_bucket(2'(slice), 1);
    insert_key(colliding_key(2'(slice), a, a ^ x));
    for (int i = 0; i < 7; i++) begin
      insert_key(colliding_key(2'(slice), a, a ^ b));
    end
    control_write(CONTROL_DEFAULT & ~32'hF);
    control_settle();
    for (int i = 0; i < 16; i++) begin
      insert_key(colliding_key(2'(slice), a, a ^ b));
    end
    newcomer = colliding_key(2'(slice), a, a ^ b);
    insert_key(newcomer, 0, 4, 1);
    wait_drops(1);
    control_write(CONTROL_DEFAULT & ~32'hF | 32'h1);
    control_settle();
    insert_key(newcomer, 0, 4);
    wait_settled(tracked_keys);
    ring_idle_percent = 40;
    ring_expect(REG_FULL_VPN, vpn_of(newcomer, 2'd0));
    ring_expect(REG_FULL_REGION, {20'd0, region_of(newcomer)}, 32'hFFF);
    ring_idle_percent = 0;
  endtask

  task automatic check_unavailable_during_reset();
    ring_expect_status(REG_STATUS, STATUS_UNAVAILABLE);
    ring_expect_status(REG_LOOKUPS, STATUS_UNAVAILABLE);
    ring_expect_status(REG_DROPS, STATUS_UNAVAILABLE);
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_CONTROL, control_value);
  endtask

  task automatic run_core_reset();
    logic [41:0] keys[$];
    logic [41:0] late[$];
    logic [41:0] filled[$];
    logic [41:0] spare[$];
    logic [41:0] chained[$];
    logic [41:0] pair[$];
    logic [41:0] busy[$];
    logic [1:0] status;
    logic [31:0] value;
    longint lookups_before;
    int taken_at_edge;
    int held_at_edge;

    // Pool exhausted, then a core reset while chained keys are looked up and
    // their chains cleared. The pool's fail field keeps the refusal through
    // the reset, so the flag is read again once the ports are open.
    fill_pool(0, filled);
    refuse_append(spare);
    ring_expect(REG_STATUS, 32'h7);
    for (int i = 0; i < 8; i++) begin
      chained.push_back(filled[21 * i + 8 + pick(13)]);
    end
    stream_start(chained, 10);
    wait_cycles(100);
    for (int i = 0; i < 8; i++) begin
      invalidate_key(chained[i]);
    end
    wait_cycles(20);
    core_reset_assert();
    wait_cycles(24);
    check_unavailable_during_reset();
    core_reset_release();
    wait_ports_open();
    repeat (24) @(negedge ring_clk);
    ring_expect_core(REG_STATUS, 32'h2);
    stream_stop();

    for (int i = 0; i < 24; i++) begin
      keys.push_back(key_in_slice(2'(i % 4)));
      insert_key(keys[i]);
    end
    stream_start(keys, 25);
    request_idle_percent = 30;
    response_ready_percent = 80;
    miss_ready_percent = 80;

    // A CONTROL transfer cut by a core reset at each point of its handshake,
    // with a read of a counter snapshot at the same time
    for (int phase = 0; phase < 8; phase++) begin
      logic [31:0] written;
      written = (phase % 2 == 0) ? 32'h0000_0008 | 32'(phase) : 32'h0000_0018 | 32'(phase);
      control_write(written);
      wait_cycles(3 * phase);
      lookups_before = lookups_accepted;
      fork
        core_reset_assert();
        begin
          ring_read(REG_LOOKUPS, status, value);
          if (status == STATUS_DONE && value > 32'(lookups_before + 4)) begin
            fail($sformatf("LOOKUPS read %0d around a core reset, more than the %0d accepted", value, lookups_before));
          end
          if (status == STATUS_UNAVAILABLE && value !== 32'd0) begin
            fail($sformatf("unavailable LOOKUPS read carries %08h", value));
          end
        end
      join
      wait_cycles(30);
      ring_expect_status(REG_MISSES, STATUS_UNAVAILABLE);
      if (phase % 3 == 1) begin
        control_write(written ^ 32'h10);
      end
      ring_expect(REG_CONTROL, control_value);
      wait_cycles(10);
      core_reset_release();
      wait_ports_open();
      for (int i = 0; i < 4; i++) begin
        insert_key(keys[pick(keys.size())], pick(4), 1 + pick(4));
      end
      wait_cycles(120);
    end

    // Mid-traffic, with a lookup and an insert held at the ports through the
    // reset, so both are taken in the first cycle that the ports are open
    control_write(CONTROL_DEFAULT);
    control_settle();
    for (int i = 0; i < 30; i++) begin
      insert_key(keys[pick(keys.size())], pick(4), 1 + pick(4));
    end
    wait_cycles(150);
    core_reset_assert();
    wait_cycles(24);
    check_unavailable_during_reset();
    late.push_back(random_key());
    insert_key(late[0]);
    wait_cycles(20);
    core_reset_release();
    wait_ports_open();
    for (int i = 0; i < 12; i++) begin
      insert_key(keys[i]);
    end
    wait_cycles(200);
    stream_stop();
    request_idle_percent = 0;
    response_ready_percent = 100;
    miss_ready_percent = 100;
    wait_misses();
    wait_settled(keys);
    wait_settled(late);

    // Reset pin low at a single clock edge from a quiet table, with lookups
    // and inserts held at the open ports from the edge before
    wait_quiet();
    stream_start(keys, 25);
    for (int i = 0; i < 4; i++) begin
      insert_key(keys[pick(keys.size())], pick(4), 1 + pick(4));
    end
    core_reset_assert();
    core_reset_release(0.2);
    if (core_release_cycle != core_reset_cycle + 1 || !req_valid || !ins_valid) begin
      fail("the one-edge core reset did not meet a lookup and an insert held at the ports");
    end
    wait_ports_open();
    wait_cycles(200);
    stream_stop();
    wait_misses();
    wait_settled(keys);

    // One-edge resets in mid-traffic, with the stream running one cycle
    // longer before the pulse in each round. Every slice has a bucket pair
    // with eight home keys and four chained ones, so hits, misses and pool
    // follows are in flight at the pin edge. In every other pair of rounds,
    // responses and misses also wait at their ports.
    for (int s = 0; s < 4; s++) begin
      pair_keys(2'(s), 12, pair);
      foreach (pair[k]) begin
        busy.push_back(pair[k]);
      end
    end
    taken_at_edge = 0;
    held_at_edge = 0;
    for (int round = 0; round < 12; round++) begin
      foreach (busy[i]) begin
        insert_key(busy[i]);
      end
      wait_settled(busy);
      response_ready_percent = (round / 2) % 2 == 1 ? 70 : 100;
      miss_ready_percent = response_ready_percent;
      stream_start(busy, 20);
      wait_cycles(32 + round);

      // The insert port takes at most one transfer every two cycles, so the
      // gap puts the pin edge either on an insert transfer or on an insert
      // held with ins_ready low. Both must occur.
      for (int i = 0; i < 4; i++) begin
        insert_key(busy[pick(busy.size())], pick(4), 1 + pick(4));
      end
      wait_cycles(round % 4);
      core_reset_assert();
      core_reset_release(0.2);
      if (core_release_cycle != core_reset_cycle + 1 || !req_valid || !ins_valid) begin
        fail("a one-edge core reset in mid-traffic did not meet a lookup and an insert at the ports");
      end
      if (last_insert_cycle == core_release_cycle) begin
        taken_at_edge++;
      end else begin
        held_at_edge++;
      end

      // Held lookups and inserts go in at the first open edge
      wait_ports_open();
      for (int i = 0; i < 4; i++) begin
        insert_key(busy[pick(busy.size())], pick(4), 1 + pick(4));
      end

      // More than 256 lookups, so that every ROB slot is used again and a
      // stale result left in a result FIFO would be taken
      while (lookups_accepted < 300) begin
        @(negedge clk);
      end
      stream_stop();
      response_ready_percent = 100;
      miss_ready_percent = 100;
      wait_misses();
    end
    if (taken_at_edge == 0 || held_at_edge == 0) begin
      fail($sformatf("inserts taken at %0d one-edge pulses and held at %0d, expected both", taken_at_edge,
                     held_at_edge));
    end
    wait_settled(busy);
  endtask

  task automatic run_ring_reset();
    logic [41:0] keys[$];
    logic [41:0] filled[$];
    logic [41:0] spare[$];
    ring_result_t result;
    int ids[$];
    int id;

    // Pool exhausted first, so that every ring reset below meets the flag set
    fill_pool(0, filled);
    refuse_append(spare);
    ring_expect(REG_STATUS, 32'h7);

    control_write(32'h0000_0008);
    control_settle();
    for (int i = 0; i < 24; i++) begin
      keys.push_back(spread_key(2'(i % 4)));
      insert_key(keys[i]);
    end
    wait_visible();

    // Ring reset in mid-traffic; beats for this node and others around it
    stream_start(keys, 25);
    request_idle_percent = 50;
    longest_request_wait = 0;
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        control_write(32'h0000_0008 | 32'(round));
        repeat (round - 1) @(negedge ring_clk);
      end
      ids.delete();
      ring_post(ring_header(KIND_READ, 6'(NODE), REG_LOOKUPS), 32'd0, id);
      ids.push_back(id);
      ring_post(ring_header(KIND_WRITE, 6'd2, REG_CONTROL), 32'h0000_0033, id);
      ids.push_back(id);
      fork
        ring_reset(10);
        begin
          repeat (5) @(negedge ring_clk);
          for (int i = 0; i < 3; i++) begin
            ring_post(ring_header(KIND_WRITE, 6'(NODE), REG_CONTROL), 32'h0000_0001, id);
            ids.push_back(id);
          end
        end
      join
      // First ring cycle after the reset
      ring_post(ring_header(KIND_READ, 6'(NODE), REG_ID), 32'd0, id);
      ids.push_back(id);
      ring_post(ring_header(KIND_READ, 6'd9, REG_ID), 32'h0BAD_0BAD, id);
      ids.push_back(id);
      foreach (ids[i]) begin
        ring_wait(ids[i], result);
      end
      repeat (8) @(negedge ring_clk);
      ring_expect(REG_CONTROL, CONTROL_DEFAULT);
      ring_expect(REG_ID, ID_VALUE);
      ring_expect_core(REG_STATUS, 32'h7);
      for (int i = 0; i < 8; i++) begin
        insert_key(keys[pick(keys.size())], pick(4), 1 + pick(4));
      end
      control_settle();
      wait_cycles(200);
    end
    if (longest_request_wait > 64) begin
      fail($sformatf("a lookup waited %0d cycles at the request port during the ring resets", longest_request_wait));
    end
    stream_stop();
    request_idle_percent = 0;
    wait_misses();
    wait_settled(keys);
  endtask

  task automatic run_random();
    logic [41:0] population[$];
    logic [41:0] universe[$];
    logic [7:0] a;
    int slice;
    int length;

    for (int i = 0; i < 40; i++) begin
      population.push_back(random_key());
    end
    slice = pick(4);
    a = take_bucket(2'(slice), 0);
    length = 8 + pick(8);
    for (int i = 0; i < length; i++) begin
      population.push_back(colliding_key(2'(slice), a, 8'(pick(2) * 7)));
    end
    foreach (population[i]) begin
      universe.push_back(population[i]);
      universe.push_back(next_group(population[i]));
    end

    stream_start(universe, 5);
    for (int step = 0; step < 40; step++) begin
      response_ready_percent = 40 + pick(61);
      miss_ready_percent = 30 + pick(71);
      request_idle_percent = pick(60);
      insert_idle_percent = pick(50);
      for (int i = 0; i < 20; i++) begin
        logic [41:0] key;
        key = population[pick(population.size())];
        case (pick(6))
          0: invalidate_key(key, pick(4), 1 + pick(4));
          1: insert_key(key);
          default: insert_key(key, pick(4), 1 + pick(4));
        endcase
        wait_cycles(1 + pick(20));
      end
      if (step % 10 == 0) begin
        int id;
        ring_post(ring_header(KIND_READ, 6'(NODE), REG_LOOKUPS), 32'd0, id);
      end
    end
    stream_stop();
    response_ready_percent = 100;
    miss_ready_percent = 100;
    request_idle_percent = 0;
    insert_idle_percent = 0;
    wait_misses();
    wait_visible();
    check_keys(universe);
  endtask

  // Watchdog, about ten times the longest run
  initial begin
    #400_000;
    fail("watchdog: the run took more than 400 us of simulated time");
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    scenario_random = scenario_random ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    noise_random = noise_random ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    ring_random = ring_random ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    foreach (test_name[i]) begin
      scenario_random = scenario_random * 64'd31 + 64'(test_name[i]);
    end
    void'(next_scenario_random());

    check_hash_vectors();

    // Both resets from time zero
    core_reset_cycle = 0;
    core_in_reset = 1;
    ring_in_reset = 1;
    repeat (12) @(negedge clk);
    ring_release_cycle = ring_cycle;
    ring_in_reset = 0;
    ring_rst_n = 1'b1;
    core_release_cycle = cycle;
    core_waiting_open = 1;
    core_in_reset = 0;
    rst_n = 1'b1;
    wait_ports_open();
    ready_edge_check = 1;

    case (test_name)
      "workload": run_workload();
      "directed": run_directed();
      "displace": run_displace();
      "chains": run_chains();
      "full": run_full();
      "hotkey": run_hotkey();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "random": run_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    stream_on = 0;
    response_ready_percent = 100;
    miss_ready_percent = 100;
    request_idle_percent = 0;
    insert_idle_percent = 0;
    check_registers();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
