`timescale 1ns/1ps
module design_checks
  import wryneck_pkg::*;
(
  // ROOTS AND RESETS
  input logic             cor_clk_free,
  input logic             cor_clk,
  input logic             est_clk,
  input logic             ref_rst_n,
  input logic             cor_rst_n,
  input logic             scan_en,

  // LANE GATES
  input logic [3:0]       primed,
  input logic [REGRESSORS-1:0][15:0] taps,
  input logic             copy_pulse,
  input logic [3:0]       lane_enable,

  // MACRO CLOCK PINS
  input logic [4:0]       capture_clk0,     // u_ref_mem0..3, u_rx_mem
  input logic [4:0]       capture_clk1,
  input logic [2:0]       gram_clk0,        // u_gram_mem0..2
  input logic [2:0]       gram_clk1,

  // FIFO READ POINTERS
  input logic [3:0][3:0]  read_gray,
  input logic [3:0]       write_sees_reset
);

  localparam int FLUSH_CYCLES = 4;

  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    for (int b = 0; b < 4; b++)
      gray_to_binary[b] = ^(gray >> b);
  endfunction

  // LANE GATES CLOSE WHEN IDLE
  // A lane whose carrier is not primed and whose delay line holds zeros must have closed its
  // gate once the zeros have passed its four stages. Counted in gated correction edges and
  // judged between edges, when every register has settled.
  bit           gated_edge;
  int           idle_edges [4];

  always @(posedge cor_clk)
    gated_edge = 1;

  always @(negedge cor_clk_free) begin
    for (int n = 0; n < 4; n++) begin
      if (cor_rst_n !== 1'b1 || scan_en !== 1'b0) begin
        idle_edges[n] = 0;
      end else if (gated_edge) begin
        if (!primed[n] && taps[n*TAPS +: TAPS] == '0 && !copy_pulse)
          idle_edges[n]++;
        else
          idle_edges[n] = 0;
        if (idle_edges[n] > FLUSH_CYCLES && lane_enable[n] !== 1'b0)
          $error("DESIGN CHECK: lane gate %0d open %0d edges after its carrier went idle", n, idle_edges[n]);
      end
    end
    gated_edge = 0;
  end

  // MACRO CLOCK PINS ON THE GATED BRANCHES
  always @(cor_clk) begin
    #0.001;
    if (capture_clk0 !== {5{cor_clk}})
      $error("DESIGN CHECK: capture memory port 0 clocks %b, correction clock %b", capture_clk0, cor_clk);
  end

  always @(est_clk) begin
    #0.001;
    if (capture_clk1 !== {5{est_clk}} || gram_clk0 !== {3{est_clk}} || gram_clk1 !== {3{est_clk}})
      $error("DESIGN CHECK: memory clocks %b %b %b, estimator clock %b", capture_clk1, gram_clk0, gram_clk1,
             est_clk);
  end

  // READ POINTER STEPS
  // Outside the write side's view of a reset, the read pointer moves one entry at a time, so
  // that its Gray code never changes by more than one bit while the write side compares. From a
  // random start the pointer and both reset views hold arbitrary values, so the check waits
  // until the reference reset has acted once.
  bit reference_reset_seen = 0;

  always @(posedge cor_clk_free)
    if (ref_rst_n === 1'b0)
      reference_reset_seen = 1;

  for (genvar n = 0; n < 4; n++) begin : g_fifo
    logic [3:0] last_gray;

    initial
      last_gray = read_gray[n];

    always @(read_gray[n]) begin
      if (reference_reset_seen && ref_rst_n === 1'b1 && write_sees_reset[n] === 1'b0
          && gray_to_binary(read_gray[n]) != gray_to_binary(last_gray) + 4'd1)
        $error("DESIGN CHECK: FIFO %0d read pointer went from %0d to %0d while the write side compares", n,
               gray_to_binary(last_gray), gray_to_binary(read_gray[n]));
      last_gray = read_gray[n];
    end
  end

endmodule

// Bound into the design for the project's own runs only, because the sign-off bench may not
// reach inside the block.
bind wryneck_im2c design_checks u_design_checks (
  .cor_clk_free     (u_cor_clock.clk_free),
  .cor_clk          (u_cor_clock.clk_gated),
  .est_clk          (u_est_clock.clk_gated),
  .ref_rst_n        (u_ref_reset.rst_n),
  .cor_rst_n        (u_cor_reset.rst_n),
  .scan_en          (scan_en),
  .primed           (u_filter.primed),
  .taps             (u_filter.taps),
  .copy_pulse       (u_filter.copy_pulse),
  .lane_enable      ({u_filter.g_lane[3].u_gate.enable, u_filter.g_lane[2].u_gate.enable,
                      u_filter.g_lane[1].u_gate.enable, u_filter.g_lane[0].u_gate.enable}),
  .capture_clk0     ({u_rx_mem.u_macro.clk0, u_ref_mem3.u_macro.clk0, u_ref_mem2.u_macro.clk0,
                      u_ref_mem1.u_macro.clk0, u_ref_mem0.u_macro.clk0}),
  .capture_clk1     ({u_rx_mem.u_macro.clk1, u_ref_mem3.u_macro.clk1, u_ref_mem2.u_macro.clk1,
                      u_ref_mem1.u_macro.clk1, u_ref_mem0.u_macro.clk1}),
  .gram_clk0        ({u_gram_mem2.u_macro.clk0, u_gram_mem1.u_macro.clk0, u_gram_mem0.u_macro.clk0}),
  .gram_clk1        ({u_gram_mem2.u_macro.clk1, u_gram_mem1.u_macro.clk1, u_gram_mem0.u_macro.clk1}),
  .read_gray        ({u_env_fifo3.u_read.read_gray, u_env_fifo2.u_read.read_gray,
                      u_env_fifo1.u_read.read_gray, u_env_fifo0.u_read.read_gray}),
  .write_sees_reset ({u_env_fifo3.u_write.far_seen, u_env_fifo2.u_write.far_seen,
                      u_env_fifo1.u_write.far_seen, u_env_fifo0.u_write.far_seen})
);
