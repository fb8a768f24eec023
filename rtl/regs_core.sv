// Register file on core_clk. It serves the request level from the lite side
// one at a time: local registers in the first cycle, table reads and agreement
// commands once the reorder engine has served them, and counter reads through
// the counters unit. The answer is a one-cycle pulse on response_valid, placed
// in a core cycle that ends on a lite_clk edge, which we know from the lite
// side's toggle register.

module regs_core
  import rro_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   test_enable,

  input  logic                   lite_toggle,
  input  logic                   request_valid,
  input  logic                   request_write,
  input  logic [9:0]             request_addr,
  input  logic [31:0]            request_data,
  input  logic                   request_full_strobe,
  output logic                   response_valid,
  output logic [31:0]            response_data,
  output logic                   interrupt_pending,

  input  logic                   core_lite_down,
  output logic                   core_lite_down_ack,

  output logic                   cmd_valid,
  input  logic                   cmd_ready,
  output logic [AGR_FIELD_W-1:0] cmd_agr,
  output logic                   cmd_setup,
  output logic                   cmd_teardown,
  input  logic [1:0]             cmd_field,
  output logic [31:0]            cmd_word,

  output logic                   table_rd_request,
  output logic [AGR_FIELD_W-1:0] table_rd_agr,
  output logic [1:0]             table_rd_field,
  input  logic                   table_rd_done,
  input  logic [31:0]            table_rd_data,

  output logic                   count_rd_valid,
  input  logic                   count_rd_ready,
  output logic [9:0]             count_rd_addr,
  input  logic                   count_rd_data_valid,
  input  logic [31:0]            count_rd_data,
  input  logic                   counters_cleared,

  input  logic                   fcs_error,
  input  logic                   delimiter_error,
  input  logic                   oversize_drop,
  input  logic                   malformed_amsdu,
  input  logic                   defrag_no_context,
  input  logic                   timeout,
  input  logic                   no_agreement,

  output logic                   timeout_tick
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_PARAMS = 10'h001;
  localparam logic [9:0] ADDR_TICK = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_GLOBAL_FIRST = 10'h008;
  localparam logic [9:0] ADDR_GLOBAL_LAST = 10'h010;
  localparam logic [9:0] ADDR_AGR_TA_LO = 10'h040;
  localparam logic [9:0] ADDR_AGR_TA_HI = 10'h041;
  localparam logic [9:0] ADDR_AGR_CFG = 10'h042;
  localparam logic [9:0] ADDR_AGR_CMD = 10'h043;

  localparam logic [31:0] ID_VALUE = 32'h52524F01;
  localparam logic [31:0] PARAMS_VALUE = {12'd0, 4'(COUNTERS_PER_AGREEMENT), 4'(DEFRAG_CONTEXTS),
                                          4'(DESC_BANKS), 8'(AGREEMENTS)};
  localparam logic [15:0] TICK_RESET = 16'd1023;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_TABLE,
    STATE_COUNTER_REQUEST,
    STATE_COUNTER_WAIT,
    STATE_COMMAND,
    STATE_RESPOND
  } state_e;

  // Kept in its declared encoding, so that the register keeps its name and its states
  // through synthesis and the equivalence proof can pair it with the RTL.
  (* fsm_encoding = "none" *)
  state_e state;

  // lite phase
  logic toggle_seen;
  logic lite_cycle_start;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= lite_toggle;
    end
  end

  assign lite_cycle_start = lite_toggle ^ toggle_seen;

  // request decode
  logic request_live;
  logic request_start;
  logic access_counter;
  logic access_table;
  logic access_command;
  logic write_enable;

  assign request_live = request_valid && !core_lite_down;
  assign request_start = (state == STATE_IDLE) && request_live && !response_valid;
  assign access_counter = !request_write
                          && (request_addr[9] || ((request_addr >= ADDR_GLOBAL_FIRST) && (request_addr <= ADDR_GLOBAL_LAST)));
  assign access_table = !request_write && (request_addr[9:8] == 2'b01);
  assign write_enable = request_start && request_write && request_full_strobe;
  assign access_command = request_write && request_full_strobe && (request_addr == ADDR_AGR_CMD)
                          && (request_data[8] != request_data[9])
                          && (int'(request_data[5:0]) < AGREEMENTS);

  // configuration registers
  logic [15:0] tick_cycles;
  logic [31:0] agr_ta_low;
  logic [15:0] agr_ta_high;
  logic [3:0]  agr_tid;
  logic [11:0] agr_ssn;
  logic [5:0]  agr_size_m1;
  logic [11:0] agr_timeout;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic        tick_clock;
  logic        ta_low_clock;
  logic        ta_high_clock;
  logic        cfg_clock;

  clock_gate u_tick_gate (
    .clk         (core_clk),
    .enable      ((write_enable && (request_addr == ADDR_TICK)) || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (tick_clock)
  );

  always_ff @(posedge tick_clock) begin
    if (!core_rst_n) begin
      tick_cycles <= TICK_RESET;
    end else begin
      tick_cycles <= request_data[15:0];
    end
  end

  clock_gate u_ta_low_gate (
    .clk         (core_clk),
    .enable      ((write_enable && (request_addr == ADDR_AGR_TA_LO)) || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (ta_low_clock)
  );

  always_ff @(posedge ta_low_clock) begin
    if (!core_rst_n) begin
      agr_ta_low <= 32'd0;
    end else begin
      agr_ta_low <= request_data;
    end
  end

  clock_gate u_ta_high_gate (
    .clk         (core_clk),
    .enable      ((write_enable && (request_addr == ADDR_AGR_TA_HI)) || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (ta_high_clock)
  );

  always_ff @(posedge ta_high_clock) begin
    if (!core_rst_n) begin
      agr_ta_high <= 16'd0;
      agr_tid <= 4'd0;
    end else begin
      agr_ta_high <= request_data[15:0];
      agr_tid <= request_data[19:16];
    end
  end

  clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      ((write_enable && (request_addr == ADDR_AGR_CFG)) || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    if (!core_rst_n) begin
      agr_ssn <= 12'd0;
      agr_size_m1 <= 6'd0;
      agr_timeout <= 12'd0;
    end else begin
      agr_ssn <= request_data[11:0];
      agr_size_m1 <= request_data[17:12];
      agr_timeout <= request_data[31:20];
    end
  end

  // interrupt status and enable
  logic [6:0] irq_event;
  logic [6:0] irq_clear;

  assign irq_event = {no_agreement, timeout, defrag_no_context, malformed_amsdu,
                      oversize_drop, delimiter_error, fcs_error};
  assign irq_clear = (write_enable && (request_addr == ADDR_IRQ_STATUS)) ? request_data[6:0] : 7'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_status <= 7'd0;
      irq_enable <= 7'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (write_enable && (request_addr == ADDR_IRQ_ENABLE)) begin
        irq_enable <= request_data[6:0];
      end
    end
  end

  assign interrupt_pending = |(irq_status & irq_enable);

  // timeout tick
  logic [15:0] tick_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tick_count <= 16'd0;
      timeout_tick <= 1'b0;
    end else if (tick_count >= tick_cycles) begin
      tick_count <= 16'd0;
      timeout_tick <= 1'b1;
    end else begin
      tick_count <= tick_count + 16'd1;
      timeout_tick <= 1'b0;
    end
  end

  // access sequencer
  logic respond_now;
  logic command_done;

  assign respond_now = lite_cycle_start;
  assign command_done = cmd_valid && cmd_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
      response_valid <= 1'b0;
      core_lite_down_ack <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      core_lite_down_ack <= core_lite_down && (state == STATE_IDLE);
      case (state)
        STATE_IDLE: begin
          if (request_start) begin
            if (access_counter) begin
              state <= STATE_COUNTER_REQUEST;
            end else if (access_table) begin
              state <= STATE_TABLE;
            end else if (access_command) begin
              state <= STATE_COMMAND;
            end else if (respond_now) begin
              response_valid <= 1'b1;
            end else begin
              state <= STATE_RESPOND;
            end
          end
        end

        STATE_TABLE: begin
          if (!request_live) begin
            state <= STATE_IDLE;
          end else if (table_rd_done) begin
            state <= STATE_RESPOND;
          end
        end

        // A read taken by the counters unit is always waited for, so that its
        // late data can never answer a later request.
        STATE_COUNTER_REQUEST: begin
          if (count_rd_ready) begin
            state <= STATE_COUNTER_WAIT;
          end else if (!request_live) begin
            state <= STATE_IDLE;
          end
        end

        STATE_COUNTER_WAIT: begin
          if (count_rd_data_valid) begin
            if (!request_live) begin
              state <= STATE_IDLE;
            end else if (respond_now) begin
              response_valid <= 1'b1;
              state <= STATE_IDLE;
            end else begin
              state <= STATE_RESPOND;
            end
          end
        end

        // A command is never dropped once it has been offered, because the engine may already
        // have torn down the agreement of a set-up. Lite down waits for it through the acknowledge.
        STATE_COMMAND: begin
          if (command_done && !request_live) begin
            state <= STATE_IDLE;
          end else if (command_done && respond_now) begin
            response_valid <= 1'b1;
            state <= STATE_IDLE;
          end else if (command_done) begin
            state <= STATE_RESPOND;
          end
        end

        STATE_RESPOND: begin
          if (!request_live) begin
            state <= STATE_IDLE;
          end else if (respond_now) begin
            response_valid <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // read data
  logic [31:0] local_data;
  logic        table_present;
  logic        response_load;
  logic        response_clock;

  always_comb begin
    case (request_addr)
      ADDR_ID:         local_data = ID_VALUE;
      ADDR_PARAMS:     local_data = PARAMS_VALUE;
      ADDR_TICK:       local_data = {16'd0, tick_cycles};
      ADDR_IRQ_STATUS: local_data = {25'd0, irq_status};
      ADDR_IRQ_ENABLE: local_data = {25'd0, irq_enable};
      ADDR_AGR_TA_LO:  local_data = agr_ta_low;
      ADDR_AGR_TA_HI:  local_data = {12'd0, agr_tid, agr_ta_high};
      ADDR_AGR_CFG:    local_data = {agr_timeout, 2'd0, agr_size_m1, agr_ssn};
      default:         local_data = 32'd0;
    endcase
  end

  assign table_present = int'(request_addr[7:2]) < AGREEMENTS;

  assign response_load = (request_start && !access_counter && !access_table)
                         || ((state == STATE_TABLE) && table_rd_done)
                         || ((state == STATE_COUNTER_WAIT) && count_rd_data_valid);

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (response_load),
    .test_enable (test_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (state == STATE_COUNTER_WAIT) begin
      response_data <= count_rd_data;
    end else if (state == STATE_TABLE) begin
      response_data <= table_present ? table_rd_data : 32'd0;
    end else begin
      response_data <= local_data;
    end
  end

  // agreement command
  assign cmd_valid = (state == STATE_COMMAND) && counters_cleared;
  assign cmd_agr = request_data[5:0];
  assign cmd_setup = request_data[8];
  assign cmd_teardown = request_data[9];

  // set-up values, one staging register at a time as the reorder engine asks for them
  always_comb begin
    case (cmd_field)
      2'd0:    cmd_word = agr_ta_low;
      2'd1:    cmd_word = {12'd0, agr_tid, agr_ta_high};
      default: cmd_word = {agr_timeout, 2'd0, agr_size_m1, agr_ssn};
    endcase
  end

  // table and counter reads
  assign table_rd_request = (state == STATE_TABLE);
  assign table_rd_agr = request_addr[7:2];
  assign table_rd_field = request_addr[1:0];
  assign count_rd_valid = (state == STATE_COUNTER_REQUEST);
  assign count_rd_addr = request_addr;

endmodule
