// Request and acknowledge handshake between two clocks, with held data both ways.
module cdc_handshake #(
  parameter int FORWARD_WIDTH = 43,
  parameter int RETURN_WIDTH = 32
) (
  input  logic                     scan_en,

  // SOURCE SIDE
  input  logic                     src_clk,
  input  logic                     src_rst_n,
  input  logic                     src_request_pulse,
  input  logic [FORWARD_WIDTH-1:0] src_data,
  output logic                     src_busy,
  output logic                     src_answered,     // taken by the destination, on this edge
  output logic                     src_refused,      // withdrawn or never raised, on this edge
  output logic [RETURN_WIDTH-1:0]  src_return,       // valid with src_answered
  output logic                     src_far_reset,

  // DESTINATION SIDE
  input  logic                     dst_clk,
  input  logic                     dst_rst_n,
  output logic                     dst_pending,
  output logic [FORWARD_WIDTH-1:0] dst_data,
  input  logic                     dst_accept_pulse,
  input  logic [RETURN_WIDTH-1:0]  dst_return
);

  // The request and acknowledge are levels that return to zero, and a reset
  // of either end only ever drives its own levels to zero. A reset can then
  // withdraw a request but never raise one, so no event is invented.

  logic                     request;
  logic [FORWARD_WIDTH-1:0] held_data;        // qualified by the request level
  logic                     acknowledge;
  logic                     engaged;          // a command is held or acknowledged
  logic [RETURN_WIDTH-1:0]  held_return;      // qualified by the acknowledge level
  logic                     request_seen;
  logic                     acknowledge_seen;
  logic                     engaged_seen;
  logic                     far_alive;
  logic                     short_answer;
  logic                     start;
  logic                     answered;
  logic                     withdrawn;
  logic                     taken;

  // SOURCE SYNCHRONIZERS
  sync_bit u_acknowledge_sync (
    .clk  (src_clk),
    .rst_n(src_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // After a source reset the far end may still hold the withdrawn command, so
  // this one shows it engaged until it has sampled the real level.
  sync_bit #(.RESET_VALUE(1'b1)) u_engaged_sync (
    .clk  (src_clk),
    .rst_n(src_rst_n),
    .d    (engaged),
    .q    (engaged_seen)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_far_reset_sync (
    .clk  (src_clk),
    .rst_n(src_rst_n),
    .d    (dst_rst_n),
    .q    (far_alive)
  );

  // A new command waits until the far end is seen idle, so the held word
  // never changes under a command that the destination still holds.
  assign src_far_reset = !far_alive;
  assign src_busy = request || acknowledge_seen || engaged_seen || short_answer;
  assign start = src_request_pulse && !src_busy;
  assign answered = request && acknowledge_seen;
  assign withdrawn = request && !acknowledge_seen && !far_alive;

  // SOURCE ANSWER
  // The source takes its answer on the edge that ends the request. The
  // returned word is read there from the far end's held register.
  assign src_answered = answered;
  assign src_refused = withdrawn || short_answer;
  assign src_return = answered ? held_return : '0;

  // SOURCE REQUEST
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (start && far_alive) begin
      request <= 1'b1;
    end else if (answered || withdrawn) begin
      request <= 1'b0;
    end
  end

  // A request made while the far end is in reset is refused on the next edge.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      short_answer <= 1'b0;
    end else begin
      short_answer <= start && !far_alive;
    end
  end

  // The held words change only at the ends of a transfer, so each has its own gate.
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (src_clk),
    .enable      (start),
    .test_enable (scan_en),
    .clk_out     (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_data <= src_data;
  end

  // DESTINATION
  sync_bit u_request_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // The command is held from the edge on which the synchronizer first shows
  // the request until it is taken, even if the source withdraws the request
  // meanwhile by its own reset. Only a reset of this end drops it.
  assign dst_pending = !acknowledge && (engaged || request_seen);
  assign dst_data = held_data;
  assign taken = dst_pending && dst_accept_pulse;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      engaged <= 1'b0;
    end else begin
      acknowledge <= taken || (acknowledge && request_seen);
      engaged <= dst_pending || (acknowledge && request_seen);
    end
  end

  logic return_clk;

  clock_gate u_return_gate (
    .clk         (dst_clk),
    .enable      (taken),
    .test_enable (scan_en),
    .clk_out     (return_clk)
  );

  always_ff @(posedge return_clk) begin
    held_return <= dst_return;
  end

endmodule
