// Agreement table, session-state update and release walk of the reorder core
module reorder_engine
  import rro_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  input  logic                                update_valid,
  output logic                                update_ready,
  input  update_t                             update,

  output logic [AGREEMENTS-1:0]               agr_valid,
  output logic [AGREEMENTS-1:0][47:0]         agr_ta,
  output logic [AGREEMENTS-1:0][3:0]          agr_tid,
  output logic [AGREEMENTS-1:0][GEN_W-1:0]    agr_gen,

  input  logic                                cmd_valid,
  output logic                                cmd_ready,
  input  logic [AGR_FIELD_W-1:0]              cmd_agr,
  input  logic                                cmd_setup,
  input  logic                                cmd_teardown,
  output logic [1:0]                          cmd_field,
  input  logic [31:0]                         cmd_word,

  input  logic                                table_rd_request,
  input  logic [AGR_FIELD_W-1:0]              table_rd_agr,
  input  logic [1:0]                          table_rd_field,
  output logic                                table_rd_done,
  output logic [31:0]                         table_rd_data,

  input  logic                                timeout_tick,

  output logic                                count_valid,
  output logic [AGR_FIELD_W-1:0]              count_agr,
  output logic [2:0]                          count_id,
  output logic [6:0]                          count_amount,
  output logic [3:0]                          owed_walks,
  output logic                                walk_counted,
  output logic                                timeout,
  output logic                                no_agreement,

  output logic                                frag_teardown_valid,
  output logic [AGR_FIELD_W-1:0]              frag_teardown_agr,

  output logic                                release_valid,
  output logic [AGR_FIELD_W-1:0]              release_agr,
  output logic                                release_word,
  output logic [31:0]                         release_mask,
  output logic [4:0]                          release_first,
  output logic [31:0]                         release_below,
  output logic [SN_W-6:0]                     release_base,
  output desc_status_e                        release_status,
  output logic [3:0]                          release_tid,
  output logic                                release_teardown,
  input  logic                                release_space,
  output logic [AGR_FIELD_W-1:0]              pending_agr,
  output logic [5:0]                          pending_slot,
  input  logic                                pending_hit,
  input  logic                                teardown_busy,
  input  logic                                generation_hold,

  output logic                                immediate_valid,
  output host_desc_t                          immediate_desc,
  output logic                                immediate_defrag,
  output logic [2:0]                          immediate_defrag_ctx,
  output logic [3:0]                          immediate_frag_last,
  input  logic                                immediate_space,
  input  logic                                immediate_idle,

  output logic                                slot_write_valid,
  output logic [AGR_FIELD_W+5:0]              slot_write_index,
  output slot_entry_t                         slot_write_entry
);

  // Updates run in slots of two cycles. Cycle A reads the agreement's state from flops,
  // classifies the update against its window, moves the window and issues the bitmap read;
  // cycle B merges the late read data through the bypass, writes the bitmap word back and
  // hands the slot entry to the descriptor store. The release walk decides a whole bitmap
  // word at a time, posts each decided word to the release sequencer, folds the decided bits
  // into a clear that is written in the next cycle A, and ends only in a cycle B without a
  // store of its own agreement, so every store is seen by the walk that could release it.

  localparam int A = AGREEMENTS;
  localparam int ENTRIES = 4;
  localparam int ENTRY_W = $clog2(ENTRIES + 1);
  localparam int RECORDS = 4;

  // An agreement whose release head lags its window start by 1,024 or more takes no further
  // window move until its walk has caught up, so release head, walk targets and window start
  // stay inside one 4,096 space (lag plus one move stays below 3,072).
  localparam logic [1:0] LAG_BLOCK = 2'd1;

  typedef enum logic [1:0] {
    WALK_MOVE     = 2'd0,
    WALK_EXTEND   = 2'd1,
    WALK_TIMEOUT  = 2'd2,
    WALK_TEARDOWN = 2'd3
  } walk_kind_e;

  typedef enum logic [1:0] {
    PHASE_FLUSH  = 2'd0,
    PHASE_SKIP   = 2'd1,
    PHASE_EXTEND = 2'd2,
    PHASE_DONE   = 2'd3
  } walk_phase_e;

  typedef struct packed {
    logic [AGR_FIELD_W-1:0] agr;
    walk_kind_e             kind;
    logic [SN_W-1:0]        target;
    desc_status_e           status;
    logic [SN_W-1:0]        release_head;
    logic [5:0]             size;
    logic [3:0]             tid;
  } walk_entry_t;

  typedef enum logic [1:0] {
    COMMAND_IDLE    = 2'd0,
    COMMAND_FLUSH   = 2'd1
  } command_state_e;

  // closing counts of one walk
  typedef struct packed {
    logic [AGR_FIELD_W-1:0] agr;
    logic [6:0]             released;
    logic [6:0]             lost;
    logic                   advance;
    logic                   timed_out;
  } walk_record_t;

  // bits with index below limit (0 to 32)
  function automatic logic [31:0] below(input logic [5:0] limit);
    logic [31:0] result;
    for (int index = 0; index < 32; index++) begin
      result[index] = 6'(index) < limit;
    end
    return result;
  endfunction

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

  // index of the lowest set bit, 32 when none
  function automatic logic [5:0] lowest_one(input logic [31:0] bits);
    logic [31:0] first;
    logic [5:0]  result;
    first = bits & ~lower_set(bits);
    result = {~|bits, 5'd0};
    for (int index = 0; index < 32; index++) begin
      if (first[index]) begin
        result = result | 6'(index);
      end
    end
    return result;
  endfunction

  function automatic logic [5:0] ones(input logic [31:0] bits);
    logic [5:0] result;
    result = 6'd0;
    for (int index = 0; index < 32; index++) begin
      result = result + 6'(bits[index]);
    end
    return result;
  endfunction

  // x < y over 12 bits as a tree of less/equal pairs, so that no carry chain is built
  function automatic logic less_than(input logic [11:0] x, input logic [11:0] y);
    logic [15:0] less;
    logic [15:0] equal;
    less = '0;
    equal = '1;
    for (int index = 0; index < 12; index++) begin
      less[index] = !x[index] && y[index];
      equal[index] = x[index] ~^ y[index];
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int index = 0; index < 16; index = index + 2 * span) begin
        less[index] = less[index+span] || (equal[index+span] && less[index]);
        equal[index] = equal[index+span] && equal[index];
      end
    end
    return less[0];
  endfunction

  // x + y + carry over 12 bits with a parallel prefix carry, for sums on decision paths. An
  // adder operator would be mapped to a ripple chain of full-adder cells.
  function automatic logic [11:0] prefix_sum(input logic [11:0] x, input logic [11:0] y, input logic carry);
    logic [11:0] generated;
    logic [11:0] propagated;
    logic [11:0] half;
    logic [12:0] carries;
    half = x ^ y;
    generated = x & y;
    propagated = half;
    for (int span = 1; span < 12; span = span * 2) begin
      for (int index = 11; index >= span; index--) begin
        generated[index] = generated[index] | (propagated[index] & generated[index-span]);
        propagated[index] = propagated[index] & propagated[index-span];
      end
    end
    carries[0] = carry;
    for (int index = 0; index < 12; index++) begin
      carries[index+1] = generated[index] | (propagated[index] & carry);
    end
    return half ^ carries[11:0];
  endfunction

  // point lies 1 to 64 past start
  function automatic logic past_start(input logic [11:0] point, input logic [11:0] start);
    logic [11:0] distance;
    distance = prefix_sum(point, ~start, 1'b1);
    return distance != '0 && distance[11:7] == '0 && !(distance[6] && distance[5:0] != '0);
  endfunction

  // ---------------------------------------------------------------------------------------
  // agreement table
  // ---------------------------------------------------------------------------------------
  // Besides window start and release head, each agreement keeps the low six bits of its
  // window end and whether the window crosses a 64-SN boundary, so that cycle A needs no
  // subtraction to place an SN in the window.
  logic [A-1:0]                 valid_q;
  logic [A-1:0][GEN_W-1:0]      gen_q;
  logic [A-1:0][47:0]           ta_q;
  logic [A-1:0][3:0]            tid_q;
  logic [A-1:0][5:0]            size_q;
  logic [A-1:0][11:0]           timeout_q;
  logic [A-1:0][SN_W-1:0]       ws_q;
  logic [A-1:0][5:0]            end_low_q;
  logic [A-1:0]                 end_wrap_q;
  logic [A-1:0][SN_W-1:0]       rh_q;
  logic [A-1:0][11:0]           ticks_left_q;
  logic [A-1:0][1:0]            first_bit_q;
  logic [A-1:0][1:0]            word_used_q;

  assign agr_valid = valid_q;
  assign agr_ta = ta_q;
  assign agr_tid = tid_q;
  assign agr_gen = gen_q;

  // ---------------------------------------------------------------------------------------
  // slot phase
  // ---------------------------------------------------------------------------------------
  // An idle engine treats every cycle as a cycle A, so an update that arrives in what would
  // be a cycle B is not held back by one cycle.
  logic slot_b;
  logic cycle_a;
  logic cycle_b;
  logic idle;
  logic idle_next;
  logic select_phase_a;
  logic evaluate;

  logic                   hold_valid;
  logic                   hold_retry;
  update_t                hold;
  logic                   park_valid;
  logic                   park_move;
  logic                   park_stale;
  update_t                park;
  logic                   stage_valid;
  logic                   stage_walked;
  update_t                stage;
  logic                   clear_valid;
  logic [7:0]             clear_addr;
  logic [31:0]            clear_data;
  logic                   walk_active;
  logic [ENTRY_W-1:0]     entry_count;
  command_state_e         command_state;
  logic [A-1:0]           expired;
  logic                   setup_go;

  // The idle test comes from a register, because the slot phase reaches nearly every
  // decision. An engine that had no work, took no update and saw no command or timeout in
  // the last cycle still has no work, so the register only misses the first idle cycle.
  assign idle_next = !stage_valid && !walk_active && entry_count == '0 && !clear_valid && !hold_valid && !park_valid
                  && command_state == COMMAND_IDLE && !evaluate && !cmd_valid && expired == '0
                  && !table_rd_request;

  // The table read takes the phase from a copy of its own, so that the phase's fan-out to
  // nearly every decision is not buffered in front of the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_b <= 1'b0;
      idle <= 1'b0;
      select_phase_a <= 1'b1;
    end else begin
      slot_b <= cycle_a;
      idle <= idle_next;
      select_phase_a <= !cycle_a || idle_next;
    end
  end

  assign cycle_a = !slot_b || idle;
  assign cycle_b = !cycle_a;

  // walk entry queue
  walk_entry_t [ENTRIES-1:0] entries;
  logic [ENTRIES-1:0][A-1:0] entry_select;
  logic [A-1:0]              entry_agreements;
  logic [A-1:0]              timeout_agreements;
  logic                      entry_push;
  walk_entry_t               entry_in;
  logic                      entry_pop;
  logic                      entry_space;

  assign entry_space = entry_count < ENTRY_W'(ENTRIES);

  always_comb begin
    entry_agreements = '0;
    timeout_agreements = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      for (int index = 0; index < A; index++) begin
        entry_select[slot][index] = entries[slot].agr == AGR_FIELD_W'(index) && ENTRY_W'(slot) < entry_count;
      end
      entry_agreements = entry_agreements | entry_select[slot];
      if (entries[slot].kind == WALK_TIMEOUT) begin
        timeout_agreements = timeout_agreements | entry_select[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // cycle A: session-state update
  // ---------------------------------------------------------------------------------------
  update_t                current;
  logic                   space_ok;
  logic [A-1:0]           select;
  logic [A-1:0]           update_select;
  logic [A-1:0]           hold_select;
  logic [A-1:0]           table_select;
  logic [A-1:0]           port_b_select;
  logic [A-1:0]           timeout_pick_q;
  logic                   timeout_wanted;
  logic [A-1:0]           cmd_select_q;
  logic                   cmd_valid_q;
  logic [1:0]             table_field;
  logic [AGR_FIELD_W-1:0] table_agr;
  logic                   table_armed;
  logic                   table_take;
  logic                   word_pending;
  logic                   word_force;
  logic                   word_now;
  logic                   fill_write;
  logic                   in_range;
  logic                   sel_valid;
  logic [GEN_W-1:0]       sel_gen;
  logic [SN_W-1:0]        sel_ws;
  logic [5:0]             sel_end_low;
  logic                   sel_end_wrap;
  logic [SN_W-1:0]        sel_rh;
  logic [5:0]             sel_size;
  logic [3:0]             sel_tid;
  logic [1:0]             sel_used;
  logic                   skip_first;
  logic                   agreement_ok;
  logic                   is_bar;
  logic [SN_W-1:0]        sn;
  logic [5:0]             ws_high_next;
  logic [5:0]             rh_high_next;
  logic                   low_from_start;
  logic                   low_to_end;
  logic                   low_from_head;
  logic                   near_start;
  logic                   lagging;
  logic                   behind;
  logic                   in_window;
  logic                   at_start;
  logic [SN_W-1:0]        advance_start;
  logic                   head_room;
  logic                   walk_here;
  logic                   entry_here;
  logic                   timeout_here;
  logic                   retry_wait;
  logic                   move_wait;
  logic                   timeout_wait;
  logic                   agreement_ready;
  logic                   no_handle;
  logic [1:0]             lag_high;

  logic                   bar_move;
  logic                   bar_hold;
  logic                   bar_count;
  logic                   data_ok;
  logic                   data_old;
  logic                   data_advance;
  logic                   data_lag_hold;
  logic                   candidate;
  logic                   store_now;
  logic                   store_hold;
  logic                   extend_push;
  logic                   no_agreement_now;
  logic                   hold_next;
  logic                   park_block;
  logic                   park_open;
  logic                   park_take;
  logic                   move_now;
  logic [SN_W-1:0]        move_target;
  logic [6:0]             move_end;
  logic                   direct_start;

  logic [AGR_FIELD_W-1:0] walk_agr;
  logic [A-1:0]           walk_select;

  assign current = hold_valid ? hold : update;
  assign sn = current.info.sn;
  assign space_ok = entry_space && immediate_space;

  // An update of the parked update's agreement stays at the input behind it. Updates of other
  // agreements go on.
  assign park_block = park_valid && update.info.agr_index == park.info.agr_index;
  assign update_ready = cycle_a && !hold_valid && !park_block && space_ok && !setup_go && !(word_pending && word_force);
  assign evaluate = cycle_a && space_ok && (hold_valid || (update_valid && !park_block)) && !setup_go
                 && !(word_pending && word_force);

  always_comb begin
    sel_valid = 1'b0;
    sel_gen = '0;
    sel_ws = '0;
    sel_end_low = '0;
    sel_end_wrap = 1'b0;
    sel_rh = '0;
    sel_size = '0;
    sel_tid = '0;
    sel_used = '0;
    for (int index = 0; index < A; index++) begin
      update_select[index] = update.info.agr_index == AGR_FIELD_W'(index);
      if (!select_phase_a) begin
        select[index] = port_b_select[index];
      end else if (hold_valid) begin
        select[index] = hold_select[index];
      end else begin
        select[index] = update_select[index];
      end
      sel_valid = sel_valid | (select[index] & valid_q[index]);
      sel_gen = sel_gen | (gen_q[index] & {GEN_W{select[index]}});
      sel_ws = sel_ws | (ws_q[index] & {SN_W{select[index]}});
      sel_end_low = sel_end_low | (end_low_q[index] & {6{select[index]}});
      sel_end_wrap = sel_end_wrap | (end_wrap_q[index] & select[index]);
      sel_rh = sel_rh | (rh_q[index] & {SN_W{select[index]}});
      sel_size = sel_size | (size_q[index] & {6{select[index]}});
      sel_tid = sel_tid | (tid_q[index] & {4{select[index]}});
      sel_used = sel_used | (word_used_q[index] & {2{select[index]}});
    end
  end

  // Window placement from compares only. SN lies within 64 past a reference point when its
  // high six bits equal the point's and its low bits are not below, or equal the next
  // block's and its low bits are below.
  assign ws_high_next = sel_ws[SN_W-1:6] + 6'd1;
  assign rh_high_next = sel_rh[SN_W-1:6] + 6'd1;
  assign low_from_start = !less_than(12'(sn[5:0]), 12'(sel_ws[5:0]));
  assign low_to_end = !less_than(12'(sel_end_low), 12'(sn[5:0]));
  assign low_from_head = !less_than(12'(sn[5:0]), 12'(sel_rh[5:0]));
  assign near_start = low_from_start ? sn[SN_W-1:6] == sel_ws[SN_W-1:6] : sn[SN_W-1:6] == ws_high_next;
  assign head_room = low_from_head ? sn[SN_W-1:6] == sel_rh[SN_W-1:6] : sn[SN_W-1:6] == rh_high_next;
  assign in_window = near_start && (sel_end_wrap ? (low_from_start || low_to_end) : (low_from_start && low_to_end));
  assign at_start = sn == sel_ws;
  assign behind = sn[SN_W-1] ^ sel_ws[SN_W-1] ^ less_than(12'(sn[SN_W-2:0]), 12'(sel_ws[SN_W-2:0]));
  assign lag_high = sel_ws[SN_W-1:SN_W-2] - sel_rh[SN_W-1:SN_W-2]
                  - 2'(less_than(12'(sel_ws[SN_W-3:0]), 12'(sel_rh[SN_W-3:0])));
  assign lagging = lag_high >= LAG_BLOCK;
  assign advance_start = prefix_sum(sn, ~SN_W'(sel_size), 1'b1);

  assign in_range = |select;
  assign agreement_ok = current.info.agr_hit && in_range && sel_valid && sel_gen == current.info.agr_gen;
  assign is_bar = current.info.kind == KIND_BAR;
  assign walk_here = walk_active && walk_agr == current.info.agr_index;
  assign entry_here = |(entry_agreements & select);
  assign no_handle = current.no_msdu || !current.info.has_body;

  // A timeout walk finds its target only as it runs, so a BAR or data SN that would move the
  // window of an agreement with a timeout walk waits until the walk has ended. A store or an
  // old SN gives the same outcome before or after the move and goes on. A retried store in the
  // hold register waits there for every walk of its agreement.
  assign retry_wait = hold_valid && hold_retry && (walk_here || entry_here);
  assign agreement_ready = agreement_ok && !retry_wait;
  assign move_wait = timeout_here && !behind && !lagging && (is_bar ? !at_start : !in_window);

  assign pending_agr = current.info.agr_index;
  assign pending_slot = sn[5:0];

  assign bar_move = evaluate && agreement_ready && is_bar && !at_start && !behind && !lagging && !timeout_here;
  assign bar_hold = evaluate && agreement_ready && is_bar && !at_start && !behind && lagging;
  assign bar_count = evaluate && agreement_ready && is_bar && !bar_hold && !move_wait;
  assign data_ok = evaluate && agreement_ready && !is_bar;
  assign data_old = data_ok && behind;
  assign data_advance = data_ok && !behind && !in_window && !lagging && !timeout_here;
  assign data_lag_hold = data_ok && !behind && !in_window && lagging;
  assign candidate = data_ok && !behind && (in_window || (!lagging && !timeout_here));
  assign timeout_wait = evaluate && agreement_ready && move_wait;
  assign store_now = candidate && head_room && !pending_hit;
  assign store_hold = candidate && !(head_room && !pending_hit);
  assign extend_push = store_now && at_start && !walk_here && !entry_here;
  assign no_agreement_now = evaluate && !agreement_ok && !is_bar;
  // A reassembled MSDU keeps its defragmentation context until its verdict, so it never waits
  // aside while fragments of other agreements go on.
  assign park_open = !park_valid && !current.defrag;
  assign park_take = timeout_wait && park_open;
  assign hold_next = bar_hold || data_lag_hold || store_hold || (agreement_ok && retry_wait)
                  || (timeout_wait && !park_open);

  // An advance puts the window end at SN itself.
  assign move_now = bar_move || data_advance;
  assign move_target = is_bar ? sn : advance_start;
  assign move_end = is_bar ? 7'(sn[5:0]) + 7'(sel_size) : {sn[5:0] < sel_size, sn[5:0]};
  assign direct_start = bar_move && !walk_active && entry_count == '0;

  // A BAR whose release head sits in a bitmap word that holds nothing, with its target in a
  // later block, reads the next word straight away. Its walk then starts on that block, so
  // the empty word costs no read slot.
  assign skip_first = !sel_used[sel_rh[5]] && sn[SN_W-1:5] != sel_rh[SN_W-1:5];

  // hold, park and store stage
  logic         hold_clock;
  logic         park_clock;
  logic         stage_clock;
  logic         store_retry;
  logic         retry_load;
  logic         retry_park;
  logic         park_release;
  logic         park_emit;
  logic [A-1:0] stage_select;
  logic [A-1:0] park_select;
  logic         park_walked;
  logic         park_due;
  logic         park_settle;
  logic         walk_halted;
  logic         park_emit_a;
  logic         park_emit_b;
  logic         park_decided;
  logic         park_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_retry <= 1'b0;
      park_valid <= 1'b0;
      stage_valid <= 1'b0;
      stage_walked <= 1'b0;
    end else begin
      if (evaluate) begin
        hold_valid <= hold_next;
        hold_retry <= hold_retry && retry_wait;
      end
      if (store_retry && !retry_park) begin
        hold_valid <= 1'b1;
        hold_retry <= 1'b1;
      end
      if (park_release) begin
        hold_valid <= 1'b1;
        hold_retry <= 1'b0;
      end
      if (park_release || park_emit) begin
        park_valid <= 1'b0;
      end else if (!park_valid) begin
        park_valid <= park_take || (store_retry && retry_park);
      end
      if (cycle_a) begin
        stage_valid <= store_now;
        stage_walked <= walk_here || entry_here;
      end else begin
        stage_valid <= 1'b0;
      end
    end
  end

  // The hold register takes every update offered while it holds none, so its gate sees only
  // registers. Whether the update stays is decided late in cycle A and reaches hold_valid alone.
  // In the same way a store of an agreement with a walk is copied in cycle B, which is always
  // free then, and only the late duplicate test reaches park_valid or hold_valid.
  assign retry_load = cycle_b && stage_valid && stage_walked;
  assign retry_park = !park_valid && !stage.defrag;

  always_comb begin
    for (int index = 0; index < A; index++) begin
      stage_select[index] = stage.info.agr_index == AGR_FIELD_W'(index);
      park_select[index] = park.info.agr_index == AGR_FIELD_W'(index);
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((update_valid && !hold_valid) || (retry_load && !retry_park) || park_release),
    .test_enable (test_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (retry_load && !retry_park) begin
      hold <= stage;
      hold_select <= stage_select;
    end else if (park_release) begin
      hold <= park;
      hold_select <= park_select;
    end else begin
      hold <= update;
      hold_select <= update_select;
    end
  end


  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (store_now),
    .test_enable (test_enable),
    .gated_clk   (stage_clock)
  );

  // Where the window start lies in the store's own 32-SN block, a hole below the SN is looked
  // for from the window start, and otherwise from the block's first SN.
  logic [4:0] stage_low;
  logic       stage_timeout;

  always_ff @(posedge stage_clock) begin
    stage <= current;
    stage_low <= (sel_ws[SN_W-1:5] == sn[SN_W-1:5]) ? sel_ws[4:0] : 5'd0;
    stage_timeout <= timeout_here;
  end

  // ---------------------------------------------------------------------------------------
  // bitmap memory and its bypass
  // ---------------------------------------------------------------------------------------
  typedef enum logic {
    OWNER_STORE = 1'b0,
    OWNER_WALK  = 1'b1
  } owner_e;

  logic        read_enable;
  logic [7:0]  read_addr;
  logic        read_valid;
  owner_e      read_owner;
  logic [7:0]  read_pending_addr;
  logic [31:0] bitmap_rdata;

  logic        write_enable;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        last_write_valid;
  logic [7:0]  last_write_addr;
  logic [31:0] last_write_data;

  logic        walk_read;
  logic [7:0]  walk_read_addr;
  logic        walk_start_read;
  logic [7:0]  walk_start_addr;
  owner_e      read_owner_next;
  logic        read_valid_next;

  logic [AGR_FIELD_W-1:0] stage_agr;
  logic                   stage_word;
  logic [4:0]             stage_bit;

  assign stage_agr = stage.info.agr_index;
  assign stage_word = stage.info.sn[5];
  assign stage_bit = stage.info.sn[4:0];

  // Port 1 reads: the update's store read or a direct walk start in cycle A, a walk read in
  // cycle B. The cycle-A read is issued for every update taken; only its use depends on the
  // outcome.
  always_comb begin
    read_enable = 1'b0;
    read_addr = 8'd0;
    read_valid_next = 1'b0;
    read_owner_next = OWNER_STORE;
    if (cycle_a) begin
      read_enable = evaluate;
      if (is_bar) begin
        read_addr = 8'({current.info.agr_index, sel_rh[5] ^ skip_first});
      end else begin
        read_addr = 8'({current.info.agr_index, sn[5]});
      end
      read_valid_next = store_now || direct_start;
      read_owner_next = direct_start ? OWNER_WALK : OWNER_STORE;
    end else begin
      read_enable = walk_read || walk_start_read;
      read_addr = walk_start_read ? walk_start_addr : walk_read_addr;
      read_valid_next = walk_read || walk_start_read;
      read_owner_next = OWNER_WALK;
    end
    if (word_now) begin
      read_enable = 1'b1;
      read_addr = {1'b1, 6'(table_agr), table_field[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_valid_next;
    end
  end

  logic read_clock;

  // The owner and address are only looked at while read_valid is set, so they are clocked in
  // every cycle that can issue a read, and the late decision goes to read_valid alone.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (evaluate || walk_active || entry_count != '0),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_owner <= read_owner_next;
    read_pending_addr <= read_addr;
  end

  // Port 0 writes: the walk's clear in cycle A, the store in cycle B.
  logic [31:0] store_data;

  // Words 128 and up hold the AGR_TA_LO and AGR_TA_HI images of every agreement for host
  // reads, written by set-up in cycles A without a clear.
  logic [7:0]  clear_or_fill_addr;
  logic [31:0] clear_or_fill_data;

  assign clear_or_fill_addr = clear_valid ? clear_addr : {1'b1, 6'(cmd_agr), fill_count[0]};
  assign clear_or_fill_data = clear_valid ? clear_data : cmd_word;
  assign write_enable = cycle_a ? clear_valid || fill_write : stage_valid;
  assign write_addr = cycle_a ? clear_or_fill_addr : 8'({stage_agr, stage_word});
  assign write_data = cycle_a ? clear_or_fill_data : store_data;

  sram_256x32 u_bitmap (
    .clk          (clk),
    .port0_enable (write_enable),
    .port0_write  (write_enable),
    .port0_mask   (4'b1111),
    .port0_addr   (write_addr),
    .port0_wdata  (write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .port0_rdata  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .port1_enable (read_enable),
    .port1_addr   (read_addr),
    .port1_rdata  (bitmap_rdata)
  );

  // The macro returns garbage for a read that meets a write of the same word at its edge, so
  // that write is kept for one cycle and replaces the read data.
  logic last_write_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= write_enable;
    end
  end

  clock_gate u_last_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (last_write_clock)
  );

  always_ff @(posedge last_write_clock) begin
    last_write_addr <= write_addr;
    last_write_data <= write_data;
  end

  // read data through the bypass
  // A word that no store has touched since set-up or since it was last emptied reads as 0,
  // which also covers the macro's content after power-up. The selects come from registers,
  // so only the last mux level follows the late read data.
  logic [31:0] bypassed;
  logic        read_word_used;
  logic        take_last_write;
  logic        take_clear;

  always_comb begin
    read_word_used = 1'b0;
    for (int index = 0; index < A; index++) begin
      if (read_pending_addr[7:1] == 7'(index)) begin
        read_word_used = word_used_q[index][read_pending_addr[0]];
      end
    end
  end

  assign take_last_write = last_write_valid && last_write_addr == read_pending_addr;
  assign take_clear = cycle_a && clear_valid && clear_addr == read_pending_addr;

  always_comb begin
    if (take_clear) begin
      bypassed = clear_data;
    end else if (take_last_write) begin
      bypassed = last_write_data;
    end else if (read_word_used) begin
      bypassed = bitmap_rdata;
    end else begin
      bypassed = 32'd0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // cycle B: store
  // ---------------------------------------------------------------------------------------
  logic        store_active;
  logic [31:0] store_old;
  logic        store_duplicate;
  logic [31:0] store_bit_mask;

  logic [1:0][31:0]       walk_word;
  logic [1:0][31:0]       walk_mask;
  logic [1:0]             walk_have;

  assign store_active = cycle_b && stage_valid;
  assign store_old = bypassed;
  assign store_bit_mask = 32'd1 << stage_bit;
  assign store_duplicate = |(store_old & store_bit_mask);
  assign store_data = store_old | store_bit_mask;
  // A store that finds its bit set while a walk of its agreement runs or waits is judged at once
  // when the walk has not decided that bit and a hole lies between the window start and the SN
  // in the word just read. No walk other than a timeout's runs past a hole, and later stores of
  // the agreement come after this one, so the SN stays held and the store is a duplicate.
  logic store_hole;
  logic store_judged;

  assign store_hole = |(~store_old & below(6'(stage_bit)) & ~below(6'(stage_low)));
  assign store_judged = !stage_walked || (!stage_timeout && store_hole && !park_seen);
  assign store_retry = store_active && store_duplicate && !store_judged;

  assign slot_write_valid = store_active && !store_duplicate;
  assign slot_write_index = {stage_agr, stage.info.sn[5:0]};

  // The entry of a reassembled MSDU holds its fragment 0, whose handle and A-MSDU bit the
  // update carries, so the release reads the defragmentation memory from fragment 1 on.
  always_comb begin
    slot_write_entry = '0;
    slot_write_entry.amsdu = stage.info.amsdu;
    slot_write_entry.no_msdu = stage.no_msdu || !stage.info.has_body;
    slot_write_entry.defrag = stage.defrag;
    slot_write_entry.fn = stage.defrag ? 4'd0 : stage.info.fn;
    slot_write_entry.defrag_ctx = stage.defrag_ctx;
    slot_write_entry.handle = slot_write_entry.no_msdu ? 16'd0 : stage.handle;
  end

  // ---------------------------------------------------------------------------------------
  // immediate descriptors
  // ---------------------------------------------------------------------------------------
  always_comb begin
    immediate_valid = 1'b0;
    immediate_desc = '0;
    immediate_defrag = 1'b0;
    immediate_defrag_ctx = 3'd0;
    immediate_frag_last = 4'd0;
    if (store_active) begin
      immediate_valid = store_duplicate && store_judged;
      immediate_desc.amsdu = stage.info.amsdu;
      immediate_desc.more_frag = stage.info.more_frag;
      immediate_desc.no_handle = stage.no_msdu || !stage.info.has_body;
      immediate_desc.status = STATUS_DISCARD_DUP;
      immediate_desc.agr_index = stage_agr;
      immediate_desc.tid = stage.info.tid;
      immediate_desc.fn = stage.info.fn;
      immediate_desc.sn = stage.info.sn;
      immediate_desc.handle = stage.handle;
      immediate_defrag = stage.defrag;
      immediate_defrag_ctx = stage.defrag_ctx;
      immediate_frag_last = stage.frag_count;
    end else if (park_emit) begin
      immediate_valid = 1'b1;
      immediate_desc.amsdu = park.info.amsdu;
      immediate_desc.more_frag = park.info.more_frag;
      immediate_desc.no_handle = park.no_msdu || !park.info.has_body;
      immediate_desc.status = STATUS_DISCARD_DUP;
      immediate_desc.agr_index = park.info.agr_index;
      immediate_desc.tid = park.info.tid;
      immediate_desc.fn = park.info.fn;
      immediate_desc.sn = park.info.sn;
      immediate_desc.handle = park.handle;
      immediate_defrag = park.defrag;
      immediate_defrag_ctx = park.defrag_ctx;
      immediate_frag_last = park.frag_count;
    end else begin
      // The fields are taken whether or not the update is discarded, because the sequencer
      // clocks a free slot in every cycle and counts it only with immediate_valid.
      immediate_valid = data_old || no_agreement_now;
      immediate_desc.amsdu = current.info.amsdu;
      immediate_desc.more_frag = current.info.more_frag;
      immediate_desc.no_handle = no_handle;
      immediate_desc.status = agreement_ok ? STATUS_DISCARD_OLD : STATUS_NO_AGREEMENT;
      immediate_desc.agr_index = agreement_ok ? current.info.agr_index : '0;
      immediate_desc.tid = current.info.tid;
      immediate_desc.fn = current.info.fn;
      immediate_desc.sn = sn;
      immediate_desc.handle = current.handle;
      immediate_defrag = current.defrag;
      immediate_defrag_ctx = current.defrag_ctx;
      immediate_frag_last = current.frag_count;
    end
  end

  // ---------------------------------------------------------------------------------------
  // release walk
  // ---------------------------------------------------------------------------------------
  // The walk looks at one 32-SN block of the bitmap at a time. Its pointer is the release
  // head it will write back; the block, the next two block numbers and the lowest bit still
  // to look at are kept in registers, so a decision is masks and priority encoders only. A
  // flush or timeout probe covers at most three visits (the rest of the head's block, the
  // next block, the start of the one after), which is one slot span.
  walk_kind_e             walk_kind;
  // The phase is decoded by wide walk logic; recoding it as a state machine gains nothing and
  // makes the extraction enumerate that logic.
  (* fsm_encoding = "none" *)
  walk_phase_e            walk_phase;
  logic [SN_W-1:0]        walk_target;
  logic [SN_W-1:0]        walk_origin;
  desc_status_e           walk_status;
  logic [3:0]             walk_tid;
  logic [5:0]             walk_size;
  logic                   walk_advance;
  logic                   walk_passed;
  logic                   walk_timeout_run;
  logic                   walk_timed_out;
  logic                   walk_first;
  logic [SN_W-1:0]        walk_ptr;
  logic [6:0]             walk_block;
  logic [6:0]             walk_block1;
  logic [6:0]             walk_block2;
  logic [4:0]             walk_low;
  logic [1:0]             walk_visit;
  logic [4:0]             walk_origin_bit;
  logic [2:0]             target_visit;
  logic                   target_short;
  logic [6:0]             target_block1;
  logic [6:0]             target_block2;

  logic                   stage_same;
  logic                   skip_allowed;
  logic                   decide;
  logic                   word_ok;
  logic [31:0]            available;
  logic [1:0]             walk_first_bits;
  logic [SN_W-1:0]        walk_ws;
  desc_status_e           extend_status;
  logic                   probe_reset;

  // decision results
  logic [31:0]            decided;
  logic                   push;
  desc_status_e           push_status;
  logic [SN_W-1:0]        ptr_next;
  logic [6:0]             block_next;
  logic [6:0]             block1_next;
  logic [6:0]             block2_next;
  logic [4:0]             low_next;
  logic [1:0]             visit_next;
  logic [4:0]             origin_bit_next;
  walk_phase_e            phase_next;
  logic                   stop_now;
  logic                   needs_other;
  logic                   to_target;
  logic                   extend_target;
  logic                   flush_end;
  logic                   skip_found;
  logic                   skip_in_order;
  logic                   ptr_follows;

  logic [5:0]             flush_limit;
  logic [5:0]             run_end;
  logic [5:0]             skip_limit;
  logic [5:0]             skip_index;
  logic [31:0]            skip_candidates;
  logic [31:0]            from_low;
  logic [31:0]            from_target;
  logic [5:0]             run_end_target;

  // the visits after this one, for a flush that passes over empty ones
  logic                   live_from_read;
  logic                   current_word;
  logic                   other_word;
  logic                   current_arriving;
  logic                   other_arriving;
  logic                   other_ready;
  logic [31:0]            other_available;
  logic [1:0]             walk_used_bits;
  logic [5:0]             next_limit;
  logic                   next_ends;
  logic                   next_empty;
  logic [5:0]             last_limit;
  logic                   last_empty;
  logic                   target_here;

  // Both the store of this cycle B and the walk's window start are known in cycle A, and
  // the follow and give-way decisions take them from registers loaded then. A direct start
  // never comes with a store, and a move in cycle A of the walk's agreement, or of the
  // agreement that it starts, is the only change the window start can see before cycle B.
  logic walk_ws_clock;
  logic [SN_W-1:0] walk_ws_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_same <= 1'b0;
    end else begin
      stage_same <= cycle_a && store_now && current.info.agr_index == walk_agr;
    end
  end

  clock_gate u_walk_ws_gate (
    .clk         (clk),
    .enable      (cycle_a),
    .test_enable (test_enable),
    .gated_clk   (walk_ws_clock)
  );

  // The move is decided late in cycle A, so the table's value, the move target and whether the
  // move hits the walk are registered apart and meet in cycle B. A move while no walk is active
  // counts as a hit, because the only walk that can start in this cycle is its own.
  logic            walk_ws_moved;
  logic [SN_W-1:0] walk_ws_target;
  logic [SN_W-1:0] walk_ws_held;

  always_ff @(posedge walk_ws_clock) begin
    walk_ws_moved <= move_now && (!walk_active || current.info.agr_index == walk_agr);
    walk_ws_target <= move_target;
    walk_ws_held <= walk_ws_table;
  end

  assign walk_ws = walk_ws_moved ? walk_ws_target : walk_ws_held;
  assign timeout_here = |(timeout_agreements & select) || (walk_here && walk_kind == WALK_TIMEOUT);

  assign skip_allowed = cycle_b && !stage_same;
  assign current_word = walk_block[0];
  assign other_word = !walk_block[0];
  assign current_arriving = live_from_read && read_pending_addr[0] == current_word;
  assign other_arriving = live_from_read && read_pending_addr[0] == other_word;
  assign other_ready = walk_have[other_word] || other_arriving;
  assign word_ok = walk_have[current_word];
  assign available = walk_word[current_word] & ~walk_mask[current_word];
  assign other_available = walk_word[other_word] & ~walk_mask[other_word];
  assign extend_status = walk_timeout_run ? STATUS_FLUSH_TIMEOUT : STATUS_IN_ORDER;
  assign decide = walk_active && release_space && walk_phase != PHASE_DONE
               && (walk_phase != PHASE_SKIP || skip_allowed);

  // A store of the walk's agreement may fill a hole that the timeout probe has passed, so
  // the probe starts again from the pointer.
  assign probe_reset = walk_active && cycle_b && stage_same && walk_phase == PHASE_SKIP && walk_visit != 2'd0;

  always_comb begin
    walk_first_bits = '0;
    walk_used_bits = '0;
    walk_ws_table = '0;
    for (int index = 0; index < A; index++) begin
      walk_select[index] = walk_agr == AGR_FIELD_W'(index);
      walk_first_bits = walk_first_bits | (first_bit_q[index] & {2{walk_select[index]}});
      walk_used_bits = walk_used_bits | (word_used_q[index] & {2{walk_select[index]}});
      walk_ws_table = walk_ws_table | (ws_q[index] & {SN_W{walk_select[index]}});
    end
  end

  always_comb begin
    case (walk_visit)
      2'd0:    flush_limit = target_visit[0] ? 6'(walk_target[4:0]) : 6'd32;
      2'd1:    flush_limit = target_visit[1] ? 6'(walk_target[4:0]) : 6'd32;
      default: flush_limit = (target_visit[2] && target_short) ? 6'(walk_target[4:0]) : 6'(walk_origin_bit);
    endcase
  end

  assign from_low = available & ~below(6'(walk_low));
  assign run_end = lowest_one(~(available | below(6'(walk_low))));
  assign skip_limit = (walk_visit == 2'd2) ? 6'(walk_origin_bit) : 6'd32;
  assign skip_candidates = from_low & below(skip_limit);
  assign skip_index = lowest_one(skip_candidates);

  // A flush visit that holds nothing would cost a decision of its own and leave the
  // sequencer a cycle without a descriptor, so each flush decision also looks at the visits
  // after it and goes to the first one that holds something. The other word is judged by
  // its used flag until it has been read, which is exact for a whole word.
  always_comb begin
    if (walk_visit == 2'd0) begin
      next_limit = target_visit[1] ? 6'(walk_target[4:0]) : 6'd32;
    end else begin
      next_limit = last_limit;
    end
    case (walk_visit)
      2'd0:    target_here = target_visit[0];
      2'd1:    target_here = target_visit[1];
      default: target_here = target_visit[2];
    endcase
  end

  assign last_limit = (target_visit[2] && target_short) ? 6'(walk_target[4:0]) : 6'(walk_origin_bit);
  assign next_ends = (walk_visit == 2'd0 && target_visit[1]) || walk_visit != 2'd0;
  assign next_empty = walk_have[other_word] ? (other_available & below(next_limit)) == '0 : !walk_used_bits[other_word];
  assign last_empty = (available & below(last_limit)) == '0;

  // A flush that ends in this block with nothing left to flush releases the run from its
  // target in the same decision.
  assign from_target = available & ~below(6'(walk_target[4:0]));
  assign run_end_target = lowest_one(~(available | below(6'(walk_target[4:0]))));

  // The window start follows the pointer once the walk has passed it (the pointer never runs
  // 2,048 ahead). The test is taken from registers for each value that the pointer can take,
  // and the decision only picks one. A pointer that stays in its block gets late low bits x,
  // which meet two five-bit compares: with b = {block, 0} - window start, {block, x} is 1 to
  // 64 past the start when b <= 64 and 1 <= b + x <= 64, or when b >= 4,065 and b + x >= 4,097.
  logic            pointer_follows;
  logic            target_follows;
  logic            next_block_follows;
  logic            last_block_follows;
  logic            skip_follows;
  logic            run_follows;
  logic            run_target_follows;
  logic [SN_W-1:0] block_distance;
  logic            block_near;
  logic            block_wrap;
  logic [6:0]      block_room;
  logic [5:0]      block_need;

  assign pointer_follows = past_start(walk_ptr, walk_ws);
  assign target_follows = past_start(walk_target, walk_ws);
  assign next_block_follows = past_start({walk_block1, 5'd0}, walk_ws);
  assign last_block_follows = past_start({walk_block2, 5'd0}, walk_ws);
  assign block_distance = prefix_sum({walk_block, 5'd0}, ~walk_ws, 1'b1);
  assign block_near = block_distance[SN_W-1:7] == '0 && !(block_distance[6] && block_distance[5:0] != '0);
  assign block_room = 7'd64 - block_distance[6:0];
  assign block_wrap = block_distance[SN_W-1:5] == '1 && block_distance[4:0] != '0;
  assign block_need = 6'd33 - 6'(block_distance[4:0]);
  assign skip_follows = (block_near && !less_than(12'(block_room), 12'(skip_index[4:0]))
                         && (block_distance != '0 || skip_index[4:0] != '0))
                     || (block_wrap && !less_than(12'(skip_index[4:0]), 12'(block_need)));
  assign run_follows = (block_near && !less_than(12'(block_room), 12'(run_end[4:0]))
                        && (block_distance != '0 || run_end[4:0] != '0))
                    || (block_wrap && !less_than(12'(run_end[4:0]), 12'(block_need)));
  assign run_target_follows = (block_near && !less_than(12'(block_room), 12'(run_end_target[4:0]))
                               && (block_distance != '0 || run_end_target[4:0] != '0))
                           || (block_wrap && !less_than(12'(run_end_target[4:0]), 12'(block_need)));

  always_comb begin
    decided = '0;
    push = 1'b0;
    push_status = walk_status;
    ptr_next = walk_ptr;
    block_next = walk_block;
    block1_next = walk_block1;
    block2_next = walk_block2;
    low_next = walk_low;
    visit_next = walk_visit;
    origin_bit_next = walk_origin_bit;
    phase_next = walk_phase;
    stop_now = 1'b0;
    needs_other = 1'b0;
    to_target = 1'b0;
    extend_target = 1'b0;
    flush_end = 1'b0;
    skip_found = 1'b0;
    skip_in_order = 1'b0;
    ptr_follows = pointer_follows;

    if (probe_reset) begin
      block_next = walk_ptr[SN_W-1:5];
      block1_next = walk_ptr[SN_W-1:5] + 7'd1;
      block2_next = walk_ptr[SN_W-1:5] + 7'd2;
      low_next = walk_origin_bit;
      visit_next = 2'd0;
    end else if (decide && word_ok) begin
      case (walk_phase)
        PHASE_FLUSH: begin
          decided = from_low & below(flush_limit);
          flush_end = (walk_visit == 2'd0 && target_visit[0]) || (walk_visit == 2'd1 && target_visit[1])
                   || walk_visit == 2'd2;
          if (flush_end && decided == '0 && target_here && walk_kind != WALK_TIMEOUT
              && walk_kind != WALK_TEARDOWN) begin
            extend_target = 1'b1;
            decided = from_target & below(run_end_target);
            push_status = extend_status;
            visit_next = 2'd0;
            origin_bit_next = walk_target[4:0];
            phase_next = PHASE_EXTEND;
            if (run_end_target[5]) begin
              ptr_next = {walk_block1, 5'd0};
              ptr_follows = next_block_follows;
              block_next = walk_block1;
              block1_next = walk_block2;
              block2_next = walk_block2 + 7'd1;
              low_next = 5'd0;
              if (walk_first_bits[other_word]) begin
                needs_other = 1'b1;
              end else begin
                stop_now = 1'b1;
              end
            end else begin
              ptr_next = {walk_block, run_end_target[4:0]};
              ptr_follows = run_target_follows;
              low_next = run_end_target[4:0];
              stop_now = 1'b1;
            end
          end else if (flush_end || (next_empty && (next_ends || last_empty))) begin
            // Nothing is stored a full slot span past the release head, so a flush that
            // has looked at one span goes straight to its target.
            to_target = 1'b1;
          end else if (!next_empty) begin
            ptr_next = {walk_block1, 5'd0};
            ptr_follows = next_block_follows;
            block_next = walk_block1;
            block1_next = walk_block2;
            block2_next = walk_block2 + 7'd1;
            low_next = 5'd0;
            visit_next = walk_visit + 2'd1;
            needs_other = 1'b1;
          end else begin
            ptr_next = {walk_block2, 5'd0};
            ptr_follows = last_block_follows;
            block_next = walk_block2;
            block1_next = walk_block2 + 7'd1;
            block2_next = walk_block2 + 7'd2;
            low_next = 5'd0;
            visit_next = 2'd2;
          end
          if (to_target) begin
            ptr_next = walk_target;
            ptr_follows = target_follows;
            block_next = walk_target[SN_W-1:5];
            block1_next = target_block1;
            block2_next = target_block2;
            low_next = walk_target[4:0];
            visit_next = 2'd0;
            origin_bit_next = walk_target[4:0];
            case (walk_kind)
              WALK_TIMEOUT:  phase_next = PHASE_SKIP;
              WALK_TEARDOWN: phase_next = PHASE_DONE;
              default:       phase_next = PHASE_EXTEND;
            endcase
            needs_other = walk_kind != WALK_TEARDOWN && walk_target[5] != walk_block[0];
          end
        end

        PHASE_SKIP: begin
          if (!skip_index[5]) begin
            skip_found = 1'b1;
            skip_in_order = walk_visit == 2'd0 && skip_index[4:0] == walk_origin_bit;
            ptr_next = {walk_block, skip_index[4:0]};
            ptr_follows = skip_follows;
            low_next = skip_index[4:0];
            visit_next = 2'd0;
            phase_next = PHASE_EXTEND;
          end else if (walk_visit == 2'd2) begin
            phase_next = PHASE_DONE;
          end else begin
            block_next = walk_block1;
            block1_next = walk_block2;
            block2_next = walk_block2 + 7'd1;
            low_next = 5'd0;
            visit_next = walk_visit + 2'd1;
          end
        end

        default: begin
          push_status = extend_status;
          decided = from_low & below(run_end);
          if (run_end[5]) begin
            ptr_next = {walk_block1, 5'd0};
            ptr_follows = next_block_follows;
            block_next = walk_block1;
            block1_next = walk_block2;
            block2_next = walk_block2 + 7'd1;
            low_next = 5'd0;
            if (walk_first_bits[other_word]) begin
              needs_other = 1'b1;
            end else begin
              stop_now = 1'b1;
            end
          end else begin
            ptr_next = {walk_block, run_end[4:0]};
            ptr_follows = run_follows;
            low_next = run_end[4:0];
            stop_now = 1'b1;
          end
        end
      endcase

      // A decision that moves into the other word waits until that word has been read, so
      // that the next decision finds it in place.
      if (needs_other && !other_ready) begin
        decided = '0;
        push_status = walk_status;
        ptr_next = walk_ptr;
        ptr_follows = pointer_follows;
        block_next = walk_block;
        block1_next = walk_block1;
        block2_next = walk_block2;
        low_next = walk_low;
        visit_next = walk_visit;
        origin_bit_next = walk_origin_bit;
        phase_next = walk_phase;
        stop_now = 1'b0;
        extend_target = 1'b0;
        skip_found = 1'b0;
        skip_in_order = 1'b0;
      end
      push = decided != '0;
    end
  end

  // walk control
  logic             leave_allowed;
  logic             stop_effective;
  logic             walk_end;
  logic             give_way;
  logic             walk_leave;
  logic             walk_start;
  logic             start_direct;
  logic             start_any;
  logic             direct_possible;
  logic             start_load;
  walk_entry_t      head_entry;
  logic [SN_W-1:0]  start_ptr;
  logic [SN_W-1:0]  start_target;
  logic [6:0]       start_block;
  logic [6:0]       start_block1;
  logic [6:0]       start_block2;
  logic [6:0]       start_target_block;
  logic             start_passed;
  logic             head_passed;
  walk_phase_e      start_phase;
  logic [5:0]       start_size;
  logic [3:0]       start_tid;
  logic             start_live;
  logic [AGR_FIELD_W-1:0] start_agr;
  walk_kind_e       start_kind;
  desc_status_e     start_status;
  logic             fold;
  logic             fold_word;
  logic             masks_settle;
  logic [31:0]      latest;
  logic [31:0]      decided_all;
  logic [31:0]      folded;
  logic [1:0]       store_same_word;
  logic             current_missing;
  logic             follow;
  logic [SN_W-1:0]  head_rh;
  logic [5:0]       head_size;
  logic [3:0]       head_tid;
  logic             walk_teardown_end;
  logic             tally_load;

  assign head_entry = entries[0];
  assign stop_effective = decide && stop_now;
  assign walk_end = walk_active && cycle_b && leave_allowed && masks_settle
                 && (phase_next == PHASE_DONE || (stop_effective && !stage_same));
  assign give_way = walk_active && cycle_b && leave_allowed && masks_settle && !walk_end && stop_effective
                 && stage_same && entry_count != '0 && entry_space;
  assign walk_leave = walk_end || give_way;
  assign walk_teardown_end = walk_end && walk_kind == WALK_TEARDOWN;

  // Every cycle B of a walk reads the word that it does not hold yet, the pointer's own first.
  assign current_missing = !walk_have[current_word] && !current_arriving;
  assign walk_read = walk_active && cycle_b && !walk_leave && (current_missing || !walk_have[other_word]);
  assign walk_read_addr = 8'({walk_agr, current_missing ? current_word : other_word});

  // Each entry carries the release head, size and TID of its agreement, taken when it is
  // pushed. The release head of a queued entry follows the write-backs of its agreement's
  // walk, so a start needs no table lookup.
  assign head_rh = head_entry.release_head;
  assign head_size = head_entry.size;
  assign head_tid = head_entry.tid;

  // A queued entry starts in cycle B once the walk is free. An entry of the agreement whose
  // walk leaves in this cycle waits one slot, so that it starts from the written-back head.
  assign walk_start = cycle_b && entry_count != '0 && (!walk_active || (walk_leave && head_entry.agr != walk_agr));
  assign start_direct = cycle_a && direct_start;
  assign start_any = walk_start || start_direct;

  // The start registers are loaded for every BAR taken while no walk runs or waits, and the
  // late test of a direct start reaches walk_active alone. A start in cycle A can only be a
  // direct one and a start in cycle B only a queued one, so the phase picks the start values.
  assign direct_possible = evaluate && is_bar && !walk_active && entry_count == '0;
  assign start_load = walk_start || direct_possible;

  always_comb begin
    if (cycle_a) begin
      start_agr = current.info.agr_index;
      start_kind = WALK_MOVE;
      start_status = STATUS_FLUSH_BAR;
      start_ptr = sel_rh;
      start_target = sn;
      start_size = sel_size;
      start_tid = sel_tid;
    end else begin
      start_agr = head_entry.agr;
      start_kind = head_entry.kind;
      start_status = head_entry.status;
      start_ptr = head_rh;
      start_target = (head_entry.kind == WALK_TEARDOWN) ? head_rh + SN_W'(64) : head_entry.target;
      start_size = head_size;
      start_tid = head_tid;
    end
    start_block = start_ptr[SN_W-1:5];
    start_block1 = start_block + 7'd1;
    start_block2 = start_block + 7'd2;
    start_target_block = start_target[SN_W-1:5];
    start_passed = !cycle_a && head_passed;
    if (!start_passed) begin
      start_phase = PHASE_FLUSH;
    end else if (start_kind == WALK_TIMEOUT) begin
      start_phase = PHASE_SKIP;
    end else begin
      start_phase = PHASE_EXTEND;
    end
  end

  // A direct start is a BAR ahead of a window that lags its release head by less than 1,024,
  // so its target lies over 1,024 ahead of the head and is never passed. A queued start has
  // passed its target when the head is at most 128 past it.
  logic [SN_W-1:0] head_distance;

  assign head_distance = prefix_sum(head_rh, ~head_entry.target, 1'b1);
  assign head_passed = head_entry.kind != WALK_TEARDOWN && head_distance[SN_W-1:8] == '0
                    && !(head_distance[7] && head_distance[6:0] != '0);

  // A start whose first word is the one being stored takes the store's data directly and
  // reads the other word at once.
  assign start_live = walk_start && stage_valid && stage_agr == head_entry.agr && stage_word == head_rh[5];
  assign walk_start_read = walk_start;
  assign walk_start_addr = 8'({head_entry.agr, head_rh[5] ^ start_live});

  // fold of decided bits in cycle B
  // One word is folded in each cycle B, the one left behind first. Its clear takes the
  // single write of the next cycle A, and the other word keeps its decided bits until the
  // next cycle B. A walk leaves only once both words are folded.
  assign store_same_word[0] = stage_same && !stage_word;
  assign store_same_word[1] = stage_same && stage_word;
  assign fold_word = (walk_mask[other_word] != '0) ? other_word : current_word;
  assign fold = walk_active && cycle_b && walk_have[fold_word];
  assign decided_all = walk_mask[fold_word] | ((fold_word == current_word) ? decided : '0);
  assign latest = store_same_word[fold_word] ? store_data : walk_word[fold_word];
  assign folded = latest & ~decided_all;
  assign masks_settle = fold_word == current_word || (walk_mask[current_word] == '0 && !push);

  // window start follows the walk
  assign follow = walk_active && cycle_b && ptr_follows;

  // walk state registers
  logic walk_pointer_clock;
  logic walk_word_clock;
  logic walk_static_clock;
  logic word_load;
  logic [31:0] walk_data;
  logic pointer_load;
  logic [1:0][31:0] word_next;
  logic [1:0][31:0] mask_next;
  logic [1:0]       have_next;

  assign live_from_read = read_valid && read_owner == OWNER_WALK;

  // Walk data that arrives in cycle B also takes that cycle's store.
  assign walk_data = (cycle_b && stage_valid && write_addr == read_pending_addr) ? store_data : bypassed;
  assign word_load = walk_active || start_load;
  assign pointer_load = decide || probe_reset || start_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_phase <= PHASE_FLUSH;
      walk_have <= '0;
      walk_first <= 1'b0;
      walk_timed_out <= 1'b0;
      walk_timeout_run <= 1'b0;
    end else begin
      if (start_any) begin
        walk_active <= 1'b1;
        walk_phase <= start_phase;
        walk_first <= 1'b1;
        walk_timed_out <= 1'b0;
        walk_timeout_run <= start_kind == WALK_TIMEOUT;
      end else if (walk_leave) begin
        walk_active <= 1'b0;
      end else begin
        if (decide) begin
          walk_phase <= phase_next;
        end
        if (skip_found && !skip_in_order) begin
          walk_timed_out <= 1'b1;
        end
        if (skip_in_order) begin
          walk_timeout_run <= 1'b0;
        end
      end
      if (tally_load && !start_any) begin
        walk_first <= 1'b0;
      end
      walk_have <= have_next;
    end
  end

  clock_gate u_walk_static_gate (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (test_enable),
    .gated_clk   (walk_static_clock)
  );

  always_ff @(posedge walk_static_clock) begin
    walk_agr <= start_agr;
    walk_kind <= start_kind;
    walk_target <= start_target;
    walk_origin <= start_ptr;
    walk_status <= start_status;
    walk_tid <= start_tid;
    walk_size <= start_size;
    walk_advance <= start_kind == WALK_MOVE && start_status == STATUS_FLUSH_ADVANCE && !start_passed;
    walk_passed <= start_passed;
    target_visit[0] <= start_target_block == start_block;
    target_visit[1] <= start_target_block == start_block1;
    target_visit[2] <= start_target_block == start_block2;
    target_short <= start_target[4:0] <= start_ptr[4:0];
    target_block1 <= start_target_block + 7'd1;
    target_block2 <= start_target_block + 7'd2;
  end

  clock_gate u_walk_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (test_enable),
    .gated_clk   (walk_pointer_clock)
  );

  always_ff @(posedge walk_pointer_clock) begin
    if (direct_possible && skip_first) begin
      walk_ptr <= {start_block1, 5'd0};
      walk_block <= start_block1;
      walk_block1 <= start_block2;
      walk_block2 <= start_block2 + 7'd1;
      walk_low <= 5'd0;
      walk_visit <= 2'd1;
      walk_origin_bit <= start_ptr[4:0];
    end else if (start_load) begin
      walk_ptr <= start_ptr;
      walk_block <= start_block;
      walk_block1 <= start_block1;
      walk_block2 <= start_block2;
      walk_low <= start_ptr[4:0];
      walk_visit <= 2'd0;
      walk_origin_bit <= start_ptr[4:0];
    end else begin
      walk_ptr <= ptr_next;
      walk_block <= block_next;
      walk_block1 <= block1_next;
      walk_block2 <= block2_next;
      walk_low <= low_next;
      walk_visit <= visit_next;
      walk_origin_bit <= origin_bit_next;
    end
  end

  // both words of the walk
  always_comb begin
    for (int word = 0; word < 2; word++) begin
      word_next[word] = walk_word[word];
      mask_next[word] = walk_mask[word];
      have_next[word] = walk_have[word];
      if (start_any) begin
        word_next[word] = store_data;
        mask_next[word] = '0;
        have_next[word] = start_live && stage_word == 1'(word);
      end else if (walk_leave) begin
        have_next[word] = 1'b0;
      end else if (live_from_read && read_pending_addr[0] == 1'(word)) begin
        word_next[word] = walk_data;
        have_next[word] = 1'b1;
      end else if (cycle_b && fold && fold_word == 1'(word)) begin
        word_next[word] = folded;
        mask_next[word] = '0;
      end else begin
        if (cycle_b && store_same_word[word]) begin
          word_next[word] = store_data;
        end
        if (current_word == 1'(word)) begin
          mask_next[word] = walk_mask[word] | decided;
        end
      end
    end
  end

  clock_gate u_walk_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_enable),
    .gated_clk   (walk_word_clock)
  );

  always_ff @(posedge walk_word_clock) begin
    walk_word <= word_next;
    walk_mask <= mask_next;
  end

  // clear write in the next cycle A
  logic clear_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= fold && decided_all != '0;
    end
  end

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (fold && decided_all != '0),
    .test_enable (test_enable),
    .gated_clk   (clear_clock)
  );

  always_ff @(posedge clear_clock) begin
    clear_addr <= 8'({walk_agr, fold_word});
    clear_data <= folded;
  end

  // releases to the sequencer
  assign release_valid = push;
  assign release_agr = walk_agr;
  assign release_word = current_word;
  assign release_mask = decided;

  // The first bit and the lower-bit mask of a decided word follow from the bits still to look
  // at, because a decided word is their lowest run. The sequencer then needs no priority
  // encoder behind the decision for a word that it issues at once.
  logic [5:0] from_low_first;

  assign from_low_first = lowest_one(from_low);
  assign release_first = extend_target ? walk_target[4:0] : from_low_first[4:0];
  assign release_below = extend_target ? ~below(6'(walk_target[4:0]) + 6'd1) : lower_set(from_low);
  assign release_base = walk_block;
  assign release_status = push_status;
  assign release_tid = walk_tid;
  assign release_teardown = walk_kind == WALK_TEARDOWN;

  // ---------------------------------------------------------------------------------------
  // walk counts
  // ---------------------------------------------------------------------------------------
  // The released, skipped and lost counts of a walk are summed in a pipeline of their own,
  // one decision per stage, so that no count sits on the decision path. Each walk leaves a
  // record that waits in a small queue until its increments have been sent.
  logic                   tally1_valid;
  logic                   tally1_first;
  logic                   tally1_flush;
  logic                   tally1_skip;
  logic                   tally1_leave;
  logic [31:0]            tally1_mask;
  logic [1:0]             tally1_visit;
  logic [4:0]             tally1_bit;
  logic [4:0]             tally1_origin_bit;
  walk_record_t           tally1_record;
  logic                   tally1_move;
  logic                   tally1_passed;
  logic [SN_W-1:0]        tally1_target;
  logic [SN_W-1:0]        tally1_origin;
  logic [5:0]             tally1_size;

  logic                   tally2_valid;
  logic                   tally2_first;
  logic                   tally2_flush;
  logic                   tally2_skip;
  logic                   tally2_leave;
  logic [5:0]             tally2_ones;
  logic [6:0]             tally2_skipped;
  logic [6:0]             tally2_span;
  walk_record_t           tally2_record;

  logic [6:0]             released_sum;
  logic [6:0]             flush_sum;
  logic [6:0]             skip_sum;
  logic [6:0]             released_acc;
  logic [6:0]             flush_acc;
  logic [6:0]             skip_acc;

  logic                   closing_valid;
  logic [6:0]             closing_flush;
  logic [6:0]             closing_skip;
  logic [6:0]             closing_span;
  walk_record_t           closing_record;

  logic [2:0]             leaves_in_flight;
  logic [2:0]             record_count;
  logic                   record_push;
  logic                   record_pop;
  walk_record_t           record_in;

  assign tally_load = decide || walk_leave;
  assign leave_allowed = 3'(tally1_leave && tally1_valid) + 3'(tally2_leave && tally2_valid) + 3'(closing_valid)
                       + record_count < 3'(RECORDS);
  assign leaves_in_flight = 3'(tally1_leave && tally1_valid) + 3'(tally2_leave && tally2_valid) + 3'(closing_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tally1_valid <= 1'b0;
      tally2_valid <= 1'b0;
      closing_valid <= 1'b0;
    end else begin
      tally1_valid <= tally_load;
      tally2_valid <= tally1_valid;
      closing_valid <= tally2_valid && tally2_leave;
    end
  end

  logic tally1_clock;
  logic tally2_clock;
  logic tally3_clock;
  logic closing_clock;

  clock_gate u_tally1_gate (
    .clk         (clk),
    .enable      (tally_load),
    .test_enable (test_enable),
    .gated_clk   (tally1_clock)
  );

  always_ff @(posedge tally1_clock) begin
    tally1_first <= walk_first;
    tally1_flush <= walk_phase == PHASE_FLUSH && !extend_target;
    tally1_skip <= skip_found;
    tally1_leave <= walk_leave;
    tally1_mask <= decided;
    tally1_visit <= walk_visit;
    tally1_bit <= skip_index[4:0];
    tally1_origin_bit <= walk_origin_bit;
    tally1_record.agr <= walk_agr;
    tally1_record.released <= '0;
    tally1_record.lost <= '0;
    tally1_record.advance <= walk_advance;
    tally1_record.timed_out <= walk_timed_out;
    tally1_move <= walk_kind == WALK_MOVE;
    tally1_passed <= walk_passed;
    tally1_target <= walk_target;
    tally1_origin <= walk_origin;
    tally1_size <= walk_size;
  end

  clock_gate u_tally2_gate (
    .clk         (clk),
    .enable      (tally1_valid),
    .test_enable (test_enable),
    .gated_clk   (tally2_clock)
  );

  // The span is the part of the old window that a move passes over; a move whose target an
  // earlier walk had already passed spans nothing.
  logic [SN_W-1:0] tally1_distance;

  assign tally1_distance = tally1_target - tally1_origin;

  always_ff @(posedge tally2_clock) begin
    tally2_first <= tally1_first;
    tally2_flush <= tally1_flush;
    tally2_skip <= tally1_skip;
    tally2_leave <= tally1_leave;
    tally2_ones <= ones(tally1_mask);
    tally2_skipped <= {tally1_visit, tally1_bit} - 7'(tally1_origin_bit);
    tally2_record <= tally1_record;
    if (!tally1_move || tally1_passed || tally1_distance > SN_W'(2047)) begin
      tally2_span <= '0;
    end else if (tally1_distance <= SN_W'(tally1_size)) begin
      tally2_span <= 7'(tally1_distance);
    end else begin
      tally2_span <= 7'(tally1_size) + 7'd1;
    end
  end

  assign released_sum = (tally2_first ? 7'd0 : released_acc) + 7'(tally2_ones);
  assign flush_sum = (tally2_first ? 7'd0 : flush_acc) + (tally2_flush ? 7'(tally2_ones) : 7'd0);
  assign skip_sum = (tally2_first ? 7'd0 : skip_acc) + (tally2_skip ? tally2_skipped : 7'd0);

  clock_gate u_tally3_gate (
    .clk         (clk),
    .enable      (tally2_valid),
    .test_enable (test_enable),
    .gated_clk   (tally3_clock)
  );

  always_ff @(posedge tally3_clock) begin
    released_acc <= released_sum;
    flush_acc <= flush_sum;
    skip_acc <= skip_sum;
  end

  clock_gate u_closing_gate (
    .clk         (clk),
    .enable      (tally2_valid && tally2_leave),
    .test_enable (test_enable),
    .gated_clk   (closing_clock)
  );

  always_ff @(posedge closing_clock) begin
    closing_record <= tally2_record;
    closing_record.released <= released_sum;
    closing_flush <= flush_sum;
    closing_skip <= skip_sum;
    closing_span <= tally2_span;
  end

  // A timeout walk counts the holes it skips, a move the window positions it passes that held
  // nothing. A teardown walk has no span, so it counts no lost SNs however many it flushes.
  always_comb begin
    record_in = closing_record;
    if (closing_span == '0) begin
      record_in.lost = closing_skip;
    end else begin
      record_in.lost = closing_span - closing_flush + closing_skip;
    end
  end

  assign record_push = closing_valid;

  // record queue
  walk_record_t [RECORDS-1:0] records;
  logic [3:0]                 item_done;
  logic [3:0]                 item_left;
  logic [3:0]                 item_take;
  logic [3:0]                 items_of_head;
  logic                       update_count_valid;

  always_comb begin
    items_of_head[0] = records[0].advance;
    items_of_head[1] = records[0].lost != '0 && int'(CNT_LOST) < COUNTERS_PER_AGREEMENT;
    items_of_head[2] = records[0].timed_out;
    items_of_head[3] = records[0].released != '0 && int'(CNT_RELEASED) < COUNTERS_PER_AGREEMENT;
  end

  assign item_left = (record_count != '0) ? items_of_head & ~item_done : 4'd0;

  always_comb begin
    logic seen;
    seen = update_count_valid;
    for (int item = 0; item < 4; item++) begin
      item_take[item] = item_left[item] && !seen;
      seen = seen || item_left[item];
    end
  end

  // The head record is popped in the cycle its last increment goes out.
  assign record_pop = record_count != '0 && (item_left & ~item_take) == '0;

  // walks whose counts are still to come, for host counter reads
  assign owed_walks = 4'(entry_count) + 4'(walk_active) + 4'(leaves_in_flight) + 4'(record_count);
  assign walk_counted = record_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
      item_done <= '0;
    end else begin
      record_count <= record_count + 3'(record_push) - 3'(record_pop);
      if (record_pop) begin
        item_done <= '0;
      end else begin
        item_done <= item_done | item_take;
      end
    end
  end

  for (genvar slot = 0; slot < RECORDS; slot++) begin : g_record
    logic         record_clock;
    logic         take_push;
    logic         take_shift;
    walk_record_t stored_record;

    assign take_push = record_push && 3'(slot) == record_count - 3'(record_pop);
    if (slot == RECORDS - 1) begin : g_last
      assign take_shift = 1'b0;
    end else begin : g_inner
      assign take_shift = record_pop && 3'(slot + 1) < record_count;
    end

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (take_push || take_shift),
      .test_enable (test_enable),
      .gated_clk   (record_clock)
    );

    if (slot == RECORDS - 1) begin : g_last_data
      always_ff @(posedge record_clock) begin
        stored_record <= record_in;
      end
    end else begin : g_inner_data
      always_ff @(posedge record_clock) begin
        stored_record <= take_push ? record_in : records[slot+1];
      end
    end

    assign records[slot] = stored_record;
  end

  // ---------------------------------------------------------------------------------------
  // entry queue
  // ---------------------------------------------------------------------------------------
  logic             timeout_push;
  logic [A-1:0]     timeout_pick;
  logic [AGR_FIELD_W-1:0] timeout_agr;
  logic             command_push;

  always_comb begin
    entry_push = 1'b0;
    entry_in.agr = current.info.agr_index;
    entry_in.kind = WALK_MOVE;
    entry_in.target = move_target;
    entry_in.status = is_bar ? STATUS_FLUSH_BAR : STATUS_FLUSH_ADVANCE;
    entry_in.release_head = sel_rh;
    entry_in.size = sel_size;
    entry_in.tid = sel_tid;
    if (cycle_a) begin
      // An extend comes only from a data SN at the window start, and a move never does.
      entry_push = (move_now && !direct_start) || extend_push;
      if (at_start && !is_bar) begin
        entry_in.kind = WALK_EXTEND;
        entry_in.target = sn;
        entry_in.status = STATUS_IN_ORDER;
      end
    end else if (give_way) begin
      entry_push = 1'b1;
      entry_in.agr = walk_agr;
      entry_in.kind = WALK_EXTEND;
      entry_in.target = ptr_next;
      entry_in.status = STATUS_IN_ORDER;
      entry_in.release_head = ptr_next;
      entry_in.size = walk_size;
      entry_in.tid = walk_tid;
    end else if (timeout_push) begin
      entry_push = 1'b1;
      entry_in.agr = timeout_agr;
      entry_in.kind = WALK_TIMEOUT;
      entry_in.target = sel_ws;
      entry_in.status = STATUS_FLUSH_TIMEOUT;
    end else if (command_push) begin
      entry_push = 1'b1;
      entry_in.agr = cmd_agr;
      entry_in.kind = WALK_TEARDOWN;
      entry_in.target = '0;
      entry_in.status = STATUS_FLUSH_TEARDOWN;
    end
  end

  assign entry_pop = walk_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
    end else begin
      entry_count <= entry_count + ENTRY_W'(entry_push) - ENTRY_W'(entry_pop);
    end
  end

  walk_entry_t [ENTRIES-1:0] tracked;

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic        entry_clock;
    logic        push_here;
    logic        shift_here;
    logic        take_in;
    logic        follow_here;
    walk_entry_t stored_entry;

    assign push_here = entry_push && ENTRY_W'(slot) == entry_count - ENTRY_W'(entry_pop);
    assign shift_here = entry_pop && ENTRY_W'(slot + 1) < entry_count;

    // Cycle A never pops, so its push can only land at the count, and the late push
    // decision needs to reach the clock enable only.
    assign take_in = cycle_a ? ENTRY_W'(slot) == entry_count : push_here;

    // the walk of this entry's agreement writes its release head back in every cycle B
    assign follow_here = walk_active && cycle_b && ENTRY_W'(slot) < entry_count && entries[slot].agr == walk_agr;

    always_comb begin
      tracked[slot] = entries[slot];
      if (follow_here) begin
        tracked[slot].release_head = ptr_next;
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_here || shift_here || follow_here),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    if (slot == ENTRIES - 1) begin : g_last
      always_ff @(posedge entry_clock) begin
        stored_entry <= take_in ? entry_in : tracked[slot];
      end
    end else begin : g_inner
      always_ff @(posedge entry_clock) begin
        if (take_in) begin
          stored_entry <= entry_in;
        end else if (shift_here) begin
          stored_entry <= tracked[slot+1];
        end else begin
          stored_entry <= tracked[slot];
        end
      end
    end

    assign entries[slot] = stored_entry;
  end

  // ---------------------------------------------------------------------------------------
  // timeouts
  // ---------------------------------------------------------------------------------------
  logic [A-1:0] held;
  logic [A-1:0] timeout_candidates;
  logic [A-1:0] restart_q;
  logic         move_restart_q;
  logic         follow_restart_q;
  logic         timeout_restart_q;
  logic [AGR_FIELD_W-1:0] follow_agr_q;
  logic [A-1:0] follow_select_q;
  logic [A-1:0] move_select_q;
  logic [A-1:0] restart;
  logic         move_select_clock;

  // A window move in cycle A, a follow of the walk and a timeout push in cycle B are each
  // kept as one flag and the agreement's select, so these late decisions end at a single
  // flop rather than at every agreement's counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_restart_q <= 1'b0;
      follow_restart_q <= 1'b0;
      timeout_restart_q <= 1'b0;
    end else begin
      move_restart_q <= cycle_a && move_now;
      follow_restart_q <= follow;
      timeout_restart_q <= timeout_push;
    end
  end

  always_ff @(posedge clk) begin
    follow_agr_q <= walk_agr;
  end

  always_comb begin
    for (int index = 0; index < A; index++) begin
      follow_select_q[index] = follow_agr_q == AGR_FIELD_W'(index);
    end
  end

  clock_gate u_move_select_gate (
    .clk         (clk),
    .enable      (cycle_a),
    .test_enable (test_enable),
    .gated_clk   (move_select_clock)
  );

  always_ff @(posedge move_select_clock) begin
    move_select_q <= select;
  end

  assign restart = restart_q | (move_select_q & {A{move_restart_q}}) | (follow_select_q & {A{follow_restart_q}})
                 | (timeout_pick_q & {A{timeout_restart_q}});

  always_comb begin
    for (int index = 0; index < A; index++) begin
      held[index] = |word_used_q[index];
      expired[index] = valid_q[index] && timeout_q[index] != '0 && ticks_left_q[index] == '0
                    && !restart[index];
    end
  end

  assign timeout_candidates = expired & ~entry_agreements & ~(walk_active ? walk_select : '0);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < A; index++) begin
      timeout_pick[index] = timeout_candidates[index] && !seen;
      seen = seen || timeout_candidates[index];
    end
  end

  // The pick of cycle A is kept for the cycle B after it, where the cycle-A read gives its
  // window start, release head, size and TID. The push checks that it is still a candidate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_pick_q <= '0;
    end else if (cycle_a) begin
      timeout_pick_q <= timeout_pick;
    end
  end

  always_comb begin
    timeout_agr = '0;
    for (int index = 0; index < A; index++) begin
      timeout_agr = timeout_agr | (AGR_FIELD_W'(index) & {AGR_FIELD_W{timeout_pick_q[index]}});
    end
  end

  assign timeout_wanted = timeout_pick_q != '0;
  assign timeout_push = cycle_b && (timeout_pick_q & timeout_candidates) != '0 && !give_way && entry_space;

  // Cycle B lends the cycle-A read to a timeout push first, then to a teardown push, then to
  // a host table read. Its select is formed in the cycle A before it (table read port), so the
  // lent read starts at a register. The command's select is also kept for the set-up fill.
  always_ff @(posedge clk) begin
    for (int index = 0; index < A; index++) begin
      cmd_select_q[index] <= cmd_agr == AGR_FIELD_W'(index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  // ---------------------------------------------------------------------------------------
  // register commands
  // ---------------------------------------------------------------------------------------
  logic [A-1:0] cmd_select;
  logic         cmd_in_range;
  logic         command_known;
  logic         cmd_agr_valid;
  logic         cmd_busy;
  logic         command_start;
  logic         teardown_now;
  logic         setup_decide;
  logic         command_finish;
  logic         flush_walk_done;
  logic         setup_pending;
  logic         count_idle;
  logic [1:0]   fill_count;
  logic         fill_wanted;
  logic         fill_run;
  logic         fill_done;
  logic         fill_needs_memory;

  always_comb begin
    cmd_agr_valid = 1'b0;
    for (int index = 0; index < A; index++) begin
      cmd_select[index] = cmd_agr == AGR_FIELD_W'(index);
      cmd_agr_valid = cmd_agr_valid | (cmd_select[index] & valid_q[index]);
    end
  end

  assign cmd_in_range = |cmd_select;
  assign command_known = cmd_in_range && cmd_setup != cmd_teardown;
  assign cmd_busy = hold_valid || park_valid || (walk_active && walk_agr == cmd_agr) || |(entry_agreements & cmd_select);
  assign command_start = cycle_b && command_state == COMMAND_IDLE && cmd_valid && !cmd_busy && !give_way
                      && !timeout_wanted && cmd_valid_q && entry_space && (fill_done || !fill_wanted);
  assign teardown_now = command_start && command_known && cmd_agr_valid;
  assign command_push = teardown_now;

  // A teardown answers once its flush walk has ended, every descriptor it released has left
  // on desc_, its counts have been issued and the update queue lets it.
  assign command_finish = cycle_b && command_state != COMMAND_IDLE && flush_walk_done && !teardown_busy
                       && !generation_hold
                       && count_idle && (fill_done || !fill_wanted);
  assign setup_decide = (command_start && command_known && !cmd_agr_valid && cmd_setup)
                  || (command_finish && command_state == COMMAND_FLUSH && setup_pending);
  assign cmd_ready = (command_start && !teardown_now && !setup_decide)
                  || (command_finish && command_state == COMMAND_FLUSH && !setup_decide) || setup_go;

  // A set-up decided in a cycle B is written in the cycle A after it, which takes no update.
  // No other agreement then writes its window start or release head, so every agreement
  // loads them from one shared value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_go <= 1'b0;
    end else begin
      setup_go <= setup_decide;
    end
  end

  // set-up fill
  // TA, TID, size and timeout are written one staging register a step before the set-up,
  // while the agreement is invalid and no walk of it is left, so a 32-bit bus reaches the
  // table instead of the whole staging set. The two TA steps also write their register
  // images into the bitmap memory for host reads, and wait for a cycle A without a clear.
  // The set-up itself then takes the window start and size from the last register, which
  // the bus keeps showing.
  // The set-up test of an idle command is registered, like the command's select, because
  // cmd_agr comes straight from the lite side and the valid test is a read of every agreement.
  // cmd_agr is already held in the cycle before cmd_valid rises, and only the command itself
  // changes its agreement's valid flag, so both registers are current while cmd_valid is set.
  logic setup_fill_q;

  always_ff @(posedge clk) begin
    setup_fill_q <= cmd_setup && !cmd_teardown && cmd_in_range && !cmd_agr_valid;
  end

  assign fill_wanted = (command_state == COMMAND_IDLE)
                       ? setup_fill_q
                       : command_state == COMMAND_FLUSH && setup_pending && flush_walk_done;
  assign fill_done = fill_count == 2'd3;
  assign fill_needs_memory = fill_count != 2'd2;
  assign fill_run = cmd_valid && fill_wanted && !fill_done && (!fill_needs_memory || (cycle_a && !clear_valid));
  assign fill_write = fill_run && fill_needs_memory;
  assign cmd_field = fill_done ? 2'd2 : fill_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !cmd_valid) begin
      fill_count <= 2'd0;
    end else if (fill_run) begin
      fill_count <= fill_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      flush_walk_done <= 1'b0;
      setup_pending <= 1'b0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (teardown_now) begin
            command_state <= COMMAND_FLUSH;
            setup_pending <= cmd_setup;
            flush_walk_done <= 1'b0;
          end
        end
        default: begin
          if (command_finish) begin
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
      if (walk_teardown_end) begin
        flush_walk_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_teardown_valid <= 1'b0;
    end else begin
      frag_teardown_valid <= teardown_now;
    end
  end

  always_ff @(posedge clk) begin
    if (teardown_now) begin
      frag_teardown_agr <= cmd_agr;
    end
  end

  // ---------------------------------------------------------------------------------------
  // table write ports
  // ---------------------------------------------------------------------------------------
  logic [A-1:0] setup_select;
  logic [A-1:0] teardown_select;
  logic [A-1:0] move_select;
  logic [6:0]   setup_end;
  logic [6:0]   follow_end;
  logic         fold_empties;
  logic         fold_first;
  logic [SN_W-1:0] ws_next;
  logic [6:0]   end_next;
  logic [SN_W-1:0] rh_next;

  assign setup_select = setup_go ? cmd_select : '0;
  assign fold_empties = fold && (walk_word[fold_word] & ~decided_all) == '0 && !store_same_word[fold_word];
  assign fold_first = fold && decided_all[0];
  assign teardown_select = teardown_now ? cmd_select : '0;
  assign move_select = (cycle_a && move_now) ? select : '0;
  assign setup_end = 7'(cmd_word[5:0]) + 7'(cmd_word[17:12]);
  assign follow_end = 7'(ptr_next[5:0]) + 7'(walk_size);

  always_comb begin
    if (setup_go) begin
      ws_next = cmd_word[11:0];
      end_next = setup_end;
    end else if (cycle_a) begin
      ws_next = move_target;
      end_next = move_end;
    end else begin
      ws_next = ptr_next;
      end_next = follow_end;
    end
  end

  assign rh_next = cycle_a ? cmd_word[11:0] : ptr_next;

  for (genvar index = 0; index < A; index++) begin : g_agreement
    logic address_low_clock;
    logic address_high_clock;
    logic config_clock;
    logic ws_clock;
    logic rh_clock;
    logic tick_clock;
    logic ws_load;
    logic rh_load;
    logic tick_restart;
    logic tick_count;
    logic walk_here_b;
    logic store_here;
    logic [1:0] used_next;
    logic [1:0] first_next;

    logic [47:0]     ta_r;
    logic [3:0]      tid_r;
    logic [5:0]      size_r;
    logic [11:0]     timeout_r;
    logic [SN_W-1:0] ws_r;
    logic [6:0]      end_r;
    logic [SN_W-1:0] rh_r;
    logic [11:0]     ticks_left;

    assign walk_here_b = walk_active && cycle_b && walk_select[index];
    assign store_here = store_active && stage_agr == AGR_FIELD_W'(index);
    assign ws_load = setup_select[index] || move_select[index] || (follow && walk_select[index]);
    assign rh_load = setup_select[index] || walk_here_b;
    assign tick_restart = setup_select[index];
    assign tick_count = timeout_tick && valid_q[index] && held[index] && timeout_q[index] != '0 && !expired[index];

    clock_gate u_address_low_gate (
      .clk         (clk),
      .enable      (fill_run && fill_count == 2'd0 && cmd_select_q[index]),
      .test_enable (test_enable),
      .gated_clk   (address_low_clock)
    );

    always_ff @(posedge address_low_clock) begin
      ta_r[31:0] <= cmd_word;
    end

    clock_gate u_address_high_gate (
      .clk         (clk),
      .enable      (fill_run && fill_count == 2'd1 && cmd_select_q[index]),
      .test_enable (test_enable),
      .gated_clk   (address_high_clock)
    );

    always_ff @(posedge address_high_clock) begin
      ta_r[47:32] <= cmd_word[15:0];
      tid_r <= cmd_word[19:16];
    end

    clock_gate u_config_gate (
      .clk         (clk),
      .enable      (fill_run && fill_count == 2'd2 && cmd_select_q[index]),
      .test_enable (test_enable),
      .gated_clk   (config_clock)
    );

    always_ff @(posedge config_clock) begin
      size_r <= cmd_word[17:12];
      timeout_r <= cmd_word[31:20];
    end

    clock_gate u_ws_gate (
      .clk         (clk),
      .enable      (ws_load),
      .test_enable (test_enable),
      .gated_clk   (ws_clock)
    );

    always_ff @(posedge ws_clock) begin
      ws_r <= ws_next;
      end_r <= end_next;
    end

    clock_gate u_rh_gate (
      .clk         (clk),
      .enable      (rh_load),
      .test_enable (test_enable),
      .gated_clk   (rh_clock)
    );

    always_ff @(posedge rh_clock) begin
      rh_r <= rh_next;
    end

    // The timeout counter restarts one cycle after its window move, because the move is
    // decided late in the cycle. Meanwhile the agreement counts as not expired, and the
    // tick of that one cycle is counted, so the count matches an immediate restart.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        restart_q[index] <= 1'b0;
      end else begin
        restart_q[index] <= tick_restart;
      end
    end

    clock_gate u_tick_gate (
      .clk         (clk),
      .enable      (restart[index] || tick_count),
      .test_enable (test_enable),
      .gated_clk   (tick_clock)
    );

    // The counter runs down from the timeout, so expiry is a test for zero rather than a
    // compare with the timeout.
    always_ff @(posedge tick_clock) begin
      ticks_left <= (restart[index] ? timeout_q[index] : ticks_left) - 12'(tick_count);
    end

    assign ta_q[index] = ta_r;
    assign tid_q[index] = tid_r;
    assign size_q[index] = size_r;
    assign timeout_q[index] = timeout_r;
    assign ws_q[index] = ws_r;
    assign end_low_q[index] = end_r[5:0];
    assign end_wrap_q[index] = end_r[6];
    assign rh_q[index] = rh_r;
    assign ticks_left_q[index] = ticks_left;

    // validity, generation and the per-word flags
    always_comb begin
      used_next = word_used_q[index];
      first_next = first_bit_q[index];
      if (store_here) begin
        used_next[stage_word] = 1'b1;
        if (stage_bit == 5'd0) begin
          first_next[stage_word] = 1'b1;
        end
      end
      if (fold_empties && walk_select[index]) begin
        used_next[fold_word] = 1'b0;
      end
      if (fold_first && walk_select[index]) begin
        first_next[fold_word] = 1'b0;
      end
      if (setup_select[index]) begin
        used_next = '0;
        first_next = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[index] <= 1'b0;
        gen_q[index] <= '0;
        word_used_q[index] <= '0;
        first_bit_q[index] <= '0;
      end else begin
        if (teardown_select[index]) begin
          valid_q[index] <= 1'b0;
          gen_q[index] <= gen_q[index] + GEN_W'(1);
        end else if (setup_select[index]) begin
          valid_q[index] <= 1'b1;
        end
        word_used_q[index] <= used_next;
        first_bit_q[index] <= first_next;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // table read port
  // ---------------------------------------------------------------------------------------
  // Valid, generation, window start, size, TID and release head come through the cycle-A
  // read in a cycle B, and the timeout through an AND-OR of its own. AGR_TA_LO and AGR_TA_HI
  // come from their images in the bitmap memory, read in a cycle A that has no update to
  // take. Under a steady stream of updates a read waits at most 16 slots and then takes one.
  logic        table_clock;
  logic        word_ready;
  logic        word_arriving;
  logic [3:0]  word_wait;
  logic [31:0] table_word;
  logic [11:0] table_timeout;
  logic        table_word_clock;

  logic         table_load;
  logic [A-1:0] table_select_next;

  assign table_load = table_rd_request && !table_armed && !table_rd_done;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (test_enable),
    .gated_clk   (table_clock)
  );

  always_comb begin
    for (int index = 0; index < A; index++) begin
      table_select_next[index] = table_load ? table_rd_agr == AGR_FIELD_W'(index) : table_select[index];
    end
  end

  always_ff @(posedge table_clock) begin
    table_select <= table_select_next;
    table_agr <= table_rd_agr;
    table_field <= table_rd_field;
  end

  // the select of the lent read, for the cycle B after this cycle A
  always_ff @(posedge move_select_clock) begin
    if (timeout_pick != '0) begin
      port_b_select <= timeout_pick;
    end else if (cmd_valid) begin
      port_b_select <= cmd_select;
    end else begin
      port_b_select <= table_select_next;
    end
  end

  always_comb begin
    table_timeout = '0;
    for (int index = 0; index < A; index++) begin
      table_timeout = table_timeout | (timeout_q[index] & {12{table_select[index]}});
    end
  end

  assign word_pending = table_armed && !table_field[1] && !word_ready && !word_arriving;
  assign word_force = word_wait == 4'd15;
  assign word_now = cycle_a && word_pending && (word_force || !space_ok || !(hold_valid || (update_valid && !park_block)));
  assign table_take = table_armed && cycle_b && !timeout_wanted && !cmd_valid_q
                      && (word_ready || table_field[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_armed <= 1'b0;
      table_rd_done <= 1'b0;
      word_arriving <= 1'b0;
      word_ready <= 1'b0;
      word_wait <= 4'd0;
    end else begin
      table_armed <= table_rd_request && !table_take && (table_armed || !table_rd_done);
      table_rd_done <= table_take;
      word_arriving <= word_now;
      word_ready <= table_armed && table_rd_request && !table_take && (word_ready || word_arriving);
      if (!word_pending) begin
        word_wait <= 4'd0;
      end else if (cycle_a && !word_now) begin
        word_wait <= word_wait + 4'd1;
      end
    end
  end

  clock_gate u_table_word_gate (
    .clk         (clk),
    .enable      (word_arriving),
    .test_enable (test_enable),
    .gated_clk   (table_word_clock)
  );

  always_ff @(posedge table_word_clock) begin
    table_word <= bitmap_rdata;
  end

  logic table_data_clock;

  clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (table_take),
    .test_enable (test_enable),
    .gated_clk   (table_data_clock)
  );

  always_ff @(posedge table_data_clock) begin
    case (table_field)
      2'd0:    table_rd_data <= table_word;
      2'd1:    table_rd_data <= table_word;
      2'd2:    table_rd_data <= {table_timeout, 2'd0, sel_size, sel_ws};
      default: table_rd_data <= {4'd0, sel_rh, 11'd0, sel_gen, sel_valid};
    endcase
  end

  // ---------------------------------------------------------------------------------------
  // park register
  // ---------------------------------------------------------------------------------------
  // The park register keeps one update that waits for the walks of its own agreement without
  // holding up other agreements: a BAR or data SN that would move a window under a timeout walk
  // (loaded in cycle A) or a store that found its bit set while a walk of its agreement runs or
  // waits (loaded in cycle B). Once no walk of the agreement runs or waits, or its walk has
  // halted, a store whose bit no walk has decided meanwhile is a duplicate and leaves as
  // DISCARD_DUP in the next cycle whose immediate slot and count are free. A move, or a store
  // whose bit a walk decided, goes back through the hold register once no walk of its
  // agreement runs or waits, and is judged again, which costs one update slot.
  assign park_walked = (walk_active && walk_agr == park.info.agr_index) || |(entry_agreements & park_select);
  assign park_due = park_valid && !park_walked;
  assign park_release = cycle_b && park_due && (park_move || park_stale) && !hold_valid && !retry_load;

  // A walk that has run onto a hole in order decides no further bit, because the parked update
  // keeps every later store of its agreement at the input. Its stop waits only for room in the
  // sequencer, so the parked store need not wait for it.
  assign walk_halted = walk_phase == PHASE_EXTEND && word_ok && !available[walk_low];
  assign park_settle = park_valid && !park_move && !park_stale && !(|(entry_agreements & park_select))
                    && (!walk_active || walk_agr != park.info.agr_index || walk_halted);
  assign park_emit_b = cycle_b && park_settle && !stage_valid && immediate_space;
  assign park_emit_a = cycle_a && park_settle && immediate_idle && !(data_old || no_agreement_now || bar_count);
  assign park_emit = park_emit_a || park_emit_b;

  // A bit that the walk has decided but not yet cleared belongs to an SN that the walk released,
  // this one or the one 64 before it.
  assign park_seen = walk_active && walk_agr == stage_agr
                  && (walk_mask[stage_word][stage_bit] || (stage_word == current_word && decided[stage_bit]));
  assign park_decided = walk_active && walk_agr == park.info.agr_index && park.info.sn[5] == current_word
                     && decided[park.info.sn[4:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_move <= 1'b0;
      park_stale <= 1'b0;
    end else if (!park_valid) begin
      park_move <= cycle_a;
      park_stale <= park_seen;
    end else if (park_decided) begin
      park_stale <= 1'b1;
    end
  end

  clock_gate u_park_gate (
    .clk         (clk),
    .enable      (!park_valid && (cycle_a || (retry_load && !stage.defrag))),
    .test_enable (test_enable),
    .gated_clk   (park_clock)
  );

  always_ff @(posedge park_clock) begin
    if (cycle_a) begin
      park <= current;
    end else begin
      park <= stage;
    end
  end

  // ---------------------------------------------------------------------------------------
  // counter increments
  // ---------------------------------------------------------------------------------------
  // One increment from each update and up to four from each walk record. The update's own
  // count goes first; record increments fill the cycles in between.
  logic [AGR_FIELD_W-1:0] update_count_agr;
  logic [2:0]             update_count_id;
  logic                   update_count_load;
  logic [2:0]             update_count_id_next;
  logic [AGR_FIELD_W-1:0] update_count_agr_next;

  always_comb begin
    update_count_load = 1'b0;
    update_count_id_next = CNT_STORED;
    update_count_agr_next = current.info.agr_index;
    if (store_active) begin
      update_count_load = 1'b1;
      update_count_agr_next = stage_agr;
      if (!store_duplicate) begin
        update_count_id_next = CNT_STORED;
      end else begin
        update_count_id_next = CNT_DUP;
      end
    end else if (data_old) begin
      update_count_load = 1'b1;
      update_count_id_next = CNT_OLD;
    end else if (bar_count) begin
      update_count_load = 1'b1;
      update_count_id_next = CNT_BAR;
    end else if (park_emit) begin
      update_count_load = 1'b1;
      update_count_agr_next = park.info.agr_index;
      update_count_id_next = CNT_DUP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_count_valid <= 1'b0;
    end else begin
      update_count_valid <= update_count_load && !store_retry;
    end
  end

  logic update_count_clock;

  clock_gate u_update_count_gate (
    .clk         (clk),
    .enable      (update_count_load),
    .test_enable (test_enable),
    .gated_clk   (update_count_clock)
  );

  always_ff @(posedge update_count_clock) begin
    update_count_agr <= update_count_agr_next;
    update_count_id <= update_count_id_next;
  end

  assign count_idle = leaves_in_flight == '0 && record_count == '0 && !update_count_valid && !count_valid;

  logic count_load;
  logic count_clock;
  logic [2:0] count_id_next;
  logic [6:0] count_amount_next;

  assign count_load = update_count_valid || item_take != '0;

  always_comb begin
    count_id_next = update_count_id;
    count_amount_next = 7'd1;
    if (!update_count_valid) begin
      if (item_take[0]) begin
        count_id_next = CNT_ADVANCE;
      end else if (item_take[1]) begin
        count_id_next = CNT_LOST;
        count_amount_next = records[0].lost;
      end else if (item_take[2]) begin
        count_id_next = CNT_TIMEOUT;
      end else begin
        count_id_next = CNT_RELEASED;
        count_amount_next = records[0].released;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= count_load;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (test_enable),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    count_agr <= update_count_valid ? update_count_agr : records[0].agr;
    count_id <= count_id_next;
    count_amount <= count_amount_next;
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= 1'b0;
      no_agreement <= 1'b0;
    end else begin
      timeout <= skip_found && !skip_in_order;
      no_agreement <= no_agreement_now;
    end
  end

endmodule
