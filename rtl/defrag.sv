// Defragmentation contexts between the update queue and the reorder engine
module defrag
  import rro_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   update_valid,
  output logic                   update_ready,
  input  update_t                update,

  output logic                   engine_update_valid,
  input  logic                   engine_update_ready,
  output update_t                engine_update,

  input  logic [AGREEMENTS-1:0]            agr_valid,
  input  logic [AGREEMENTS-1:0][GEN_W-1:0] agr_gen,

  output logic                   defrag_desc_valid,
  input  logic                   defrag_desc_ready,
  output host_desc_t             defrag_desc,

  output logic [DEFRAG_CONTEXTS-1:0][AGR_FIELD_W-1:0] context_agr,
  output logic [DEFRAG_CONTEXTS-1:0][SN_W-1:0]        context_sn,
  output logic [DEFRAG_CONTEXTS-1:0][3:0]             context_count,

  input  logic                   frag_rd_valid,
  input  logic [2:0]             frag_rd_ctx,
  input  logic [3:0]             frag_rd_fn,
  output logic [15:0]            frag_rd_handle,
  output logic                   frag_rd_amsdu,

  input  logic                   frag_free_valid,
  input  logic [2:0]             frag_free_ctx,

  input  logic                   frag_teardown_valid,
  input  logic [AGR_FIELD_W-1:0] frag_teardown_agr,

  input  logic                   frag_verdict_valid,
  input  logic [2:0]             frag_verdict_ctx,
  input  logic                   frag_verdict_stored,

  output logic                   no_context,
  output logic                   frag_lost
);

  // Updates that are not fragments of an agreement pass through one output register. A
  // fragment with a handle, and any data MPDU of an agreement that may end an open sequence,
  // is also taken into a stage register and handled there in the next cycle, from flops. A
  // stored fragment goes to its context, and the last one sends a single update with defrag
  // set. Each context owns two banks of 16 handle words and one retired slot. A sequence
  // that is given up moves with its bank into the retired slot, the context switches to its
  // other bank and is free at once, and a walk job reads the retired handles back on idle
  // read cycles and sends DISCARD_FRAG for each. Only a context given up again before its
  // retired slot has been walked waits in ABANDONED.

  localparam int CONTEXTS = DEFRAG_CONTEXTS;

  typedef enum logic [1:0] {
    CTX_FREE      = 2'd0,
    CTX_OPEN      = 2'd1,
    CTX_COMPLETE  = 2'd2,
    CTX_ABANDONED = 2'd3
  } context_state_e;

  typedef struct packed {
    logic [AGR_FIELD_W-1:0] agr;
    logic [GEN_W-1:0]       gen;
    logic [SN_W-1:0]        sn;
    logic [3:0]             tid;
  } context_key_t;

  typedef struct packed {
    logic [AGR_FIELD_W-1:0] agr;
    logic [SN_W-1:0]        sn;
    logic [3:0]             tid;
    logic [3:0]             count;
    logic                   bank;
  } retired_t;

  typedef enum logic [1:0] {
    WALK_READ = 2'd0,
    WALK_WAIT = 2'd1,
    WALK_TAKE = 2'd2,
    WALK_PUSH = 2'd3
  } walk_phase_e;

  function automatic logic [CONTEXTS-1:0] first_one(input logic [CONTEXTS-1:0] flags);
    logic [CONTEXTS-1:0] result;
    logic                seen;
    result = '0;
    seen = 1'b0;
    for (int index = 0; index < CONTEXTS; index++) begin
      result[index] = flags[index] && !seen;
      seen = seen || flags[index];
    end
    return result;
  endfunction

  function automatic logic [2:0] encode(input logic [CONTEXTS-1:0] one_hot);
    logic [2:0] result;
    result = 3'd0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (one_hot[index]) begin
        result = result | 3'(index);
      end
    end
    return result;
  endfunction

  // context registers
  context_state_e [CONTEXTS-1:0] state;
  logic [CONTEXTS-1:0]           bank;
  logic [CONTEXTS-1:0][3:0]      count;
  context_key_t [CONTEXTS-1:0]   key;
  logic [CONTEXTS-1:0][15:0]     first_handle;
  logic [CONTEXTS-1:0]           first_amsdu;
  logic [CONTEXTS-1:0]           retired_valid;
  retired_t [CONTEXTS-1:0]       retired;
  logic [CONTEXTS-1:0]           awaiting;
  logic [CONTEXTS-1:0]           dropped;

  context_state_e [CONTEXTS-1:0] state_next;
  logic [CONTEXTS-1:0]           bank_next;
  logic [CONTEXTS-1:0][3:0]      count_next;
  logic [CONTEXTS-1:0]           key_load;
  logic [CONTEXTS-1:0]           retire;
  logic [CONTEXTS-1:0][3:0]      retired_count;

  // walk job
  logic               job_valid;
  // Kept in its declared encoding, so that the register keeps its name and its states
  // through synthesis and the equivalence proof can pair it with the RTL.
  (* fsm_encoding = "none" *)
  walk_phase_e        job_phase;
  logic [2:0]         job_slot;
  logic [3:0]         job_fn;
  logic [15:0]        job_handle;
  logic               job_amsdu;
  retired_t           job_retired;
  logic               job_load;
  logic               job_read;
  logic               job_push;
  logic               job_done;

  // output registers
  logic               out_valid;
  update_t            out_update;
  logic               out_load;
  update_t            out_next;
  logic               desc_valid;
  host_desc_t         desc;
  logic               own_desc;
  desc_status_e       own_status;

  // handle memory ports
  logic               write_valid;
  logic [7:0]         write_addr;
  logic [15:0]        write_handle;
  logic               write_amsdu;
  logic               store;
  logic [7:0]         store_addr;
  logic               read_enable;
  logic [7:0]         read_addr;
  logic               read_issued;
  logic               release_read;
  // Each word holds a handle and the A-MSDU bit of its fragment in its low 17 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        read_handle;
  logic               read_amsdu;

  // input and stage
  logic                stage_valid;
  update_t             stage_update;
  logic                stage_absorb;
  logic                stage_current;
  logic                stage_go;
  logic                stage_clock;
  logic                input_absorb;
  logic                input_stages;
  logic                accept;

  assign input_absorb = update.info.kind == KIND_DATA && update.info.agr_hit && (update.info.more_frag || update.info.fn != 4'd0)
                     && update.info.has_body && !update.no_msdu;
  assign input_stages = update.info.kind == KIND_DATA && update.info.agr_hit && update.info.has_body;
  assign update_ready = !out_valid && !stage_valid;
  assign accept = update_valid && update_ready;

  // A staged fragment waits for the descriptor register, which the walk job may hold. The
  // output register is always free for it, because a fragment is only taken when the output
  // register is empty and nothing else loads it while the stage is busy. A fragment of a
  // completed MSDU that the engine has not judged yet also waits, because a discarded MSDU no
  // longer holds its context.
  logic verdict_pending;

  assign stage_go = stage_valid && (!stage_absorb || (!desc_valid && !verdict_pending));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (accept) begin
      stage_valid <= input_stages;
    end else if (stage_go) begin
      stage_valid <= 1'b0;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept && input_stages),
    .test_enable (test_enable),
    .gated_clk   (stage_clock)
  );

  // Keys change only when the stage acts, and no update enters while it is busy, so the key
  // compares are made on entry and kept with the staged update.
  logic [CONTEXTS-1:0] agr_equal;
  logic [CONTEXTS-1:0] sequence_equal;

  always_ff @(posedge stage_clock) begin
    stage_update <= update;
    stage_absorb <= input_absorb;
    for (int index = 0; index < CONTEXTS; index++) begin
      agr_equal[index] <= key[index].agr == update.info.agr_index;
      sequence_equal[index] <= key[index].gen == update.info.agr_gen && key[index].sn == update.info.sn;
    end
  end

  // stage classification
  context_key_t        update_key;
  logic [CONTEXTS-1:0] key_match;
  logic [CONTEXTS-1:0] open_same;
  logic [CONTEXTS-1:0] complete_same;
  logic [CONTEXTS-1:0] other_open;
  logic [CONTEXTS-1:0] free_now;
  logic [CONTEXTS-1:0] reusable;
  logic [2:0]          same_ctx;
  logic [3:0]          same_count;
  logic                in_order;
  logic                overflow;

  assign update_key.agr = stage_update.info.agr_index;
  assign update_key.gen = stage_update.info.agr_gen;
  assign update_key.sn = stage_update.info.sn;
  assign update_key.tid = stage_update.info.tid;

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_match
    assign key_match[index] = (state[index] == CTX_OPEN || (state[index] == CTX_COMPLETE && !dropped[index]))
                           && agr_equal[index] && sequence_equal[index];
    assign open_same[index] = key_match[index] && state[index] == CTX_OPEN;
    assign complete_same[index] = key_match[index] && state[index] == CTX_COMPLETE;
    assign other_open[index] = state[index] == CTX_OPEN && agr_equal[index] && !sequence_equal[index];
    assign free_now[index] = state[index] == CTX_FREE;
    assign reusable[index] = other_open[index] && !retired_valid[index];
  end

  assign verdict_pending = (complete_same & awaiting) != '0;

  // A staged update of a torn-down agreement leaves for the engine, which gives NO_AGREEMENT,
  // and touches no context.
  always_comb begin
    stage_current = 1'b0;
    for (int index = 0; index < AGREEMENTS; index++) begin
      stage_current = stage_current | (stage_update.info.agr_index == AGR_FIELD_W'(index)
                                       && agr_valid[index] && agr_gen[index] == stage_update.info.agr_gen);
    end
  end

  assign same_ctx = encode(open_same);
  assign same_count = count[same_ctx];
  assign in_order = stage_update.info.fn == same_count && !(stage_update.info.more_frag && stage_update.info.fn == 4'd15);
  assign overflow = stage_update.info.fn > same_count || (stage_update.info.more_frag && stage_update.info.fn == 4'd15);

  // stage decisions
  logic [CONTEXTS-1:0] give_up;
  logic [CONTEXTS-1:0] allocate;
  logic [CONTEXTS-1:0] teardown_hit;
  logic                complete;
  logic                no_context_now;
  logic                stale;

  always_comb begin
    give_up = '0;
    allocate = '0;
    complete = 1'b0;
    store = 1'b0;
    store_addr = 8'd0;
    own_desc = 1'b0;
    own_status = STATUS_DISCARD_FRAG;
    no_context_now = 1'b0;
    stale = 1'b0;

    if (stage_go) begin
      if (!stage_current) begin
        stale = stage_absorb;
      end else if (stage_absorb) begin
        if (complete_same != '0) begin
          own_desc = 1'b1;
          own_status = STATUS_DISCARD_DUP;
        end else if (open_same != '0) begin
          if (in_order) begin
            store = 1'b1;
            store_addr = {same_ctx, bank[same_ctx], stage_update.info.fn};
            complete = !stage_update.info.more_frag;
          end else if (overflow) begin
            give_up = open_same;
            own_desc = 1'b1;
            own_status = STATUS_DISCARD_FRAG;
          end else begin
            own_desc = 1'b1;
            own_status = STATUS_DISCARD_DUP;
          end
        end else begin
          give_up = other_open;
          if (stage_update.info.fn == 4'd0) begin
            // A context given up by this fragment opens again for it when its retired slot
            // is empty, which keeps the other contexts free.
            if (reusable != '0) begin
              allocate = first_one(reusable);
            end else begin
              allocate = first_one(free_now);
            end
            if (allocate == '0) begin
              own_desc = 1'b1;
              own_status = STATUS_DISCARD_NO_CTX;
              no_context_now = 1'b1;
            end else begin
              store = 1'b1;
              store_addr = {encode(allocate), bank[encode(allocate)] ^ (reusable != '0), 4'd0};
            end
          end else begin
            own_desc = 1'b1;
            own_status = STATUS_DISCARD_FRAG;
          end
        end
      end else begin
        give_up = other_open;
      end
    end
  end

  // next state of every context
  // A sequence leaves its context through the retired slot: by this stage's give-up, by a
  // teardown of an open sequence, or from ABANDONED once the slot is empty. The retired copy
  // takes the count after any store of this cycle.
  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      state_next[index] = state[index];
      bank_next[index] = bank[index];
      count_next[index] = count[index];
      key_load[index] = 1'b0;
      retire[index] = 1'b0;
      teardown_hit[index] = 1'b0;
      retired_count[index] = count[index];

      if (frag_free_valid && frag_free_ctx == 3'(index) && state[index] == CTX_COMPLETE) begin
        state_next[index] = CTX_FREE;
      end

      if (store && open_same[index]) begin
        count_next[index] = count[index] + 4'd1;
        retired_count[index] = count[index] + 4'd1;
        if (complete) begin
          state_next[index] = CTX_COMPLETE;
        end
      end

      teardown_hit[index] = frag_teardown_valid && state[index] == CTX_OPEN && key[index].agr == frag_teardown_agr
                         && !(complete && open_same[index]);

      if (give_up[index] || teardown_hit[index] || state[index] == CTX_ABANDONED) begin
        if (retired_valid[index]) begin
          state_next[index] = CTX_ABANDONED;
        end else begin
          retire[index] = 1'b1;
          state_next[index] = CTX_FREE;
          bank_next[index] = !bank[index];
        end
      end

      if (allocate[index] && store) begin
        count_next[index] = 4'd1;
        key_load[index] = 1'b1;
        if (frag_teardown_valid && update_key.agr == frag_teardown_agr) begin
          state_next[index] = CTX_ABANDONED;
        end else begin
          state_next[index] = CTX_OPEN;
        end
      end
    end
  end

  // context registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {CONTEXTS{CTX_FREE}};
      bank <= '0;
      retired_valid <= '0;
      awaiting <= '0;
      dropped <= '0;
    end else begin
      state <= state_next;
      bank <= bank_next;
      for (int index = 0; index < CONTEXTS; index++) begin
        if (retire[index]) begin
          retired_valid[index] <= 1'b1;
        end else if (job_done && job_slot == 3'(index)) begin
          retired_valid[index] <= 1'b0;
        end

        // engine verdict on a completed MSDU
        if (store && complete && open_same[index]) begin
          awaiting[index] <= 1'b1;
        end else if (frag_verdict_valid && frag_verdict_ctx == 3'(index)) begin
          awaiting[index] <= 1'b0;
        end
        if (key_load[index]) begin
          dropped[index] <= 1'b0;
        end else if (frag_verdict_valid && frag_verdict_ctx == 3'(index) && !frag_verdict_stored) begin
          dropped[index] <= 1'b1;
        end
      end
    end
    count <= count_next;
  end

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    logic key_clock;
    logic retired_clock;
    context_key_t stored_key;
    logic [15:0] stored_first_handle;
    logic stored_first_amsdu;
    retired_t stored_retired;
    retired_t retired_next;

    assign retired_next.agr = key[index].agr;
    assign retired_next.sn = key[index].sn;
    assign retired_next.tid = key[index].tid;
    assign retired_next.count = retired_count[index];
    assign retired_next.bank = bank[index];

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_load[index]),
      .test_enable (test_enable),
      .gated_clk   (key_clock)
    );

    // A context is opened only by fragment 0.
    always_ff @(posedge key_clock) begin
      stored_key <= update_key;
      stored_first_handle <= stage_update.handle;
      stored_first_amsdu <= stage_update.info.amsdu;
    end

    clock_gate u_retired_gate (
      .clk         (clk),
      .enable      (retire[index]),
      .test_enable (test_enable),
      .gated_clk   (retired_clock)
    );

    always_ff @(posedge retired_clock) begin
      stored_retired <= retired_next;
    end

    assign key[index] = stored_key;
    assign first_handle[index] = stored_first_handle;
    assign first_amsdu[index] = stored_first_amsdu;
    assign retired[index] = stored_retired;
  end

  // walk job
  logic job_fn_clock;
  logic job_handle_clock;

  assign job_load = !job_valid && retired_valid != '0;
  assign job_retired = retired[job_slot];
  assign job_read = job_valid && job_phase == WALK_READ && !frag_rd_valid;
  assign job_push = job_valid && job_phase == WALK_PUSH && !desc_valid && !own_desc;
  assign job_done = job_push && job_fn + 4'd1 == job_retired.count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_phase <= WALK_READ;
    end else if (job_load) begin
      job_valid <= 1'b1;
      job_phase <= WALK_READ;
    end else if (job_valid) begin
      case (job_phase)
        WALK_READ: begin
          if (job_read) begin
            job_phase <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          job_phase <= WALK_TAKE;
        end
        WALK_TAKE: begin
          job_phase <= WALK_PUSH;
        end
        default: begin
          if (job_push) begin
            job_phase <= WALK_READ;
            job_valid <= !job_done;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_slot <= encode(first_one(retired_valid));
    end
  end

  clock_gate u_job_fn_gate (
    .clk         (clk),
    .enable      (job_load || job_push),
    .test_enable (test_enable),
    .gated_clk   (job_fn_clock)
  );

  always_ff @(posedge job_fn_clock) begin
    if (job_load) begin
      job_fn <= 4'd0;
    end else begin
      job_fn <= job_fn + 4'd1;
    end
  end

  clock_gate u_job_handle_gate (
    .clk         (clk),
    .enable      (job_valid && job_phase == WALK_TAKE),
    .test_enable (test_enable),
    .gated_clk   (job_handle_clock)
  );

  always_ff @(posedge job_handle_clock) begin
    job_handle <= read_handle;
    job_amsdu <= read_amsdu;
  end

  // handle memory
  // Writes are registered, so a store reaches the macro one cycle after its update. Every
  // read of that word, by a walk or by a release, comes at least two cycles after the update.
  logic write_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_addr <= store_addr;
    write_handle <= stage_update.handle;
    write_amsdu <= stage_update.info.amsdu;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      read_issued <= 1'b0;
      release_read <= 1'b0;
    end else begin
      write_valid <= store;
      read_issued <= read_enable;
      release_read <= frag_rd_valid;
    end
  end

  assign read_enable = frag_rd_valid || job_read;
  assign read_addr = frag_rd_valid ? {frag_rd_ctx, bank[frag_rd_ctx], frag_rd_fn} : {job_slot, job_retired.bank, job_fn};

  sram_256x32 u_handles (
    .clk          (clk),
    .port0_enable (write_valid),
    .port0_write  (write_valid),
    .port0_mask   (4'b0111),
    .port0_addr   (write_addr),
    .port0_wdata  ({15'd0, write_amsdu, write_handle}),
    /* verilator lint_off PINCONNECTEMPTY */
    .port0_rdata  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .port1_enable (read_enable),
    .port1_addr   (read_addr),
    .port1_rdata  (read_data)
  );

  // The read data settles after the falling edge and is registered at the next rising edge.
  logic read_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_handle <= read_data[15:0];
    read_amsdu <= read_data[16];
  end

  // A release read goes to the sequencer straight from the macro, as the descriptor store's
  // data does, and is 0 in every other cycle.
  assign frag_rd_handle = read_data[15:0] & {16{release_read}};
  assign frag_rd_amsdu = read_data[16] && release_read;

  // contexts as the sequencer matches its slots against them
  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      context_agr[index] = key[index].agr;
      context_sn[index] = key[index].sn;
      context_count[index] = count[index];
    end
  end

  // engine output
  // A reassembled MSDU goes on with the handle and A-MSDU bit of its fragment 0, which the
  // release gives from the slot entry or the discard descriptor, so the memory is read back
  // only from fragment 1 on.
  assign out_load = (accept && !input_absorb) || complete || stale;

  // The stage loads the register only while it holds an update, with a completed MSDU or a stale
  // fragment, and the input only while the stage is empty.
  always_comb begin
    if (stage_valid) begin
      out_next = stage_update;
      if (stage_current) begin
        out_next.handle = first_handle[same_ctx];
        out_next.info.amsdu = first_amsdu[same_ctx];
        out_next.defrag = 1'b1;
        out_next.defrag_ctx = same_ctx;
        out_next.frag_count = stage_update.info.fn;
      end
    end else begin
      out_next = update;
    end
  end

  logic out_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_update <= out_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (engine_update_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign engine_update_valid = out_valid;
  assign engine_update = out_update;

  // discard descriptors
  host_desc_t desc_next;
  logic       desc_clock;

  always_comb begin
    desc_next = '0;
    if (own_desc) begin
      desc_next.amsdu = stage_update.info.amsdu;
      desc_next.more_frag = stage_update.info.more_frag;
      desc_next.status = own_status;
      desc_next.agr_index = stage_update.info.agr_index;
      desc_next.tid = stage_update.info.tid;
      desc_next.fn = stage_update.info.fn;
      desc_next.sn = stage_update.info.sn;
      desc_next.handle = stage_update.handle;
    end else begin
      desc_next.amsdu = job_amsdu;
      desc_next.more_frag = 1'b1;
      desc_next.status = STATUS_DISCARD_FRAG;
      desc_next.agr_index = job_retired.agr;
      desc_next.tid = job_retired.tid;
      desc_next.fn = job_fn;
      desc_next.sn = job_retired.sn;
      desc_next.handle = job_handle;
    end
  end

  clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (own_desc || job_push),
    .test_enable (test_enable),
    .gated_clk   (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    desc <= desc_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (own_desc || job_push) begin
      desc_valid <= 1'b1;
    end else if (defrag_desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  assign defrag_desc_valid = desc_valid;
  assign defrag_desc = desc;

  // event pulses
  // A lost fragment is counted with its DISCARD_FRAG descriptor, so a sequence given up with
  // three stored handles counts three, and a teardown counts its walked handles too.
  logic fragment_discarded;

  assign fragment_discarded = (own_desc && own_status == STATUS_DISCARD_FRAG) || job_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      no_context <= 1'b0;
      frag_lost <= 1'b0;
    end else begin
      no_context <= no_context_now;
      frag_lost <= fragment_discarded;
    end
  end

endmodule
