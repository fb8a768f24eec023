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
  output slot_entry_t               read_entry
);

  // Global slot g = agreement * 64 + SN mod 64 lives in bank g mod DESC_BANKS, row
  // g / DESC_BANKS, so a walk over consecutive slots visits the banks in turn. Writes take
  // port 0 one cycle after they are offered, reads take port 1 at once, and a read that meets
  // the write of its own address at the same edge takes the write data instead.

  localparam int BANKS = DESC_BANKS;
  localparam int BANK_W = (BANKS > 1) ? $clog2(BANKS) : 1;
  localparam int INDEX_W = AGR_FIELD_W + 6;

  function automatic logic [BANK_W-1:0] bank_of(input logic [INDEX_W-1:0] index);
    return BANK_W'(index % INDEX_W'(BANKS));
  endfunction

  function automatic logic [8:0] row_of(input logic [INDEX_W-1:0] index);
    return 9'(index / INDEX_W'(BANKS));
  endfunction

  // write stage
  logic              pending_valid;
  logic [INDEX_W-1:0] pending_index;
  logic [BANK_W-1:0] pending_bank;
  logic [8:0]        pending_row;
  logic [31:0]       pending_data;
  logic              pending_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_valid;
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

  // read side
  // The bank of each read is kept one-hot, so that the late bank data meets only an AND-OR
  // before it leaves the store. The selects clear in a cycle after no read, so the store
  // gives 0 unless it answers a read.
  logic [BANK_W-1:0] read_bank;
  logic [8:0]        read_row;
  logic [BANKS-1:0]  read_select;
  logic [BANKS-1:0]  bank_select_q;
  logic              bypass_q;
  logic [31:0]       bypass_data;
  logic              bypass_now;
  logic              bypass_clock;

  assign read_bank = bank_of(read_index);
  assign read_row = row_of(read_index);
  assign bypass_now = read_valid && pending_valid && read_index == pending_index;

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

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_now),
    .test_enable (test_enable),
    .gated_clk   (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_data <= pending_data;
  end

  // banks
  logic [BANKS-1:0][31:0] bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = pending_valid && pending_bank == BANK_W'(bank);
    assign bank_read = read_valid && read_bank == BANK_W'(bank);

    sram_512x32 u_bank (
      .clk          (clk),
      .port0_enable (bank_write),
      .port0_write  (bank_write),
      .port0_mask   (4'b1111),
      .port0_addr   (pending_row),
      .port0_wdata  (pending_data),
      /* verilator lint_off PINCONNECTEMPTY */
      .port0_rdata  (),
      /* verilator lint_on PINCONNECTEMPTY */
      .port1_enable (bank_read),
      .port1_addr   (read_row),
      .port1_rdata  (bank_rdata[bank])
    );
  end

  // read data
  always_comb begin
    read_entry = bypass_data & {32{bypass_q}};
    for (int bank = 0; bank < BANKS; bank++) begin
      read_entry = read_entry | (bank_rdata[bank] & {32{bank_select_q[bank]}});
    end
  end

endmodule
