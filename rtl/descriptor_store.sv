// Slot entries of the reorder core in DESC_BANKS interleaved 512x32 banks
module descriptor_store
  import rro_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      write_valid,
  input  logic [AGR_FIELD_W+5:0]    write_index,
  input  slot_entry_t               write_entry,

  input  logic                      read_valid,
  input  logic [AGR_FIELD_W+5:0]    read_index,
  output slot_entry_t               read_entry,

  input  logic                      queue_write_valid,
  output logic                      queue_write_taken,
  input  logic [4:0]                queue_write_entry,
  input  logic [31:0]               queue_write_word,
  input  logic                      queue_read_valid,
  output logic                      queue_read_done,
  input  logic [4:0]                queue_read_entry,
  output logic [31:0]               queue_read_word
);

  // Global slot g = agreement * 64 + SN mod 64 lives in bank g mod DESC_BANKS, row
  // g / DESC_BANKS, so a walk over consecutive slots visits the banks in turn. Each bank takes
  // writes on port 0 and release reads on port 1. A write passes the write register beside the
  // engine and its bank's own register, and reaches port 0 at the edge after that, so every
  // write takes the same three edges and nothing waits. A read takes port 1 at once and sees
  // both writes still in flight through a bypass.

  localparam int BANKS = DESC_BANKS;
  localparam int BANK_W = (BANKS > 1) ? $clog2(BANKS) : 1;
  localparam int INDEX_W = AGR_FIELD_W + 6;

  function automatic logic [BANK_W-1:0] bank_of(input logic [INDEX_W-1:0] index);
    return BANK_W'(index % INDEX_W'(BANKS));
  endfunction

  function automatic logic [8:0] row_of(input logic [INDEX_W-1:0] index);
    return 9'(index / INDEX_W'(BANKS));
  endfunction

  // The update queue keeps a copy of each spilled word in D0 and in D1, in the rows past the
  // slots. A release read takes port 1 of one bank at most, so one of the two copies is free
  // to read in every cycle.
  localparam int QUEUE_FIRST = 0;
  localparam int QUEUE_SECOND = 1;

  logic [BANK_W-1:0] read_bank;
  logic [8:0]        read_row;

  assign read_bank = bank_of(read_index);
  assign read_row = row_of(read_index);

  // write register beside the engine
  // The engine decides a write late in its cycle B, from bitmap data that arrives after the
  // falling edge, so the write is registered here before it travels to banks that stand up
  // to 1.8 mm apart. The engine writes only in cycle B, so the register keeps each write for
  // the cycle after as well, while the write sits in its bank's register.
  logic               pending_valid;
  logic               pending_held;
  logic [INDEX_W-1:0] pending_index;
  logic [BANK_W-1:0]  pending_bank;
  logic [8:0]         pending_row;
  logic [31:0]        pending_data;
  logic               pending_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_held <= 1'b0;
    end else begin
      pending_valid <= write_valid;
      pending_held <= pending_valid;
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_index <= write_index;
    pending_bank <= bank_of(write_index);
    pending_row <= row_of(write_index);
    pending_data <= write_entry;
  end

  // one write in flight
  // The bypass below compares a read with the write register alone, which is exact only while
  // no writes are offered in consecutive cycles. A run that breaks this stops here.
  one_write_in_flight: assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && $past(write_valid)))
    else $error("descriptor store: writes offered in two consecutive cycles");

  // update-queue turns
  // The queue's write waits only for a slot write that loads D0's or D1's bank register in the
  // same cycle, which comes at most every second cycle, and then enters both at once. Its read
  // request is registered beside each bank, like a write, and in the next cycle it goes to D1
  // while the release read may be in D0 and to D0 otherwise. With four banks that choice is
  // index bit 0 alone, so the late release row meets one gate at the macro and no decode.
  logic       queue_second;
  logic       queue_issued;
  logic       queue_from_second;
  logic [8:0] queue_write_row;
  logic [8:0] queue_read_row;

  if (BANKS == 4) begin : g_queue_pick_bit
    assign queue_second = !read_index[0];
  end else begin : g_queue_pick_bank
    assign queue_second = read_bank == BANK_W'(QUEUE_FIRST);
  end

  assign queue_write_row = 9'(QUEUE_ROW) + 9'(queue_write_entry);
  assign queue_read_row = 9'(QUEUE_ROW) + 9'(queue_read_entry);

  if (QUEUE_IN_BANKS) begin : g_queue_turns
    assign queue_write_taken = queue_write_valid && !(pending_valid && (pending_bank == BANK_W'(QUEUE_FIRST) || pending_bank == BANK_W'(QUEUE_SECOND)));

    // read request and grant, registered
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_issued <= 1'b0;
        queue_read_done <= 1'b0;
      end else begin
        queue_issued <= queue_read_valid;
        queue_read_done <= queue_issued;
      end
    end

    always_ff @(posedge clk) begin
      if (queue_issued) begin
        queue_from_second <= queue_second;
      end
    end
  end else begin : g_queue_in_flops
    assign queue_write_taken = 1'b0;
    assign queue_issued = 1'b0;
    assign queue_read_done = 1'b0;
    assign queue_from_second = 1'b0;
  end

  // banks with their write registers
  // Each bank register stands where the write nets reach its bank, and drives port 0 at the
  // next edge.
  logic [BANKS-1:0][31:0] bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        bank_load;
    logic        bank_write;
    logic [8:0]  bank_row;
    logic [31:0] bank_data;
    logic        bank_clock;
    logic        bank_read;
    logic        queue_write;
    logic        queue_read;
    logic        port_read;
    logic [8:0]  port_read_row;
    logic [8:0]  queue_row_here;
    logic        queue_request_here;

    localparam bit QUEUE_COPY = QUEUE_IN_BANKS && (bank == QUEUE_FIRST || bank == QUEUE_SECOND);
    localparam bit SECOND_COPY = bank == QUEUE_SECOND;

    assign bank_load = pending_valid && pending_bank == BANK_W'(bank);
    assign bank_read = read_valid && read_bank == BANK_W'(bank);
    assign queue_write = QUEUE_COPY && queue_write_taken;
    assign queue_read = QUEUE_COPY && queue_request_here && queue_second == SECOND_COPY;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_write <= 1'b0;
      end else begin
        bank_write <= bank_load || queue_write;
      end
    end

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_load || queue_write),
      .test_enable (test_enable),
      .gated_clk   (bank_clock)
    );

    // Only the queue's banks select, because synthesis cannot see that another bank's gate
    // opens on slot writes alone, and the queue's write nets would then reach every bank.
    always_ff @(posedge bank_clock) begin
      bank_row <= bank_load || !QUEUE_COPY ? pending_row : queue_write_row;
      bank_data <= bank_load || !QUEUE_COPY ? pending_data : queue_write_word;
    end

    // queue request beside the bank
    if (QUEUE_COPY) begin : g_queue_row
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_request_here <= 1'b0;
        end else begin
          queue_request_here <= queue_read_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (queue_read_valid) begin
          queue_row_here <= queue_read_row;
        end
      end
    end else begin : g_no_queue_row
      assign queue_request_here = 1'b0;
      assign queue_row_here = read_row;
    end

    // The row select is the queue's early bank choice, never the release read's bank decode.
    assign port_read = bank_read || queue_read;
    assign port_read_row = !QUEUE_COPY || queue_second != SECOND_COPY ? read_row : queue_row_here;

    sram_512x32_write_read u_bank (
      .clk          (clk),
      .write_enable (bank_write),
      .write_addr   (bank_row),
      .write_data   (bank_data),
      .read_enable  (port_read),
      .read_addr    (port_read_row),
      .read_data    (bank_rdata[bank])
    );
  end

  // queue read data
  // The copy is taken from the two banks' outputs ahead of the release data's select, and its
  // select is a register, because the data arrives after the falling edge.
  if (QUEUE_IN_BANKS) begin : g_queue_data
    assign queue_read_word = queue_from_second ? bank_rdata[QUEUE_SECOND] : bank_rdata[QUEUE_FIRST];
  end else begin : g_queue_no_data
    assign queue_read_word = '0;
  end

  // read side
  // A read misses two writes: the one in the write register, which reaches the macro an edge
  // after the read, and the one in the bank registers, which the macro takes at the read's
  // own edge and for which it returns no defined data. The write register still holds the
  // second one, since writes come at most every second cycle, so the bypass compares with it
  // alone. The bank of each read is kept one-hot, so that the late bank data meets only an
  // AND-OR before it leaves the store. The selects clear in a cycle after no read, so the
  // store gives 0 unless it answers a read.
  logic             bypass_now;
  logic [BANKS-1:0] read_select;
  logic [BANKS-1:0] bank_select_q;
  logic             bypass_q;
  logic [31:0]      bypass_data;
  logic             bypass_clock;

  assign bypass_now = read_valid && (pending_valid || pending_held) && read_index == pending_index;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_select
    assign read_select[bank] = read_bank == BANK_W'(bank) && !bypass_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select_q <= '0;
      bypass_q <= 1'b0;
    end else begin
      bank_select_q <= read_valid ? read_select : '0;
      bypass_q <= bypass_now;
    end
  end

  // The bypass register loads while any write is in flight, so the late read index reaches
  // only bypass_q and the selects, and no clock gate.
  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (pending_valid || pending_held),
    .test_enable (test_enable),
    .gated_clk   (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_data <= pending_data;
  end

  // read data
  always_comb begin
    read_entry = bypass_data & {32{bypass_q}};
    for (int bank = 0; bank < BANKS; bank++) begin
      read_entry = read_entry | (bank_rdata[bank] & {32{bank_select_q[bank]}});
    end
  end

endmodule
