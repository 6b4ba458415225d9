// Asynchronous FIFO that carries one carrier's envelopes from the reference to the receive clock.
module env_fifo (
  // REFERENCE SIDE
  input  logic        wr_clk,
  input  logic        wr_clk_free,
  input  logic        wr_gate_enable,
  input  logic        wr_rst_n,
  input  logic        wr_restart_pulse,
  input  logic [15:0] envelope,
  input  logic        envelope_valid,
  input  logic        run_gap,
  input  logic        wr_far_reset,      // correction domain in reset, asynchronous
  // CORRECTION SIDE
  input  logic        rd_clk,
  input  logic        rd_clk_free,
  input  logic        rd_gate_enable,
  input  logic        rd_rst_n,
  input  logic        rd_restart_pulse,
  input  logic        rd_far_reset,      // reference domain in reset, asynchronous
  output logic [15:0] env_out,
  output logic        shift_pulse,
  output logic        clear_pulse,
  output logic        primed,
  output logic        prime_pulse,
  output logic        unprime_pulse,
  output logic        underflow_pulse,
  output logic        overflow_pulse
);

  logic [3:0]       write_gray;
  logic [3:0]       read_gray;
  logic [7:0][16:0] entries;
  logic             overflow_flag;
  logic             overflow_ack;

  env_fifo_write u_write (
    .clk            (wr_clk),
    .clk_free       (wr_clk_free),
    .gate_enable    (wr_gate_enable),
    .rst_n          (wr_rst_n),
    .restart_pulse  (wr_restart_pulse),
    .envelope       (envelope),
    .envelope_valid (envelope_valid),
    .run_gap        (run_gap),
    .far_reset      (wr_far_reset),
    .read_gray      (read_gray),
    .overflow_ack   (overflow_ack),
    .write_gray     (write_gray),
    .entries        (entries),
    .overflow_flag  (overflow_flag)
  );

  env_fifo_read u_read (
    .clk             (rd_clk),
    .clk_free        (rd_clk_free),
    .gate_enable     (rd_gate_enable),
    .rst_n           (rd_rst_n),
    .restart_pulse   (rd_restart_pulse),
    .far_reset       (rd_far_reset),
    .write_gray      (write_gray),
    .entries         (entries),
    .overflow_flag   (overflow_flag),
    .read_gray       (read_gray),
    .overflow_ack    (overflow_ack),
    .env_out         (env_out),
    .shift_pulse     (shift_pulse),
    .clear_pulse     (clear_pulse),
    .primed          (primed),
    .prime_pulse     (prime_pulse),
    .unprime_pulse   (unprime_pulse),
    .underflow_pulse (underflow_pulse),
    .overflow_pulse  (overflow_pulse)
  );

endmodule
