`timescale 1ns/1ps
module design_probes;
  import im2c_model_pkg::*;

  initial
    probes_bound = 1;

  always @(wryneck_tb.dut.u_est_command.u_request_sync.q)
    estimator_request_shown = wryneck_tb.dut.u_est_command.u_request_sync.q === 1'b1;

  always @(wryneck_tb.dut.u_cor_command.u_request_sync.q)
    correction_request_shown = wryneck_tb.dut.u_cor_command.u_request_sync.q === 1'b1;

  always @(wryneck_tb.dut.u_est_command.u_acknowledge_sync.q)
    estimator_acknowledge_shown = wryneck_tb.dut.u_est_command.u_acknowledge_sync.q === 1'b1;

  always @(wryneck_tb.dut.u_cor_command.u_acknowledge_sync.q)
    correction_acknowledge_shown = wryneck_tb.dut.u_cor_command.u_acknowledge_sync.q === 1'b1;

  always @(posedge wryneck_tb.dut.u_ctl_clock.clk_gated)
    control_gated_edges++;

  // SOLUTION LENGTH
  // Cycles with the solver busy, counted between estimator edges. A solution counts only when
  // the complete flag is set as the solver leaves, so one abandoned by a reset is dropped.
  int solving_cycles;

  always @(negedge wryneck_tb.dut.est_clk) begin
    if (wryneck_tb.dut.u_solver.solver_busy === 1'b1) begin
      solving_cycles++;
    end else begin
      if (solving_cycles > 0 && wryneck_tb.dut.u_solver.complete_flag === 1'b1)
        solution_length[int'(wryneck_tb.dut.u_solver.update_count)] = solving_cycles;
      solving_cycles = 0;
    end
  end

  always @(negedge wryneck_tb.est_rst_n)
    solving_cycles = 0;

endmodule

bind wryneck_tb design_probes u_design_probes ();
