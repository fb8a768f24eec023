// Faience-RRO block-ack receive reorder engine and A-MSDU deaggregator
module faience_rro
  import rro_pkg::*;
(
  input  logic        core_clk,
  input  logic        lite_clk,
  input  logic        rx_clk,
  input  logic        core_rst_n,
  input  logic        lite_rst_n,
  input  logic        rx_rst_n,

  input  logic        phy_valid,
  output logic        phy_ready,
  input  logic [31:0] phy_data,
  input  logic        phy_sop,
  input  logic        phy_eop,
  input  logic [1:0]  phy_bytes,
  input  logic        phy_ampdu,

  output logic        msdu_tvalid,
  input  logic        msdu_tready,
  output logic [31:0] msdu_tdata,
  output logic [3:0]  msdu_tkeep,
  output logic        msdu_tlast,
  output logic        msdu_tuser,

  input  logic        hnd_valid,
  output logic        hnd_ready,
  input  logic [15:0] hnd_data,

  output logic        desc_tvalid,
  input  logic        desc_tready,
  output logic [63:0] desc_tdata,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement, so the RTL only reserves the ports.
  assign scan_out = 8'h00;

  // resets
  logic core_reset_n;
  logic lite_reset_n;
  logic rx_reset_n;
  logic core_rx_down;
  logic core_rx_down_ack;
  logic core_rx_flush;
  logic core_lite_down;
  logic core_lite_down_ack;
  logic lite_core_down;
  logic lite_core_down_ack;
  logic rx_core_down;
  logic rx_core_down_ack;
  logic rx_write_clear;

  reset_ctrl u_reset_ctrl (
    .core_clk           (core_clk),
    .lite_clk           (lite_clk),
    .rx_clk             (rx_clk),
    .core_rst_n         (core_rst_n),
    .lite_rst_n         (lite_rst_n),
    .rx_rst_n           (rx_rst_n),
    .test_mode          (test_mode),
    .core_domain_rst_n  (core_reset_n),
    .core_rx_down       (core_rx_down),
    .core_rx_down_ack   (core_rx_down_ack),
    .core_rx_flush      (core_rx_flush),
    .core_lite_down     (core_lite_down),
    .core_lite_down_ack (core_lite_down_ack),
    .lite_domain_rst_n  (lite_reset_n),
    .lite_core_down     (lite_core_down),
    .lite_core_down_ack (lite_core_down_ack),
    .rx_domain_rst_n    (rx_reset_n),
    .rx_core_down       (rx_core_down),
    .rx_core_down_ack   (rx_core_down_ack),
    .rx_write_clear     (rx_write_clear)
  );

  // receive crossing
  logic     rxw_valid;
  logic     rxw_ready;
  rx_word_t rxw_word;

  rx_fifo u_rx_fifo (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_reset_n),
    .rx_core_down     (rx_core_down),
    .rx_write_clear   (rx_write_clear),
    .rx_core_down_ack (rx_core_down_ack),
    .test_mode        (test_mode),
    .phy_valid        (phy_valid),
    .phy_ready        (phy_ready),
    .phy_data         (phy_data),
    .phy_sop          (phy_sop),
    .phy_eop          (phy_eop),
    .phy_bytes        (phy_bytes),
    .phy_ampdu        (phy_ampdu),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .core_rx_down     (core_rx_down),
    .core_rx_flush    (core_rx_flush),
    .core_rx_down_ack (core_rx_down_ack),
    .rxw_valid        (rxw_valid),
    .rxw_ready        (rxw_ready),
    .rxw_word         (rxw_word)
  );

  // parser
  logic                             stage_wr_valid;
  logic                             stage_wr_ready;
  logic [31:0]                      stage_wr_data;
  logic                             stage_commit;
  logic                             stage_rollback;
  logic [9:0]                       stage_wr_pointer;
  logic [AGREEMENTS-1:0]            agr_valid;
  logic [AGREEMENTS-1:0][47:0]      agr_ta;
  logic [AGREEMENTS-1:0][3:0]       agr_tid;
  logic [AGREEMENTS-1:0][GEN_W-1:0] agr_gen;
  logic                             record_valid;
  logic                             record_ready;
  mpdu_record_t                     record;
  logic                             info_valid;
  logic                             info_ready;
  mpdu_info_t                       info;
  logic                             fcs_error;
  logic                             delimiter_error;
  logic                             oversize_drop;
  logic                             not_data_drop;
  logic                             mpdu_ok;

  mpdu_parser u_mpdu_parser (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .rxw_valid        (rxw_valid),
    .rxw_ready        (rxw_ready),
    .rxw_word         (rxw_word),
    .core_rx_down     (core_rx_down),
    .stage_wr_valid   (stage_wr_valid),
    .stage_wr_ready   (stage_wr_ready),
    .stage_wr_data    (stage_wr_data),
    .stage_commit     (stage_commit),
    .stage_rollback   (stage_rollback),
    .stage_wr_pointer (stage_wr_pointer),
    .agr_valid        (agr_valid),
    .agr_ta           (agr_ta),
    .agr_tid          (agr_tid),
    .agr_gen          (agr_gen),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record           (record),
    .info_valid       (info_valid),
    .info_ready       (info_ready),
    .info             (info),
    .fcs_error        (fcs_error),
    .delimiter_error  (delimiter_error),
    .oversize_drop    (oversize_drop),
    .not_data_drop    (not_data_drop),
    .mpdu_ok          (mpdu_ok)
  );

  // staging buffer
  logic        stage_rd_valid;
  logic        stage_rd_ready;
  logic [9:0]  stage_rd_addr;
  logic        stage_rd_data_valid;
  logic [31:0] stage_rd_data;
  logic        stage_release_valid;
  logic [9:0]  stage_release_pointer;

  staging_buffer u_staging_buffer (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_mode             (test_mode),
    .stage_wr_valid        (stage_wr_valid),
    .stage_wr_ready        (stage_wr_ready),
    .stage_wr_data         (stage_wr_data),
    .stage_commit          (stage_commit),
    .stage_rollback        (stage_rollback),
    .stage_wr_pointer      (stage_wr_pointer),
    .stage_rd_valid        (stage_rd_valid),
    .stage_rd_ready        (stage_rd_ready),
    .stage_rd_addr         (stage_rd_addr),
    .stage_rd_data_valid   (stage_rd_data_valid),
    .stage_rd_data         (stage_rd_data),
    .stage_release_valid   (stage_release_valid),
    .stage_release_pointer (stage_release_pointer)
  );

  // A-MSDU splitter
  logic split_done;
  logic split_no_msdu;
  logic malformed_amsdu;

  amsdu_splitter #(
    .READ_LATENCY (2)
  ) u_amsdu_splitter (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_enable           (test_mode),
    .record_valid          (record_valid),
    .record_ready          (record_ready),
    .record                (record),
    .stage_rd_valid        (stage_rd_valid),
    .stage_rd_ready        (stage_rd_ready),
    .stage_rd_addr         (stage_rd_addr),
    .stage_rd_data_valid   (stage_rd_data_valid),
    .stage_rd_data         (stage_rd_data),
    .stage_release_valid   (stage_release_valid),
    .stage_release_pointer (stage_release_pointer),
    .msdu_tvalid           (msdu_tvalid),
    .msdu_tready           (msdu_tready),
    .msdu_tdata            (msdu_tdata),
    .msdu_tkeep            (msdu_tkeep),
    .msdu_tlast            (msdu_tlast),
    .msdu_tuser            (msdu_tuser),
    .split_done            (split_done),
    .split_no_msdu         (split_no_msdu),
    .malformed_amsdu       (malformed_amsdu)
  );

  // update queue
  logic        queue_valid;
  logic        queue_ready;
  update_t     queue_update;
  logic        queue_write_valid;
  logic        queue_write_taken;
  logic [4:0]  queue_write_entry;
  logic [31:0] queue_write_word;
  logic        queue_read_valid;
  logic        queue_read_done;
  logic [4:0]  queue_read_entry;
  logic [31:0] queue_read_word;
  logic        queue_teardown;
  logic        generation_hold;

  update_queue u_update_queue (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (test_mode),
    .info_valid    (info_valid),
    .info_ready    (info_ready),
    .info          (info),
    .split_done    (split_done),
    .split_no_msdu (split_no_msdu),
    .hnd_valid     (hnd_valid),
    .hnd_ready     (hnd_ready),
    .hnd_data      (hnd_data),
    .update_valid  (queue_valid),
    .update_ready  (queue_ready),
    .update        (queue_update),
    .teardown      (queue_teardown),
    .generation_hold (generation_hold),
    .write_valid   (queue_write_valid),
    .write_taken   (queue_write_taken),
    .write_entry   (queue_write_entry),
    .write_word    (queue_write_word),
    .read_valid    (queue_read_valid),
    .read_done     (queue_read_done),
    .read_entry    (queue_read_entry),
    .read_word     (queue_read_word)
  );

  // defragmentation
  logic                   engine_update_valid;
  logic                   engine_update_ready;
  update_t                engine_update;
  logic                   defrag_desc_valid;
  logic                   defrag_desc_ready;
  host_desc_t             defrag_desc;
  logic                   frag_rd_valid;
  logic [2:0]             frag_rd_ctx;
  logic [3:0]             frag_rd_fn;
  logic [15:0]            frag_rd_handle;
  logic                   frag_rd_amsdu;
  logic [DEFRAG_CONTEXTS-1:0][AGR_FIELD_W-1:0] context_agr;
  logic [DEFRAG_CONTEXTS-1:0][SN_W-1:0]        context_sn;
  logic [DEFRAG_CONTEXTS-1:0][3:0]             context_count;
  logic                   frag_free_valid;
  logic [2:0]             frag_free_ctx;
  logic                   frag_teardown_valid;
  logic [AGR_FIELD_W-1:0] frag_teardown_agr;
  logic                   frag_verdict_valid;
  logic [2:0]             frag_verdict_ctx;
  logic                   frag_verdict_stored;
  logic                   no_context;
  logic                   frag_lost;

  defrag u_defrag (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (test_mode),
    .update_valid        (queue_valid),
    .update_ready        (queue_ready),
    .update              (queue_update),
    .engine_update_valid (engine_update_valid),
    .engine_update_ready (engine_update_ready),
    .engine_update       (engine_update),
    .agr_valid           (agr_valid),
    .agr_gen             (agr_gen),
    .defrag_desc_valid   (defrag_desc_valid),
    .defrag_desc_ready   (defrag_desc_ready),
    .defrag_desc         (defrag_desc),
    .context_agr         (context_agr),
    .context_sn          (context_sn),
    .context_count       (context_count),
    .frag_rd_valid       (frag_rd_valid),
    .frag_rd_ctx         (frag_rd_ctx),
    .frag_rd_fn          (frag_rd_fn),
    .frag_rd_handle      (frag_rd_handle),
    .frag_rd_amsdu       (frag_rd_amsdu),
    .frag_free_valid     (frag_free_valid),
    .frag_free_ctx       (frag_free_ctx),
    .frag_teardown_valid (frag_teardown_valid),
    .frag_teardown_agr   (frag_teardown_agr),
    .frag_verdict_valid  (frag_verdict_valid),
    .frag_verdict_ctx    (frag_verdict_ctx),
    .frag_verdict_stored (frag_verdict_stored),
    .no_context          (no_context),
    .frag_lost           (frag_lost)
  );

  assign queue_teardown = frag_teardown_valid;

  // counters
  logic                   count_valid;
  logic [AGR_FIELD_W-1:0] count_agr;
  logic [2:0]             count_id;
  logic [6:0]             count_amount;
  logic [3:0]             owed_walks;
  logic                   walk_counted;
  logic                   no_agreement;
  logic                   count_rd_valid;
  logic                   count_rd_ready;
  logic [9:0]             count_rd_addr;
  logic                   count_rd_data_valid;
  logic [31:0]            count_rd_data;
  logic                   counters_cleared;

  counters u_counters (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (test_mode),
    .count_valid         (count_valid),
    .count_agr           (count_agr),
    .count_id            (count_id),
    .count_amount        (count_amount),
    .owed_walks          (owed_walks),
    .walk_counted        (walk_counted),
    .fcs_error           (fcs_error),
    .delimiter_error     (delimiter_error),
    .oversize_drop       (oversize_drop),
    .not_data_drop       (not_data_drop),
    .malformed_amsdu     (malformed_amsdu),
    .no_context          (no_context),
    .frag_lost           (frag_lost),
    .no_agreement        (no_agreement),
    .mpdu_ok             (mpdu_ok),
    .count_rd_valid      (count_rd_valid),
    .count_rd_ready      (count_rd_ready),
    .count_rd_addr       (count_rd_addr),
    .count_rd_data_valid (count_rd_data_valid),
    .count_rd_data       (count_rd_data),
    .counters_cleared    (counters_cleared)
  );

  // registers
  logic                   cmd_valid;
  logic                   cmd_ready;
  logic [AGR_FIELD_W-1:0] cmd_agr;
  logic                   cmd_setup;
  logic                   cmd_teardown;
  logic [1:0]             cmd_field;
  logic [31:0]            cmd_word;
  logic                   table_rd_request;
  logic [AGR_FIELD_W-1:0] table_rd_agr;
  logic [1:0]             table_rd_field;
  logic                   table_rd_done;
  logic [31:0]            table_rd_data;
  logic                   agreement_timeout;
  logic                   timeout_tick;

  regs u_regs (
    .lite_clk              (lite_clk),
    .lite_rst_n            (lite_reset_n),
    .core_clk              (core_clk),
    .core_rst_n            (core_reset_n),
    .test_enable           (test_mode),
    .axil_awvalid          (axil_awvalid),
    .axil_awready          (axil_awready),
    .axil_awaddr           (axil_awaddr),
    .axil_wvalid           (axil_wvalid),
    .axil_wready           (axil_wready),
    .axil_wdata            (axil_wdata),
    .axil_wstrb            (axil_wstrb),
    .axil_bvalid           (axil_bvalid),
    .axil_bready           (axil_bready),
    .axil_bresp            (axil_bresp),
    .axil_arvalid          (axil_arvalid),
    .axil_arready          (axil_arready),
    .axil_araddr           (axil_araddr),
    .axil_rvalid           (axil_rvalid),
    .axil_rready           (axil_rready),
    .axil_rdata            (axil_rdata),
    .axil_rresp            (axil_rresp),
    .irq                   (irq),
    .lite_core_down        (lite_core_down),
    .lite_core_down_ack    (lite_core_down_ack),
    .core_lite_down        (core_lite_down),
    .core_lite_down_ack    (core_lite_down_ack),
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
    .count_rd_valid        (count_rd_valid),
    .count_rd_ready        (count_rd_ready),
    .count_rd_addr         (count_rd_addr),
    .count_rd_data_valid   (count_rd_data_valid),
    .count_rd_data         (count_rd_data),
    .counters_cleared      (counters_cleared),
    .fcs_error             (fcs_error),
    .delimiter_error       (delimiter_error),
    .oversize_drop         (oversize_drop),
    .malformed_amsdu       (malformed_amsdu),
    .defrag_no_context     (no_context),
    .timeout               (agreement_timeout),
    .no_agreement          (no_agreement),
    .timeout_tick          (timeout_tick)
  );

  // reorder engine, descriptor store and release sequencer
  reorder_core u_reorder_core (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_enable           (test_mode),
    .update_valid          (engine_update_valid),
    .update_ready          (engine_update_ready),
    .update                (engine_update),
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
    .timeout               (agreement_timeout),
    .no_agreement          (no_agreement),
    .defrag_desc_valid     (defrag_desc_valid),
    .defrag_desc_ready     (defrag_desc_ready),
    .defrag_desc           (defrag_desc),
    .context_agr           (context_agr),
    .context_sn            (context_sn),
    .context_count         (context_count),
    .frag_rd_valid         (frag_rd_valid),
    .frag_rd_ctx           (frag_rd_ctx),
    .frag_rd_fn            (frag_rd_fn),
    .frag_rd_handle        (frag_rd_handle),
    .frag_rd_amsdu         (frag_rd_amsdu),
    .frag_free_valid       (frag_free_valid),
    .frag_free_ctx         (frag_free_ctx),
    .frag_teardown_valid   (frag_teardown_valid),
    .frag_teardown_agr     (frag_teardown_agr),
    .frag_verdict_valid    (frag_verdict_valid),
    .frag_verdict_ctx      (frag_verdict_ctx),
    .frag_verdict_stored   (frag_verdict_stored),
    .generation_hold       (generation_hold),
    .desc_tvalid           (desc_tvalid),
    .desc_tready           (desc_tready),
    .desc_tdata            (desc_tdata),
    .queue_write_valid     (queue_write_valid),
    .queue_write_taken     (queue_write_taken),
    .queue_write_entry     (queue_write_entry),
    .queue_write_word      (queue_write_word),
    .queue_read_valid      (queue_read_valid),
    .queue_read_done       (queue_read_done),
    .queue_read_entry      (queue_read_entry),
    .queue_read_word       (queue_read_word)
  );

endmodule
