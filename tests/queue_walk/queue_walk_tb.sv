`timescale 1ns/1ps

// Update rate of the queue while a release walk reads one descriptor bank
module queue_walk_tb;
  import rro_pkg::*;

  localparam real PERIOD = 13.333;
  localparam int ENTRIES = 24;
  localparam int WALK = 15;
  localparam int LIMIT = 2 * (ENTRIES - 1);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  logic                   info_valid = 1'b0;
  logic                   info_ready;
  mpdu_info_t             info = '0;
  logic                   hnd_ready;
  logic                   update_valid;
  logic                   update_ready = 1'b0;
  update_t                update;
  logic                   write_valid = 1'b0;
  logic [AGR_FIELD_W+5:0] write_index = '0;
  slot_entry_t            write_entry = '0;
  logic                   read_valid = 1'b0;
  logic [AGR_FIELD_W+5:0] read_index = '0;
  slot_entry_t            read_entry;

  logic        queue_write_valid;
  logic        queue_write_taken;
  logic [4:0]  queue_write_entry;
  logic [31:0] queue_write_word;
  logic        queue_read_valid;
  logic        queue_read_done;
  logic [4:0]  queue_read_entry;
  logic [31:0] queue_read_word;

  update_queue u_update_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .info_valid   (info_valid),
    .info_ready   (info_ready),
    .info         (info),
    .split_done   (1'b0),
    .split_no_msdu(1'b0),
    .hnd_valid    (1'b0),
    .hnd_ready    (hnd_ready),
    .hnd_data     (16'd0),
    .update_valid (update_valid),
    .update_ready (update_ready),
    .update       (update),
    .teardown     (1'b0),
    .generation_hold (),
    .write_valid  (queue_write_valid),
    .write_taken  (queue_write_taken),
    .write_entry  (queue_write_entry),
    .write_word   (queue_write_word),
    .read_valid   (queue_read_valid),
    .read_done    (queue_read_done),
    .read_entry   (queue_read_entry),
    .read_word    (queue_read_word)
  );

  descriptor_store u_descriptor_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .write_valid       (write_valid),
    .write_index       (write_index),
    .write_entry       (write_entry),
    .read_valid        (read_valid),
    .read_index        (read_index),
    .read_entry        (read_entry),
    .queue_write_valid (queue_write_valid),
    .queue_write_taken (queue_write_taken),
    .queue_write_entry (queue_write_entry),
    .queue_write_word  (queue_write_word),
    .queue_read_valid  (queue_read_valid),
    .queue_read_done   (queue_read_done),
    .queue_read_entry  (queue_read_entry),
    .queue_read_word   (queue_read_word)
  );

  // engine side
  // The defragmentation unit is not ready in the cycle after it accepts, as in the block.
  logic   draining = 1'b0;
  longint cycle = 0;
  longint first_pop;
  longint last_pop;
  int     pops;
  int     failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    update_ready <= draining && !(update_valid && update_ready);
    if (update_valid && update_ready) begin
      if (update.info.sn != 12'(pops)) begin
        $display("FAIL update %0d carries SN %0d", pops, update.info.sn);
        failures++;
      end
      if (pops == 0)
        first_pop = cycle;
      last_pop = cycle;
      pops++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // slots of the walk
  // Every slot that the walk reads is written first, so that no read meets an unwritten word.
  task automatic fill_slots(input int bank);
    for (int k = 1; k <= WALK; k++) begin
      write_valid = 1'b1;
      write_index = (AGR_FIELD_W + 6)'(DESC_BANKS * k + bank);
      write_entry = 32'(k);
      wait_cycles(1);
      write_valid = 1'b0;
      wait_cycles(1);
    end
    wait_cycles(4);
  endtask

  task automatic scenario(input int bank, input int offset);
    rst_n = 1'b0;
    draining = 1'b0;
    pops = 0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);
    fill_slots(bank);

    // Entries come at most every sixth cycle, as verdicts do, so four go to the cache and
    // the rest to the banks. Slot writes into D0 and D1 in every second cycle leave the
    // queue's write one free cycle in two.
    for (int entry = 0; entry < ENTRIES; entry++) begin
      info = '0;
      info.kind = KIND_DATA;
      info.agr_hit = 1'b1;
      info.agr_index = AGR_FIELD_W'(1 + entry % 4);
      info.sn = 12'(entry);
      info_valid = 1'b1;
      for (int step = 0; step < 6; step++) begin
        write_valid = step % 2 == 0;
        write_index = (AGR_FIELD_W + 6)'(1024 + 4 * ((3 * entry + step / 2) % 32) + step / 2 % 2);
        write_entry = 32'(entry);
        wait_cycles(1);
        info_valid = 1'b0;
      end
      write_valid = 1'b0;
    end
    wait_cycles(8);

    // drain, with the walk starting offset cycles after the drain
    draining = 1'b1;
    wait_cycles(offset);
    for (int k = 1; k <= WALK; k++) begin
      read_valid = 1'b1;
      read_index = (AGR_FIELD_W + 6)'(DESC_BANKS * k + bank);
      wait_cycles(1);
    end
    read_valid = 1'b0;
    wait_cycles(4 * ENTRIES);

    if (pops != ENTRIES) begin
      $display("FAIL bank %0d, walk after %0d cycles: %0d of %0d updates left the queue", bank, offset, pops, ENTRIES);
      failures++;
    end else if (last_pop - first_pop > LIMIT) begin
      $display("FAIL bank %0d, walk after %0d cycles: %0d updates in %0d cycles, %0.2f cycles per update", bank,
               offset, ENTRIES, last_pop - first_pop, real'(last_pop - first_pop) / real'(ENTRIES - 1));
      failures++;
    end else begin
      $display("pass bank %0d, walk after %0d cycles: %0d updates in %0d cycles, %0.2f cycles per update", bank,
               offset, ENTRIES, last_pop - first_pop, real'(last_pop - first_pop) / real'(ENTRIES - 1));
    end
  endtask

  initial begin
    for (int bank = 0; bank < DESC_BANKS; bank++) begin
      for (int offset = 0; offset <= 16; offset++) begin
        scenario(bank, offset);
      end
    end
    if (failures == 0)
      $display("QUEUE WALK PASS");
    else
      $display("QUEUE WALK FAIL in %0d cases", failures);
    $finish;
  end

endmodule
