// MPDU and BAR updates held in FCS-verdict order until their head handles return
module update_queue
  import rro_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          info_valid,
  output logic          info_ready,
  input  mpdu_info_t    info,

  input  logic          split_done,
  input  logic          split_no_msdu,

  input  logic          hnd_valid,
  output logic          hnd_ready,
  input  logic [15:0]   hnd_data,

  output logic          update_valid,
  input  logic          update_ready,
  output update_t       update,

  input  logic          teardown,
  output logic          generation_hold,

  output logic          write_valid,
  input  logic          write_taken,
  output logic [$clog2(DEPTH)-1:0] write_entry,
  output logic [31:0]   write_word,
  output logic          read_valid,
  input  logic          read_done,
  output logic [$clog2(DEPTH)-1:0] read_entry,
  input  logic [31:0]   read_word
);

  // Entries are kept in a circular buffer in verdict order. An entry with a body waits for
  // its split result, and one that produced MSDUs then waits for its handle. Split results
  // and handles both arrive in entry order, so each goes to the oldest entry that still
  // waits for one, found by a search from the head. The head leaves as soon as it waits
  // for nothing.
  //
  // Status, handles and three metadata bits of every entry are flops. The rest of its
  // metadata goes to a four-entry head cache when the cache has room and no older entry waits
  // outside it, and otherwise to the entry's row in two descriptor banks, from which the cache
  // fetches it in order as the cache drains. At sizes without spare rows the cache holds all
  // entries and nothing spills.

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CACHE = QUEUE_IN_BANKS ? 4 : DEPTH;
  localparam int CACHE_W = $clog2(CACHE);

  if ($bits(queue_word_t) > 32) begin : g_word_too_wide
    $error("update queue: the entry word does not fit a descriptor row");
  end

  logic [DEPTH-1:0]        waits_split;
  logic [DEPTH-1:0]        waits_handle;
  logic [DEPTH-1:0]        no_msdu;
  frame_kind_e [DEPTH-1:0] entry_kind;
  logic [DEPTH-1:0]        entry_more_frag;
  logic [DEPTH-1:0]        entry_has_body;
  logic [DEPTH-1:0][15:0]  entry_handle;

  logic [INDEX_W-1:0] head;
  logic [DEPTH-1:0]   head_select;
  logic [INDEX_W-1:0] tail;
  logic [COUNT_W-1:0] occupancy;
  logic [COUNT_W-1:0] handles_owed;
  logic               push;
  logic               pop;
  logic               handle_take;
  logic               split_msdu;
  logic [DEPTH-1:0]   at_or_after_head;
  logic [DEPTH-1:0]   split_target;
  logic [DEPTH-1:0]   handle_target;

  function automatic logic [DEPTH-1:0] first_one(input logic [DEPTH-1:0] flags);
    logic [DEPTH-1:0] result;
    logic             seen;
    result = '0;
    seen = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      result[index] = flags[index] && !seen;
      seen = seen || flags[index];
    end
    return result;
  endfunction

  function automatic logic [DEPTH-1:0] oldest(input logic [DEPTH-1:0] flags,
                                              input logic [DEPTH-1:0] upper);
    logic [DEPTH-1:0] result;
    if ((flags & upper) != '0) begin
      result = first_one(flags & upper);
    end else begin
      result = first_one(flags);
    end
    return result;
  endfunction

  function automatic logic [INDEX_W-1:0] step(input logic [INDEX_W-1:0] index);
    logic [INDEX_W-1:0] result;
    if ({1'b0, index} == DEPTH[INDEX_W:0] - 1'b1) begin
      result = '0;
    end else begin
      result = index + 1'b1;
    end
    return result;
  endfunction

  // handshakes
  assign push = info_valid && info_ready;
  assign pop = update_valid && update_ready;
  assign handle_take = hnd_valid && hnd_ready;
  assign split_msdu = split_done && !split_no_msdu;

  for (genvar index = 0; index < DEPTH; index++) begin : g_upper
    assign at_or_after_head[index] = index[INDEX_W:0] >= {1'b0, head};
  end

  assign split_target = oldest(waits_split, at_or_after_head);
  assign handle_target = oldest(waits_handle, at_or_after_head);

  // entry status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waits_split <= '0;
      waits_handle <= '0;
      no_msdu <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (push && tail == INDEX_W'(index)) begin
          waits_split[index] <= info.has_body;
          waits_handle[index] <= 1'b0;
          no_msdu[index] <= 1'b0;
        end else begin
          if (split_done && split_target[index]) begin
            waits_split[index] <= 1'b0;
            no_msdu[index] <= split_no_msdu;
          end
          if ((split_msdu && split_target[index]) || (handle_take && handle_target[index])) begin
            waits_handle[index] <= split_msdu && split_target[index];
          end
        end
      end
    end
  end

  // entry fields
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic info_clock;
    logic handle_clock;
    frame_kind_e stored_kind;
    logic stored_more_frag;
    logic stored_has_body;
    logic [15:0] stored_handle;

    clock_gate u_info_gate (
      .clk         (clk),
      .enable      (push && tail == INDEX_W'(index)),
      .test_enable (test_enable),
      .gated_clk   (info_clock)
    );

    // The entry that the next handle goes to takes hnd_data in every cycle in which hnd_ready
    // is high, so the gate needs no input port. An entry's handle is read only after it has
    // stopped waiting.
    clock_gate u_handle_gate (
      .clk         (clk),
      .enable      (hnd_ready && handle_target[index]),
      .test_enable (test_enable),
      .gated_clk   (handle_clock)
    );

    always_ff @(posedge info_clock) begin
      stored_kind <= info.kind;
      stored_more_frag <= info.more_frag;
      stored_has_body <= info.has_body;
    end

    always_ff @(posedge handle_clock) begin
      stored_handle <= hnd_data;
    end

    assign entry_kind[index] = stored_kind;
    assign entry_more_frag[index] = stored_more_frag;
    assign entry_has_body[index] = stored_has_body;
    assign entry_handle[index] = stored_handle;
  end

  // head cache
  // Entries from the head on hold a cache slot, entry e in slot e mod CACHE, then come the
  // reads in flight and the stored entries in the banks. A read is issued only from registers
  // and only after the entry's write has left the bank registers, because the macro leaves a
  // read of the row that it writes at the same edge undefined. The store registers each
  // request beside its banks and never refuses one, so a read counts as taken when it is
  // issued, and its data arrives two cycles later with read_done.
  queue_word_t [CACHE-1:0] cache_word;
  logic [CACHE-1:0]        cache_valid;
  logic [CACHE-1:0]        cache_select;
  logic [CACHE_W:0]        cached;
  logic [CACHE_W:0]        fetching;
  logic [COUNT_W-1:0]      stored;
  logic [INDEX_W-1:0]      fetch;
  logic [CACHE_W-1:0]      issue_slot;
  logic [CACHE_W-1:0]      fetch_slot;
  logic                    direct;
  logic                    spill;
  logic                    read_blocked;
  logic                    write_placed;
  logic [INDEX_W-1:0]      placed_entry;
  queue_word_t             info_word;

  assign info_word.agr_hit = info.agr_hit;
  assign info_word.agr_index = info.agr_index[AGR_W-1:0];
  assign info_word.agr_gen = info.agr_gen;
  assign info_word.sn = info.sn;
  assign info_word.fn = info.fn;
  assign info_word.tid = info.tid;
  assign info_word.amsdu = info.amsdu;

  assign direct = push && stored == '0 && fetching == (CACHE_W + 1)'(read_done) && cached + fetching < (CACHE_W + 1)'(CACHE);
  assign spill = push && !direct;

  assign read_blocked = (write_valid && write_entry == fetch) || (write_placed && placed_entry == fetch);
  assign read_valid = stored != '0 && cached + fetching < (CACHE_W + 1)'(CACHE) && !read_blocked;
  assign read_entry = fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= '0;
      cache_select <= CACHE'(1);
      cached <= '0;
      fetching <= '0;
      stored <= '0;
      fetch <= '0;
      write_valid <= 1'b0;
      write_placed <= 1'b0;
    end else begin
      for (int slot = 0; slot < CACHE; slot++) begin
        if ((direct && tail[CACHE_W-1:0] == CACHE_W'(slot)) || (read_done && fetch_slot == CACHE_W'(slot))) begin
          cache_valid[slot] <= 1'b1;
        end else if (pop && cache_select[slot]) begin
          cache_valid[slot] <= 1'b0;
        end
      end
      if (pop) begin
        cache_select <= {cache_select[CACHE-2:0], cache_select[CACHE-1]};
      end
      cached <= cached + (CACHE_W + 1)'(read_done) + (CACHE_W + 1)'(direct) - (CACHE_W + 1)'(pop);
      fetching <= fetching + (CACHE_W + 1)'(read_valid) - (CACHE_W + 1)'(read_done);
      stored <= stored + COUNT_W'(spill) - COUNT_W'(read_valid);
      if (direct || read_valid) begin
        fetch <= step(fetch);
      end
      if (spill) begin
        write_valid <= 1'b1;
      end else if (write_taken) begin
        write_valid <= 1'b0;
      end
      write_placed <= write_valid && write_taken;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= fetch[CACHE_W-1:0];
    fetch_slot <= issue_slot;
    if (write_valid && write_taken) begin
      placed_entry <= write_entry;
    end
  end

  // A spill finds the write register free, because a write is taken within two cycles and
  // two verdicts are at least six words apart (a lone BAR without a delimiter).
  one_write_waiting: assert property (@(posedge clk) disable iff (!rst_n) !(spill && write_valid && !write_taken))
    else $error("update queue: spill while the bank write still waits");

  logic write_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (spill),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_entry <= tail;
    write_word <= 32'(info_word);
  end

  // The read word arrives after the falling edge, so each slot's gate and the data select
  // come from registers.
  for (genvar slot = 0; slot < CACHE; slot++) begin : g_cache
    logic slot_clock;
    logic slot_fill;
    logic slot_direct;
    queue_word_t slot_word;

    assign slot_fill = read_done && fetch_slot == CACHE_W'(slot);
    assign slot_direct = direct && tail[CACHE_W-1:0] == CACHE_W'(slot);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_fill || slot_direct),
      .test_enable (test_enable),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_word <= slot_fill ? queue_word_t'(read_word[$bits(queue_word_t)-1:0]) : info_word;
    end

    assign cache_word[slot] = slot_word;
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_select <= DEPTH'(1);
      tail <= '0;
      occupancy <= '0;
      handles_owed <= '0;
      info_ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= step(tail);
      end
      if (pop) begin
        head <= step(head);
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
      occupancy <= occupancy + COUNT_W'(push) - COUNT_W'(pop);
      handles_owed <= handles_owed + COUNT_W'(split_msdu) - COUNT_W'(handle_take);
      info_ready <= occupancy + COUNT_W'(push) - COUNT_W'(pop) != DEPTH[COUNT_W-1:0];
    end
  end

  // teardown mark
  // A teardown that finds no mark marks every update in flight, up to the queue's tail and
  // whatever defrag holds. The eighth teardown counted from it holds its response until the
  // marked updates have all entered the engine. An update meets at most 15 teardowns of its
  // agreement, seven under a mark that missed it and eight under the next, so the generation
  // that it carries never comes round.
  localparam logic [3:0] MARK_TEARDOWNS = 4'd8;

  logic               mark_valid;
  logic [COUNT_W-1:0] marked;
  logic [3:0]         mark_teardowns;
  logic               mark_clear;

  assign mark_clear = mark_valid && marked == '0 && update_ready;
  assign generation_hold = mark_valid && mark_teardowns == MARK_TEARDOWNS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      marked <= '0;
      mark_teardowns <= 4'd0;
    end else if (teardown && (!mark_valid || mark_clear)) begin
      mark_valid <= 1'b1;
      marked <= occupancy + COUNT_W'(push) - COUNT_W'(pop);
      mark_teardowns <= 4'd1;
    end else begin
      if (mark_clear) begin
        mark_valid <= 1'b0;
      end
      if (pop && marked != '0) begin
        marked <= marked - 1'b1;
      end
      if (teardown) begin
        mark_teardowns <= mark_teardowns + 4'd1;
      end
    end
  end

  // The handle port only depends on owed handles, never on the queue being full, so the
  // buffer manager is never held up by the reorder engine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hnd_ready <= 1'b0;
    end else begin
      hnd_ready <= handles_owed + COUNT_W'(split_msdu) - COUNT_W'(handle_take) != '0;
    end
  end

  // head update
  // The head is read through one-hot selects and AND-OR trees rather than binary muxes,
  // which keeps the select fanout and the depth low on the way into defrag. Entries without
  // a handle select no handle bits, so the handle reads as 0 for them.
  queue_word_t        head_word;
  logic               head_cached;
  logic [1:0]         head_kind;
  logic               head_more_frag;
  logic               head_has_body;
  logic [15:0]        head_handle;
  logic               head_waits;
  logic               head_no_msdu;

  always_comb begin
    head_word = '0;
    head_cached = 1'b0;
    for (int slot = 0; slot < CACHE; slot++) begin
      head_word = head_word | (cache_word[slot] & {$bits(queue_word_t){cache_select[slot]}});
      head_cached = head_cached | (cache_select[slot] && cache_valid[slot]);
    end
  end

  always_comb begin
    head_kind = 2'd0;
    head_more_frag = 1'b0;
    head_has_body = 1'b0;
    head_handle = 16'd0;
    head_waits = 1'b0;
    head_no_msdu = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      head_kind = head_kind | (entry_kind[index] & {2{head_select[index]}});
      head_more_frag = head_more_frag | (head_select[index] && entry_more_frag[index]);
      head_has_body = head_has_body | (head_select[index] && entry_has_body[index]);
      head_handle = head_handle | (entry_handle[index] & {16{head_select[index] && entry_has_body[index] && !no_msdu[index]}});
      head_waits = head_waits | (head_select[index] && (waits_split[index] || waits_handle[index]));
      head_no_msdu = head_no_msdu | (head_select[index] && no_msdu[index]);
    end
  end

  assign update_valid = occupancy != '0 && !head_waits && head_cached;

  always_comb begin
    update.info.kind = frame_kind_e'(head_kind);
    update.info.agr_hit = head_word.agr_hit;
    update.info.agr_index = AGR_FIELD_W'(head_word.agr_index);
    update.info.agr_gen = head_word.agr_gen;
    update.info.sn = head_word.sn;
    update.info.fn = head_word.fn;
    update.info.more_frag = head_more_frag;
    update.info.tid = head_word.tid;
    update.info.amsdu = head_word.amsdu;
    update.info.has_body = head_has_body;
    update.no_msdu = head_no_msdu;
    update.handle = head_handle;
    update.defrag = 1'b0;
    update.defrag_ctx = 3'd0;
    update.frag_count = 4'd0;
  end

endmodule
