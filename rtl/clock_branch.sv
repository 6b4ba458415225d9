// Root gate and ungated head of one rx_clk domain below the shared root mux.
module clock_branch (
  input  logic clk_root,
  input  logic scan_en,
  input  logic enable,
  output logic clk_free,
  output logic clk_gated
);

  clock_buffer u_head (
    .clk    (clk_root),
    .clk_out(clk_free)
  );

  clock_gate u_gate (
    .clk        (clk_root),
    .enable     (enable),
    .test_enable(scan_en),
    .clk_out    (clk_gated)
  );

endmodule
