// A-MSDU splitter between the staging buffer and the msdu_ stream
module amsdu_splitter
  import rro_pkg::*;
#(
  parameter int READ_LATENCY = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         record_valid,
  output logic         record_ready,
  input  mpdu_record_t record,

  output logic         stage_rd_valid,
  input  logic         stage_rd_ready,
  output logic [9:0]   stage_rd_addr,
  input  logic         stage_rd_data_valid,
  input  logic [31:0]  stage_rd_data,
  output logic         stage_release_valid,
  output logic [9:0]   stage_release_pointer,

  output logic         msdu_tvalid,
  input  logic         msdu_tready,
  output logic [31:0]  msdu_tdata,
  output logic [3:0]   msdu_tkeep,
  output logic         msdu_tlast,
  output logic         msdu_tuser,

  output logic         split_done,
  output logic         split_no_msdu,
  output logic         malformed_amsdu
);

  // We read every body word by word into a word queue, holding a credit for each request so
  // that its data always finds room. A scanner at the queue input picks up each subframe
  // length as it passes and posts a token, so the output side knows that a subframe is good
  // before its first byte goes out, and which MSDU is the last. The output side shifts bytes
  // through a two-word window, drops length fields and padding, and ends each MPDU on the
  // word the scanner marked as its last.

  localparam int WORD_DEPTH = READ_LATENCY + 8;
  localparam int WORD_W = $clog2(WORD_DEPTH);
  localparam int WORD_COUNT_W = $clog2(WORD_DEPTH + 1);
  localparam int TOKEN_DEPTH = (WORD_DEPTH + 3) / 4;
  localparam int TOKEN_W = (TOKEN_DEPTH > 1) ? $clog2(TOKEN_DEPTH) : 1;
  localparam int TOKEN_COUNT_W = $clog2(TOKEN_DEPTH + 1);
  localparam int ENTRY_DEPTH = 2;
  localparam logic [11:0] AMSDU_MAX_LENGTH = 12'd3839;
  localparam logic [11:0] SUBFRAME_HEADER_LENGTH = 12'd14;

  typedef struct packed {
    logic [9:0]  first_word;
    logic [10:0] last_index;
    logic [9:0]  release_pointer;
    logic [1:0]  lane;
    logic        amsdu;
    logic        skip;
    logic        malformed;
    logic [11:0] body_length;
    logic [47:0] dest_addr;
    logic [47:0] src_addr;
  } body_entry_t;

  typedef struct packed {
    logic        last;
    logic [31:0] data;
  } body_word_t;

  typedef struct packed {
    logic        stop;
    logic        last;
    logic [11:0] length;
  } subframe_token_t;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        last;
    logic        user;
  } beat_t;

  typedef enum logic [2:0] {
    OUT_START   = 3'd0,
    OUT_PREFIX1 = 3'd1,
    OUT_PREFIX2 = 3'd2,
    OUT_HEADER0 = 3'd3,
    OUT_HEADER1 = 3'd4,
    OUT_HEADER2 = 3'd5,
    OUT_DATA    = 3'd6,
    OUT_DRAIN   = 3'd7
  } out_state_e;

  function automatic logic [WORD_W-1:0] word_step(input logic [WORD_W-1:0] index,
                                                   input logic [1:0] amount);
    logic [WORD_W:0] sum;
    sum = {1'b0, index} + {{(WORD_W - 1){1'b0}}, amount};
    if (sum >= WORD_DEPTH[WORD_W:0]) begin
      sum = sum - WORD_DEPTH[WORD_W:0];
    end
    return sum[WORD_W-1:0];
  endfunction

  function automatic logic [TOKEN_W-1:0] token_step(input logic [TOKEN_W-1:0] index);
    logic [TOKEN_W-1:0] result;
    if ({1'b0, index} == TOKEN_DEPTH[TOKEN_W:0] - 1'b1) begin
      result = '0;
    end else begin
      result = index + 1'b1;
    end
    return result;
  endfunction

  // record entries
  body_entry_t [ENTRY_DEPTH-1:0] entry;
  body_entry_t new_entry;
  logic        entry_tail;
  logic        request_pointer;
  logic        scan_pointer;
  logic        output_pointer;
  logic [1:0]  entry_count;
  logic [1:0]  request_count;
  logic        record_push;
  logic        finish;

  logic [11:0] body_start;
  logic [11:0] body_end;
  logic [10:0] body_span;
  logic        body_empty;
  logic        amsdu_bad;

  assign record_ready = entry_count != 2'd2;
  assign record_push = record_valid && record_ready;

  assign body_start = {record.start_word, 2'b00} + record.body_offset;
  assign body_end = body_start + record.body_length;
  assign body_span = 11'(({11'd0, body_start[1:0]} + {1'b0, record.body_length} - 13'd1) >> 2);
  assign body_empty = record.body_length == 12'd0;
  assign amsdu_bad = record.amsdu && (record.body_length < SUBFRAME_HEADER_LENGTH || record.body_length > AMSDU_MAX_LENGTH);

  always_comb begin
    new_entry.first_word = body_start[11:2];
    // The release takes the FCS words along, because a following MPDU of 1,024 words needs
    // the whole buffer free.
    new_entry.release_pointer = 10'((body_end + 12'd7) >> 2);
    new_entry.lane = body_start[1:0];
    new_entry.amsdu = record.amsdu;
    new_entry.skip = body_empty || amsdu_bad;
    new_entry.malformed = amsdu_bad && !body_empty;
    new_entry.body_length = record.body_length;
    new_entry.dest_addr = record.dest_addr;
    new_entry.src_addr = record.src_addr;
    if (body_empty || amsdu_bad) begin
      new_entry.last_index = 11'd0;
    end else begin
      new_entry.last_index = body_span;
    end
  end

  for (genvar index = 0; index < ENTRY_DEPTH; index++) begin : g_entry
    logic entry_clock;
    body_entry_t stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (record_push && entry_tail == index[0]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= new_entry;
    end

    assign entry[index] = stored;
  end

  // staging requests
  logic [10:0] request_index;
  logic        request_accept;
  logic        request_done;
  logic [WORD_COUNT_W-1:0] credit_used;
  logic        request_index_clock;

  assign stage_rd_valid = request_count != 2'd0 && credit_used != WORD_DEPTH[WORD_COUNT_W-1:0];
  assign stage_rd_addr = entry[request_pointer].first_word + request_index[9:0];
  assign request_accept = stage_rd_valid && stage_rd_ready;
  assign request_done = request_accept && request_index == entry[request_pointer].last_index;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_accept || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (request_index_clock)
  );

  always_ff @(posedge request_index_clock) begin
    if (!rst_n) begin
      request_index <= 11'd0;
    end else if (request_done) begin
      request_index <= 11'd0;
    end else begin
      request_index <= request_index + 11'd1;
    end
  end

  // staging read data
  logic        input_valid;
  logic [31:0] input_word;
  logic        input_clock;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (stage_rd_data_valid),
    .test_enable (test_enable),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_word <= stage_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= stage_rd_data_valid;
    end
  end

  // subframe scanner
  logic [10:0] scan_index;
  logic [11:0] subframe_base;
  logic        scan_finished;
  logic [7:0]  previous_top;
  logic [1:0]  scan_lane;
  logic        scan_walks;
  logic [11:0] scan_length;
  logic [9:0]  last_limit;
  logic [9:0]  trailing_limit;
  logic [12:0] fit_room;
  logic [12:0] last_room;
  logic [12:0] trailing_room;
  logic        scan_last_word;
  logic [9:0]  length_index;
  logic        at_length;
  logic [7:0]  length_high;
  logic [7:0]  length_low;
  logic [15:0] subframe_length;
  logic [9:0]  next_word;
  logic        length_fits;
  logic        last_subframe;
  logic        trailing_bytes;
  logic        token_push;
  subframe_token_t new_token;
  logic        scan_clock;
  logic        subframe_clock;

  // subframe_base is the subframe start plus 14, the offset of its first MSDU byte, so it is
  // always 2 modulo 4 and its word index is the word that holds the length field.
  assign scan_last_word = scan_index == entry[scan_pointer].last_index;
  assign length_index = subframe_base[11:2] + {9'd0, scan_lane == 2'd3};
  assign at_length = input_valid && scan_walks && !scan_finished && scan_index == {1'b0, length_index};

  always_comb begin
    case (scan_lane)
      2'd0: begin
        length_high = input_word[7:0];
        length_low = input_word[15:8];
      end
      2'd1: begin
        length_high = input_word[15:8];
        length_low = input_word[23:16];
      end
      2'd2: begin
        length_high = input_word[23:16];
        length_low = input_word[31:24];
      end
      default: begin
        length_high = previous_top;
        length_low = input_word[7:0];
      end
    endcase
  end

  // Each check compares the raw length field with a room figure that was prepared in an
  // earlier cycle, which keeps one carry chain between the input word and the token.
  assign subframe_length = {length_high, length_low};
  assign length_fits = subframe_length[15:12] == 4'd0 && {1'b0, subframe_length[11:0]} <= fit_room;
  assign last_subframe = $signed({4'd0, subframe_length[11:0]}) > $signed({{3{last_room[12]}}, last_room});
  assign trailing_bytes = $signed({4'd0, subframe_length[11:0]}) <= $signed({{3{trailing_room[12]}}, trailing_room});
  assign next_word = 10'(({1'b0, subframe_base} + {1'b0, subframe_length[11:0]} + 13'd15) >> 2);

  assign token_push = at_length;
  assign new_token.stop = !length_fits;
  assign new_token.last = last_subframe;
  assign new_token.length = subframe_length[11:0];

  // The copies follow the scanned entry one cycle late and the rooms two cycles late. The
  // first length field of a body is its fourth word or later, and the next one comes four
  // words after a length field, so they have always settled when it arrives.
  always_ff @(posedge clk) begin
    scan_lane <= entry[scan_pointer].lane;
    scan_walks <= entry[scan_pointer].amsdu && !entry[scan_pointer].skip;
    scan_length <= entry[scan_pointer].body_length;
    last_limit <= 10'(({1'b0, entry[scan_pointer].body_length} - {1'b0, SUBFRAME_HEADER_LENGTH}) >> 2);
    trailing_limit <= 10'(({1'b0, entry[scan_pointer].body_length} - 13'd1) >> 2);
    fit_room <= {1'b0, scan_length} - {1'b0, subframe_base};
    last_room <= {1'b0, last_limit, 2'b00} - {1'b0, subframe_base};
    trailing_room <= {1'b0, trailing_limit, 2'b00} - {1'b0, subframe_base};
  end

  clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (input_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (scan_clock)
  );

  clock_gate u_subframe_gate (
    .clk         (clk),
    .enable      ((input_valid && (scan_last_word || at_length)) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (subframe_clock)
  );

  always_ff @(posedge scan_clock) begin
    if (!rst_n) begin
      scan_index <= 11'd0;
    end else if (scan_last_word) begin
      scan_index <= 11'd0;
    end else begin
      scan_index <= scan_index + 11'd1;
    end
  end

  always_ff @(posedge scan_clock) begin
    previous_top <= input_word[31:24];
  end

  always_ff @(posedge subframe_clock) begin
    if (!rst_n || scan_last_word) begin
      subframe_base <= SUBFRAME_HEADER_LENGTH;
      scan_finished <= 1'b0;
    end else begin
      subframe_base <= {next_word, 2'b10};
      scan_finished <= !length_fits || last_subframe;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_amsdu <= 1'b0;
      stage_release_valid <= 1'b0;
    end else begin
      malformed_amsdu <= (input_valid && scan_index == 11'd0 && entry[scan_pointer].malformed) || (at_length && (!length_fits || (last_subframe && trailing_bytes)));
      stage_release_valid <= input_valid && scan_last_word;
    end
  end

  logic release_clock;

  clock_gate u_release_gate (
    .clk         (clk),
    .enable      (input_valid && scan_last_word),
    .test_enable (test_enable),
    .gated_clk   (release_clock)
  );

  always_ff @(posedge release_clock) begin
    stage_release_pointer <= entry[scan_pointer].release_pointer;
  end

  // word queue
  body_word_t [WORD_DEPTH-1:0] words;
  logic [WORD_W-1:0] word_tail;
  logic [WORD_W-1:0] word_head;
  logic [WORD_W-1:0] word_head_next;
  logic [WORD_COUNT_W-1:0] word_count;
  logic [1:0]  word_pops;
  body_word_t  word0;
  body_word_t  word1;

  for (genvar index = 0; index < WORD_DEPTH; index++) begin : g_word
    logic word_clock;
    body_word_t stored;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (input_valid && word_tail == index[WORD_W-1:0]),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      stored <= {scan_last_word, input_word};
    end

    assign words[index] = stored;
  end

  assign word0 = words[word_head];
  assign word1 = words[word_head_next];

  // subframe tokens
  subframe_token_t [TOKEN_DEPTH-1:0] tokens;
  logic [TOKEN_W-1:0] token_tail;
  logic [TOKEN_W-1:0] token_head;
  logic [TOKEN_COUNT_W-1:0] token_count;
  logic        token_pop;
  subframe_token_t token;

  for (genvar index = 0; index < TOKEN_DEPTH; index++) begin : g_token
    logic token_clock;
    subframe_token_t stored;

    clock_gate u_token_gate (
      .clk         (clk),
      .enable      (token_push && token_tail == index[TOKEN_W-1:0]),
      .test_enable (test_enable),
      .gated_clk   (token_clock)
    );

    always_ff @(posedge token_clock) begin
      stored <= new_token;
    end

    assign tokens[index] = stored;
  end

  assign token = tokens[token_head];

  // queue pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_tail <= 1'b0;
      request_pointer <= 1'b0;
      scan_pointer <= 1'b0;
      output_pointer <= 1'b0;
      entry_count <= 2'd0;
      request_count <= 2'd0;
      credit_used <= '0;
      word_tail <= '0;
      word_head <= '0;
      word_head_next <= WORD_W'(1);
      word_count <= '0;
      token_tail <= '0;
      token_head <= '0;
      token_count <= '0;
    end else begin
      if (record_push) begin
        entry_tail <= !entry_tail;
      end
      if (request_done) begin
        request_pointer <= !request_pointer;
      end
      if (input_valid && scan_last_word) begin
        scan_pointer <= !scan_pointer;
      end
      if (finish) begin
        output_pointer <= !output_pointer;
      end
      entry_count <= entry_count + {1'b0, record_push} - {1'b0, finish};
      request_count <= request_count + {1'b0, record_push} - {1'b0, request_done};
      credit_used <= credit_used + WORD_COUNT_W'(request_accept) - WORD_COUNT_W'(word_pops);
      if (input_valid) begin
        word_tail <= word_step(word_tail, 2'd1);
      end
      word_head <= word_step(word_head, word_pops);
      word_head_next <= word_step(word_head_next, word_pops);
      word_count <= word_count + WORD_COUNT_W'(input_valid) - WORD_COUNT_W'(word_pops);
      if (token_push) begin
        token_tail <= token_step(token_tail);
      end
      if (token_pop) begin
        token_head <= token_step(token_head);
      end
      token_count <= token_count + TOKEN_COUNT_W'(token_push) - TOKEN_COUNT_W'(token_pop);
    end
  end

  // output side
  // Kept in its declared encoding, so that the register keeps its name and its states
  // through synthesis and the equivalence proof can pair it with the RTL.
  (* fsm_encoding = "none" *)
  out_state_e  state;
  out_state_e  state_next;
  logic [1:0]  lane;
  logic [11:0] remaining;
  logic        msdu_last;
  logic        progress_load;
  logic [1:0]  lane_next;
  logic [11:0] remaining_next;
  logic        msdu_last_next;
  logic        progress_clock;

  logic        entry_waiting;
  logic        skid_valid;
  beat_t       skid_beat;
  beat_t       out_beat;
  logic        out_advance;
  logic        out_load;
  logic        out_clock;
  logic        skid_clock;
  logic        space;
  logic        output_empty;
  logic [1:0]  shift_lane;
  logic [63:0] window;
  logic [31:0] shifted;
  logic        push;
  beat_t       push_beat;
  logic        no_msdu_now;

  logic        data_final;
  logic [2:0]  data_bytes;
  logic        data_second;
  logic        data_ready;
  logic        final_beat;
  logic [3:0]  final_bytes;
  logic [3:0]  final_total;
  logic [1:0]  final_pad;
  logic [1:0]  continue_words;
  logic        final_second;
  logic        next_known;
  logic        mpdu_ends;
  logic [3:0]  final_keep;

  assign entry_waiting = entry_count != 2'd0;
  assign output_empty = !msdu_tvalid && !skid_valid;

  assign shift_lane = (state == OUT_START) ? entry[output_pointer].lane : lane;
  assign window = {word1.data, word0.data};
  assign shifted = 32'(window >> {shift_lane, 3'b000});

  assign data_final = remaining <= 12'd4;
  assign data_bytes = data_final ? remaining[2:0] : 3'd4;
  assign data_second = {1'b0, lane} + data_bytes > 3'd4;
  assign data_ready = word_count >= WORD_COUNT_W'(2) || (word_count == WORD_COUNT_W'(1) && !data_second);

  assign final_beat = (state == OUT_HEADER2 && remaining == 12'd0) || (state == OUT_DATA && data_final);
  assign final_bytes = (state == OUT_HEADER2) ? 4'd6 : {1'b0, data_bytes};
  assign final_total = {2'b00, lane} + final_bytes;
  assign final_pad = entry[output_pointer].lane - final_total[1:0];
  assign continue_words = 2'((final_total + {2'b00, final_pad}) >> 2);
  assign final_second = final_total > 4'd4;
  assign next_known = msdu_last || token_count != '0;
  assign mpdu_ends = msdu_last || token.stop;

  always_comb begin
    case (final_bytes)
      4'd1: final_keep = 4'b0001;
      4'd2: final_keep = 4'b0011;
      4'd3: final_keep = 4'b0111;
      default: final_keep = 4'b1111;
    endcase
  end

  always_comb begin
    push = 1'b0;
    push_beat.data = shifted;
    push_beat.keep = 4'b1111;
    push_beat.last = 1'b0;
    push_beat.user = 1'b0;
    word_pops = 2'd0;
    token_pop = 1'b0;
    finish = 1'b0;
    no_msdu_now = 1'b0;
    state_next = state;
    progress_load = 1'b0;
    lane_next = lane;
    remaining_next = remaining;
    msdu_last_next = msdu_last;

    if (final_beat) begin
      if (space && (state == OUT_HEADER2 || data_ready) && next_known) begin
        push = 1'b1;
        push_beat.keep = final_keep;
        push_beat.last = 1'b1;
        push_beat.user = mpdu_ends;
        if (!mpdu_ends) begin
          word_pops = continue_words;
          token_pop = 1'b1;
          progress_load = 1'b1;
          lane_next = entry[output_pointer].lane;
          remaining_next = token.length;
          msdu_last_next = token.last;
          state_next = OUT_HEADER0;
        end else begin
          token_pop = !msdu_last;
          if (word0.last) begin
            word_pops = 2'd1;
            finish = 1'b1;
            state_next = OUT_START;
          end else if (final_second && word1.last) begin
            word_pops = 2'd2;
            finish = 1'b1;
            state_next = OUT_START;
          end else begin
            word_pops = final_total[3:2];
            state_next = OUT_DRAIN;
          end
        end
      end
    end else begin
      case (state)
        OUT_START: begin
          if (entry_waiting) begin
            if (entry[output_pointer].skip) begin
              if (output_empty) begin
                no_msdu_now = 1'b1;
                state_next = OUT_DRAIN;
              end
            end else if (!entry[output_pointer].amsdu) begin
              if (space) begin
                push = 1'b1;
                push_beat.data = entry[output_pointer].dest_addr[31:0];
                progress_load = 1'b1;
                lane_next = entry[output_pointer].lane;
                remaining_next = entry[output_pointer].body_length;
                msdu_last_next = 1'b1;
                state_next = OUT_PREFIX1;
              end
            end else if (token_count != '0) begin
              if (token.stop) begin
                if (output_empty) begin
                  no_msdu_now = 1'b1;
                  token_pop = 1'b1;
                  state_next = OUT_DRAIN;
                end
              end else if (space) begin
                push = 1'b1;
                word_pops = 2'd1;
                token_pop = 1'b1;
                progress_load = 1'b1;
                lane_next = entry[output_pointer].lane;
                remaining_next = token.length;
                msdu_last_next = token.last;
                state_next = OUT_HEADER1;
              end
            end
          end
        end

        OUT_PREFIX1: begin
          if (space) begin
            push = 1'b1;
            push_beat.data = {entry[output_pointer].src_addr[15:0], entry[output_pointer].dest_addr[47:32]};
            state_next = OUT_PREFIX2;
          end
        end

        OUT_PREFIX2: begin
          if (space) begin
            push = 1'b1;
            push_beat.data = entry[output_pointer].src_addr[47:16];
            state_next = OUT_DATA;
          end
        end

        OUT_HEADER0: begin
          if (space) begin
            push = 1'b1;
            word_pops = 2'd1;
            state_next = OUT_HEADER1;
          end
        end

        OUT_HEADER1: begin
          if (space) begin
            push = 1'b1;
            word_pops = 2'd1;
            state_next = OUT_HEADER2;
          end
        end

        OUT_HEADER2: begin
          if (space) begin
            push = 1'b1;
            word_pops = (lane >= 2'd2) ? 2'd2 : 2'd1;
            progress_load = 1'b1;
            lane_next = lane + 2'd2;
            state_next = OUT_DATA;
          end
        end

        OUT_DATA: begin
          if (space && data_ready) begin
            push = 1'b1;
            word_pops = 2'd1;
            progress_load = 1'b1;
            remaining_next = remaining - 12'd4;
          end
        end

        default: begin
          if (word_count != '0) begin
            word_pops = 2'd1;
            if (word0.last) begin
              finish = 1'b1;
              state_next = OUT_START;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OUT_START;
    end else begin
      state <= state_next;
    end
  end

  clock_gate u_progress_gate (
    .clk         (clk),
    .enable      (progress_load),
    .test_enable (test_enable),
    .gated_clk   (progress_clock)
  );

  always_ff @(posedge progress_clock) begin
    lane <= lane_next;
    remaining <= remaining_next;
    msdu_last <= msdu_last_next;
  end

  // output register and skid

  assign space = !skid_valid;
  assign out_advance = !msdu_tvalid || msdu_tready;
  assign out_load = skid_valid || push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msdu_tvalid <= 1'b0;
    end else if (out_advance) begin
      msdu_tvalid <= skid_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_advance) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // msdu_tready reaches the output register only as a hold on its data inputs, because a gate
  // enabled from an input port would sit early in the clock tree and break the skew limit at
  // the port registers. The skid register takes every pushed beat, and it matters only once
  // skid_valid is set.
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_beat <= push_beat;
  end

  always_ff @(posedge out_clock) begin
    if (out_advance || !rst_n) begin
      if (skid_valid) begin
        out_beat.data <= skid_beat.data;
      end else begin
        out_beat.data <= push_beat.data;
      end
    end
  end

  // Sideband bits take a reset so that tlast and tuser are never unknown at the port.
  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      out_beat.keep <= 4'd0;
      out_beat.last <= 1'b0;
      out_beat.user <= 1'b0;
    end else if (out_advance) begin
      if (skid_valid) begin
        out_beat.keep <= skid_beat.keep;
        out_beat.last <= skid_beat.last;
        out_beat.user <= skid_beat.user;
      end else begin
        out_beat.keep <= push_beat.keep;
        out_beat.last <= push_beat.last;
        out_beat.user <= push_beat.user;
      end
    end
  end

  assign msdu_tdata = out_beat.data;
  assign msdu_tkeep = out_beat.keep;
  assign msdu_tlast = out_beat.last;
  assign msdu_tuser = out_beat.user;

  // split results for the update queue
  // They are registered here, because msdu_tready enters at the east edge and the update queue
  // sits there too, while the splitter stands by the staging banks at the west end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_done <= 1'b0;
      split_no_msdu <= 1'b0;
    end else begin
      split_done <= (msdu_tvalid && msdu_tready && msdu_tlast && msdu_tuser) || no_msdu_now;
      split_no_msdu <= no_msdu_now;
    end
  end

endmodule
