// Root of one clock domain: scan clock mux followed by the root gate.
module clock_root (
  input  logic clk_pin,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic enable,
  output logic clk_free,
  output logic clk_gated
);

  clock_mux u_mux (
    .clk_functional(clk_pin),
    .clk_scan      (scan_clk),
    .select        (test_mode),
    .clk_out       (clk_free)
  );

  clock_gate u_gate (
    .clk        (clk_free),
    .enable     (enable),
    .test_enable(scan_en),
    .clk_out    (clk_gated)
  );

endmodule
