// Host registers: AXI4-Lite channel side on lite_clk, register file on core_clk

module regs
  import rro_pkg::*;
(
  input  logic                   lite_clk,
  input  logic                   lite_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   test_enable,

  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [11:0]            axil_awaddr,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  output logic [1:0]             axil_bresp,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  input  logic [11:0]            axil_araddr,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,
  output logic                   irq,

  input  logic                   lite_core_down,
  output logic                   lite_core_down_ack,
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

  logic        lite_toggle;
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_data;
  logic        request_full_strobe;
  logic        response_valid;
  logic [31:0] response_data;
  logic        interrupt_pending;

  regs_lite u_lite (
    .lite_clk            (lite_clk),
    .lite_rst_n          (lite_rst_n),
    .test_enable         (test_enable),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .irq                 (irq),
    .lite_core_down      (lite_core_down),
    .lite_core_down_ack  (lite_core_down_ack),
    .lite_toggle         (lite_toggle),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_data        (request_data),
    .request_full_strobe (request_full_strobe),
    .response_valid      (response_valid),
    .response_data       (response_data),
    .interrupt_pending   (interrupt_pending)
  );

  regs_core u_core (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .test_enable           (test_enable),
    .lite_toggle           (lite_toggle),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_addr          (request_addr),
    .request_data          (request_data),
    .request_full_strobe   (request_full_strobe),
    .response_valid        (response_valid),
    .response_data         (response_data),
    .interrupt_pending     (interrupt_pending),
    .core_lite_down        (core_lite_down),
    .core_lite_down_ack    (core_lite_down_ack),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_agr               (cmd_agr),
    .cmd_setup             (cmd_setup),
    .cmd_teardown          (cmd_teardown),
    .cmd_field             (cmd_field),
    .cmd_word              (cmd_word),
    .table_rd_request      (table_rd_request),
    .table_rd_agr          (table_rd_agr),
    .table_rd_field        (table_rd_field),
    .table_rd_done         (table_rd_done),
    .table_rd_data         (table_rd_data),
    .count_rd_valid        (count_rd_valid),
    .count_rd_ready        (count_rd_ready),
    .count_rd_addr         (count_rd_addr),
    .count_rd_data_valid   (count_rd_data_valid),
    .count_rd_data         (count_rd_data),
    .counters_cleared      (counters_cleared),
    .fcs_error             (fcs_error),
    .delimiter_error       (delimiter_error),
    .oversize_drop         (oversize_drop),
    .malformed_amsdu       (malformed_amsdu),
    .defrag_no_context     (defrag_no_context),
    .timeout               (timeout),
    .no_agreement          (no_agreement),
    .timeout_tick          (timeout_tick)
  );

endmodule
