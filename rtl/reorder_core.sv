// Reorder core: reorder engine, descriptor store and release sequencer
module reorder_core
  import rro_pkg::*;
(
  input  logic                                clk,
  // The reset is synchronous for every register except desc_tvalid, which drives a port
  // handshake and resets asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                rst_n,
  /* verilator lint_on SYNCASYNCNET */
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

  input  logic                                defrag_desc_valid,
  output logic                                defrag_desc_ready,
  input  host_desc_t                          defrag_desc,

  input  logic [DEFRAG_CONTEXTS-1:0][AGR_FIELD_W-1:0] context_agr,
  input  logic [DEFRAG_CONTEXTS-1:0][SN_W-1:0]        context_sn,
  input  logic [DEFRAG_CONTEXTS-1:0][3:0]             context_count,
  output logic                                frag_rd_valid,
  output logic [2:0]                          frag_rd_ctx,
  output logic [3:0]                          frag_rd_fn,
  input  logic [15:0]                         frag_rd_handle,
  input  logic                                frag_rd_amsdu,
  output logic                                frag_free_valid,
  output logic [2:0]                          frag_free_ctx,
  output logic                                frag_teardown_valid,
  output logic [AGR_FIELD_W-1:0]              frag_teardown_agr,
  output logic                                frag_verdict_valid,
  output logic [2:0]                          frag_verdict_ctx,
  output logic                                frag_verdict_stored,
  input  logic                                generation_hold,

  output logic                                desc_tvalid,
  input  logic                                desc_tready,
  output logic [63:0]                         desc_tdata,

  input  logic                                queue_write_valid,
  output logic                                queue_write_taken,
  input  logic [4:0]                          queue_write_entry,
  input  logic [31:0]                         queue_write_word,
  input  logic                                queue_read_valid,
  output logic                                queue_read_done,
  input  logic [4:0]                          queue_read_entry,
  output logic [31:0]                         queue_read_word
);

  // walk releases
  logic                   release_valid;
  logic [AGR_FIELD_W-1:0] release_agr;
  logic                   release_word;
  logic [31:0]            release_mask;
  logic [4:0]             release_first;
  logic [31:0]            release_below;
  logic [SN_W-6:0]        release_base;
  desc_status_e           release_status;
  logic [3:0]             release_tid;
  logic                   release_teardown;
  logic                   release_space;
  logic [AGR_FIELD_W-1:0] pending_agr;
  logic [5:0]             pending_slot;
  logic                   pending_hit;
  logic                   teardown_busy;

  // immediate descriptors
  logic                   immediate_valid;
  host_desc_t             immediate_desc;
  logic                   immediate_defrag;
  logic [2:0]             immediate_defrag_ctx;
  logic [3:0]             immediate_frag_last;
  logic                   immediate_space;
  logic                   immediate_idle;

  // slot entries
  logic                   slot_write_valid;
  logic [AGR_FIELD_W+5:0] slot_write_index;
  slot_entry_t            slot_write_entry;
  logic                   slot_read_valid;
  logic [AGR_FIELD_W+5:0] slot_read_index;
  slot_entry_t            slot_read_entry;

  // the engine's verdict on a reassembled MSDU, for its context
  assign frag_verdict_valid = immediate_defrag && (immediate_valid || slot_write_valid);
  assign frag_verdict_ctx = immediate_defrag_ctx;
  assign frag_verdict_stored = slot_write_valid;

  reorder_engine u_reorder_engine (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (test_enable),
    .update_valid          (update_valid),
    .update_ready          (update_ready),
    .update                (update),
    .agr_valid             (agr_valid),
    .agr_ta                (agr_ta),
    .agr_tid               (agr_tid),
    .agr_gen               (agr_gen),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_agr               (cmd_agr),
    .cmd_setup             (cmd_setup),
    .cmd_teardown          (cmd_teardown),
    .cmd_field             (cmd_field),
    .cmd_word              (cmd_word),
    .table_rd_request      (table_rd_request),
    .table_rd_agr          (table_rd_agr),
    .table_rd_field        (table_rd_field),
    .table_rd_done         (table_rd_done),
    .table_rd_data         (table_rd_data),
    .timeout_tick          (timeout_tick),
    .count_valid           (count_valid),
    .count_agr             (count_agr),
    .count_id              (count_id),
    .count_amount          (count_amount),
    .owed_walks            (owed_walks),
    .walk_counted          (walk_counted),
    .timeout               (timeout),
    .no_agreement          (no_agreement),
    .frag_teardown_valid   (frag_teardown_valid),
    .frag_teardown_agr     (frag_teardown_agr),
    .release_valid         (release_valid),
    .release_agr           (release_agr),
    .release_word          (release_word),
    .release_mask          (release_mask),
    .release_first         (release_first),
    .release_below         (release_below),
    .release_base          (release_base),
    .release_status        (release_status),
    .release_tid           (release_tid),
    .release_teardown      (release_teardown),
    .release_space         (release_space),
    .pending_agr           (pending_agr),
    .pending_slot          (pending_slot),
    .pending_hit           (pending_hit),
    .teardown_busy         (teardown_busy),
    .generation_hold       (generation_hold),
    .immediate_valid       (immediate_valid),
    .immediate_desc        (immediate_desc),
    .immediate_defrag      (immediate_defrag),
    .immediate_defrag_ctx  (immediate_defrag_ctx),
    .immediate_frag_last   (immediate_frag_last),
    .immediate_space       (immediate_space),
    .immediate_idle        (immediate_idle),
    .slot_write_valid      (slot_write_valid),
    .slot_write_index      (slot_write_index),
    .slot_write_entry      (slot_write_entry)
  );

  descriptor_store u_descriptor_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write_valid (slot_write_valid),
    .write_index (slot_write_index),
    .write_entry (slot_write_entry),
    .read_valid  (slot_read_valid),
    .read_index  (slot_read_index),
    .read_entry  (slot_read_entry),
    .queue_write_valid (queue_write_valid),
    .queue_write_taken (queue_write_taken),
    .queue_write_entry (queue_write_entry),
    .queue_write_word  (queue_write_word),
    .queue_read_valid  (queue_read_valid),
    .queue_read_done   (queue_read_done),
    .queue_read_entry  (queue_read_entry),
    .queue_read_word   (queue_read_word)
  );

  release_sequencer u_release_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (test_enable),
    .release_valid        (release_valid),
    .release_agr          (release_agr),
    .release_word         (release_word),
    .release_mask         (release_mask),
    .release_first        (release_first),
    .release_below        (release_below),
    .release_base         (release_base),
    .release_status       (release_status),
    .release_tid          (release_tid),
    .release_teardown     (release_teardown),
    .release_space        (release_space),
    .pending_agr          (pending_agr),
    .pending_slot         (pending_slot),
    .pending_hit          (pending_hit),
    .teardown_busy        (teardown_busy),
    .immediate_valid      (immediate_valid),
    .immediate_desc       (immediate_desc),
    .immediate_defrag     (immediate_defrag),
    .immediate_defrag_ctx (immediate_defrag_ctx),
    .immediate_frag_last  (immediate_frag_last),
    .immediate_space      (immediate_space),
    .immediate_idle       (immediate_idle),
    .defrag_desc_valid    (defrag_desc_valid),
    .defrag_desc_ready    (defrag_desc_ready),
    .defrag_desc          (defrag_desc),
    .slot_read_valid      (slot_read_valid),
    .slot_read_index      (slot_read_index),
    .slot_read_entry      (slot_read_entry),
    .stored_defrag        (slot_write_valid && slot_write_entry.defrag),
    .stored_defrag_ctx    (slot_write_entry.defrag_ctx),
    .context_agr          (context_agr),
    .context_sn           (context_sn),
    .context_count        (context_count),
    .frag_rd_valid        (frag_rd_valid),
    .frag_rd_ctx          (frag_rd_ctx),
    .frag_rd_fn           (frag_rd_fn),
    .frag_rd_handle       (frag_rd_handle),
    .frag_rd_amsdu        (frag_rd_amsdu),
    .frag_free_valid      (frag_free_valid),
    .frag_free_ctx        (frag_free_ctx),
    .desc_tvalid          (desc_tvalid),
    .desc_tready          (desc_tready),
    .desc_tdata           (desc_tdata)
  );

endmodule
