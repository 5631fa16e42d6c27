// Merge and reorder buffer. Each cycle the result for the next slot in
// request order moves into the response register, straight from its stream
// head or from the ROB, which is two single-port banks of 128 slots split by
// slot parity. Slices return their own results in order, so a stream head is
// chosen for the ROB only when it may hold up other results: while the next
// slot is missing, while the next slot's result is present but cannot move
// (the response register and its spare are full, or a miss waits for room),
// or when its FIFO is crowded and its slot is at least four ahead. While the
// next slot's result cannot move, its own head is chosen too, so that every
// stream keeps draining into the ROB. The chosen head is written in the
// following cycle unless the response register takes it as the next slot
// in that cycle. The next two slots are read ahead, and a write that
// meets a read on its bank waits in that bank's one-entry buffer. A bank's
// read data is valid only in the cycle after the read, so it is also kept in
// that bank's read register, which serves it from the cycle after.
module top_reorder_buffer
  import mtt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   head_valid,
  input  logic [264:0] head_entry,
  input  logic [4:0]   head_crowded,
  output logic [4:0]   head_pop,
  input  logic         rsp_ready,
  output logic         rsp_valid,
  output logic [27:0]  rsp_frame,
  output logic [1:0]   rsp_status,
  output logic         slot_retired,
  input  logic         miss_enable,
  input  logic         miss_room,
  output logic         miss_push,
  output logic [43:0]  miss_key
);

  // A stream entry is {slot[7:0], hit, slice[1:0], data[41:0]} and a ROB
  // word its lower 45 bits.
  localparam int ENTRY_BITS_MERGE = 53;
  localparam int WORD_BITS = 45;

  logic [7:0]           head_slot [5];
  logic [WORD_BITS-1:0] head_word [5];
  logic [4:0]           match;
  logic [4:0]           miss_blocked;
  logic [4:0]           ahead;
  logic [4:0]           eligible;
  logic [4:0]           masked;
  logic [4:0]           pick;
  logic [4:0]           chosen;
  logic [4:0]           write_go;
  logic [4:0]           priority_mask;

  logic [7:0]           next_slot;
  logic [7:0]           following_slot;
  logic [7:0]           third_slot;
  logic [1:0]           read_ready;
  logic [255:0]         slot_done;
  logic                 next_done_base;
  logic                 following_done_base;
  logic [1:0]           last_written;
  logic [7:0]           last_written_slot [2];
  logic                 next_done;
  logic                 following_done;
  logic                 read_next;
  logic                 read_following;
  logic [7:0]           read_slot;
  logic                 starving;
  logic                 stalled;

  logic [WORD_BITS-1:0] bypass_word;
  logic [WORD_BITS-1:0] rob_word;
  logic [WORD_BITS-1:0] selected_word;
  logic                 from_rob;
  logic                 head_present;
  logic                 head_miss;
  logic                 load;
  logic                 response_free;
  logic                 spare_valid;
  logic [1:0]           spare_status;
  logic [27:0]          spare_frame;
  logic [1:0]           load_status;
  logic [27:0]          load_frame;
  logic                 load_push;
  logic [43:0]          load_key;
  logic                 spare_push;
  logic [43:0]          spare_key;
  logic                 response_move;
  logic [4:0]           bypass_take;
  logic                 rob_take;
  logic                 read_issue;

  logic                 write_valid;
  logic [7:0]           write_slot;
  logic [WORD_BITS-1:0] write_word;

  logic [1:0]           buffer_valid;
  logic [6:0]           buffer_address [2];
  logic [WORD_BITS-1:0] buffer_word [2];
  logic [63:0]          bank_read_data [2];
  logic [1:0]           bank_fresh;
  logic [WORD_BITS-1:0] bank_held [2];
  logic [WORD_BITS-1:0] bank_word [2];
  logic [1:0]           bank_read;
  logic [1:0]           bank_drain;
  logic [1:0]           bank_direct;
  logic [1:0]           bank_park;
  logic [6:0]           written_address [2];

  // stream heads
  for (genvar stream = 0; stream < 5; stream++) begin : g_head
    localparam int BASE = ENTRY_BITS_MERGE * stream;

    assign head_slot[stream] = head_entry[BASE + 52 : BASE + 45];
    assign head_word[stream] = head_entry[BASE + 44 : BASE];
    assign match[stream] = head_valid[stream] && head_slot[stream] == next_slot;
    assign miss_blocked[stream] = !head_word[stream][44] && miss_enable && !miss_room;
    assign ahead[stream] = (head_slot[stream] - next_slot) >= 8'd4;
    // A head that the response register takes in this cycle is not chosen,
    // so a chosen head stays at its stream's head until it is written.
    assign eligible[stream] = head_valid[stream] && !bypass_take[stream] && !chosen[stream]
                              && (starving || stalled || (head_crowded[stream] && ahead[stream]))
                              && !buffer_valid[head_slot[stream][0]];
    assign write_go[stream] = chosen[stream] && !bypass_take[stream] && !buffer_valid[head_slot[stream][0]];
  end

  // result for the next slot
  always_comb begin
    bypass_word = '0;
    for (int stream = 0; stream < 5; stream++) begin
      bypass_word = bypass_word | (head_word[stream] & {WORD_BITS{match[stream]}});
    end
  end

  assign rob_word = next_slot[0] ? bank_word[1] : bank_word[0];
  assign from_rob = read_ready[0];
  assign selected_word = from_rob ? rob_word : bypass_word;
  assign head_present = from_rob || (match != '0);
  assign head_miss = !selected_word[44];

  // Starvation and a stalled next slot are taken from the cycle before,
  // which keeps the slot compare off the write arbitration path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starving <= 1'b0;
      stalled <= 1'b0;
    end else begin
      starving <= !head_present;
      stalled <= head_present && !load;
    end
  end

  // A miss waits for room in the miss queue, and every later response
  // waits behind it. The room check is made for each stream head on its own,
  // which keeps the bypass data mux off the pop path. A result may leave
  // whenever the spare register is empty, so rsp_ready, which arrives late in
  // the cycle, reaches only the two response registers and not the pops.
  assign response_free = !spare_valid;
  assign bypass_take = match & ~miss_blocked & {5{response_free}};
  assign rob_take = from_rob && response_free && !(!rob_word[44] && miss_enable && !miss_room);
  assign load = rob_take || bypass_take != '0;
  assign load_status = head_miss ? STATUS_MISS : STATUS_HIT;
  assign load_frame = selected_word[27:0] & {28{!head_miss}};
  assign load_push = head_miss && miss_enable;
  assign load_key = {selected_word[41:2], selected_word[43:42], selected_word[1:0]};
  assign response_move = !rsp_valid || rsp_ready;

  // Response register, and a spare that takes a result while the response
  // is held. The spare is always the later of the two. A miss beat is sent
  // as its response enters the response register, as without the spare, and
  // its room was reserved when the merge took it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (response_move) begin
        rsp_valid <= load || spare_valid;
        spare_valid <= 1'b0;
      end else if (load) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_move) begin
      if (spare_valid) begin
        rsp_status <= spare_status;
        rsp_frame <= spare_frame;
      end else if (load) begin
        rsp_status <= load_status;
        rsp_frame <= load_frame;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && rsp_valid && !rsp_ready) begin
      spare_status <= load_status;
      spare_frame <= load_frame;
      spare_push <= load_push;
      spare_key <= load_key;
    end
  end

  assign slot_retired = load;
  assign miss_push = response_move && (spare_valid ? spare_push : load && load_push);
  assign miss_key = spare_valid ? spare_key : load_key;

  // ROB writes: a head is chosen round robin and written in the next cycle.
  // A chosen stream is not chosen again at once, so its head cannot have
  // moved in between.
  assign masked = eligible & priority_mask;
  assign pick = (masked != '0) ? (masked & (~masked + 5'd1)) : (eligible & (~eligible + 5'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen <= '0;
      priority_mask <= '1;
    end else begin
      chosen <= pick;
      if (eligible != '0) begin
        priority_mask <= ~(pick | (pick - 5'd1));
      end
    end
  end

  assign write_valid = write_go != '0;

  always_comb begin
    write_slot = '0;
    write_word = '0;
    for (int stream = 0; stream < 5; stream++) begin
      write_slot = write_slot | (head_slot[stream] & {8{chosen[stream]}});
      write_word = write_word | (head_word[stream] & {WORD_BITS{chosen[stream]}});
    end
  end

  assign head_pop = write_go | bypass_take;

  // Read ahead. read_ready[0] says that the next slot is waiting at its
  // bank's output or in its bank's read register, and read_ready[1] the same
  // for the slot after it. The next slot is read first; the following one
  // may be read while the next comes from a stream head. The done bits of
  // both slots are looked up a cycle early, and the writes of the last cycle
  // are added by compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_done_base <= 1'b0;
      following_done_base <= 1'b0;
      last_written <= '0;
    end else begin
      next_done_base <= load ? slot_done[following_slot] : slot_done[next_slot];
      following_done_base <= load ? slot_done[third_slot] : slot_done[following_slot];
      last_written <= bank_drain | bank_direct;
    end
  end

  always_ff @(posedge clk) begin
    last_written_slot[0] <= {written_address[0], 1'b0};
    last_written_slot[1] <= {written_address[1], 1'b1};
  end

  assign next_done = next_done_base || (last_written[0] && last_written_slot[0] == next_slot)
                     || (last_written[1] && last_written_slot[1] == next_slot);
  assign following_done = following_done_base || (last_written[0] && last_written_slot[0] == following_slot)
                          || (last_written[1] && last_written_slot[1] == following_slot);

  assign read_next = next_done && !read_ready[0];
  assign read_following = following_done && !read_ready[1] && !read_next;
  assign read_issue = read_next || read_following;
  assign read_slot = read_next ? next_slot : following_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= '0;
      following_slot <= 8'd1;
      third_slot <= 8'd2;
      read_ready <= '0;
    end else if (load) begin
      next_slot <= following_slot;
      following_slot <= third_slot;
      third_slot <= third_slot + 1'b1;
      read_ready <= {1'b0, read_ready[1] || read_following};
    end else begin
      read_ready <= read_ready | {read_following, read_next};
    end
  end

  // banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        write_here;
    logic        ram_enable;
    logic [6:0]  ram_address;
    logic [63:0] ram_write_data;

    assign write_here = write_valid && write_slot[0] == 1'(bank);
    assign bank_read[bank] = read_issue && read_slot[0] == 1'(bank);
    assign bank_drain[bank] = buffer_valid[bank] && !bank_read[bank];
    assign bank_direct[bank] = write_here && !bank_read[bank];
    assign bank_park[bank] = write_here && bank_read[bank];
    assign written_address[bank] = buffer_valid[bank] ? buffer_address[bank] : write_slot[7:1];

    assign ram_enable = bank_read[bank] || bank_drain[bank] || bank_direct[bank];
    assign ram_address = bank_read[bank] ? read_slot[7:1] : written_address[bank];
    assign ram_write_data = {{(64 - WORD_BITS){1'b0}},
                             buffer_valid[bank] ? buffer_word[bank] : write_word};

    mtt_rob_ram u_ram (
      .clk(clk),
      .enable(ram_enable),
      .write(!bank_read[bank]),
      .address(ram_address),
      .write_data(ram_write_data),
      .read_data(bank_read_data[bank])
    );

    // read register, loaded in the cycle after each read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_fresh[bank] <= 1'b0;
      end else begin
        bank_fresh[bank] <= bank_read[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_fresh[bank]) begin
        bank_held[bank] <= bank_read_data[bank][WORD_BITS-1:0];
      end
    end

    assign bank_word[bank] = bank_fresh[bank] ? bank_read_data[bank][WORD_BITS-1:0] : bank_held[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[bank] <= 1'b0;
      end else begin
        buffer_valid[bank] <= bank_park[bank] || (buffer_valid[bank] && bank_read[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (bank_park[bank]) begin
        buffer_address[bank] <= write_slot[7:1];
        buffer_word[bank] <= write_word;
      end
    end
  end

  // Done bits: a slot is done once its word is in the bank, and is cleared
  // as it moves into the response register.
  for (genvar slot = 0; slot < 256; slot++) begin : g_done
    localparam int BANK = slot % 2;
    logic written;
    logic retired;

    assign written = (bank_drain[BANK] || bank_direct[BANK]) && written_address[BANK] == 7'(slot / 2);
    assign retired = load && next_slot == 8'(slot);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_done[slot] <= 1'b0;
      end else begin
        slot_done[slot] <= (slot_done[slot] || written) && !retired;
      end
    end
  end

endmodule
