// Write side of the envelope FIFO, on the reference clock.
module env_fifo_write (
  input  logic             clk,
  input  logic             clk_free,         // ungated reference clock, for the synchronizers
  input  logic             gate_enable,      // a gated edge follows where high
  input  logic             rst_n,
  input  logic             restart_pulse,
  input  logic [15:0]      envelope,
  input  logic             envelope_valid,
  input  logic             run_gap,
  input  logic             far_reset,        // correction domain in reset, asynchronous
  input  logic [3:0]       read_gray,        // from the read clock
  input  logic             overflow_ack,     // from the read clock
  output logic [3:0]       write_gray,
  output logic [7:0][16:0] entries,          // run mark in bit 16
  output logic             overflow_flag
);

  // SYNCHRONIZERS
  // The far reset and pointer synchronizers run on the ungated clock and have no reset, so
  // what they show is current on the first edge after a stop and through a reset.
  logic       far_seen;
  logic       ack_seen;
  logic [3:0] read_gray_seen;

  sync_bit u_far_sync (
    .clk   (clk_free),
    .rst_n (1'b1),
    .d     (far_reset),
    .q     (far_seen)
  );

  sync_bit u_ack_sync (
    .clk   (clk_free),
    .rst_n (1'b1),
    .d     (overflow_ack),
    .q     (ack_seen)
  );

  for (genvar b = 0; b < 4; b++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (clk_free),
      .rst_n (1'b1),
      .d     (read_gray[b]),
      .q     (read_gray_seen[b])
    );
  end

  // FILL
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [3:0] fill;
  logic       full;

  always_comb
    for (int b = 0; b < 4; b++)
      read_pointer[b] = ^(read_gray_seen >> b);

  assign fill = write_pointer - read_pointer;

  // The read side may move its pointer by more than one step while this side sees its reset.
  assign full = fill >= 4'd8 && !far_seen;

  // PUSH OR DROP
  // The output register of the builder still holds a sample from before a stop at the restart edge.
  logic push;
  logic write;
  logic drop;
  logic mark_pending;

  assign push = envelope_valid && !restart_pulse;
  assign write = push && !full;
  assign drop = push && full;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      mark_pending <= 1'b1;
    else if (drop || restart_pulse || far_seen)
      mark_pending <= 1'b1;
    else if (write)
      mark_pending <= 1'b0;

  // Entries are qualified by the pointers and have no reset.
  always_ff @(posedge clk)
    if (write)
      entries[write_pointer[2:0]] <= {run_gap || mark_pending, envelope};

  // WRITE POINTER
  // The pointer has no asynchronous reset and only ever steps forward, so its Gray code
  // never jumps at a reset edge. It is cleared only while both sides are in reset, from the
  // fourth cycle, when the read side is in reset as well and takes the cleared pointer.
  // This gives it a value after power-up.
  logic [3:0] reset_age;             // ones shifted in while in reset
  logic       clear;
  logic [3:0] write_next;

  // A local copy of the reset keeps the reset tree out of the pointer's data path.
  logic active;                      // low in reset and up to the first edge after it

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      active <= 1'b0;
    else
      active <= 1'b1;

  always_ff @(posedge clk)
    reset_age <= active ? 4'd0 : {reset_age[2:0], 1'b1};

  assign clear = reset_age[3] && far_seen;
  assign write_next = clear ? 4'd0 : write_pointer + 4'(write);

  always_ff @(posedge clk) begin
    write_pointer <= write_next;
    write_gray <= write_next ^ (write_next >> 1);
  end

  // OVERFLOW HANDSHAKE
  // A level held until the read side acknowledges, so an overflow during a correction stop is not lost.
  // Only the correction reset clears it, since that reset clears OVERFLOW. It runs on the ungated
  // clock with the root gate's enable, so that it survives a reference reset and is cleared by a
  // correction reset while this domain is stopped.
  logic overflow_waiting;
  logic raise;

  assign raise = !overflow_flag && !ack_seen && (overflow_waiting || drop);

  always_ff @(posedge clk_free)
    if (far_seen) begin
      overflow_flag <= 1'b0;
      overflow_waiting <= 1'b0;
    end else if (gate_enable) begin
      if (raise)
        overflow_flag <= 1'b1;
      else if (overflow_flag && ack_seen)
        overflow_flag <= 1'b0;
      overflow_waiting <= (overflow_waiting || drop) && !raise;
    end

endmodule
