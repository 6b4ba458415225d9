// Active coefficient set of the correction filter and the correction-side registers.
module coef_bank
  import wryneck_pkg::*;
(
  input  logic                              clk,
  input  logic                              clk_free,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              running,
  // SHADOW SET
  input  logic                              complete_flag,   // estimator clock, cleared asynchronously
  input  logic [SET_SIZE-1:0][15:0]         shadow_values,   // held while complete_flag is set
  // ACTIVE SET
  output logic [1:0][REGRESSORS-1:0][15:0]  coef,            // [rail][regressor]
  output logic [1:0][1:0][15:0]             dc,              // [set][rail]
  output logic                              set_select,
  output logic                              copy_pulse,
  // STATUS SOURCES
  input  logic [31:0]                       sample_index,
  input  logic [31:0]                       capture_stamp,
  input  logic [3:0]                        primed,
  input  logic [3:0]                        overflow_pulse,
  input  logic [3:0]                        underflow_pulse,
  // COMMAND CHANNEL
  input  logic                              cmd_pending,
  input  logic [42:0]                       cmd_data,        // write, word address, data
  output logic                              cmd_accept_pulse,
  output logic [31:0]                       cmd_return
);

  localparam int HOLDOFF = 5;        // cycles between copies, so a DC set outlives its samples

  // COPY
  logic       complete_seen;
  logic       copied;
  logic [2:0] holdoff;

  sync_bit u_complete_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (complete_flag),
    .q     (complete_seen)
  );

  assign copy_pulse = complete_seen && !copied && running && holdoff == 3'd0;

  // Kept on the free clock, so that a flag that falls during a stop is seen.
  always_ff @(posedge clk_free or negedge rst_n)
    if (!rst_n)
      copied <= 1'b0;
    else
      copied <= complete_seen && (copied || copy_pulse);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      holdoff <= 3'd0;
    else if (copy_pulse)
      holdoff <= 3'(HOLDOFF);
    else if (holdoff != 3'd0)
      holdoff <= holdoff - 3'd1;

  // ACTIVE SET
  // The active set is clocked only on the edge of a copy.
  logic        set_clk;
  logic [31:0] swap_stamp;

  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (copy_pulse),
    .test_enable (scan_en),
    .clk_out     (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n)
    if (!rst_n) begin
      coef <= '0;
      dc <= '0;
      set_select <= 1'b0;
      swap_stamp <= '0;
    end else begin
      for (int i = 0; i < REGRESSORS; i++) begin
        coef[0][i] <= shadow_values[i];
        coef[1][i] <= shadow_values[REGRESSORS+i];
      end
      dc[!set_select] <= {shadow_values[2*REGRESSORS+1], shadow_values[2*REGRESSORS]};
      set_select <= !set_select;
      swap_stamp <= sample_index;
    end

  // FIFO STATUS
  logic       command_taken;
  logic       command_write;
  logic [9:0] command_address;
  logic [3:0] overflow_sticky;
  logic [3:0] underflow_sticky;
  logic [3:0] overflow_clear;
  logic [3:0] underflow_clear;

  assign command_write = cmd_data[42];
  assign command_address = cmd_data[41:32];
  assign cmd_accept_pulse = cmd_pending && !command_taken;

  always_ff @(posedge clk_free or negedge rst_n)
    if (!rst_n)
      command_taken <= 1'b0;
    else
      command_taken <= cmd_pending && (command_taken || cmd_accept_pulse);

  assign overflow_clear = (cmd_accept_pulse && command_write && command_address == 10'h007) ? cmd_data[7:4] : 4'd0;
  assign underflow_clear = (cmd_accept_pulse && command_write && command_address == 10'h007) ? cmd_data[11:8] : 4'd0;

  // A pulse counts only on an edge that the gated clock also sees. A bit set and
  // cleared in the same cycle stays set.
  always_ff @(posedge clk_free or negedge rst_n)
    if (!rst_n) begin
      overflow_sticky <= '0;
      underflow_sticky <= '0;
    end else begin
      overflow_sticky <= (overflow_sticky & ~overflow_clear) | (overflow_pulse & {4{running}});
      underflow_sticky <= (underflow_sticky & ~underflow_clear) | (underflow_pulse & {4{running}});
    end

  // READ DATA
  logic [SET_SIZE-1:0][15:0] active;
  logic [9:0]                active_index;

  for (genvar i = 0; i < REGRESSORS; i++) begin : g_active
    assign active[i] = coef[0][i];
    assign active[REGRESSORS+i] = coef[1][i];
  end
  assign active[2*REGRESSORS] = dc[set_select][0];
  assign active[2*REGRESSORS+1] = dc[set_select][1];

  assign active_index = command_address - 10'h080;

  always_comb begin
    cmd_return = '0;
    if (command_address == 10'h005)
      cmd_return = capture_stamp;
    if (command_address == 10'h006)
      cmd_return = swap_stamp;
    if (command_address == 10'h007)
      cmd_return = {20'd0, underflow_sticky, overflow_sticky, primed};
    for (int i = 0; i < SET_SIZE; i++)
      if (active_index == 10'(i))
        cmd_return = {{16{active[i][15]}}, active[i]};
  end

endmodule
