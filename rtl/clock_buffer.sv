// Clock buffer at the head of an ungated clock branch.
module clock_buffer (
  input  logic clk,
  output logic clk_out
);

  sky130_fd_sc_hd__clkbuf_4 u_cell (
    .A(clk),
    .X(clk_out)
  );

endmodule
