package rro_pkg;

  // sizing
  localparam int AGREEMENTS = 25;
  localparam int AGR_W = $clog2(AGREEMENTS);
  localparam int AGR_FIELD_W = 6;
  localparam int DESC_BANKS = (AGREEMENTS + 7) / 8;
  localparam int SLOTS_PER_AGREEMENT = 64;
  localparam int COUNTERS_PER_AGREEMENT = (AGREEMENTS > 32) ? 6 : 8;
  localparam int GEN_W = 4;
  localparam int SN_W = 12;
  localparam int HANDLE_W = 16;
  localparam int DEFRAG_CONTEXTS = 8;
  localparam int DEFRAG_FRAGMENTS = 16;

  // frame kinds carried from the parser to the reorder engine
  typedef enum logic [1:0] {
    KIND_DATA = 2'd0,
    KIND_BAR  = 2'd1
  } frame_kind_e;

  // host descriptor status
  typedef enum logic [3:0] {
    STATUS_IN_ORDER        = 4'd0,
    STATUS_FLUSH_BAR       = 4'd1,
    STATUS_FLUSH_TIMEOUT   = 4'd2,
    STATUS_FLUSH_TEARDOWN  = 4'd3,
    STATUS_FLUSH_ADVANCE   = 4'd4,
    STATUS_NO_AGREEMENT    = 4'd5,
    STATUS_DISCARD_DUP     = 4'd8,
    STATUS_DISCARD_OLD     = 4'd9,
    STATUS_DISCARD_NO_CTX  = 4'd10,
    STATUS_DISCARD_FRAG    = 4'd11
  } desc_status_e;

  // receive word, rx_fifo to parser
  typedef struct packed {
    logic [31:0] data;
    logic        sop;
    logic        eop;
    logic [1:0]  bytes;
    logic        ampdu;
  } rx_word_t;

  // MPDU record on a good verdict, parser to splitter
  typedef struct packed {
    logic [9:0]  start_word;
    logic [11:0] body_offset;
    logic [11:0] body_length;
    logic        amsdu;
    logic [47:0] dest_addr;
    logic [47:0] src_addr;
  } mpdu_record_t;

  // MPDU or BAR metadata, parser to update queue and onwards
  typedef struct packed {
    frame_kind_e           kind;
    logic                  agr_hit;
    logic [AGR_FIELD_W-1:0] agr_index;
    logic [GEN_W-1:0]      agr_gen;
    logic [SN_W-1:0]       sn;
    logic [3:0]            fn;
    logic                  more_frag;
    logic [3:0]            tid;
    logic                  amsdu;
    logic                  has_body;
  } mpdu_info_t;

  // update-queue rows in the descriptor banks
  // The queue's 32 rows follow the slots in banks D0 and D1. At sizes where a bank has fewer
  // than 32 spare rows, the queue keeps its words in flops.
  localparam int QUEUE_ROW = (AGREEMENTS * SLOTS_PER_AGREEMENT + DESC_BANKS - 1) / DESC_BANKS;
  localparam bit QUEUE_IN_BANKS = QUEUE_ROW + 32 <= 512;

  // update-queue word in the descriptor banks
  // The index keeps only the bits that an agreement can set, so that the upper index bit of
  // every update stays a constant for synthesis.
  typedef struct packed {
    logic                  agr_hit;
    logic [AGR_W-1:0]      agr_index;
    logic [GEN_W-1:0]      agr_gen;
    logic [SN_W-1:0]       sn;
    logic [3:0]            fn;
    logic [3:0]            tid;
    logic                  amsdu;
  } queue_word_t;

  // update as it enters the reorder engine
  typedef struct packed {
    mpdu_info_t            info;
    logic                  no_msdu;
    logic [HANDLE_W-1:0]   handle;
    logic                  defrag;
    logic [2:0]            defrag_ctx;
    logic [3:0]            frag_count;
  } update_t;

  // 32-bit slot entry of the descriptor store
  typedef struct packed {
    logic [5:0]            reserved;
    logic                  amsdu;
    logic                  no_msdu;
    logic                  defrag;
    logic [3:0]            fn;
    logic [2:0]            defrag_ctx;
    logic [HANDLE_W-1:0]   handle;
  } slot_entry_t;

  // 64-bit host descriptor on desc_tdata
  typedef struct packed {
    logic [14:0]           reserved;
    logic                  amsdu;
    logic                  more_frag;
    logic                  no_handle;
    desc_status_e          status;
    logic [AGR_FIELD_W-1:0] agr_index;
    logic [3:0]            tid;
    logic [3:0]            fn;
    logic [SN_W-1:0]       sn;
    logic [HANDLE_W-1:0]   handle;
  } host_desc_t;

  // per-agreement counters
  localparam logic [2:0] CNT_STORED   = 3'd0;
  localparam logic [2:0] CNT_DUP      = 3'd1;
  localparam logic [2:0] CNT_OLD      = 3'd2;
  localparam logic [2:0] CNT_ADVANCE  = 3'd3;
  localparam logic [2:0] CNT_BAR      = 3'd4;
  localparam logic [2:0] CNT_TIMEOUT  = 3'd5;
  localparam logic [2:0] CNT_RELEASED = 3'd6;
  localparam logic [2:0] CNT_LOST     = 3'd7;

endpackage
