{
  "top": "wryneck_im2c",
  "files": [
    "rtl/wryneck_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_root.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_branch.sv",
    "rtl/stop_ctrl.sv",
    "rtl/cdc_handshake.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/ref_builder.sv",
    "rtl/env_fifo_write.sv",
    "rtl/env_fifo_read.sv",
    "rtl/env_fifo.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_filter.sv",
    "rtl/coef_bank.sv",
    "rtl/out_buffer.sv",
    "rtl/capture_ctrl.sv",
    "rtl/gram_acc.sv",
    "rtl/solver_multiplier.sv",
    "rtl/solver_divider.sv",
    "rtl/solver_core.sv",
    "rtl/ldl_solver.sv",
    "rtl/ahb_front.sv",
    "rtl/ahb_regs.sv",
    "rtl/wryneck_im2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 10.851,
      "target_ns": 10.851
    },
    {
      "port": "tx_clk",
      "period_ns": 10.851,
      "target_ns": 10.851
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "cor_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "est_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wryneck_tb",
    "files": [
      "tb/im2c_model.sv",
      "tb/wryneck_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stops +seed=1",
      "+test=stops +seed=2 +tx_phase_ps=30 +verilator+seed+7 +verilator+rand+reset+2",
      "+test=resets +seed=1 +verilator+seed+6 +verilator+rand+reset+2",
      "+test=random_start +seed=1 +verilator+seed+3 +verilator+rand+reset+2",
      "+test=alignment +seed=1 +tx_phase_ps=25",
      "+test=alignment +seed=2 +tx_phase_ps=10826 +verilator+seed+3 +verilator+rand+reset+2",
      "+test=bus +seed=1",
      "+test=swap +seed=1 +verilator+seed+6 +verilator+rand+reset+2",
      "+test=capture +seed=1 +verilator+seed+3 +verilator+rand+reset+2",
      "+test=idle +seed=1",
      "+test=scan_clock +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/im2c_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}