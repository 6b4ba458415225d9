// IM2 and DC-offset canceller for one receive chain.
module wryneck_im2c
  import wryneck_pkg::*;
(
  // CLOCKS
  input  logic        rx_clk,
  input  logic        tx_clk,
  input  logic        hclk,
  input  logic        scan_clk,

  // RECEIVE IN
  input  logic [31:0] rx_tdata,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  // CORRECTED OUT
  output logic [31:0] cor_tdata,
  output logic        cor_tvalid,
  input  logic        cor_tready,

  // CARRIER STREAMS
  input  logic [31:0] car0_tdata,
  input  logic        car0_tvalid,
  input  logic [31:0] car1_tdata,
  input  logic        car1_tvalid,
  input  logic [31:0] car2_tdata,
  input  logic        car2_tvalid,
  input  logic [31:0] car3_tdata,
  input  logic        car3_tvalid,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // RESETS AND STOPS
  input  logic        hresetn,
  input  logic        ref_rst_n,
  input  logic        cor_rst_n,
  input  logic        est_rst_n,
  input  logic        ctl_rst_n,
  input  logic        ref_stop,
  input  logic        cor_stop,
  input  logic        est_stop,
  input  logic        ctl_stop,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS, RESETS AND STOPS
  logic ref_clk_free;
  logic ref_clk;
  logic ref_rst;
  logic ref_enable;
  logic ref_stopping;
  logic ref_restart_pulse;
  logic ref_running;
  logic ref_in_reset;

  logic rx_clk_root;

  logic cor_clk_free;
  logic cor_clk;
  logic cor_rst;
  logic cor_enable;
  logic cor_stopping;
  logic cor_restart_pulse;
  logic cor_running;
  logic cor_in_reset;
  logic cor_safe;

  logic est_clk_free;
  logic est_clk;
  logic est_rst;
  logic est_enable;
  logic est_stopping;
  logic est_restart_pulse;
  logic est_running;

  logic ctl_clk_free;
  logic ctl_clk;
  logic ctl_rst;
  logic ctl_enable;
  logic ctl_stopping;
  logic ctl_restart_pulse;
  logic ctl_running;

  // REFERENCE PATH
  logic [CARRIERS-1:0][15:0] envelope;
  logic [CARRIERS-1:0]       envelope_valid;
  logic [CARRIERS-1:0]       run_gap;
  logic [CARRIERS-1:0][15:0] env;
  logic [CARRIERS-1:0]       shift_pulse;
  logic [CARRIERS-1:0]       clear_pulse;
  logic [CARRIERS-1:0]       primed;
  logic [CARRIERS-1:0]       prime_pulse;
  logic [CARRIERS-1:0]       unprime_pulse;
  logic [CARRIERS-1:0]       underflow_pulse;
  logic [CARRIERS-1:0]       overflow_pulse;

  // CORRECTION PATH
  logic                               room;
  logic                               buffer_empty;
  logic                               accept_pulse;
  logic [REGRESSORS-1:0][15:0]        taps;
  logic [1:0][REGRESSORS-1:0][15:0]   coef;
  logic [1:0][1:0][15:0]              dc;
  logic                               set_select;
  logic                               copy_pulse;
  logic [31:0]                        result;
  logic                               result_valid;
  logic [2:0]                         in_flight;
  logic [31:0]                        sample_index;
  logic [31:0]                        capture_stamp;

  // CAPTURE MEMORIES
  logic [CARRIERS-1:0]        ref_mem_csb0;
  logic [CARRIERS-1:0]        ref_mem_web0;
  logic [CARRIERS-1:0][3:0]   ref_mem_wmask0;
  logic [CARRIERS-1:0][7:0]   ref_mem_addr0;
  logic [CARRIERS-1:0][31:0]  ref_mem_din0;
  logic [CARRIERS-1:0][31:0]  ref_mem_dout0;    // port 0 is written only
  logic [CARRIERS-1:0]        ref_mem_csb1;
  logic [CARRIERS-1:0][7:0]   ref_mem_addr1;
  logic [CARRIERS-1:0][31:0]  ref_mem_dout1;
  logic                       rx_mem_csb0;
  logic                       rx_mem_web0;
  logic [3:0]                 rx_mem_wmask0;
  logic [8:0]                 rx_mem_addr0;
  logic [31:0]                rx_mem_din0;
  logic [31:0]                rx_mem_dout0;     // port 0 is written only
  logic                       rx_mem_csb1;
  logic [8:0]                 rx_mem_addr1;
  logic [31:0]                rx_mem_dout1;

  // GRAM STORE
  logic [2:0]        gram_mem_csb0;
  logic [2:0]        gram_mem_web0;
  logic [2:0][3:0]   gram_mem_wmask0;
  logic [2:0][7:0]   gram_mem_addr0;
  logic [2:0][31:0]  gram_mem_din0;
  logic [2:0][31:0]  gram_mem_dout0;            // port 0 is written only
  logic [2:0]        gram_mem_csb1;
  logic [2:0][7:0]   gram_mem_addr1;
  logic [2:0][31:0]  gram_mem_dout1;

  // ESTIMATOR
  logic                              capture_request;
  logic                              capture_done;
  logic [CARRIERS-1:0][TAPS-2:0][15:0] pre_taps;
  logic                              accumulate_request_pulse;
  logic                              accum_busy;
  logic                              accum_done_pulse;
  logic                              block_read_pulse;
  logic                              solver_busy;
  logic                              solver_read_enable;
  logic [7:0]                        solver_read_row;
  logic [95:0]                       solver_read_data;
  logic                              solver_write_enable;
  logic [7:0]                        solver_write_row;
  logic [95:0]                       solver_write_data;
  logic [11:0]                       solver_write_mask;
  logic [SET_SIZE-1:0][15:0]         shadow_values;
  logic                              complete_flag;
  logic                              solver_safe;
  logic                              solver_wake;

  // COMMAND CHANNELS
  logic                     est_request_pulse;
  logic [COMMAND_WIDTH-1:0] est_command;
  logic                     est_busy;
  logic                     est_answered;
  logic                     est_refused;
  logic [RESPONSE_WIDTH-1:0] est_return;
  logic                     est_reset_seen;
  logic                     est_pending;
  logic [COMMAND_WIDTH-1:0] est_command_data;
  logic                     est_accept_pulse;
  logic [RESPONSE_WIDTH-1:0] est_accept_return;

  logic                     cor_request_pulse;
  logic [COMMAND_WIDTH-1:0] cor_command;
  logic                     cor_busy;
  logic                     cor_answered;
  logic                     cor_refused;
  logic [RESPONSE_WIDTH-1:0] cor_return;
  logic                     cor_reset_seen;
  logic                     cor_pending;
  logic [COMMAND_WIDTH-1:0] cor_command_data;
  logic                     cor_accept_pulse;
  logic [RESPONSE_WIDTH-1:0] cor_accept_return;

  logic                      bus_request_pulse;
  logic [COMMAND_WIDTH-1:0]  bus_command;
  logic                      bus_busy;
  logic                      bus_answered;
  logic                      bus_refused;
  logic [BUS_RESPONSE_WIDTH-1:0] bus_return;
  logic                      bus_reset_seen;
  logic                      bus_pending;
  logic [COMMAND_WIDTH-1:0]  bus_command_data;
  logic                      bus_accept_pulse;
  logic [BUS_RESPONSE_WIDTH-1:0] bus_accept_return;
  logic                      regs_idle;

  // REFERENCE DOMAIN ROOT
  clock_root u_ref_clock (
    .clk_pin  (tx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .enable   (ref_enable),
    .clk_free (ref_clk_free),
    .clk_gated(ref_clk)
  );

  reset_sync u_ref_reset (
    .clk      (ref_clk_free),
    .rst_pin_n(ref_rst_n),
    .test_mode(test_mode),
    .rst_n    (ref_rst)
  );

  // Carrier shutdown closes the gate at once.
  stop_ctrl u_ref_stop (
    .clk_free     (ref_clk_free),
    .rst_n        (ref_rst),
    .stop_pin     (ref_stop),
    .safe         (1'b1),
    .wake         (1'b0),
    .enable       (ref_enable),
    .stopping     (ref_stopping),
    .restart_pulse(ref_restart_pulse),
    .running      (ref_running)
  );

  // RX_CLK ROOT
  // One scan clock mux serves both rx_clk domains, each with its own root gate and ungated head.
  clock_mux u_rx_clock_mux (
    .clk_functional(rx_clk),
    .clk_scan      (scan_clk),
    .select        (test_mode),
    .clk_out       (rx_clk_root)
  );

  // CORRECTION DOMAIN ROOT
  clock_branch u_cor_clock (
    .clk_root (rx_clk_root),
    .scan_en  (scan_en),
    .enable   (cor_enable),
    .clk_free (cor_clk_free),
    .clk_gated(cor_clk)
  );

  reset_sync u_cor_reset (
    .clk      (cor_clk_free),
    .rst_pin_n(cor_rst_n),
    .test_mode(test_mode),
    .rst_n    (cor_rst)
  );

  // The correction gate closes once every accepted sample has left the block.
  assign cor_safe = buffer_empty && in_flight == 3'd0;

  stop_ctrl u_cor_stop (
    .clk_free     (cor_clk_free),
    .rst_n        (cor_rst),
    .stop_pin     (cor_stop),
    .safe         (cor_safe),
    .wake         (1'b0),
    .enable       (cor_enable),
    .stopping     (cor_stopping),
    .restart_pulse(cor_restart_pulse),
    .running      (cor_running)
  );

  // ESTIMATOR DOMAIN ROOT
  clock_branch u_est_clock (
    .clk_root (rx_clk_root),
    .scan_en  (scan_en),
    .enable   (est_enable),
    .clk_free (est_clk_free),
    .clk_gated(est_clk)
  );

  reset_sync u_est_reset (
    .clk      (est_clk_free),
    .rst_pin_n(est_rst_n),
    .test_mode(test_mode),
    .rst_n    (est_rst)
  );

  stop_ctrl u_est_stop (
    .clk_free     (est_clk_free),
    .rst_n        (est_rst),
    .stop_pin     (est_stop),
    .safe         (solver_safe),
    .wake         (solver_wake),
    .enable       (est_enable),
    .stopping     (est_stopping),
    .restart_pulse(est_restart_pulse),
    .running      (est_running)
  );

  // CONTROL DOMAIN ROOT
  clock_root u_ctl_clock (
    .clk_pin  (hclk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .enable   (ctl_enable),
    .clk_free (ctl_clk_free),
    .clk_gated(ctl_clk)
  );

  reset_sync u_ctl_reset (
    .clk      (ctl_clk_free),
    .rst_pin_n(ctl_rst_n),
    .test_mode(test_mode),
    .rst_n    (ctl_rst)
  );

  // The control gate opens for a bus command that reaches the register file
  // and closes once no command is pending there or forwarded from it.
  stop_ctrl u_ctl_stop (
    .clk_free     (ctl_clk_free),
    .rst_n        (ctl_rst),
    .stop_pin     (ctl_stop),
    .safe         (regs_idle),
    .wake         (bus_pending),
    .enable       (ctl_enable),
    .stopping     (ctl_stopping),
    .restart_pulse(ctl_restart_pulse),
    .running      (ctl_running)
  );

  // Each FIFO side synchronizes the other domain's reset in its own clock.
  assign ref_in_reset = !ref_rst;
  assign cor_in_reset = !cor_rst;

  // REFERENCE BUILDERS
  ref_builder u_ref_builder0 (
    .clk           (ref_clk),
    .rst_n         (ref_rst),
    .restart_pulse (ref_restart_pulse),
    .car_tdata     (car0_tdata),
    .car_tvalid    (car0_tvalid),
    .envelope      (envelope[0]),
    .envelope_valid(envelope_valid[0]),
    .run_gap       (run_gap[0])
  );

  ref_builder u_ref_builder1 (
    .clk           (ref_clk),
    .rst_n         (ref_rst),
    .restart_pulse (ref_restart_pulse),
    .car_tdata     (car1_tdata),
    .car_tvalid    (car1_tvalid),
    .envelope      (envelope[1]),
    .envelope_valid(envelope_valid[1]),
    .run_gap       (run_gap[1])
  );

  ref_builder u_ref_builder2 (
    .clk           (ref_clk),
    .rst_n         (ref_rst),
    .restart_pulse (ref_restart_pulse),
    .car_tdata     (car2_tdata),
    .car_tvalid    (car2_tvalid),
    .envelope      (envelope[2]),
    .envelope_valid(envelope_valid[2]),
    .run_gap       (run_gap[2])
  );

  ref_builder u_ref_builder3 (
    .clk           (ref_clk),
    .rst_n         (ref_rst),
    .restart_pulse (ref_restart_pulse),
    .car_tdata     (car3_tdata),
    .car_tvalid    (car3_tvalid),
    .envelope      (envelope[3]),
    .envelope_valid(envelope_valid[3]),
    .run_gap       (run_gap[3])
  );

  // ENVELOPE FIFOS
  env_fifo u_env_fifo0 (
    .wr_clk          (ref_clk),
    .wr_clk_free     (ref_clk_free),
    .wr_gate_enable  (ref_enable),
    .wr_rst_n        (ref_rst),
    .wr_restart_pulse(ref_restart_pulse),
    .envelope        (envelope[0]),
    .envelope_valid  (envelope_valid[0]),
    .run_gap         (run_gap[0]),
    .wr_far_reset    (cor_in_reset),
    .rd_clk          (cor_clk),
    .rd_clk_free     (cor_clk_free),
    .rd_gate_enable  (cor_enable),
    .rd_rst_n        (cor_rst),
    .rd_restart_pulse(cor_restart_pulse),
    .rd_far_reset    (ref_in_reset),
    .env_out         (env[0]),
    .shift_pulse     (shift_pulse[0]),
    .clear_pulse     (clear_pulse[0]),
    .primed          (primed[0]),
    .prime_pulse     (prime_pulse[0]),
    .unprime_pulse   (unprime_pulse[0]),
    .underflow_pulse (underflow_pulse[0]),
    .overflow_pulse  (overflow_pulse[0])
  );

  env_fifo u_env_fifo1 (
    .wr_clk          (ref_clk),
    .wr_clk_free     (ref_clk_free),
    .wr_gate_enable  (ref_enable),
    .wr_rst_n        (ref_rst),
    .wr_restart_pulse(ref_restart_pulse),
    .envelope        (envelope[1]),
    .envelope_valid  (envelope_valid[1]),
    .run_gap         (run_gap[1]),
    .wr_far_reset    (cor_in_reset),
    .rd_clk          (cor_clk),
    .rd_clk_free     (cor_clk_free),
    .rd_gate_enable  (cor_enable),
    .rd_rst_n        (cor_rst),
    .rd_restart_pulse(cor_restart_pulse),
    .rd_far_reset    (ref_in_reset),
    .env_out         (env[1]),
    .shift_pulse     (shift_pulse[1]),
    .clear_pulse     (clear_pulse[1]),
    .primed          (primed[1]),
    .prime_pulse     (prime_pulse[1]),
    .unprime_pulse   (unprime_pulse[1]),
    .underflow_pulse (underflow_pulse[1]),
    .overflow_pulse  (overflow_pulse[1])
  );

  env_fifo u_env_fifo2 (
    .wr_clk          (ref_clk),
    .wr_clk_free     (ref_clk_free),
    .wr_gate_enable  (ref_enable),
    .wr_rst_n        (ref_rst),
    .wr_restart_pulse(ref_restart_pulse),
    .envelope        (envelope[2]),
    .envelope_valid  (envelope_valid[2]),
    .run_gap         (run_gap[2]),
    .wr_far_reset    (cor_in_reset),
    .rd_clk          (cor_clk),
    .rd_clk_free     (cor_clk_free),
    .rd_gate_enable  (cor_enable),
    .rd_rst_n        (cor_rst),
    .rd_restart_pulse(cor_restart_pulse),
    .rd_far_reset    (ref_in_reset),
    .env_out         (env[2]),
    .shift_pulse     (shift_pulse[2]),
    .clear_pulse     (clear_pulse[2]),
    .primed          (primed[2]),
    .prime_pulse     (prime_pulse[2]),
    .unprime_pulse   (unprime_pulse[2]),
    .underflow_pulse (underflow_pulse[2]),
    .overflow_pulse  (overflow_pulse[2])
  );

  env_fifo u_env_fifo3 (
    .wr_clk          (ref_clk),
    .wr_clk_free     (ref_clk_free),
    .wr_gate_enable  (ref_enable),
    .wr_rst_n        (ref_rst),
    .wr_restart_pulse(ref_restart_pulse),
    .envelope        (envelope[3]),
    .envelope_valid  (envelope_valid[3]),
    .run_gap         (run_gap[3]),
    .wr_far_reset    (cor_in_reset),
    .rd_clk          (cor_clk),
    .rd_clk_free     (cor_clk_free),
    .rd_gate_enable  (cor_enable),
    .rd_rst_n        (cor_rst),
    .rd_restart_pulse(cor_restart_pulse),
    .rd_far_reset    (ref_in_reset),
    .env_out         (env[3]),
    .shift_pulse     (shift_pulse[3]),
    .clear_pulse     (clear_pulse[3]),
    .primed          (primed[3]),
    .prime_pulse     (prime_pulse[3]),
    .unprime_pulse   (unprime_pulse[3]),
    .underflow_pulse (underflow_pulse[3]),
    .overflow_pulse  (overflow_pulse[3])
  );

  // CORRECTION
  corr_filter u_filter (
    .clk         (cor_clk),
    .rst_n       (cor_rst),
    .scan_en     (scan_en),
    .running     (cor_running),
    .stopping    (cor_stopping),
    .restart_pulse(cor_restart_pulse),
    .room        (room),
    .rx_tdata    (rx_tdata),
    .rx_tvalid   (rx_tvalid),
    .rx_tready   (rx_tready),
    .accept_pulse(accept_pulse),
    .env         (env),
    .shift_pulse (shift_pulse),
    .clear_pulse (clear_pulse),
    .primed      (primed),
    .taps        (taps),
    .coef        (coef),
    .dc          (dc),
    .set_select  (set_select),
    .copy_pulse  (copy_pulse),
    .result      (result),
    .result_valid(result_valid),
    .in_flight   (in_flight)
  );

  coef_bank u_coef_bank (
    .clk             (cor_clk),
    .clk_free        (cor_clk_free),
    .rst_n           (cor_rst),
    .scan_en         (scan_en),
    .running         (cor_running),
    .complete_flag   (complete_flag),
    .shadow_values   (shadow_values),
    .coef            (coef),
    .dc              (dc),
    .set_select      (set_select),
    .copy_pulse      (copy_pulse),
    .sample_index    (sample_index),
    .capture_stamp   (capture_stamp),
    .primed          (primed),
    .overflow_pulse  (overflow_pulse),
    .underflow_pulse (underflow_pulse),
    .cmd_pending     (cor_pending),
    .cmd_data        (cor_command_data),
    .cmd_accept_pulse(cor_accept_pulse),
    .cmd_return      (cor_accept_return)
  );

  out_buffer u_out_buffer (
    .clk         (cor_clk),
    .rst_n       (cor_rst),
    .scan_en     (scan_en),
    .result      (result),
    .result_valid(result_valid),
    .in_flight   (in_flight),
    .cor_tdata   (cor_tdata),
    .cor_tvalid  (cor_tvalid),
    .cor_tready  (cor_tready),
    .room        (room),
    .empty       (buffer_empty)
  );

  // CAPTURE
  capture_ctrl u_capture (
    .clk            (cor_clk),
    .rst_n          (cor_rst),
    .scan_en        (scan_en),
    .restart_pulse  (cor_restart_pulse),
    .accept_pulse   (accept_pulse),
    .rx_tdata       (rx_tdata),
    .taps           (taps),
    .prime_change   (prime_pulse | unprime_pulse),
    .capture_request(capture_request),
    .capture_done   (capture_done),
    .pre_taps       (pre_taps),
    .sample_index   (sample_index),
    .capture_stamp  (capture_stamp),
    .ref_mem_csb0   (ref_mem_csb0),
    .ref_mem_web0   (ref_mem_web0),
    .ref_mem_wmask0 (ref_mem_wmask0),
    .ref_mem_addr0  (ref_mem_addr0),
    .ref_mem_din0   (ref_mem_din0),
    .rx_mem_csb0    (rx_mem_csb0),
    .rx_mem_web0    (rx_mem_web0),
    .rx_mem_wmask0  (rx_mem_wmask0),
    .rx_mem_addr0   (rx_mem_addr0),
    .rx_mem_din0    (rx_mem_din0)
  );

  // CAPTURE MEMORIES
  // Port 0 is written on the correction clock and port 1 read on the estimator clock.
  sram_256x32 u_ref_mem0 (
    .clk0  (cor_clk),
    .csb0  (ref_mem_csb0[0]),
    .web0  (ref_mem_web0[0]),
    .wmask0(ref_mem_wmask0[0]),
    .addr0 (ref_mem_addr0[0]),
    .din0  (ref_mem_din0[0]),
    .dout0 (ref_mem_dout0[0]),
    .clk1  (est_clk),
    .csb1  (ref_mem_csb1[0]),
    .addr1 (ref_mem_addr1[0]),
    .dout1 (ref_mem_dout1[0])
  );

  sram_256x32 u_ref_mem1 (
    .clk0  (cor_clk),
    .csb0  (ref_mem_csb0[1]),
    .web0  (ref_mem_web0[1]),
    .wmask0(ref_mem_wmask0[1]),
    .addr0 (ref_mem_addr0[1]),
    .din0  (ref_mem_din0[1]),
    .dout0 (ref_mem_dout0[1]),
    .clk1  (est_clk),
    .csb1  (ref_mem_csb1[1]),
    .addr1 (ref_mem_addr1[1]),
    .dout1 (ref_mem_dout1[1])
  );

  sram_256x32 u_ref_mem2 (
    .clk0  (cor_clk),
    .csb0  (ref_mem_csb0[2]),
    .web0  (ref_mem_web0[2]),
    .wmask0(ref_mem_wmask0[2]),
    .addr0 (ref_mem_addr0[2]),
    .din0  (ref_mem_din0[2]),
    .dout0 (ref_mem_dout0[2]),
    .clk1  (est_clk),
    .csb1  (ref_mem_csb1[2]),
    .addr1 (ref_mem_addr1[2]),
    .dout1 (ref_mem_dout1[2])
  );

  sram_256x32 u_ref_mem3 (
    .clk0  (cor_clk),
    .csb0  (ref_mem_csb0[3]),
    .web0  (ref_mem_web0[3]),
    .wmask0(ref_mem_wmask0[3]),
    .addr0 (ref_mem_addr0[3]),
    .din0  (ref_mem_din0[3]),
    .dout0 (ref_mem_dout0[3]),
    .clk1  (est_clk),
    .csb1  (ref_mem_csb1[3]),
    .addr1 (ref_mem_addr1[3]),
    .dout1 (ref_mem_dout1[3])
  );

  sram_512x32 u_rx_mem (
    .clk0  (cor_clk),
    .csb0  (rx_mem_csb0),
    .web0  (rx_mem_web0),
    .wmask0(rx_mem_wmask0),
    .addr0 (rx_mem_addr0),
    .din0  (rx_mem_din0),
    .dout0 (rx_mem_dout0),
    .clk1  (est_clk),
    .csb1  (rx_mem_csb1),
    .addr1 (rx_mem_addr1),
    .dout1 (rx_mem_dout1)
  );

  // ESTIMATOR
  gram_acc u_gram_acc (
    .clk                     (est_clk),
    .rst_n                   (est_rst),
    .accumulate_request_pulse(accumulate_request_pulse),
    .accum_busy              (accum_busy),
    .accum_done_pulse        (accum_done_pulse),
    .block_read_pulse        (block_read_pulse),
    .capture_request         (capture_request),
    .capture_done            (capture_done),
    .pre_taps                (pre_taps),
    .ref_mem_csb1            (ref_mem_csb1),
    .ref_mem_addr1           (ref_mem_addr1),
    .ref_mem_dout1           (ref_mem_dout1),
    .rx_mem_csb1             (rx_mem_csb1),
    .rx_mem_addr1            (rx_mem_addr1),
    .rx_mem_dout1            (rx_mem_dout1),
    .gram_mem_csb0           (gram_mem_csb0),
    .gram_mem_web0           (gram_mem_web0),
    .gram_mem_wmask0         (gram_mem_wmask0),
    .gram_mem_addr0          (gram_mem_addr0),
    .gram_mem_din0           (gram_mem_din0),
    .gram_mem_csb1           (gram_mem_csb1),
    .gram_mem_addr1          (gram_mem_addr1),
    .gram_mem_dout1          (gram_mem_dout1),
    .solver_busy             (solver_busy),
    .solver_read_enable      (solver_read_enable),
    .solver_read_row         (solver_read_row),
    .solver_read_data        (solver_read_data),
    .solver_write_enable     (solver_write_enable),
    .solver_write_row        (solver_write_row),
    .solver_write_data       (solver_write_data),
    .solver_write_mask       (solver_write_mask)
  );

  // GRAM STORE
  sram_256x32 u_gram_mem0 (
    .clk0  (est_clk),
    .csb0  (gram_mem_csb0[0]),
    .web0  (gram_mem_web0[0]),
    .wmask0(gram_mem_wmask0[0]),
    .addr0 (gram_mem_addr0[0]),
    .din0  (gram_mem_din0[0]),
    .dout0 (gram_mem_dout0[0]),
    .clk1  (est_clk),
    .csb1  (gram_mem_csb1[0]),
    .addr1 (gram_mem_addr1[0]),
    .dout1 (gram_mem_dout1[0])
  );

  sram_256x32 u_gram_mem1 (
    .clk0  (est_clk),
    .csb0  (gram_mem_csb0[1]),
    .web0  (gram_mem_web0[1]),
    .wmask0(gram_mem_wmask0[1]),
    .addr0 (gram_mem_addr0[1]),
    .din0  (gram_mem_din0[1]),
    .dout0 (gram_mem_dout0[1]),
    .clk1  (est_clk),
    .csb1  (gram_mem_csb1[1]),
    .addr1 (gram_mem_addr1[1]),
    .dout1 (gram_mem_dout1[1])
  );

  sram_256x32 u_gram_mem2 (
    .clk0  (est_clk),
    .csb0  (gram_mem_csb0[2]),
    .web0  (gram_mem_web0[2]),
    .wmask0(gram_mem_wmask0[2]),
    .addr0 (gram_mem_addr0[2]),
    .din0  (gram_mem_din0[2]),
    .dout0 (gram_mem_dout0[2]),
    .clk1  (est_clk),
    .csb1  (gram_mem_csb1[2]),
    .addr1 (gram_mem_addr1[2]),
    .dout1 (gram_mem_dout1[2])
  );

  ldl_solver u_solver (
    .clk                     (est_clk),
    .clk_free                (est_clk_free),
    .rst_n                   (est_rst),
    .stopping                (est_stopping),
    .cmd_pending             (est_pending),
    .cmd_data                (est_command_data),
    .cmd_accept_pulse        (est_accept_pulse),
    .cmd_return              (est_accept_return),
    .wake                    (solver_wake),
    .safe                    (solver_safe),
    .accumulate_request_pulse(accumulate_request_pulse),
    .accum_busy              (accum_busy),
    .accum_done_pulse        (accum_done_pulse),
    .block_read_pulse        (block_read_pulse),
    .solver_busy             (solver_busy),
    .solver_read_enable      (solver_read_enable),
    .solver_read_row         (solver_read_row),
    .solver_read_data        (solver_read_data),
    .solver_write_enable     (solver_write_enable),
    .solver_write_row        (solver_write_row),
    .solver_write_data       (solver_write_data),
    .solver_write_mask       (solver_write_mask),
    .shadow_values           (shadow_values),
    .complete_flag           (complete_flag)
  );

  // COMMAND CHANNELS
  cdc_handshake #(
    .FORWARD_WIDTH(COMMAND_WIDTH),
    .RETURN_WIDTH (RESPONSE_WIDTH)
  ) u_est_command (
    .scan_en          (scan_en),
    .src_clk          (ctl_clk_free),
    .src_rst_n        (ctl_rst),
    .src_request_pulse(est_request_pulse),
    .src_data         (est_command),
    .src_busy         (est_busy),
    .src_answered     (est_answered),
    .src_refused      (est_refused),
    .src_return       (est_return),
    .src_far_reset    (est_reset_seen),
    .dst_clk          (est_clk_free),
    .dst_rst_n        (est_rst),
    .dst_pending      (est_pending),
    .dst_data         (est_command_data),
    .dst_accept_pulse (est_accept_pulse),
    .dst_return       (est_accept_return)
  );

  cdc_handshake #(
    .FORWARD_WIDTH(COMMAND_WIDTH),
    .RETURN_WIDTH (RESPONSE_WIDTH)
  ) u_cor_command (
    .scan_en          (scan_en),
    .src_clk          (ctl_clk_free),
    .src_rst_n        (ctl_rst),
    .src_request_pulse(cor_request_pulse),
    .src_data         (cor_command),
    .src_busy         (cor_busy),
    .src_answered     (cor_answered),
    .src_refused      (cor_refused),
    .src_return       (cor_return),
    .src_far_reset    (cor_reset_seen),
    .dst_clk          (cor_clk_free),
    .dst_rst_n        (cor_rst),
    .dst_pending      (cor_pending),
    .dst_data         (cor_command_data),
    .dst_accept_pulse (cor_accept_pulse),
    .dst_return       (cor_accept_return)
  );

  // The bus front is on hresetn alone, and the register file on the control
  // reset. Each sees the other only through this handshake, both ends on ungated hclk.
  cdc_handshake #(
    .FORWARD_WIDTH(COMMAND_WIDTH),
    .RETURN_WIDTH (BUS_RESPONSE_WIDTH)
  ) u_bus_command (
    .scan_en          (scan_en),
    .src_clk          (ctl_clk_free),
    .src_rst_n        (hresetn),
    .src_request_pulse(bus_request_pulse),
    .src_data         (bus_command),
    .src_busy         (bus_busy),
    .src_answered     (bus_answered),
    .src_refused      (bus_refused),
    .src_return       (bus_return),
    .src_far_reset    (bus_reset_seen),
    .dst_clk          (ctl_clk_free),
    .dst_rst_n        (ctl_rst),
    .dst_pending      (bus_pending),
    .dst_data         (bus_command_data),
    .dst_accept_pulse (bus_accept_pulse),
    .dst_return       (bus_accept_return)
  );

  // BUS
  ahb_front u_ahb_front (
    .clk          (ctl_clk_free),
    .rst_n        (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .ctl_stop     (ctl_stop),
    .request_pulse(bus_request_pulse),
    .command      (bus_command),
    .busy         (bus_busy),
    .answered     (bus_answered),
    .refused      (bus_refused),
    .answer_data  (bus_return),
    .far_reset    (bus_reset_seen)
  );

  ahb_regs u_ahb_regs (
    .clk              (ctl_clk),
    .clk_free         (ctl_clk_free),
    .rst_n            (ctl_rst),
    .running          (ctl_running),
    .bus_pending      (bus_pending),
    .bus_command      (bus_command_data),
    .bus_accept_pulse (bus_accept_pulse),
    .bus_return       (bus_accept_return),
    .idle             (regs_idle),
    .est_request_pulse(est_request_pulse),
    .est_command      (est_command),
    .est_busy         (est_busy),
    .est_answered     (est_answered),
    .est_refused      (est_refused),
    .est_return       (est_return),
    .est_in_reset     (est_reset_seen),
    .cor_request_pulse(cor_request_pulse),
    .cor_command      (cor_command),
    .cor_busy         (cor_busy),
    .cor_answered     (cor_answered),
    .cor_refused      (cor_refused),
    .cor_return       (cor_return),
    .cor_in_reset     (cor_reset_seen)
  );

  // SCAN
  // The chains are stitched after synthesis, so the outputs are tied low here.
  assign scan_out = 8'd0;

endmodule
