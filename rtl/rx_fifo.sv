// PHY receive FIFO, rx_clk to core_clk.
//
// The sixteen entries are the PHY input registers. While phy_ready is high the entry at the
// write pointer takes the PHY inputs at every rx_clk edge, and the Gray write pointer moves
// past it at the edge that accepts a word, so no entry is written while the core can read it.
// The core side compares the synchronized write pointer with its read pointer and presents the
// entry at the read pointer without a register, so rxw_valid rises no later than the third
// core_clk edge after the rx_clk edge that accepted the word.
module rx_fifo
  import rro_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_core_down,
  input  logic        rx_write_clear,
  output logic        rx_core_down_ack,
  input  logic        test_mode,

  input  logic        phy_valid,
  output logic        phy_ready,
  input  logic [31:0] phy_data,
  input  logic        phy_sop,
  input  logic        phy_eop,
  input  logic [1:0]  phy_bytes,
  input  logic        phy_ampdu,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rx_down,
  input  logic        core_rx_flush,
  output logic        core_rx_down_ack,

  output logic        rxw_valid,
  input  logic        rxw_ready,
  output rx_word_t    rxw_word
);

  localparam int DEPTH = 16;

  rx_word_t    entries [DEPTH];
  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  write_binary_next;
  logic [4:0]  write_gray_next;
  logic [4:0]  write_gray_synced;
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  read_binary_next;
  logic [4:0]  read_gray_synced;
  logic        write_fire;
  logic        full_next;
  logic        read_fire;
  logic        read_pointer_enable;
  logic        read_pointer_clock;
  rx_word_t    phy_word;

  // Write side
  assign phy_word.data = phy_data;
  assign phy_word.sop = phy_sop;
  assign phy_word.eop = phy_eop;
  assign phy_word.bytes = phy_bytes;
  assign phy_word.ampdu = phy_ampdu;

  assign write_fire = phy_valid && phy_ready;

  // The entry at the pointer is free while phy_ready is high, so it is clocked then whatever
  // phy_valid says. A gate enabled from an input port would sit early in the clock tree and
  // break the skew limit at the port registers.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic     entry_clock;
    rx_word_t entry;

    clock_gate u_entry_gate (
      .clk         (rx_clk),
      .enable      (phy_ready && (write_binary[3:0] == 4'(index))),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= phy_word;
    end

    assign entries[index] = entry;
  end

  // Write pointer
  // The pointer is cleared by rx_write_clear rather than by the domain reset, so that it never
  // jumps while the core side may still read. It runs on the free clock and holds through its
  // increment, which keeps phy_valid off every clock enable.
  assign write_binary_next = write_binary + 5'(write_fire);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge rx_clk) begin
    if (rx_write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_sync
    sync_2ff u_sync (
      .clk      (rx_clk),
      .rst_n    (rx_rst_n),
      .async_in (read_gray[bit_index]),
      .sync_out (read_gray_synced[bit_index])
    );
  end

  // Ready and acknowledge
  // phy_ready looks at the pointer after this edge's write, so a word accepted on the next
  // edge always finds a free entry.
  assign full_next = write_gray_next == {~read_gray_synced[4:3], read_gray_synced[2:0]};

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      phy_ready <= 1'b0;
      rx_core_down_ack <= 1'b0;
    end else begin
      phy_ready <= !full_next && !rx_core_down;
      rx_core_down_ack <= rx_core_down;
    end
  end

  // Read side
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_sync
    sync_2ff u_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .async_in (write_gray[bit_index]),
      .sync_out (write_gray_synced[bit_index])
    );
  end

  assign rxw_valid = (read_gray != write_gray_synced) && !core_rx_flush;
  assign rxw_word = entries[read_binary[3:0]];
  assign read_fire = rxw_valid && rxw_ready;
  assign read_binary_next = read_binary + 5'd1;
  assign read_pointer_enable = read_fire || core_rx_flush;

  clock_gate u_read_pointer_gate (
    .clk         (core_clk),
    .enable      (read_pointer_enable),
    .test_enable (test_mode),
    .gated_clk   (read_pointer_clock)
  );

  // core_rx_flush stays high through every core reset, so it also serves as the read
  // pointer's reset.
  always_ff @(posedge read_pointer_clock) begin
    if (core_rx_flush) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_rx_down_ack <= 1'b0;
    end else begin
      core_rx_down_ack <= core_rx_down;
    end
  end

endmodule
