// Event counters. Per-agreement counters live in one 256x32 memory, updated by a
// four-stage read-modify-write pipeline (issue, fetch, add, done) that takes one
// increment per cycle. A host read enters the same pipeline in a cycle without an
// increment once the walks owed when it came have issued their counts, so it sees
// every increment issued before it. After reset a sweep writes zeros through the
// memory, and an entry it has not reached yet reads as zero.

module counters
  import rro_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   count_valid,
  input  logic [AGR_FIELD_W-1:0] count_agr,
  input  logic [2:0]             count_id,
  input  logic [6:0]             count_amount,
  input  logic [3:0]             owed_walks,
  input  logic                   walk_counted,

  input  logic                   fcs_error,
  input  logic                   delimiter_error,
  input  logic                   oversize_drop,
  input  logic                   not_data_drop,
  input  logic                   malformed_amsdu,
  input  logic                   no_context,
  input  logic                   frag_lost,
  input  logic                   no_agreement,
  input  logic                   mpdu_ok,

  input  logic                   count_rd_valid,
  output logic                   count_rd_ready,
  input  logic [9:0]             count_rd_addr,
  output logic                   count_rd_data_valid,
  output logic [31:0]            count_rd_data,

  output logic                   counters_cleared
);

  localparam int GLOBAL_COUNTERS = 9;
  localparam int USED_WORDS = AGREEMENTS * COUNTERS_PER_AGREEMENT;
  localparam logic [9:0] GLOBAL_BASE = 10'h008;

  // A host read first waits for the counts of every walk that was owed when it came. Walks
  // issue their counts in the order they were queued, so the read counts those walks down and
  // is not held back by later ones.
  logic       read_waiting;
  logic [3:0] read_owed;
  logic [3:0] read_owed_now;
  logic       read_owed_clock;

  assign read_owed_now = read_waiting ? read_owed : owed_walks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= count_rd_valid && !count_rd_ready;
    end
  end

  clock_gate u_read_owed_gate (
    .clk         (clk),
    .enable      (count_rd_valid),
    .test_enable (test_enable),
    .gated_clk   (read_owed_clock)
  );

  always_ff @(posedge read_owed_clock) begin
    read_owed <= read_owed_now - 4'(walk_counted && read_owed_now != '0);
  end

  // request decode
  logic                   read_take;
  logic                   increment_in_range;
  logic [5:0]             read_agr;
  logic [2:0]             read_id;
  logic [9:0]             read_global_offset;
  logic                   read_global_hit;
  logic                   read_memory_hit;
  logic [AGR_FIELD_W-1:0] request_agr;
  logic [2:0]             request_id;
  logic [7:0]             request_word;

  assign count_rd_ready = !count_valid && read_owed_now == '0;
  assign read_take = count_rd_valid && count_rd_ready;
  assign increment_in_range = (int'(count_agr) < AGREEMENTS) && (int'(count_id) < COUNTERS_PER_AGREEMENT);

  assign read_agr = count_rd_addr[8:3];
  assign read_id = count_rd_addr[2:0];
  assign read_global_offset = count_rd_addr - GLOBAL_BASE;
  assign read_global_hit = !count_rd_addr[9] && (int'(read_global_offset) < GLOBAL_COUNTERS);
  assign read_memory_hit = count_rd_addr[9] && (int'(read_agr) < AGREEMENTS) && (int'(read_id) < COUNTERS_PER_AGREEMENT);

  assign request_agr = count_valid ? count_agr : read_agr;
  assign request_id = count_valid ? count_id : read_id;
  // An agreement's counters are consecutive words. The range checks keep the
  // truncated product inside the memory.
  assign request_word = 8'(request_agr) * 8'(COUNTERS_PER_AGREEMENT) + 8'(request_id);

  // issue stage: port 1 read
  logic       issue_valid;
  logic       issue_increment;
  logic       issue_memory;
  logic       issue_global;
  logic [3:0] issue_global_index;
  logic [7:0] issue_address;
  logic [6:0] issue_amount;
  logic       issue_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (count_valid && increment_in_range) || read_take;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (count_valid || count_rd_valid),
    .test_enable (test_enable),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_increment <= count_valid;
    issue_memory <= count_valid || read_memory_hit;
    issue_global <= !count_valid && read_global_hit;
    issue_global_index <= read_global_offset[3:0];
    issue_address <= request_word;
    issue_amount <= count_amount;
  end

  // sweep and write port arbitration
  logic       sweeping;
  logic [7:0] sweep_address;
  logic       sweep_write;
  logic       sweep_clock;
  logic       add_write;

  assign sweep_write = sweeping && !add_write;
  assign counters_cleared = !sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
    end else if (sweep_write && (int'(sweep_address) == USED_WORDS - 1)) begin
      sweeping <= 1'b0;
    end
  end

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sweep_clock)
  );

  always_ff @(posedge sweep_clock) begin
    if (!rst_n) begin
      sweep_address <= 8'd0;
    end else begin
      sweep_address <= sweep_address + 8'd1;
    end
  end

  // The port 1 read is dropped when port 0 writes the same address at the same
  // edge, because the macro leaves that read undefined. The fetch stage then
  // takes the value from the done stage instead.
  logic        issue_unswept;
  logic        issue_collides;
  logic        port1_enable;
  logic [31:0] port1_rdata;
  logic [7:0]  add_address;

  assign issue_unswept = sweeping && (issue_address >= sweep_address);
  assign issue_collides = add_write && (add_address == issue_address);
  assign port1_enable = issue_valid && issue_memory && !issue_unswept && !issue_collides;

  // fetch stage: read data arrives
  logic       fetch_valid;
  logic       fetch_increment;
  logic       fetch_memory;
  logic       fetch_unswept;
  logic       fetch_global;
  logic [3:0] fetch_global_index;
  logic [7:0] fetch_address;
  logic [6:0] fetch_amount;
  logic       fetch_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
    end
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_increment <= issue_increment;
    fetch_memory <= issue_memory;
    fetch_unswept <= issue_unswept;
    fetch_global <= issue_global;
    fetch_global_index <= issue_global_index;
    fetch_address <= issue_address;
    fetch_amount <= issue_amount;
  end

  // global counters
  logic [GLOBAL_COUNTERS-1:0] global_event;
  logic [31:0]                global_count [GLOBAL_COUNTERS];

  assign global_event = {mpdu_ok, no_agreement, frag_lost, no_context, malformed_amsdu,
                         not_data_drop, oversize_drop, delimiter_error, fcs_error};

  for (genvar i = 0; i < GLOBAL_COUNTERS; i++) begin : g_global
    logic        global_clock;
    logic [31:0] count;

    clock_gate u_global_gate (
      .clk         (clk),
      .enable      (global_event[i] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (global_clock)
    );

    always_ff @(posedge global_clock) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign global_count[i] = count;
  end

  // The newest write wins: the add stage writes at this edge, the done stage
  // wrote at the edge of the (possibly dropped) read. Older writes are in the
  // memory already.
  logic        add_valid;
  logic        add_increment;
  logic [6:0]  add_amount;
  logic [31:0] add_data;
  logic [31:0] add_sum;
  logic        done_valid;
  logic [7:0]  done_address;
  logic [31:0] done_value;
  logic [31:0] fetch_data;

  always_comb begin
    if (fetch_global) begin
      fetch_data = global_count[fetch_global_index];
    end else if (!fetch_memory) begin
      fetch_data = 32'd0;
    end else if (add_write && (add_address == fetch_address)) begin
      fetch_data = add_sum;
    end else if (done_valid && (done_address == fetch_address)) begin
      fetch_data = done_value;
    end else if (fetch_unswept) begin
      fetch_data = 32'd0;
    end else begin
      fetch_data = port1_rdata;
    end
  end

  // add stage: port 0 write
  logic add_clock;

  assign add_write = add_valid && add_increment;
  assign add_sum = add_data + 32'(add_amount);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= fetch_valid;
    end
  end

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (add_clock)
  );

  always_ff @(posedge add_clock) begin
    add_increment <= fetch_increment;
    add_address <= fetch_address;
    add_amount <= fetch_amount;
    add_data <= fetch_data;
  end

  assign count_rd_data_valid = add_valid && !add_increment;
  assign count_rd_data = add_data;

  // done stage: last value written
  logic done_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= add_write;
    end
  end

  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (add_write),
    .test_enable (test_enable),
    .gated_clk   (done_clock)
  );

  always_ff @(posedge done_clock) begin
    done_address <= add_address;
    done_value <= add_sum;
  end

  // counter memory
  sram_256x32 u_memory (
    .clk          (clk),
    .port0_enable (add_write || sweeping),
    .port0_write  (add_write || sweeping),
    .port0_mask   (4'b1111),
    .port0_addr   (add_write ? add_address : sweep_address),
    .port0_wdata  (add_write ? add_sum : 32'd0),
    .port0_rdata  (),
    .port1_enable (port1_enable),
    .port1_addr   (issue_address),
    .port1_rdata  (port1_rdata)
  );

endmodule
