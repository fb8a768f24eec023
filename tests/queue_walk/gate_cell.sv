// Behavioral clock gate for RTL simulation of the testbench
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
