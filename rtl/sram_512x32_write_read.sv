module sram_512x32_write_read (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  // Port 0 only writes whole words and port 1 only reads. The write enable and byte mask are
  // tied inside the wrapper, so each tie sits by its macro.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_addr),
    .din0   (write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
