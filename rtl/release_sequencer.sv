// Descriptor reads of the release walk, fragment expansion and the desc_ stream
module release_sequencer
  import rro_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      release_valid,
  input  logic [AGR_FIELD_W-1:0]    release_agr,
  input  logic                      release_word,
  input  logic [31:0]               release_mask,
  input  logic [4:0]                release_first,
  input  logic [31:0]               release_below,
  input  logic [SN_W-6:0]           release_base,
  input  desc_status_e              release_status,
  input  logic [3:0]                release_tid,
  input  logic                      release_teardown,
  output logic                      release_space,
  input  logic [AGR_FIELD_W-1:0]    pending_agr,
  input  logic [5:0]                pending_slot,
  output logic                      pending_hit,
  output logic                      teardown_busy,

  input  logic                      immediate_valid,
  input  host_desc_t                immediate_desc,
  input  logic                      immediate_defrag,
  input  logic [2:0]                immediate_defrag_ctx,
  input  logic [3:0]                immediate_frag_last,
  output logic                      immediate_space,
  output logic                      immediate_idle,

  input  logic                      defrag_desc_valid,
  output logic                      defrag_desc_ready,
  input  host_desc_t                defrag_desc,

  output logic                      slot_read_valid,
  output logic [AGR_FIELD_W+5:0]    slot_read_index,
  input  slot_entry_t               slot_read_entry,

  input  logic                      stored_defrag,
  input  logic [2:0]                stored_defrag_ctx,
  input  logic [DEFRAG_CONTEXTS-1:0][AGR_FIELD_W-1:0] context_agr,
  input  logic [DEFRAG_CONTEXTS-1:0][SN_W-1:0]        context_sn,
  input  logic [DEFRAG_CONTEXTS-1:0][3:0]             context_count,

  output logic                      frag_rd_valid,
  output logic [2:0]                frag_rd_ctx,
  output logic [3:0]                frag_rd_fn,
  input  logic [15:0]               frag_rd_handle,
  input  logic                      frag_rd_amsdu,
  output logic                      frag_free_valid,
  output logic [2:0]                frag_free_ctx,

  output logic                      desc_tvalid,
  input  logic                      desc_tready,
  output logic [63:0]               desc_tdata
);

  // Each cycle one descriptor is issued into the descriptor stage: the next fragment of a
  // reassembled MSDU being expanded, a waiting immediate descriptor, a discard from defrag, or
  // the next held slot of the oldest decided bitmap word, picked by a priority encoder so that
  // holes cost nothing. A word that arrives while nothing waits is issued in the cycle it is
  // decided. A slot's entry, or a fragment's handle, comes back in the next cycle and enters a
  // three-entry output queue whose front register drives desc_. A reassembled MSDU gives its
  // fragment 0 from its slot entry or immediate descriptor, and the fragments after it are
  // read from the defragmentation memory in the cycles that follow, one a cycle.

  localparam int OUTPUT_DEPTH = 3;

  typedef struct packed {
    logic [AGR_FIELD_W-1:0] agr;
    logic                   word;
    logic [31:0]            mask;
    logic [SN_W-6:0]        base;
    desc_status_e           status;
    logic [3:0]             tid;
    logic                   teardown;
  } release_entry_t;

  typedef struct packed {
    host_desc_t             desc;
    logic                   defrag;
    logic [2:0]             ctx;
    logic [3:0]             last;
  } immediate_t;

  // for each bit, whether any lower bit is set, as a prefix tree
  function automatic logic [31:0] lower_set(input logic [31:0] bits);
    logic [31:0] seen;
    seen = {bits[30:0], 1'b0};
    for (int span = 1; span < 32; span = span * 2) begin
      for (int index = 31; index >= span; index--) begin
        seen[index] = seen[index] | seen[index-span];
      end
    end
    return seen;
  endfunction

  // index of the one set bit of a one-hot word
  function automatic logic [4:0] one_hot_index(input logic [31:0] bits);
    logic [4:0] result;
    result = 5'd0;
    for (int index = 0; index < 32; index++) begin
      if (bits[index]) begin
        result = result | 5'(index);
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------------------
  // release queue
  // ---------------------------------------------------------------------------------------
  release_entry_t [1:0] queue;
  logic [1:0]           queue_count;
  release_entry_t       incoming;
  release_entry_t       head;
  logic                 head_valid;
  logic [4:0]           head_bit;
  logic [31:0]          head_below;
  logic [31:0]          head_rest;
  logic                 head_done;
  release_entry_t [1:0] queue_next;
  logic [1:0]           queue_count_next;

  assign incoming.agr = release_agr;
  assign incoming.word = release_word;
  assign incoming.mask = release_mask;
  assign incoming.base = release_base;
  assign incoming.status = release_status;
  assign incoming.tid = release_tid;
  assign incoming.teardown = release_teardown;

  // A word issued in the cycle it is decided comes with its first bit and lower-bit mask, which
  // take only the last multiplexer.
  logic [31:0] queued_below;
  logic [4:0]  queued_bit;

  assign queued_below = lower_set(queue[0].mask);
  assign queued_bit = one_hot_index(queue[0].mask & ~queued_below);

  assign head = (queue_count != 2'd0) ? queue[0] : incoming;
  assign head_valid = queue_count != 2'd0 || release_valid;
  assign head_below = (queue_count != 2'd0) ? queued_below : release_below;
  assign head_bit = (queue_count != 2'd0) ? queued_bit : release_first;
  assign head_rest = head.mask & head_below;
  assign head_done = head_rest == '0;
  assign release_space = queue_count != 2'd2;

  always_comb begin
    pending_hit = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      if (2'(slot) < queue_count && queue[slot].agr == pending_agr && queue[slot].word == pending_slot[5]
          && queue[slot].mask[pending_slot[4:0]]) begin
        pending_hit = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // immediate queue
  // ---------------------------------------------------------------------------------------
  immediate_t [1:0] immediates;
  logic [1:0]       immediate_count;
  immediate_t       immediate_in;

  assign immediate_in.desc = immediate_desc;
  assign immediate_in.defrag = immediate_defrag;
  assign immediate_in.ctx = immediate_defrag_ctx;
  assign immediate_in.last = immediate_frag_last;
  assign immediate_space = immediate_count != 2'd2;

  // ---------------------------------------------------------------------------------------
  // reassembled MSDUs held in slots
  // ---------------------------------------------------------------------------------------
  // A context whose MSDU the engine has stored in a slot is marked here, from a register of
  // the store's late decision, until its last fragment has been read. The walk decides that
  // slot at the earliest in the cycle after the store, and the slot is matched a cycle after
  // its issue, so the mark is always set by then.
  logic [DEFRAG_CONTEXTS-1:0] in_slot;
  logic                       stored_defrag_q;
  logic [2:0]                 stored_ctx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_defrag_q <= 1'b0;
    end else begin
      stored_defrag_q <= stored_defrag;
    end
    stored_ctx_q <= stored_defrag_ctx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_slot <= '0;
    end else begin
      for (int index = 0; index < DEFRAG_CONTEXTS; index++) begin
        in_slot[index] <= (in_slot[index] || (stored_defrag_q && stored_ctx_q == 3'(index)))
                       && !(frag_free_valid && frag_free_ctx == 3'(index));
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // issue
  // ---------------------------------------------------------------------------------------
  logic [1:0]  output_count;
  logic        stage_valid;
  logic        stage_slot;
  logic        stage_immediate_defrag;
  logic [2:0]  stage_ctx;
  logic [3:0]  stage_last;
  host_desc_t  stage_desc;
  logic        expanding;
  logic        expand_begin;
  logic        expand_active;
  logic [2:0]  begin_ctx;
  logic [3:0]  begin_last;
  logic [2:0]  expand_ctx;
  logic [3:0]  expand_fn;
  logic [3:0]  expand_last;
  logic [2:0]  occupancy;
  logic        credit;
  logic        issue_open;
  logic        release_turn;
  logic        take_fragment;
  logic        take_immediate;
  logic        take_discard;
  logic        take_release;

  // the staged slot against every marked context
  // A slot is matched in the cycle after its issue, from the stage register, so the walk's late
  // decision reaches neither the match nor the defragmentation memory's address. Its entry
  // then gives fragment 0, and fragment 1 is read in the same cycle.
  logic [DEFRAG_CONTEXTS-1:0] stage_hit;
  logic [2:0]                 hit_ctx;
  logic [3:0]                 hit_last;

  always_comb begin
    hit_ctx = '0;
    hit_last = '0;
    for (int index = 0; index < DEFRAG_CONTEXTS; index++) begin
      stage_hit[index] = in_slot[index] && context_agr[index] == stage_desc.agr_index
                      && context_sn[index] == stage_desc.sn;
      hit_ctx = hit_ctx | (3'(index) & {3{stage_hit[index]}});
      hit_last = hit_last | ((context_count[index] - 4'd1) & {4{stage_hit[index]}});
    end
  end

  // A reassembled MSDU has at least two fragments, so its fragment 0 always begins an
  // expansion, in the cycle after its issue.
  assign expand_begin = stage_immediate_defrag || (stage_slot && stage_hit != '0);
  assign begin_ctx = stage_immediate_defrag ? stage_ctx : hit_ctx;
  assign begin_last = stage_immediate_defrag ? stage_last : hit_last;
  assign expand_active = expanding || expand_begin;

  // Credits come from registers only, so desc_tready never reaches the memory address.
  assign occupancy = 3'(output_count) + 3'(stage_valid);
  assign credit = occupancy < 3'(OUTPUT_DEPTH);
  assign issue_open = credit && !expand_active;
  assign take_fragment = credit && expand_active;
  assign take_immediate = issue_open && immediate_count != 2'd0;

  // room for two more immediate descriptors by the end of this cycle
  assign immediate_idle = immediate_count == 2'd0 || (immediate_count == 2'd1 && issue_open);
  assign take_discard = issue_open && immediate_count == 2'd0 && defrag_desc_valid;
  assign release_turn = issue_open && immediate_count == 2'd0 && !defrag_desc_valid;
  assign take_release = release_turn && head_valid;
  assign defrag_desc_ready = take_discard;

  assign slot_read_valid = take_release;
  assign slot_read_index = {head.agr, head.word, head_bit};

  // fragments 1 and later
  assign frag_rd_valid = take_fragment;
  assign frag_rd_ctx = expanding ? expand_ctx : begin_ctx;
  assign frag_rd_fn = expanding ? expand_fn : 4'd1;

  // release queue update
  // A slot beyond the count holds nothing that is read, so each slot takes the walk's word
  // wherever the word would land, and only queue_count waits for release_valid and, for a word
  // issued in the cycle it is decided, for head_done. The walk pushes nothing while both slots
  // are full.
  always_comb begin
    queue_next = queue;
    case (queue_count)
      2'd0: begin
        queue_next[0] = incoming;
        queue_next[0].mask = release_turn ? head_rest : release_mask;
      end
      2'd1: begin
        if (take_release && head_done) begin
          queue_next[0] = incoming;
        end else if (take_release) begin
          queue_next[0].mask = head_rest;
        end
        queue_next[1] = incoming;
      end
      default: begin
        if (take_release && head_done) begin
          queue_next[0] = queue[1];
        end else if (take_release) begin
          queue_next[0].mask = head_rest;
        end
      end
    endcase
  end

  assign queue_count_next = queue_count + 2'(release_valid) - 2'(take_release && head_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // The walk's word arrives late in the cycle, so each slot is clocked whenever it can change
  // and queue_next holds it otherwise. Only registers reach the gates.
  logic [1:0] queue_open;

  assign queue_open[0] = queue_count == 2'd0 || release_turn;
  assign queue_open[1] = queue_count != 2'd0;

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic           queue_clock;
    release_entry_t stored;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_open[slot]),
      .test_enable (test_enable),
      .gated_clk   (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      stored <= queue_next[slot];
    end

    assign queue[slot] = stored;
  end

  // immediate queue update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      immediate_count <= '0;
    end else begin
      immediate_count <= immediate_count + 2'(immediate_valid) - 2'(take_immediate);
    end
  end

  // An immediate descriptor is decided late, after the bitmap read, so a slot is clocked
  // whenever it is free or refilled and only immediate_count follows immediate_valid.
  logic [1:0] immediate_open;

  assign immediate_open[0] = immediate_count == 2'd0 || take_immediate;
  assign immediate_open[1] = (immediate_count == 2'd1 && !take_immediate) || (immediate_count == 2'd2 && take_immediate);

  for (genvar slot = 0; slot < 2; slot++) begin : g_immediate
    logic       immediate_clock;
    immediate_t stored;

    clock_gate u_immediate_gate (
      .clk         (clk),
      .enable      (immediate_open[slot]),
      .test_enable (test_enable),
      .gated_clk   (immediate_clock)
    );

    if (slot == 0) begin : g_head
      always_ff @(posedge immediate_clock) begin
        stored <= (take_immediate && immediate_count == 2'd2) ? immediates[1] : immediate_in;
      end
    end else begin : g_tail
      always_ff @(posedge immediate_clock) begin
        stored <= immediate_in;
      end
    end

    assign immediates[slot] = stored;
  end

  // teardown words still on their way out
  logic [2:0] teardown_words;
  logic       teardown_leaves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      teardown_words <= '0;
    end else begin
      teardown_words <= teardown_words + 3'(release_valid && release_teardown) - 3'(teardown_leaves);
    end
  end

  assign teardown_busy = teardown_words != '0;

  // ---------------------------------------------------------------------------------------
  // descriptor stage and fragment expansion
  // ---------------------------------------------------------------------------------------
  // The stage is clocked in every cycle that can issue and the expansion registers in every
  // cycle that can begin an expansion, so the walk's late word and head_valid reach only their
  // data inputs and stage_valid. An expansion takes its descriptor fields from the stage in
  // its first cycle and from expand_desc after it.
  host_desc_t issue_desc;
  logic       issue_end;
  logic       stage_end;
  logic       push_end;
  host_desc_t expand_desc;
  logic       expand_end;
  host_desc_t fragment_desc;
  logic       fragment_end;
  logic [3:0] fragment_last;
  logic       expand_done;
  logic       stage_clock;
  logic       expand_clock;
  logic       expand_fn_clock;

  assign fragment_desc = expanding ? expand_desc : stage_desc;
  assign fragment_end = expanding ? expand_end : stage_end;
  assign fragment_last = expanding ? expand_last : begin_last;
  assign expand_done = frag_rd_fn == fragment_last;

  // the issued descriptor without the fields that arrive in the next cycle
  always_comb begin
    issue_desc = '0;
    issue_end = 1'b0;
    if (expand_active) begin
      issue_desc = fragment_desc;
      issue_desc.handle = '0;
      issue_desc.amsdu = 1'b0;
      issue_desc.fn = frag_rd_fn;
      issue_desc.more_frag = !expand_done;
      issue_end = fragment_end && expand_done;
    end else if (immediate_count != 2'd0) begin
      issue_desc = immediates[0].desc;
      if (immediates[0].defrag) begin
        issue_desc.fn = 4'd0;
        issue_desc.more_frag = 1'b1;
        issue_desc.no_handle = 1'b0;
      end
    end else if (defrag_desc_valid) begin
      issue_desc = defrag_desc;
    end else begin
      issue_desc.status = head.status;
      issue_desc.agr_index = head.agr;
      issue_desc.tid = head.tid;
      issue_desc.sn = {head.base, head_bit};
      issue_end = head.teardown && head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_slot <= 1'b0;
      stage_immediate_defrag <= 1'b0;
      expanding <= 1'b0;
      frag_free_valid <= 1'b0;
    end else begin
      stage_valid <= take_fragment || take_immediate || take_discard || take_release;
      stage_slot <= take_release;
      stage_immediate_defrag <= take_immediate && immediates[0].defrag;
      expanding <= expand_active && !(take_fragment && expand_done);
      frag_free_valid <= take_fragment && expand_done;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (credit),
    .test_enable (test_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_desc <= issue_desc;
    stage_end <= issue_end;
    stage_ctx <= immediates[0].ctx;
    stage_last <= immediates[0].last;
  end

  // A slot of a reassembled MSDU ends its teardown walk only with its last fragment.
  assign push_end = stage_end && !expand_begin;

  clock_gate u_expand_gate (
    .clk         (clk),
    .enable      (!expanding),
    .test_enable (test_enable),
    .gated_clk   (expand_clock)
  );

  always_ff @(posedge expand_clock) begin
    expand_desc <= stage_desc;
    expand_ctx <= begin_ctx;
    expand_last <= begin_last;
    expand_end <= stage_end;
  end

  clock_gate u_expand_fn_gate (
    .clk         (clk),
    .enable      (credit || !expanding),
    .test_enable (test_enable),
    .gated_clk   (expand_fn_clock)
  );

  always_ff @(posedge expand_fn_clock) begin
    expand_fn <= frag_rd_fn + 4'(take_fragment);
  end

  // expand_ctx takes the context in the first cycle of an expansion and keeps it while
  // expanding is set, so it still names the context in the cycle after the last read.
  assign frag_free_ctx = expand_ctx;

  // The slot entry and the fragment handle arrive late in the cycle from memories across the
  // block. Each source gives 0 in a cycle that did not read it, and a field that it fills is 0
  // in the staged descriptor, so they join the descriptor through ORs and never through a
  // multiplexer. No clock enable waits for them.
  // The reserved bits of a slot entry are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  slot_entry_t source_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  host_desc_t  source_out;

  assign source_entry = slot_read_entry;

  always_comb begin
    source_out = stage_desc;
    if (stage_desc.no_handle) begin
      source_out.handle = 16'd0;
    end
    source_out.handle = source_out.handle | source_entry.handle | frag_rd_handle;
    source_out.fn = source_out.fn | source_entry.fn;
    source_out.no_handle = source_out.no_handle | source_entry.no_msdu;
    source_out.amsdu = source_out.amsdu | source_entry.amsdu | frag_rd_amsdu;
    source_out.more_frag = source_out.more_frag | expand_begin;
  end

  // ---------------------------------------------------------------------------------------
  // output queue
  // ---------------------------------------------------------------------------------------
  // The front register drives desc_ and a two-entry FIFO holds the rest, so a pushed
  // descriptor passes at most one multiplexer before its register. desc_tready reaches only
  // the data inputs and the counts: the FIFO slot at the write pointer takes every push, and
  // the front register is clocked whenever the queue holds or takes a descriptor.
  host_desc_t       front_desc;
  logic             front_end;
  logic             front_valid;
  host_desc_t [1:0] fifo_desc;
  logic [1:0]       fifo_end;
  logic [1:0]       fifo_count;
  logic             fifo_read;
  logic             fifo_write;
  logic             output_push;
  logic             output_pop;
  logic             front_open;
  logic             front_from_fifo;
  logic             front_from_push;
  logic             fifo_push;
  logic [1:0]       output_count_next;

  assign output_push = stage_valid;
  assign front_valid = output_count != '0;
  assign fifo_count = output_count - 2'(front_valid);
  assign output_pop = desc_tvalid && desc_tready;
  assign front_open = !front_valid || output_pop;
  assign front_from_fifo = front_open && fifo_count != '0;
  assign front_from_push = front_open && fifo_count == '0 && output_push;
  assign fifo_push = output_push && !front_from_push;
  assign output_count_next = output_count + 2'(output_push) - 2'(output_pop);
  assign teardown_leaves = output_pop && front_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_count <= '0;
      fifo_read <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      output_count <= output_count_next;
      if (front_from_fifo) begin
        fifo_read <= !fifo_read;
      end
      if (fifo_push) begin
        fifo_write <= !fifo_write;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_tvalid <= 1'b0;
    end else begin
      desc_tvalid <= output_count_next != '0;
    end
  end

  // front register
  logic front_clock;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_valid || output_push),
    .test_enable (test_enable),
    .gated_clk   (front_clock)
  );

  // the pushed descriptor enters at the last multiplexer
  always_ff @(posedge front_clock) begin
    if (front_from_push) begin
      front_desc <= source_out;
      front_end <= push_end;
    end else if (front_from_fifo) begin
      front_desc <= fifo_desc[fifo_read];
      front_end <= fifo_end[fifo_read];
    end
  end

  // FIFO behind the front
  // A push that goes straight to the front also lands in the free slot at the write pointer,
  // which the pointer does not count.
  for (genvar slot = 0; slot < 2; slot++) begin : g_fifo
    logic       fifo_clock;
    host_desc_t stored_desc;
    logic       stored_end;

    clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (output_push && fifo_write == 1'(slot)),
      .test_enable (test_enable),
      .gated_clk   (fifo_clock)
    );

    always_ff @(posedge fifo_clock) begin
      stored_desc <= source_out;
      stored_end <= push_end;
    end

    assign fifo_desc[slot] = stored_desc;
    assign fifo_end[slot] = stored_end;
  end

  // output
  // Bits 63 to 49 are reserved and always 0, so they are driven as constants here. The
  // registers' copies of them then have no loads, and synthesis removes them.
  host_desc_t desc_out;

  always_comb begin
    desc_out = front_desc;
    desc_out.reserved = '0;
  end

  assign desc_tdata = desc_out;

endmodule
