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
  output update_t       update
);

  // Entries are kept in a circular buffer in verdict order. An entry with a body waits for
  // its split result, and one that produced MSDUs then waits for its handle. Split results
  // and handles both arrive in entry order, so each goes to the oldest entry that still
  // waits for one, found by a search from the head. The head leaves as soon as it waits
  // for nothing.

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]        waits_split;
  logic [DEPTH-1:0]        waits_handle;
  logic [DEPTH-1:0]        no_msdu;
  mpdu_info_t [DEPTH-1:0]  entry_info;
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
    mpdu_info_t stored_info;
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
      stored_info <= info;
    end

    always_ff @(posedge handle_clock) begin
      stored_handle <= hnd_data;
    end

    assign entry_info[index] = stored_info;
    assign entry_handle[index] = stored_handle;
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
  // The head is read through a one-hot select and an AND-OR tree rather than a binary mux,
  // which keeps the select fanout and the depth low on the way into defrag. Entries without
  // a handle select no handle bits, so the handle reads as 0 for them.
  mpdu_info_t         head_info;
  logic [15:0]        head_handle;
  logic               head_waits;
  logic               head_no_msdu;

  always_comb begin
    head_info = '0;
    head_handle = 16'd0;
    head_waits = 1'b0;
    head_no_msdu = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      head_info = head_info | (entry_info[index] & {$bits(mpdu_info_t){head_select[index]}});
      head_handle = head_handle | (entry_handle[index] & {16{head_select[index] && entry_info[index].has_body && !no_msdu[index]}});
      head_waits = head_waits | (head_select[index] && (waits_split[index] || waits_handle[index]));
      head_no_msdu = head_no_msdu | (head_select[index] && no_msdu[index]);
    end
  end

  assign update_valid = occupancy != '0 && !head_waits;

  always_comb begin
    update.info = head_info;
    update.no_msdu = head_no_msdu;
    update.handle = head_handle;
    update.defrag = 1'b0;
    update.defrag_ctx = 3'd0;
    update.frag_count = 4'd0;
  end

endmodule
