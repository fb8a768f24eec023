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

  input  logic                      defrag_desc_valid,
  output logic                      defrag_desc_ready,
  input  host_desc_t                defrag_desc,

  output logic                      slot_read_valid,
  output logic [AGR_FIELD_W+5:0]    slot_read_index,
  input  slot_entry_t               slot_read_entry,

  output logic                      frag_rd_valid,
  output logic [2:0]                frag_rd_ctx,
  output logic [3:0]                frag_rd_fn,
  input  logic [15:0]               frag_rd_handle,
  output logic                      frag_free_valid,
  output logic [2:0]                frag_free_ctx,

  output logic                      desc_tvalid,
  input  logic                      desc_tready,
  output logic [63:0]               desc_tdata
);

  // Each cycle one source is issued into the descriptor stage: a waiting immediate
  // descriptor, then a discard from defrag, then the next held slot of the oldest decided
  // bitmap word, picked by a priority encoder so that holes cost nothing. A word that arrives
  // while nothing waits is issued in the cycle it is decided. The slot entry comes back from
  // the descriptor store in the next cycle and goes to a three-entry output queue, whose front
  // register drives desc_. A slot or immediate that holds a reassembled MSDU is expanded
  // into one descriptor per fragment through the defrag read port, and leaves a marker in
  // the output queue that is dropped when it reaches the front.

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

  typedef enum logic [1:0] {
    KIND_SLOT      = 2'd0,
    KIND_IMMEDIATE = 2'd1,
    KIND_DISCARD   = 2'd2
  } stage_kind_e;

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
  logic [1:0]           queue_load;

  assign incoming.agr = release_agr;
  assign incoming.word = release_word;
  assign incoming.mask = release_mask;
  assign incoming.base = release_base;
  assign incoming.status = release_status;
  assign incoming.tid = release_tid;
  assign incoming.teardown = release_teardown;

  assign head = (queue_count != 2'd0) ? queue[0] : incoming;
  assign head_valid = queue_count != 2'd0 || release_valid;
  // A word issued in the cycle it is decided comes with its first bit and lower-bit mask.
  assign head_below = (queue_count != 2'd0) ? lower_set(queue[0].mask) : release_below;
  assign head_bit = (queue_count != 2'd0) ? one_hot_index(queue[0].mask & ~head_below) : release_first;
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
  // issue
  // ---------------------------------------------------------------------------------------
  logic [1:0]  output_count;
  logic        stage_valid;
  logic        parked_valid;
  logic        expanding;
  logic        fragment_first_valid;
  logic        fragment_second_valid;
  logic [2:0]  occupancy;
  logic        credit;
  logic        issue_open;
  logic        take_immediate;
  logic        take_discard;
  logic        take_release;

  // Credits come from registers only, so desc_tready never reaches the memory address.
  assign occupancy = 3'(output_count) + 3'(stage_valid) + 3'(parked_valid) + 3'(fragment_first_valid)
                   + 3'(fragment_second_valid);
  assign credit = occupancy < 3'(OUTPUT_DEPTH);
  assign issue_open = credit && !expanding && !parked_valid;
  assign take_immediate = issue_open && immediate_count != 2'd0;
  assign take_discard = issue_open && immediate_count == 2'd0 && defrag_desc_valid;
  assign take_release = issue_open && immediate_count == 2'd0 && !defrag_desc_valid && head_valid;
  assign defrag_desc_ready = take_discard;

  assign slot_read_valid = take_release;
  assign slot_read_index = {head.agr, head.word, head_bit};

  // release queue update
  always_comb begin
    queue_next = queue;
    queue_count_next = queue_count;
    queue_load = '0;
    if (queue_count != 2'd0) begin
      if (take_release) begin
        if (head_done) begin
          queue_next[0] = queue[1];
          queue_count_next = queue_count - 2'd1;
          queue_load[0] = queue_count == 2'd2;
        end else begin
          queue_next[0].mask = head_rest;
          queue_load[0] = 1'b1;
        end
      end
      if (release_valid) begin
        if (queue_count_next == 2'd0) begin
          queue_next[0] = incoming;
          queue_load[0] = 1'b1;
        end else begin
          queue_next[1] = incoming;
          queue_load[1] = 1'b1;
        end
        queue_count_next = queue_count_next + 2'd1;
      end
    end else if (release_valid) begin
      if (!take_release) begin
        queue_next[0] = incoming;
        queue_load[0] = 1'b1;
        queue_count_next = 2'd1;
      end else if (!head_done) begin
        queue_next[0] = incoming;
        queue_next[0].mask = head_rest;
        queue_load[0] = 1'b1;
        queue_count_next = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic           queue_clock;
    release_entry_t stored;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_load[slot]),
      .test_enable (test_enable),
      .gated_clk   (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      stored <= queue_next[slot];
    end

    assign queue[slot] = stored;
  end

  // immediate queue update
  logic [1:0] immediate_load;

  always_comb begin
    immediate_load = '0;
    if (immediate_valid) begin
      if (immediate_count == 2'd0 || (immediate_count == 2'd1 && take_immediate)) begin
        immediate_load[0] = 1'b1;
      end else begin
        immediate_load[1] = 1'b1;
      end
    end
    if (take_immediate && immediate_count == 2'd2) begin
      immediate_load[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      immediate_count <= '0;
    end else begin
      immediate_count <= immediate_count + 2'(immediate_valid) - 2'(take_immediate);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_immediate
    logic       immediate_clock;
    immediate_t stored;

    clock_gate u_immediate_gate (
      .clk         (clk),
      .enable      (immediate_load[slot]),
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
  // descriptor stage
  // ---------------------------------------------------------------------------------------
  stage_kind_e stage_kind;
  host_desc_t  stage_desc;
  logic        stage_defrag;
  logic [2:0]  stage_ctx;
  logic [3:0]  stage_last;
  logic        stage_end;
  logic        stage_load;
  logic        stage_clock;

  assign stage_load = take_immediate || take_discard || take_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (test_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_desc <= '0;
    stage_defrag <= 1'b0;
    stage_ctx <= '0;
    stage_last <= '0;
    stage_end <= 1'b0;
    if (take_immediate) begin
      stage_kind <= KIND_IMMEDIATE;
      stage_desc <= immediates[0].desc;
      stage_defrag <= immediates[0].defrag;
      stage_ctx <= immediates[0].ctx;
      stage_last <= immediates[0].last;
    end else if (take_discard) begin
      stage_kind <= KIND_DISCARD;
      stage_desc <= defrag_desc;
    end else begin
      stage_kind <= KIND_SLOT;
      stage_desc.status <= head.status;
      stage_desc.agr_index <= head.agr;
      stage_desc.tid <= head.tid;
      stage_desc.sn <= {head.base, head_bit};
      stage_end <= head.teardown && head_done;
    end
  end

  // A stage that arrives while a fragment expansion runs is parked with its slot entry and
  // taken up once the expansion has finished.
  stage_kind_e parked_kind;
  host_desc_t  parked_desc;
  logic        parked_defrag;
  logic [2:0]  parked_ctx;
  logic [3:0]  parked_last;
  logic        parked_end;
  slot_entry_t parked_entry;
  logic        park;
  logic        parked_clock;

  assign park = stage_valid && expanding;

  // source of the descriptor stage in this cycle
  logic        source_valid;
  stage_kind_e source_kind;
  host_desc_t  source_desc;
  logic        source_defrag;
  logic [2:0]  source_ctx;
  logic [3:0]  source_last;
  logic        source_end;
  // The reserved bits of a slot entry are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  slot_entry_t source_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        source_expand;
  logic        source_output;
  host_desc_t  source_out;

  always_comb begin
    if (parked_valid) begin
      source_valid = !expanding;
      source_kind = parked_kind;
      source_desc = parked_desc;
      source_defrag = parked_defrag;
      source_ctx = parked_ctx;
      source_last = parked_last;
      source_end = parked_end;
    end else begin
      source_valid = stage_valid && !expanding;
      source_kind = stage_kind;
      source_desc = stage_desc;
      source_defrag = stage_defrag;
      source_ctx = stage_ctx;
      source_last = stage_last;
      source_end = stage_end;
    end
  end

  // The store answers only the cycle after a slot read and gives 0 otherwise, and a stage
  // that is not a slot leaves the entry's fields of its descriptor at 0. The late entry
  // therefore joins the descriptor through an OR, and never through a multiplexer.
  assign source_entry = slot_read_entry | (parked_entry & {$bits(slot_entry_t){parked_valid}});

  always_comb begin
    source_out = source_desc;
    if (source_desc.no_handle) begin
      source_out.handle = 16'd0;
    end
    source_out.handle = source_out.handle | source_entry.handle;
    source_out.fn = source_out.fn | source_entry.frag_last;
    source_out.no_handle = source_out.no_handle | source_entry.no_msdu;
    source_out.amsdu = source_out.amsdu | source_entry.amsdu;
  end

  assign source_expand = source_entry.defrag || source_defrag;

  // The slot entry arrives late in the cycle from banks across the block, so every stage
  // is pushed whatever its entry holds, and an expansion only marks the pushed entry. No
  // clock enable waits for the entry.
  assign source_output = source_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_valid <= 1'b0;
    end else if (park) begin
      parked_valid <= 1'b1;
    end else if (source_valid) begin
      parked_valid <= 1'b0;
    end
  end

  clock_gate u_parked_gate (
    .clk         (clk),
    .enable      (park),
    .test_enable (test_enable),
    .gated_clk   (parked_clock)
  );

  always_ff @(posedge parked_clock) begin
    parked_kind <= stage_kind;
    parked_desc <= stage_desc;
    parked_defrag <= stage_defrag;
    parked_ctx <= stage_ctx;
    parked_last <= stage_last;
    parked_end <= stage_end;
    parked_entry <= slot_read_entry;
  end

  // ---------------------------------------------------------------------------------------
  // fragment expansion
  // ---------------------------------------------------------------------------------------
  logic        expand_start;
  logic        expand_load;
  logic [2:0]  expand_ctx;
  logic [3:0]  expand_fn;
  logic [3:0]  expand_last;
  logic        expand_issued;
  host_desc_t  expand_desc;
  logic        expand_end;
  logic        expand_clock;
  logic        expand_fn_clock;
  logic        fragment_issue;
  logic [3:0]  fragment_first_fn;
  logic        fragment_first_last;
  logic [3:0]  fragment_second_fn;
  logic        fragment_second_last;
  logic        fragment_first_clock;
  logic        fragment_second_clock;

  assign expand_start = source_valid && source_expand;
  assign expand_load = source_valid;
  assign fragment_issue = expanding && !expand_issued && credit;

  assign frag_rd_valid = fragment_issue;
  assign frag_rd_ctx = expand_ctx;
  assign frag_rd_fn = expand_fn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expanding <= 1'b0;
      expand_issued <= 1'b0;
      fragment_first_valid <= 1'b0;
      fragment_second_valid <= 1'b0;
      frag_free_valid <= 1'b0;
    end else begin
      if (expand_start) begin
        expanding <= 1'b1;
        expand_issued <= 1'b0;
      end else if (expand_issued && !fragment_first_valid && !fragment_second_valid) begin
        expanding <= 1'b0;
      end else if (fragment_issue && expand_fn == expand_last) begin
        expand_issued <= 1'b1;
      end
      fragment_first_valid <= fragment_issue;
      fragment_second_valid <= fragment_first_valid;
      frag_free_valid <= fragment_issue && expand_fn == expand_last;
    end
  end

  clock_gate u_expand_gate (
    .clk         (clk),
    .enable      (expand_load),
    .test_enable (test_enable),
    .gated_clk   (expand_clock)
  );

  always_ff @(posedge expand_clock) begin
    expand_ctx <= source_kind == KIND_SLOT ? source_entry.defrag_ctx : source_ctx;
    expand_last <= source_kind == KIND_SLOT ? source_entry.frag_last : source_last;
    expand_desc <= source_out;
    expand_end <= source_end;
  end

  clock_gate u_expand_fn_gate (
    .clk         (clk),
    .enable      (expand_load || fragment_issue),
    .test_enable (test_enable),
    .gated_clk   (expand_fn_clock)
  );

  always_ff @(posedge expand_fn_clock) begin
    if (expand_load) begin
      expand_fn <= 4'd0;
    end else begin
      expand_fn <= expand_fn + 4'd1;
    end
  end

  // The context stays in expand_ctx until the next expansion, which starts only after the
  // last fragment handle has come back.
  assign frag_free_ctx = expand_ctx;

  clock_gate u_fragment_first_gate (
    .clk         (clk),
    .enable      (fragment_issue),
    .test_enable (test_enable),
    .gated_clk   (fragment_first_clock)
  );

  always_ff @(posedge fragment_first_clock) begin
    fragment_first_fn <= expand_fn;
    fragment_first_last <= expand_fn == expand_last;
  end

  clock_gate u_fragment_second_gate (
    .clk         (clk),
    .enable      (fragment_first_valid),
    .test_enable (test_enable),
    .gated_clk   (fragment_second_clock)
  );

  always_ff @(posedge fragment_second_clock) begin
    fragment_second_fn <= fragment_first_fn;
    fragment_second_last <= fragment_first_last;
  end

  host_desc_t fragment_desc;

  always_comb begin
    fragment_desc = expand_desc;
    fragment_desc.handle = frag_rd_handle;
    fragment_desc.fn = fragment_second_fn;
    fragment_desc.more_frag = !fragment_second_last;
    fragment_desc.no_handle = 1'b0;
  end

  // ---------------------------------------------------------------------------------------
  // output queue
  // ---------------------------------------------------------------------------------------
  // The front register drives desc_ and a two-entry FIFO holds the rest, so a pushed
  // descriptor passes at most one multiplexer before its register.
  host_desc_t       front_desc;
  logic             front_end;
  logic             front_marker;
  logic             front_valid;
  host_desc_t [1:0] fifo_desc;
  logic [1:0]       fifo_end;
  logic [1:0]       fifo_marker;
  logic [1:0]       fifo_count;
  logic             fifo_read;
  logic             fifo_write;
  logic             output_push;
  host_desc_t       push_desc;
  logic             push_end;
  logic             push_marker;
  logic             output_pop;
  logic             marker_drop;
  logic             front_open;
  logic             front_from_fifo;
  logic             front_from_push;
  logic             fifo_push;
  logic [1:0]       output_count_next;
  logic             front_marker_next;

  assign output_push = source_output || fragment_second_valid;
  assign push_desc = fragment_second_valid ? fragment_desc : source_out;
  assign push_marker = !fragment_second_valid && source_expand;
  assign push_end = fragment_second_valid ? (expand_end && fragment_second_last) : (source_end && !source_expand);

  assign front_valid = output_count != '0;
  assign fifo_count = output_count - 2'(front_valid);
  assign marker_drop = front_valid && front_marker;
  assign output_pop = (desc_tvalid && desc_tready) || marker_drop;
  assign front_open = !front_valid || output_pop;
  assign front_from_fifo = front_open && fifo_count != '0;
  assign front_from_push = front_open && fifo_count == '0 && output_push;
  assign fifo_push = output_push && !front_from_push;
  assign output_count_next = output_count + 2'(output_push) - 2'(output_pop);
  assign teardown_leaves = output_pop && front_end;

  // desc_tvalid stays low for a marker at the front
  always_comb begin
    if (front_from_fifo) begin
      front_marker_next = fifo_marker[fifo_read];
    end else if (front_from_push) begin
      front_marker_next = push_marker;
    end else begin
      front_marker_next = front_marker;
    end
  end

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
      desc_tvalid <= output_count_next != '0 && !front_marker_next;
    end
  end

  // front register
  logic front_clock;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_from_fifo || front_from_push),
    .test_enable (test_enable),
    .gated_clk   (front_clock)
  );

  always_ff @(posedge front_clock) begin
    if (front_from_fifo) begin
      front_desc <= fifo_desc[fifo_read];
      front_end <= fifo_end[fifo_read];
      front_marker <= fifo_marker[fifo_read];
    end else begin
      front_desc <= push_desc;
      front_end <= push_end;
      front_marker <= push_marker;
    end
  end

  // FIFO behind the front
  for (genvar slot = 0; slot < 2; slot++) begin : g_fifo
    logic       fifo_clock;
    host_desc_t stored_desc;
    logic       stored_end;
    logic       stored_marker;

    clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (fifo_push && fifo_write == 1'(slot)),
      .test_enable (test_enable),
      .gated_clk   (fifo_clock)
    );

    always_ff @(posedge fifo_clock) begin
      stored_desc <= push_desc;
      stored_end <= push_end;
      stored_marker <= push_marker;
    end

    assign fifo_desc[slot] = stored_desc;
    assign fifo_end[slot] = stored_end;
    assign fifo_marker[slot] = stored_marker;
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
