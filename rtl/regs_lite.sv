// AXI4-Lite channel registers on lite_clk. One write and one read can be held
// at a time, and the one selected by request_write is offered to the core side
// as a level (request_valid) until a single response_valid sample answers it.
// Writes are accepted only with both address and data, so a write is never
// half accepted when the core goes down. While lite_core_down is high no ready
// is raised, and every request held is answered at once with SLVERR.

module regs_lite (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        test_enable,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        irq,

  input  logic        lite_core_down,
  output logic        lite_core_down_ack,

  output logic        lite_toggle,
  output logic        request_valid,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_data,
  output logic        request_full_strobe,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic        interrupt_pending
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // channel events
  logic write_accept;
  logic read_accept;
  logic write_done;
  logic read_done;
  logic response_taken;

  assign write_accept = axil_awvalid && axil_awready && axil_wvalid && axil_wready;
  assign read_accept = axil_arvalid && axil_arready;
  assign write_done = axil_bvalid && axil_bready;
  assign read_done = axil_rvalid && axil_rready;
  assign response_taken = request_valid && response_valid && !lite_core_down;

  // held transfers
  logic write_busy;
  logic write_pending;
  logic read_busy;
  logic read_pending;
  logic write_answer;
  logic read_answer;
  logic write_busy_next;
  logic write_pending_next;
  logic read_busy_next;
  logic read_pending_next;

  assign write_answer = (response_taken && request_write) || (lite_core_down && write_pending);
  assign read_answer = (response_taken && !request_write) || (lite_core_down && read_pending);
  assign write_busy_next = (write_busy && !write_done) || write_accept;
  assign read_busy_next = (read_busy && !read_done) || read_accept;
  assign write_pending_next = (write_pending && !write_answer) || write_accept;
  assign read_pending_next = (read_pending && !read_answer) || read_accept;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      write_busy <= 1'b0;
      write_pending <= 1'b0;
      read_busy <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_busy <= write_busy_next;
      write_pending <= write_pending_next;
      read_busy <= read_busy_next;
      read_pending <= read_pending_next;
    end
  end

  // Write readies rise for one cycle after both valids are seen, so address
  // and data are always taken at the same edge.
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      axil_awready <= !lite_core_down && axil_awvalid && axil_wvalid && !write_busy_next;
      axil_wready <= !lite_core_down && axil_awvalid && axil_wvalid && !write_busy_next;
      axil_arready <= !lite_core_down && !read_busy_next;
    end
  end

  // write and read holding registers
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic        write_full_strobe;
  logic [9:0]  read_addr;
  logic        write_clock;
  logic        read_clock;

  // The holding registers load in every cycle in which their ready is high, with or without
  // the valids, so no gate is enabled from an input port. A ready is high only while its
  // channel holds no transfer, so nothing reads the registers then.
  clock_gate u_write_gate (
    .clk         (lite_clk),
    .enable      (axil_awready),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_addr <= axil_awaddr[11:2];
    write_data <= axil_wdata;
    write_full_strobe <= (axil_wstrb == 4'b1111);
  end

  clock_gate u_read_gate (
    .clk         (lite_clk),
    .enable      (axil_arready),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_addr <= axil_araddr[11:2];
  end

  // request toward the core, alternating when both wait
  logic request_free;

  assign request_free = !request_valid || response_taken;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else if (lite_core_down) begin
      request_valid <= 1'b0;
    end else if (request_free) begin
      request_valid <= write_pending_next || read_pending_next;
      if (write_pending_next && read_pending_next) begin
        request_write <= !request_write;
      end else begin
        request_write <= write_pending_next;
      end
    end
  end

  assign request_addr = request_write ? write_addr : read_addr;
  assign request_data = write_data;
  assign request_full_strobe = write_full_strobe;

  // write response
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      axil_bvalid <= 1'b0;
    end else if (write_answer) begin
      axil_bvalid <= 1'b1;
    end else if (write_done) begin
      axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      axil_bresp <= RESP_OKAY;
    end else if (write_answer) begin
      axil_bresp <= lite_core_down ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // read response
  logic rdata_clock;

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      axil_rvalid <= 1'b0;
    end else if (read_answer) begin
      axil_rvalid <= 1'b1;
    end else if (read_done) begin
      axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      axil_rresp <= RESP_OKAY;
    end else if (read_answer) begin
      axil_rresp <= lite_core_down ? RESP_SLVERR : RESP_OKAY;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (lite_clk),
    .enable      (read_answer),
    .test_enable (test_enable),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    axil_rdata <= lite_core_down ? 32'd0 : response_data;
  end

  // The interrupt output drops as soon as the lite reset asserts, like the
  // handshake outputs, so it resets asynchronously too.
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= interrupt_pending;
    end
  end

  // phase toggle and core-down acknowledge
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      lite_toggle <= 1'b0;
      lite_core_down_ack <= 1'b0;
    end else begin
      lite_toggle <= !lite_toggle;
      lite_core_down_ack <= lite_core_down && !write_pending_next && !read_pending_next;
    end
  end

endmodule
