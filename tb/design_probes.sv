`timescale 1ns/1ps
module design_probes;
  import im2c_model_pkg::*;

  initial
    probes_bound = 1;

  always @(wryneck_tb.dut.u_est_command.u_request_sync.q)
    estimator_request_shown = wryneck_tb.dut.u_est_command.u_request_sync.q === 1'b1;

  always @(wryneck_tb.dut.u_cor_command.u_request_sync.q)
    correction_request_shown = wryneck_tb.dut.u_cor_command.u_request_sync.q === 1'b1;

  always @(posedge wryneck_tb.dut.u_ctl_clock.clk_gated)
    control_gated_edges++;

endmodule

bind wryneck_tb design_probes u_design_probes ();
