// Descriptor store: no write offered in two consecutive cycles
module descriptor_write_check (
  input logic clk,
  input logic rst_n,
  input logic write_valid
);

  // The store's read bypass compares a read only with its write register, for the two cycles
  // in which a write is in flight. With writes in consecutive cycles the first one would sit in
  // its bank register while the write register already holds the second, and a read of the
  // first one's slot would miss the bypass, so the run stops here instead.
  logic previous_write = 1'b0;

  always @(posedge clk) begin
    if (rst_n)
      assert (!(write_valid && previous_write))
        else $error("descriptor store: writes offered in two consecutive cycles");
    previous_write <= rst_n && write_valid;
  end

endmodule

bind descriptor_store descriptor_write_check u_write_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .write_valid (write_valid)
);
