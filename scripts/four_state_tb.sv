// Four-state reset check of a Faience-RRO netlist
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real LITE_PERIOD = 26.666;
  localparam real RX_PERIOD = 25.0;
  localparam real RESET_LENGTH = 32 * LITE_PERIOD;
  localparam int SETTLE_CYCLES = 400;

  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;

  wire phy_ready;
  wire msdu_tvalid;
  wire [31:0] msdu_tdata;
  wire [3:0] msdu_tkeep;
  wire msdu_tlast;
  wire msdu_tuser;
  wire hnd_ready;
  wire desc_tvalid;
  wire [63:0] desc_tdata;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire irq;
  wire [7:0] scan_out;

  faience_rro dut (
    .core_clk     (core_clk),
    .lite_clk     (lite_clk),
    .rx_clk       (rx_clk),
    .core_rst_n   (core_rst_n),
    .lite_rst_n   (lite_rst_n),
    .rx_rst_n     (rx_rst_n),
    .phy_valid    (1'b0),
    .phy_ready    (phy_ready),
    .phy_data     (32'h0),
    .phy_sop      (1'b0),
    .phy_eop      (1'b0),
    .phy_bytes    (2'b0),
    .phy_ampdu    (1'b0),
    .msdu_tvalid  (msdu_tvalid),
    .msdu_tready  (1'b1),
    .msdu_tdata   (msdu_tdata),
    .msdu_tkeep   (msdu_tkeep),
    .msdu_tlast   (msdu_tlast),
    .msdu_tuser   (msdu_tuser),
    .hnd_valid    (1'b0),
    .hnd_ready    (hnd_ready),
    .hnd_data     (16'h0),
    .desc_tvalid  (desc_tvalid),
    .desc_tready  (1'b1),
    .desc_tdata   (desc_tdata),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (12'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'h0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h0),
    .scan_out     (scan_out)
  );

  // clocks, lite at half the core rate with rising edges aligned
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(LITE_PERIOD / 2) lite_clk = !lite_clk;
  initial begin
    #3.1;
    forever #(RX_PERIOD / 2) rx_clk = !rx_clk;
  end

  // control outputs
  localparam int CONTROLS = 11;
  wire [CONTROLS-1:0] controls = {phy_ready, msdu_tvalid, msdu_tlast, hnd_ready, desc_tvalid,
                                  axil_awready, axil_wready, axil_bvalid, axil_arready,
                                  axil_rvalid, irq};
  string names [CONTROLS] = '{"phy_ready", "msdu_tvalid", "msdu_tlast", "hnd_ready", "desc_tvalid",
                              "axil_awready", "axil_wready", "axil_bvalid", "axil_arready",
                              "axil_rvalid", "irq"};

  // Outputs are sampled at the falling edge of every clock, clear of the rising edges at which
  // they change.
  bit checking = 1'b0;
  int samples = 0;
  int unknowns [CONTROLS];
  realtime last_unknown [CONTROLS];
  string phase = "";

  task automatic sample();
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[CONTROLS-1-i] === 1'bx || controls[CONTROLS-1-i] === 1'bz) begin
        if (unknowns[i] == 0)
          $display("%t: %s is %b %s", $realtime, names[i], controls[CONTROLS-1-i], phase);
        unknowns[i]++;
        last_unknown[i] = $realtime;
      end
    end
  endtask

  always @(negedge core_clk) if (checking) sample();
  always @(negedge lite_clk) if (checking) sample();
  always @(negedge rx_clk) if (checking) sample();

  task automatic settle();
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  // Every run starts with every flop and memory word unknown and resets all three domains
  // together. A single-domain case then resets its domain alone while the others run.
  string which;
  int failed;
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("case=%s", which))
      which = "together";

    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    phase = "after the reset of all three domains";
    checking = 1'b1;
    settle();

    if (which != "together") begin
      phase = {"during and after ", which, "_rst_n alone"};
      if (which == "core")
        core_rst_n = 1'b0;
      else if (which == "lite")
        lite_rst_n = 1'b0;
      else if (which == "rx")
        rx_rst_n = 1'b0;
      else begin
        $display("FOURSTATE FAIL unknown case %s", which);
        $finish;
      end
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
      lite_rst_n = 1'b1;
      rx_rst_n = 1'b1;
      settle();
    end

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknowns[i] > 0) begin
        $display("%s unknown in %0d of %0d samples, last at %t", names[i], unknowns[i], samples,
                 last_unknown[i]);
        failed++;
      end
    end
    if (failed == 0 && samples > 0)
      $display("FOURSTATE PASS case=%s, %0d control outputs known in all %0d samples", which,
               CONTROLS, samples);
    else
      $display("FOURSTATE FAIL case=%s, %0d of %0d control outputs unknown", which, failed, CONTROLS);
    $finish;
  end

endmodule
