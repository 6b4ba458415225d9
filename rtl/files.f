rtl/wryneck_pkg.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/clock_root.sv
rtl/clock_buffer.sv
rtl/clock_branch.sv
rtl/stop_ctrl.sv
rtl/cdc_handshake.sv
rtl/sram_256x32.sv
rtl/sram_512x32.sv
rtl/ref_builder.sv
rtl/env_fifo_write.sv
rtl/env_fifo_read.sv
rtl/env_fifo.sv
rtl/corr_lane.sv
rtl/corr_filter.sv
rtl/coef_bank.sv
rtl/out_buffer.sv
rtl/capture_ctrl.sv
rtl/gram_acc.sv
rtl/solver_multiplier.sv
rtl/solver_divider.sv
rtl/solver_core.sv
rtl/ldl_solver.sv
rtl/ahb_front.sv
rtl/ahb_regs.sv
rtl/wryneck_im2c.sv
