// Stop and restart control for the root gate of one domain.
module stop_ctrl (
  input  logic clk_free,
  input  logic rst_n,
  input  logic stop_pin,
  input  logic safe,           // the domain may stop after this edge
  input  logic wake,           // keep the gate open for work that has arrived
  output logic enable,
  output logic stopping,
  output logic restart_pulse,
  output logic running
);

  logic enable_next;

  sync_bit u_stop_sync (
    .clk  (clk_free),
    .rst_n(rst_n),
    .d    (stop_pin),
    .q    (stopping)
  );

  assign enable_next = !stopping || !safe || wake;

  // ROOT GATE ENABLE
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= enable_next;
    end
  end

  // The gate latches the enable while the clock is low, so the gated edge
  // after this one happens exactly when enable is high. The pulse is set for
  // that first edge after a closed one.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      restart_pulse <= 1'b0;
    end else begin
      restart_pulse <= enable_next && !enable;
    end
  end

  assign running = enable;

endmodule
