// A-MPDU and MPDU parser between the receive FIFO and the staging buffer.
//
// Every word is classified, checked and counted in the cycle the FIFO presents it: delimiter
// CRC-8 and signature, the FCS CRC-32, and the MAC header fields by word position. MPDU words
// pass through one stage register into the staging buffer. The verdict comes in the cycle that
// writes the last word, which is the cycle after the FIFO handed it over unless the buffer is
// full, and the update-queue push and the staging commit or rollback leave in that cycle.
module mpdu_parser
  import rro_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  input  logic                               rxw_valid,
  output logic                               rxw_ready,
  input  rx_word_t                           rxw_word,
  input  logic                               core_rx_down,

  output logic                               stage_wr_valid,
  input  logic                               stage_wr_ready,
  output logic [31:0]                        stage_wr_data,
  output logic                               stage_commit,
  output logic                               stage_rollback,
  input  logic [9:0]                         stage_wr_pointer,

  input  logic [AGREEMENTS-1:0]              agr_valid,
  input  logic [AGREEMENTS-1:0][47:0]        agr_ta,
  input  logic [AGREEMENTS-1:0][3:0]         agr_tid,
  input  logic [AGREEMENTS-1:0][GEN_W-1:0]   agr_gen,

  output logic                               record_valid,
  input  logic                               record_ready,
  output mpdu_record_t                       record,

  output logic                               info_valid,
  input  logic                               info_ready,
  output mpdu_info_t                         info,

  output logic                               fcs_error,
  output logic                               delimiter_error,
  output logic                               oversize_drop,
  output logic                               not_data_drop,
  output logic                               mpdu_ok
);

  // Delimiter signature, and the low bit of the 12-bit length field (bits 15:4)
  localparam logic [7:0]  DELIMITER_SIGNATURE = 8'h4E;
  localparam int          DELIMITER_LENGTH_LSB = 4;
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;

  typedef enum logic [1:0] {
    STATE_IDLE      = 2'd0,
    STATE_DELIMITER = 2'd1,
    STATE_MPDU      = 2'd2,
    STATE_SKIP      = 2'd3
  } parse_state_e;

  parse_state_e state;
  logic         psdu_ampdu;
  logic [10:0]  word_index;
  logic [9:0]   last_index;
  logic [1:0]   last_bytes;
  logic [31:0]  crc;

  logic [1:0]   frame_type;
  logic [3:0]   subtype;
  logic         to_ds;
  logic         from_ds;
  logic         more_frag;
  logic         order;
  logic         version_ok;
  logic [15:0]  ta_low;
  logic [31:0]  ta_high;
  logic [31:0]  dest_low;
  logic [15:0]  dest_high;
  logic [31:0]  src_low;
  logic [15:0]  src_high;
  logic [47:0]  ta;
  logic [11:0]  sn;
  logic [3:0]   fn;
  logic [3:0]   tid;
  logic         amsdu;
  logic         bar_multi_tid;
  logic         agr_hit;
  logic [AGR_FIELD_W-1:0] agr_index;
  logic [GEN_W-1:0]       agr_generation;

  logic         stage_valid;
  logic [31:0]  stage_data;
  logic         stage_last;
  logic         stage_first;
  logic [9:0]   start_word;
  logic         frame_accepted;
  logic         frame_record;
  logic [11:0]  body_length;
  logic         info_pending;
  logic         record_pending;
  logic         rollback_pending;

  rx_word_t     word;
  logic         input_stall;
  logic         fire;
  logic         restart_now;
  logic         start_ampdu;
  logic         start_single;
  logic         delimiter_word;
  logic         mpdu_word;
  logic [10:0]  word_index_now;
  logic         aggregated;
  logic [7:0]   delimiter_check;
  logic         delimiter_good;
  logic [11:0]  delimiter_length;
  logic         delimiter_start;
  logic         last_in_ampdu;
  logic         mpdu_last;
  logic         oversize;
  logic         truncated;
  logic         stage_load;
  logic [1:0]   last_bytes_now;
  logic [1:0]   word_bytes;
  logic [31:0]  crc_start;
  logic [31:0]  crc_next;
  logic [12:0]  mpdu_bytes;
  logic [7:0]   word_at;

  logic         is_data;
  logic         is_bar;
  logic         qos;
  logic         four_address;
  logic         ht_control;
  logic [5:0]   body_offset;
  logic [12:0]  header_bytes;
  logic         data_fits;
  logic         bar_fits;
  logic         accepted_now;
  logic         record_now;
  logic [11:0]  body_bytes;

  logic         write_fire;
  logic         verdict;
  logic         fcs_good;
  logic         info_offer;
  logic         record_offer;
  logic         record_held;
  logic         tid_word;

  logic [AGREEMENTS-1:0]  match;
  logic [AGREEMENTS-1:0]  winning_match;
  logic [AGR_FIELD_W-1:0] match_index;
  logic [GEN_W-1:0]       match_generation;

  // Input handshake
  // A word with sop inside a PSDU is held back for one cycle while the old PSDU is closed.
  assign word = rxw_word;
  assign input_stall = (stage_valid && (stage_last || !stage_wr_ready))
                    || info_pending || record_pending;
  assign rxw_ready = !input_stall && !core_rx_down && !(word.sop && (state != STATE_IDLE));
  assign fire = rxw_valid && rxw_ready;
  assign restart_now = rxw_valid && word.sop && (state != STATE_IDLE)
                    && !input_stall && !core_rx_down;

  assign start_ampdu = (state == STATE_IDLE) && word.sop && word.ampdu;
  assign start_single = (state == STATE_IDLE) && word.sop && !word.ampdu;
  assign delimiter_word = fire && ((state == STATE_DELIMITER) || start_ampdu);
  assign mpdu_word = fire && ((state == STATE_MPDU) || start_single);
  assign word_index_now = (state == STATE_MPDU) ? word_index : 11'd0;
  assign aggregated = (state == STATE_MPDU) && psdu_ampdu;

  // Delimiter check
  crc8 u_crc8 (
    .data  (word.data[15:0]),
    .check (delimiter_check)
  );

  assign delimiter_good = (word.data[31:24] == DELIMITER_SIGNATURE)
                       && (word.data[23:16] == delimiter_check);
  assign delimiter_length = word.data[DELIMITER_LENGTH_LSB +: 12];
  assign delimiter_start = delimiter_word && delimiter_good && (delimiter_length != 12'd0)
                        && !word.eop;

  // MPDU word position
  assign last_in_ampdu = word_index_now[9:0] == last_index;
  assign mpdu_last = aggregated ? last_in_ampdu : word.eop;
  assign oversize = !aggregated && word_index_now[10];
  assign truncated = aggregated && word.eop && !last_in_ampdu;
  assign stage_load = mpdu_word && !oversize && !truncated;
  assign last_bytes_now = aggregated ? last_bytes : word.bytes;
  assign word_bytes = mpdu_last ? last_bytes_now : 2'd0;
  assign mpdu_bytes = {1'b0, word_index_now[9:0], 2'b00}
                    + ((last_bytes_now == 2'd0) ? 13'd4 : {11'd0, last_bytes_now});

  for (genvar position = 0; position < 8; position++) begin : g_word_at
    assign word_at[position] = stage_load && (word_index_now == 11'(position));
  end

  // FCS
  assign crc_start = (word_index_now == 11'd0) ? 32'hFFFFFFFF : crc;

  crc32 u_crc32 (
    .state      (crc_start),
    .data       (word.data),
    .bytes      (word_bytes),
    .next_state (crc_next)
  );

  // Frame class from the frame control word
  assign is_data = frame_type == 2'b10;
  assign is_bar = (frame_type == 2'b01) && (subtype == 4'd8);
  assign qos = is_data && subtype[3];
  assign four_address = is_data && to_ds && from_ds;
  assign ht_control = qos && order;
  assign body_offset = 6'd24 + (four_address ? 6'd6 : 6'd0) + (qos ? 6'd2 : 6'd0)
                     + (ht_control ? 6'd4 : 6'd0);
  assign header_bytes = {7'd0, body_offset} + 13'd4;
  assign body_bytes = mpdu_bytes[11:0] - header_bytes[11:0];

  // When the last word is at position 0 the frame class still belongs to the previous MPDU.
  // That does no harm, because four bytes hold no data or BAR frame.
  assign data_fits = mpdu_bytes >= header_bytes;
  assign bar_fits = mpdu_bytes >= 13'd24;
  assign accepted_now = version_ok && ((is_data && data_fits)
                                    || (is_bar && !bar_multi_tid && bar_fits));
  assign record_now = version_ok && is_data && !subtype[2] && (mpdu_bytes > header_bytes);
  assign tid_word = (is_bar && word_at[4]) || (qos && !four_address && word_at[6])
                 || (qos && four_address && word_at[7]);

  // Parse state
  always_ff @(posedge clk) begin
    if (!rst_n || core_rx_down || restart_now) begin
      state <= STATE_IDLE;
    end else if (delimiter_word) begin
      if (word.eop) begin
        state <= STATE_IDLE;
      end else if (delimiter_start) begin
        state <= STATE_MPDU;
      end else begin
        state <= STATE_DELIMITER;
      end
    end else if (mpdu_word) begin
      if (oversize && !word.eop) begin
        state <= STATE_SKIP;
      end else if (oversize || truncated || word.eop) begin
        state <= STATE_IDLE;
      end else if (mpdu_last) begin
        state <= STATE_DELIMITER;
      end else begin
        state <= STATE_MPDU;
      end
    end else if (fire && (state == STATE_SKIP) && word.eop) begin
      state <= STATE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (start_ampdu && fire) begin
      psdu_ampdu <= 1'b1;
    end else if (start_single && fire) begin
      psdu_ampdu <= 1'b0;
    end

    if (tid_word) begin
      tid <= is_bar ? word.data[15:12] : (four_address ? word.data[19:16] : word.data[3:0]);
      amsdu <= !is_bar && (four_address ? word.data[23] : word.data[7]);
      bar_multi_tid <= is_bar && word.data[1];
    end else if (word_at[0]) begin
      tid <= 4'd0;
      amsdu <= 1'b0;
      bar_multi_tid <= 1'b0;
    end

    if (stage_load) begin
      stage_first <= word_at[0];
      stage_last <= mpdu_last;
    end
  end

  // Word counters
  logic count_clock;
  logic length_clock;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (delimiter_start || stage_load),
    .test_enable (test_mode),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    word_index <= delimiter_start ? 11'd0 : word_index_now + 11'd1;
  end

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (delimiter_start),
    .test_enable (test_mode),
    .gated_clk   (length_clock)
  );

  always_ff @(posedge length_clock) begin
    last_index <= 10'((delimiter_length - 12'd1) >> 2);
    last_bytes <= delimiter_length[1:0];
  end

  // CRC register
  logic crc_clock;

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (test_mode),
    .gated_clk   (crc_clock)
  );

  always_ff @(posedge crc_clock) begin
    crc <= crc_next;
  end

  // Header fields
  logic frame_control_clock;
  logic ta_low_clock;
  logic ta_high_clock;
  logic dest_low_clock;
  logic dest_high_clock;
  logic src_low_clock;
  logic src_high_clock;
  logic sequence_clock;
  logic sequence_enable;

  clock_gate u_frame_control_gate (
    .clk         (clk),
    .enable      (word_at[0]),
    .test_enable (test_mode),
    .gated_clk   (frame_control_clock)
  );

  always_ff @(posedge frame_control_clock) begin
    version_ok <= word.data[1:0] == 2'b00;
    frame_type <= word.data[3:2];
    subtype <= word.data[7:4];
    to_ds <= word.data[8];
    from_ds <= word.data[9];
    more_frag <= word.data[10];
    order <= word.data[15];
  end

  // TA is address 2 in every frame kind that is passed on.
  clock_gate u_ta_low_gate (
    .clk         (clk),
    .enable      (word_at[2]),
    .test_enable (test_mode),
    .gated_clk   (ta_low_clock)
  );

  always_ff @(posedge ta_low_clock) begin
    ta_low <= word.data[31:16];
  end

  clock_gate u_ta_high_gate (
    .clk         (clk),
    .enable      (word_at[3]),
    .test_enable (test_mode),
    .gated_clk   (ta_high_clock)
  );

  always_ff @(posedge ta_high_clock) begin
    ta_high <= word.data;
  end

  assign ta = {ta_high, ta_low};

  // DA is address 1, or address 3 with ToDS. SA is taken from TA unless FromDS is set, when it
  // is address 3, or address 4 with ToDS as well.
  clock_gate u_dest_low_gate (
    .clk         (clk),
    .enable      ((word_at[1] && !to_ds) || (word_at[4] && to_ds)),
    .test_enable (test_mode),
    .gated_clk   (dest_low_clock)
  );

  always_ff @(posedge dest_low_clock) begin
    dest_low <= word.data;
  end

  clock_gate u_dest_high_gate (
    .clk         (clk),
    .enable      ((word_at[2] && !to_ds) || (word_at[5] && to_ds)),
    .test_enable (test_mode),
    .gated_clk   (dest_high_clock)
  );

  always_ff @(posedge dest_high_clock) begin
    dest_high <= word.data[15:0];
  end

  clock_gate u_src_low_gate (
    .clk         (clk),
    .enable      (from_ds && ((word_at[4] && !to_ds) || (word_at[6] && to_ds))),
    .test_enable (test_mode),
    .gated_clk   (src_low_clock)
  );

  always_ff @(posedge src_low_clock) begin
    src_low <= word.data;
  end

  clock_gate u_src_high_gate (
    .clk         (clk),
    .enable      (from_ds && ((word_at[5] && !to_ds) || (word_at[7] && to_ds))),
    .test_enable (test_mode),
    .gated_clk   (src_high_clock)
  );

  always_ff @(posedge src_high_clock) begin
    src_high <= word.data[15:0];
  end

  // Sequence control of a data frame, starting sequence control of a BAR
  assign sequence_enable = (word_at[5] && is_data) || (word_at[4] && is_bar);

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (test_mode),
    .gated_clk   (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    fn <= word.data[19:16];
    sn <= word.data[31:20];
  end

  // Agreement lookup
  // The lookup is taken at the last word, so that a set-up or teardown answered while the MPDU
  // was received counts. TA bytes 0 to 3 are compared in every cycle of the MPDU and registered,
  // and bytes 4 and 5 and the TID at the last word. An entry must be valid in both cycles. Its TA
  // is written only while it is invalid, so both parts come from one set-up. Should two entries
  // match, the lowest index wins.
  logic [AGREEMENTS-1:0] low_match;
  logic [AGREEMENTS-1:0] low_match_next;
  logic                  low_match_clock;
  logic                  index_valid;

  always_comb begin
    for (int index = 0; index < AGREEMENTS; index++) begin
      low_match_next[index] = agr_valid[index] && agr_ta[index][31:0] == ta[31:0];
      match[index] = low_match[index] && agr_valid[index] && agr_ta[index][47:32] == ta[47:32]
                     && agr_tid[index] == tid;
    end
  end

  clock_gate u_low_match_gate (
    .clk         (clk),
    .enable      (state == STATE_MPDU),
    .test_enable (test_mode),
    .gated_clk   (low_match_clock)
  );

  always_ff @(posedge low_match_clock) begin
    low_match <= low_match_next;
  end

  assign winning_match = match & (~match + AGREEMENTS'(1));

  always_comb begin
    match_index = '0;
    match_generation = '0;
    index_valid = 1'b0;
    for (int index = 0; index < AGREEMENTS; index++) begin
      match_index = match_index | ({AGR_FIELD_W{winning_match[index]}} & AGR_FIELD_W'(index));
      match_generation = match_generation | ({GEN_W{winning_match[index]}} & agr_gen[index]);
      index_valid = index_valid | (agr_index == AGR_FIELD_W'(index) && agr_valid[index]);
    end
  end

  logic lookup_clock;

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (stage_load && mpdu_last),
    .test_enable (test_mode),
    .gated_clk   (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    agr_index <= match_index;
    agr_generation <= match_generation;
  end

  // A hit is dropped when its agreement becomes invalid before the MPDU enters the update
  // queue, which can take long while the queue is full, so a waiting MPDU never meets a later
  // generation of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agr_hit <= 1'b0;
    end else if (stage_load && mpdu_last) begin
      agr_hit <= (qos || is_bar) && match != '0;
    end else begin
      agr_hit <= agr_hit && index_valid;
    end
  end

  // Stage register
  logic stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (test_mode),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= word.data;
  end

  assign write_fire = stage_valid && stage_wr_ready;
  assign stage_wr_valid = stage_valid;
  assign stage_wr_data = stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n || core_rx_down) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (write_fire) begin
      stage_valid <= 1'b0;
    end
  end

  logic start_clock;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (write_fire && stage_first),
    .test_enable (test_mode),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    start_word <= stage_wr_pointer;
  end

  // Frame summary at the last word
  logic summary_clock;

  clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (stage_load && mpdu_last),
    .test_enable (test_mode),
    .gated_clk   (summary_clock)
  );

  always_ff @(posedge summary_clock) begin
    frame_accepted <= accepted_now;
    frame_record <= accepted_now && record_now;
    body_length <= body_bytes;
  end

  // Verdict
  assign verdict = write_fire && stage_last;
  assign fcs_good = crc == FCS_RESIDUE;
  assign info_offer = verdict && fcs_good && frame_accepted;
  assign record_offer = verdict && fcs_good && frame_record;

  assign info_valid = info_offer || info_pending;
  assign record_held = record_offer || record_pending;

  // A record waits until its info has entered the update queue, because the split result
  // that the splitter returns for it must find that queue entry.
  assign record_valid = record_held && !(info_valid && !info_ready);
  assign stage_commit = record_offer;

  // A rollback after an abort, restart, oversize or truncation comes one cycle late, when no
  // word of the dropped MPDU can still be written.
  assign stage_rollback = (verdict && !record_offer) || rollback_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_pending <= 1'b0;
      record_pending <= 1'b0;
      rollback_pending <= 1'b0;
    end else begin
      info_pending <= info_valid && !info_ready;
      record_pending <= record_held && !(record_valid && record_ready);
      rollback_pending <= core_rx_down || restart_now || (mpdu_word && (oversize || truncated));
    end
  end

  // Outputs
  assign info.kind = is_bar ? KIND_BAR : KIND_DATA;
  assign info.agr_hit = agr_hit;
  assign info.agr_index = agr_index;
  assign info.agr_gen = agr_generation;
  assign info.sn = sn;
  assign info.fn = is_bar ? 4'd0 : fn;
  assign info.more_frag = is_data && more_frag;
  assign info.tid = tid;
  assign info.amsdu = amsdu;
  assign info.has_body = frame_record;

  assign record.start_word = start_word;
  assign record.body_offset = {6'd0, body_offset};
  assign record.body_length = body_length;
  assign record.amsdu = amsdu;
  assign record.dest_addr = {dest_high, dest_low};
  assign record.src_addr = from_ds ? {src_high, src_low} : ta;

  // Event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fcs_error <= 1'b0;
      delimiter_error <= 1'b0;
      oversize_drop <= 1'b0;
      not_data_drop <= 1'b0;
      mpdu_ok <= 1'b0;
    end else begin
      fcs_error <= verdict && !fcs_good;
      delimiter_error <= delimiter_word && !delimiter_good;
      oversize_drop <= mpdu_word && oversize;
      not_data_drop <= verdict && fcs_good && !frame_accepted;
      mpdu_ok <= verdict && fcs_good;
    end
  end

endmodule
