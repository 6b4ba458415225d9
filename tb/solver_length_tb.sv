`timescale 1ns/1ps
module solver_length_tb;
  import wryneck_pkg::*;
  import im2c_model_pkg::*;

  localparam int R = REGRESSORS;
  localparam real PERIOD = 10.851;
  localparam int TRIAL_LIMIT = 20000;          // cycles before a solution counts as hung

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start_pulse = 1'b0;
  logic solver_busy = 1'b0;
  logic [31:0] loading;

  always #(PERIOD / 2.0) clk = !clk;

  // GRAM STORE
  logic [2:0]        gram_mem_csb0;
  logic [2:0]        gram_mem_web0;
  logic [2:0][3:0]   gram_mem_wmask0;
  logic [2:0][7:0]   gram_mem_addr0;
  logic [2:0][31:0]  gram_mem_din0;
  logic [2:0][31:0]  gram_mem_dout0;
  logic [2:0]        gram_mem_csb1;
  logic [2:0][7:0]   gram_mem_addr1;
  logic [2:0][31:0]  gram_mem_dout1;
  logic              read_enable;
  logic [7:0]        read_row;
  logic [95:0]       read_data;
  logic              write_enable;
  logic [7:0]        write_row;
  logic [95:0]       write_data;
  logic [11:0]       write_mask;

  gram_acc u_gram_acc (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .accumulate_request_pulse(1'b0),
    .accum_busy              (),
    .accum_done_pulse        (),
    .block_read_pulse        (),
    .capture_request         (),
    .capture_done            (1'b0),
    .pre_taps                ('0),
    .ref_mem_csb1            (),
    .ref_mem_addr1           (),
    .ref_mem_dout1           ('0),
    .rx_mem_csb1             (),
    .rx_mem_addr1            (),
    .rx_mem_dout1            ('0),
    .gram_mem_csb0           (gram_mem_csb0),
    .gram_mem_web0           (gram_mem_web0),
    .gram_mem_wmask0         (gram_mem_wmask0),
    .gram_mem_addr0          (gram_mem_addr0),
    .gram_mem_din0           (gram_mem_din0),
    .gram_mem_csb1           (gram_mem_csb1),
    .gram_mem_addr1          (gram_mem_addr1),
    .gram_mem_dout1          (gram_mem_dout1),
    .solver_busy             (solver_busy),
    .solver_read_enable      (read_enable),
    .solver_read_row         (read_row),
    .solver_read_data        (read_data),
    .solver_write_enable     (write_enable),
    .solver_write_row        (write_row),
    .solver_write_data       (write_data),
    .solver_write_mask       (write_mask)
  );

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    sram_256x32 u_gram_mem (
      .clk0  (clk),
      .csb0  (gram_mem_csb0[bank]),
      .web0  (gram_mem_web0[bank]),
      .wmask0(gram_mem_wmask0[bank]),
      .addr0 (gram_mem_addr0[bank]),
      .din0  (gram_mem_din0[bank]),
      .dout0 (gram_mem_dout0[bank]),
      .clk1  (clk),
      .csb1  (gram_mem_csb1[bank]),
      .addr1 (gram_mem_addr1[bank]),
      .dout1 (gram_mem_dout1[bank])
    );
  end

  // SOLVER
  logic         done_pulse;
  logic [R-1:0] dropped;

  solver_core u_core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start_pulse         (start_pulse),
    .loading             (loading),
    .load_begin_pulse    (),
    .done_pulse          (done_pulse),
    .saturated           (),
    .dropped             (dropped),
    .read_enable         (read_enable),
    .read_row            (read_row),
    .read_data           (read_data),
    .write_enable        (write_enable),
    .write_row           (write_row),
    .write_data          (write_data),
    .write_mask          (write_mask),
    .shadow_write_enable (),
    .shadow_write_index  (),
    .shadow_write_value  ()
  );

  // EDGE COUNT
  // The start edge is the one that samples start_pulse, as in ldl_solver, and the flag edge the
  // one that samples done_pulse and sets the complete flag.
  longint edge_count = 0;
  longint start_edge;
  longint flag_edge;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (start_pulse)
      start_edge <= edge_count + 1;
    if (done_pulse)
      flag_edge <= edge_count + 1;
  end

  // STORE CONTENTS
  // Value v sits in half v % 2 of row v / 2, the low half in bank 0 and the low 16 bits of
  // bank 1, the high half in the rest of bank 1 and in bank 2.
  task automatic put_value(int v, logic [47:0] value);
    int row;
    row = v / 2;
    if (v % 2 == 0) begin
      g_bank[0].u_gram_mem.u_macro.array[row] = value[31:0];
      g_bank[1].u_gram_mem.u_macro.array[row][15:0] = value[47:32];
    end else begin
      g_bank[1].u_gram_mem.u_macro.array[row][31:16] = value[15:0];
      g_bank[2].u_gram_mem.u_macro.array[row] = value[47:16];
    end
  endtask

  task automatic load_store(capture_block block);
    longint gram [R][R];
    longint cross_sum [2][R];
    longint sum_e [R];
    longint sum_x [2];
    longint x_value;
    int v;
    for (int i = 0; i < R; i++) begin
      sum_e[i] = 0;
      cross_sum[0][i] = 0;
      cross_sum[1][i] = 0;
      for (int j = 0; j < R; j++)
        gram[i][j] = 0;
    end
    sum_x[0] = 0;
    sum_x[1] = 0;
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      for (int r = 0; r < 2; r++) begin
        x_value = longint'($signed(r == 0 ? block.data[n][15:0] : block.data[n][31:16]));
        sum_x[r] += x_value;
        for (int j = 0; j < R; j++)
          cross_sum[r][j] += x_value * longint'(block.regressors[n][j]);
      end
      for (int i = 0; i < R; i++) begin
        sum_e[i] += longint'(block.regressors[n][i]);
        for (int j = i; j < R; j++)
          gram[i][j] += longint'(block.regressors[n][i]) * longint'(block.regressors[n][j]);
      end
    end

    // Gram upper triangle by rows, cross sums of I then Q, regressor sums, rail sums
    v = 0;
    for (int i = 0; i < R; i++)
      for (int j = i; j < R; j++)
        put_value(v++, 48'(gram[i][j]));
    for (int r = 0; r < 2; r++)
      for (int j = 0; j < R; j++)
        put_value(v++, 48'(cross_sum[r][j]));
    for (int j = 0; j < R; j++)
      put_value(v++, 48'(sum_e[j]));
    for (int r = 0; r < 2; r++)
      put_value(v++, 48'(sum_x[r]));
  endtask

  // BLOCKS
  // Regressors marked in the pattern are zero or, in the copy style, repeat the last kept
  // one. The wide style uses kept regressors of 256 zeros and 256 full-scale values in random
  // order, which with the largest loading gives the largest shift.
  typedef enum int {STYLE_ZERO, STYLE_COPY, STYLE_WIDE} style_t;

  function automatic capture_block make_block(logic [R-1:0] pattern, style_t style, int amplitude);
    capture_block block;
    int last_kept;
    int order [BLOCK_SAMPLES];
    block = new();
    block.stamp = 0;
    for (int n = 0; n < BLOCK_SAMPLES; n++) begin
      block.data[n] = $urandom();
      block.regressors[n] = '0;
    end
    last_kept = -1;
    for (int j = 0; j < R; j++) begin
      if (!pattern[j]) begin
        for (int n = 0; n < BLOCK_SAMPLES; n++)
          order[n] = n;
        order.shuffle();
        for (int n = 0; n < BLOCK_SAMPLES; n++) begin
          if (style == STYLE_WIDE)
            block.regressors[n][j] = order[n] < BLOCK_SAMPLES / 2 ? 16'd0 : 16'hFFFF;
          else
            block.regressors[n][j] = 16'($urandom_range(amplitude - 1, 0));
        end
        last_kept = j;
      end else if (style == STYLE_COPY && last_kept >= 0) begin
        for (int n = 0; n < BLOCK_SAMPLES; n++)
          block.regressors[n][j] = block.regressors[n][last_kept];
      end
    end
    return block;
  endfunction

  // TRIALS
  int errors = 0;
  int shift_low = 99;
  int shift_high = -1;
  int length_low = TRIAL_LIMIT;
  int length_high = 0;
  bit seen_pattern [int];

  // First no regressor and each one alone dropped, then every pattern in order while the
  // trials last, then random patterns.
  initial begin
    capture_block block;
    solution expected;
    logic [R-1:0] pattern;
    style_t style;
    int trials;
    int seed;
    int amplitude;
    int length;
    bit finished;

    set_tap_count(TAPS);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trials=%d", trials))
      trials = 1 + R + (R <= 12 ? 2 ** R : 2000);
    void'($urandom(seed));

    for (int t = 0; t < trials; t++) begin
      if (t <= R)
        pattern = t == 0 ? '0 : R'(1) << (t - 1);
      else if (R <= 12 && t - R - 1 < 2 ** R)
        pattern = R'(t - R - 1);
      else
        pattern = R'($urandom());
      if (t % 16 == 0)
        style = STYLE_WIDE;
      else if (t <= R || (R <= 12 && t - R - 1 < 2 ** R))
        style = STYLE_ZERO;
      else
        style = style_t'($urandom_range(1, 0));
      amplitude = 1 << $urandom_range(16, 9);
      amplitude = $urandom_range(amplitude, amplitude / 2);
      if (style == STYLE_WIDE)
        loading = 32'hFFFF_FFFF;
      else if ($urandom_range(3, 0) == 0)
        loading = LOADING_RESET;
      else
        loading = $urandom_range(32'h0100_0000, 0);

      block = make_block(pattern, style, amplitude);
      expected = estimate(block, loading);
      load_store(block);

      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      #1 rst_n = 1'b1;
      repeat (2) @(posedge clk);
      #1;
      start_pulse = 1'b1;
      solver_busy = 1'b1;
      @(posedge clk);
      #1 start_pulse = 1'b0;
      finished = 0;
      fork
        begin
          wait (done_pulse === 1'b1);
          finished = 1;
        end
        repeat (TRIAL_LIMIT) @(posedge clk);
      join_any
      disable fork;
      @(posedge clk);
      #1 solver_busy = 1'b0;

      if (!finished) begin
        errors++;
        $display("ERROR trial %0d: no solution within %0d cycles", t, TRIAL_LIMIT);
        continue;
      end
      length = int'(flag_edge - start_edge);
      if (dropped !== expected.pivot[R-1:0]) begin
        errors++;
        $display("ERROR trial %0d: dropped %h, model %h", t, dropped, expected.pivot[R-1:0]);
      end
      if (length != expected.cycles) begin
        errors++;
        $display("ERROR trial %0d: shift %0d, pivot %h, %0d cycles, model %0d", t, expected.shift,
                 expected.pivot[R-1:0], length, expected.cycles);
      end
      seen_pattern[int'(expected.pivot[R-1:0])] = 1;
      if (expected.shift < shift_low)
        shift_low = expected.shift;
      if (expected.shift > shift_high)
        shift_high = expected.shift;
      if (length < length_low)
        length_low = length;
      if (length > length_high)
        length_high = length;
      if (t <= R)
        $display("trial %0d: shift %0d, pivot %h, %0d cycles", t, expected.shift, expected.pivot[R-1:0], length);
    end

    $display("taps %0d, %0d solutions, %0d drop patterns, shifts %0d to %0d, %0d to %0d cycles, %0d errors",
             TAPS, trials, seen_pattern.size(), shift_low, shift_high, length_low, length_high, errors);
    if (errors == 0 && trials > 0)
      $display("SOLVER LENGTH PASS");
    else
      $display("SOLVER LENGTH FAIL");
    $finish;
  end

endmodule
