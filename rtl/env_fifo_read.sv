// Read side of the envelope FIFO, priming and delivery on the receive clock.
module env_fifo_read (
  input  logic             clk,
  input  logic             clk_free,         // ungated receive clock, for the synchronizers
  input  logic             gate_enable,      // a gated edge follows where high
  input  logic             rst_n,
  input  logic             restart_pulse,
  input  logic             far_reset,        // reference domain in reset, asynchronous
  input  logic [3:0]       write_gray,       // from the write clock
  input  logic [7:0][16:0] entries,          // from the write clock, qualified by write_gray
  input  logic             overflow_flag,    // from the write clock
  output logic [3:0]       read_gray,
  output logic             overflow_ack,
  output logic [15:0]      env_out,
  output logic             shift_pulse,
  output logic             clear_pulse,
  output logic             primed,
  output logic             prime_pulse,
  output logic             unprime_pulse,
  output logic             underflow_pulse,
  output logic             overflow_pulse
);

  // SYNCHRONIZERS
  // The pointer and far reset synchronizers run on the ungated clock and have no reset, so
  // the pointer seen is current on the first edge after a stop and through a reset.
  logic       far_seen;
  logic       overflow_seen;
  logic [3:0] write_gray_seen;

  sync_bit u_far_sync (
    .clk   (clk_free),
    .rst_n (1'b1),
    .d     (far_reset),
    .q     (far_seen)
  );

  sync_bit u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_flag),
    .q     (overflow_seen)
  );

  for (genvar b = 0; b < 4; b++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (clk_free),
      .rst_n (1'b1),
      .d     (write_gray[b]),
      .q     (write_gray_seen[b])
    );
  end

  // OVERFLOW ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      overflow_ack <= 1'b0;
    else
      overflow_ack <= overflow_seen;

  assign overflow_pulse = overflow_seen && !overflow_ack;

  // FILL AND HEAD
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] fill;
  logic       head_mark;
  logic       mark_ahead;

  always_comb
    for (int b = 0; b < 4; b++)
      write_pointer[b] = ^(write_gray_seen >> b);

  assign fill = write_pointer - read_pointer;
  assign head_mark = entries[read_pointer[2:0]][16];

  // A run mark among the next three visible entries means the head belongs to an older run.
  always_comb begin
    mark_ahead = 1'b0;
    for (int k = 1; k < 4; k++)
      if (fill > 4'(k) && entries[3'(read_pointer[2:0] + 3'(k))][16])
        mark_ahead = 1'b1;
  end

  // STATE
  // Flushing steps the read pointer up to the write pointer seen, one entry a cycle, so
  // its Gray code never jumps while the write side compares against it.
  logic flushing;
  logic primed_state;
  logic phase;                       // high on the delivery cycles of the cadence
  logic restart;
  logic prime_now;
  logic discard;
  logic due;
  logic deliver;
  logic stop_delivery;
  logic advance;

  assign restart = restart_pulse || far_seen;
  assign prime_now = !restart && !flushing && !primed_state && fill >= 4'd4 && !mark_ahead;
  assign discard = !restart && !flushing && !primed_state && fill != 4'd0 && mark_ahead;
  assign due = !restart && primed_state && phase;
  assign deliver = due && fill != 4'd0 && !head_mark;
  assign underflow_pulse = due && fill == 4'd0;
  assign stop_delivery = due && (fill == 4'd0 || head_mark);
  assign advance = !restart && ((flushing && fill != 4'd0) || prime_now || discard || deliver);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flushing <= 1'b1;
      primed_state <= 1'b0;
      phase <= 1'b0;
    end else begin
      phase <= primed_state ? !phase : 1'b0;
      if (prime_now)
        phase <= 1'b0;
      if (restart) begin
        flushing <= 1'b1;
        primed_state <= 1'b0;
      end else if (flushing) begin
        flushing <= fill > 4'd1;
      end else if (prime_now) begin
        primed_state <= 1'b1;
      end else if (stop_delivery) begin
        primed_state <= 1'b0;
      end
    end

  assign primed = primed_state || prime_now;
  assign prime_pulse = prime_now;
  assign unprime_pulse = primed_state && (restart || stop_delivery);
  assign clear_pulse = restart || stop_delivery;
  assign shift_pulse = prime_now || deliver;
  assign env_out = entries[read_pointer[2:0]][15:0];

  // READ POINTER
  // The pointer has no asynchronous reset. While the write side is in reset, or in this
  // side's own reset from its fourth cycle, when the write side already sees it, the
  // pointer takes the write pointer in one step. It runs on the ungated clock with the root
  // gate's enable, so that the step is taken early in a reference reset even while this
  // domain is stopped, before the write side compares again.
  logic [3:0] reset_age;             // ones shifted in while in reset
  logic [3:0] read_next;

  // A local copy of the reset keeps the reset tree out of the pointer's data path.
  logic active;                      // low in reset and up to the first edge after it

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      active <= 1'b0;
    else
      active <= 1'b1;

  always_ff @(posedge clk)
    reset_age <= active ? 4'd0 : {reset_age[2:0], 1'b1};

  always_comb
    if (!active)
      read_next = reset_age[3] ? write_pointer : read_pointer;
    else if (far_seen)
      read_next = write_pointer;
    else
      read_next = read_pointer + 4'(advance);

  always_ff @(posedge clk_free)
    if (gate_enable || far_seen) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end

endmodule
