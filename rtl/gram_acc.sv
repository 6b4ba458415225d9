// Gram, cross-correlation and mean sums of a captured block, accumulated in the Gram store.
module gram_acc
  import wryneck_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // update sequencing
  input  logic                                  accumulate_request_pulse,
  output logic                                  accum_busy,
  output logic                                  accum_done_pulse,
  output logic                                  block_read_pulse,

  // capture handshake with capture_ctrl
  output logic                                  capture_request,
  input  logic                                  capture_done,
  input  logic [CARRIERS-1:0][TAPS-2:0][15:0]   pre_taps,

  // port 1 of u_ref_mem0..3 and u_rx_mem
  output logic [CARRIERS-1:0]                   ref_mem_csb1,
  output logic [CARRIERS-1:0][7:0]              ref_mem_addr1,
  input  logic [CARRIERS-1:0][31:0]             ref_mem_dout1,
  output logic                                  rx_mem_csb1,
  output logic [8:0]                            rx_mem_addr1,
  input  logic [31:0]                           rx_mem_dout1,

  // u_gram_mem0..2, port 0 writes and port 1 reads
  output logic [2:0]                            gram_mem_csb0,
  output logic [2:0]                            gram_mem_web0,
  output logic [2:0][3:0]                       gram_mem_wmask0,
  output logic [2:0][7:0]                       gram_mem_addr0,
  output logic [2:0][31:0]                      gram_mem_din0,
  output logic [2:0]                            gram_mem_csb1,
  output logic [2:0][7:0]                       gram_mem_addr1,
  input  logic [2:0][31:0]                      gram_mem_dout1,

  // Gram store access of the solver, selected while solver_busy is high
  input  logic                                  solver_busy,
  input  logic                                  solver_read_enable,
  input  logic [7:0]                            solver_read_row,
  output logic [95:0]                           solver_read_data,
  input  logic                                  solver_write_enable,
  input  logic [7:0]                            solver_write_row,
  input  logic [95:0]                           solver_write_data,
  input  logic [11:0]                           solver_write_mask
);

  // SIZES
  localparam int GRAM_VALUES = REGRESSORS * (REGRESSORS + 1) / 2;
  localparam int VALUES = GRAM_VALUES + 3 * REGRESSORS + 2;
  localparam int ROWS = VALUES / 2;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int LAST_SAMPLE = BLOCK_SAMPLES - 1;

  // Operand a takes regressor j as code j and the I and Q rails as the two codes after them.
  // Operand b takes regressor j as code j and the constant 1 as the code after them.
  localparam int CODE_RECEIVE = REGRESSORS;
  localparam int CODE_ONE = REGRESSORS;
  localparam int CODE_BITS = $clog2(REGRESSORS + 2);
  localparam int SELECT_BITS = 4 * CODE_BITS;

  // accum_done_pulse comes with the last write register loaded, so a read that the solver
  // starts in the cycle of the pulse is taken on the edge after that write.
  localparam int DRAIN_CYCLES = 4;

  // OPERAND TABLE
  // Row m holds values 2m and 2m+1, and each row entry is {a1, b1, a0, b0}. Rows past the
  // last are zero.
  localparam int TABLE_ROWS = 2 ** ROW_BITS;

  function automatic logic [TABLE_ROWS-1:0][SELECT_BITS-1:0] operand_table();
    logic [4*TABLE_ROWS-1:0][CODE_BITS-1:0] codes;
    int value;
    codes = '0;
    value = 0;
    for (int i = 0; i < REGRESSORS; i++) begin
      for (int j = i; j < REGRESSORS; j++) begin
        codes[2*value+1] = CODE_BITS'(i);
        codes[2*value] = CODE_BITS'(j);
        value++;
      end
    end
    for (int rail = 0; rail < 2; rail++) begin
      for (int j = 0; j < REGRESSORS; j++) begin
        codes[2*value+1] = CODE_BITS'(CODE_RECEIVE + rail);
        codes[2*value] = CODE_BITS'(j);
        value++;
      end
    end
    for (int j = 0; j < REGRESSORS; j++) begin
      codes[2*value+1] = CODE_BITS'(j);
      codes[2*value] = CODE_BITS'(CODE_ONE);
      value++;
    end
    for (int rail = 0; rail < 2; rail++) begin
      codes[2*value+1] = CODE_BITS'(CODE_RECEIVE + rail);
      codes[2*value] = CODE_BITS'(CODE_ONE);
      value++;
    end
    return codes;
  endfunction

  localparam logic [TABLE_ROWS-1:0][SELECT_BITS-1:0] OPERAND_TABLE = operand_table();

  // CAPTURE HANDSHAKE
  // The request is a level, held until the block has been read. A fall of the synchronized
  // done while the request is high means that the correction domain was reset and is
  // capturing again, so the accumulation starts over.
  logic                  done_seen;
  logic                  request_held;
  logic                  raise;
  logic                  start;
  logic                  abort;
  logic                  block_read;
  logic                  reading;               // the captured block is still being read

  sync_bit u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_done),
    .q     (done_seen)
  );

  // A new request waits until capture_ctrl has dropped its done for the previous block.
  assign raise = request_held && !capture_request && !done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      capture_request <= 1'b0;
    end else begin
      if (accumulate_request_pulse)
        request_held <= 1'b1;
      else if (raise)
        request_held <= 1'b0;

      if (block_read)
        capture_request <= 1'b0;
      else if (raise)
        capture_request <= 1'b1;
    end
  end

  // SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    PREFETCH,
    RUN,
    DRAIN
  } state_t;

  state_t                state;
  logic [1:0]            wait_count;
  logic                  count_valid;           // counter stage holds a row to process
  logic [8:0]            count_sample;
  logic [ROW_BITS-1:0]   count_row;
  logic                  last_row;

  assign start = (state == IDLE) && capture_request && done_seen && !solver_busy;
  assign abort = reading && !done_seen;
  assign last_row = (count_row == ROW_BITS'(ROWS - 1));
  assign block_read = count_valid && (count_row == '0) && (count_sample == 9'(LAST_SAMPLE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      count_valid <= 1'b0;
      count_sample <= '0;
      count_row <= '0;
      accum_done_pulse <= 1'b0;
      block_read_pulse <= 1'b0;
      reading <= 1'b0;
    end else begin
      accum_done_pulse <= 1'b0;
      block_read_pulse <= block_read;
      wait_count <= wait_count + 2'd1;

      if (start)
        reading <= 1'b1;
      else if (block_read || abort)
        reading <= 1'b0;

      if (abort) begin
        state <= IDLE;
        count_valid <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            wait_count <= '0;
            if (start)
              state <= PREFETCH;
          end

          // Sample 0 is read from the capture memories while the counters wait.
          PREFETCH: begin
            if (wait_count == 2'd2) begin
              state <= RUN;
              count_valid <= 1'b1;
              count_sample <= '0;
              count_row <= '0;
            end
          end

          RUN: begin
            wait_count <= '0;
            if (last_row) begin
              count_row <= '0;
              count_sample <= count_sample + 9'd1;
              if (count_sample == 9'(LAST_SAMPLE)) begin
                state <= DRAIN;
                count_valid <= 1'b0;
              end
            end else begin
              count_row <= count_row + ROW_BITS'(1);
            end
          end

          DRAIN: begin
            if (wait_count == 2'(DRAIN_CYCLES - 1)) begin
              state <= IDLE;
              accum_done_pulse <= 1'b1;
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  assign accum_busy = request_held || capture_request || (state != IDLE);

  // CAPTURE MEMORY READ
  // Sample n is read so that its data register is valid in the cycle before its window load,
  // which is three edges after the address register.
  logic       read_start;
  logic [8:0] read_sample;

  assign read_start = (state == PREFETCH && wait_count == 2'd0)
                   || (count_valid && count_row == ROW_BITS'(ROWS - 3) && count_sample != 9'(LAST_SAMPLE));
  assign read_sample = count_valid ? count_sample + 9'd1 : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_mem_csb1 <= 1'b1;
      ref_mem_csb1 <= '1;
    end else begin
      rx_mem_csb1 <= !read_start;
      ref_mem_csb1 <= {CARRIERS{!read_start}};
    end
  end

  // Read addresses are qualified by the chip selects.
  always_ff @(posedge clk) begin
    if (read_start) begin
      rx_mem_addr1 <= read_sample;
      for (int carrier = 0; carrier < CARRIERS; carrier++)
        ref_mem_addr1[carrier] <= read_sample[8:1];
    end
  end

  // Read data registers take the macro outputs with nothing in front of them.
  logic [CARRIERS-1:0][31:0] ref_read_data;
  logic [31:0]               rx_read_data;

  always_ff @(posedge clk) begin
    ref_read_data <= ref_mem_dout1;
    rx_read_data <= rx_mem_dout1;
  end

  // REGRESSOR WINDOW
  // Tap t of carrier N for block sample n is the envelope of sample n-t. Taps that reach
  // before the block come from the capture's pre_taps. The window is held data.
  logic [REGRESSORS-1:0][15:0] envelope_window;
  logic [1:0][15:0]            receive_window;  // Q in 1, I in 0
  logic                        window_load;

  assign window_load = count_valid && (count_row == '0);

  always_ff @(posedge clk) begin
    if (window_load) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        envelope_window[carrier*TAPS] <= count_sample[0] ? ref_read_data[carrier][31:16]
                                                         : ref_read_data[carrier][15:0];
        for (int tap = 1; tap < TAPS; tap++) begin
          if (count_sample == '0)
            envelope_window[carrier*TAPS + tap] <= pre_taps[carrier][tap-1];
          else
            envelope_window[carrier*TAPS + tap] <= envelope_window[carrier*TAPS + tap - 1];
        end
      end
      receive_window <= rx_read_data;
    end
  end

  // STAGE 1, OPERAND SELECTS
  logic                        stage1_valid;
  logic                        stage1_first;
  logic [ROW_BITS-1:0]         stage1_row;
  logic [SELECT_BITS-1:0]      stage1_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= count_valid && !abort;
  end

  always_ff @(posedge clk) begin
    stage1_first <= (count_sample == '0);
    stage1_row <= count_row;
    stage1_select <= OPERAND_TABLE[count_row];
  end

  // STAGE 2, OPERANDS AND GRAM READ
  // Operand a is an envelope (unsigned) or a receive rail (signed), so it takes 17 signed bits.
  // Operand b is always an envelope or 1.
  localparam int SOURCES = 2 ** CODE_BITS;

  logic [SOURCES-1:0][16:0]    source_a;
  logic [SOURCES-1:0][15:0]    source_b;
  logic                        stage2_valid;
  logic                        stage2_first;
  logic [ROW_BITS-1:0]         stage2_row;
  logic [1:0][16:0]            operand_a;
  logic [1:0][15:0]            operand_b;

  always_comb begin
    source_a = '0;
    source_b = '0;
    for (int j = 0; j < REGRESSORS; j++) begin
      source_a[j] = {1'b0, envelope_window[j]};
      source_b[j] = envelope_window[j];
    end
    for (int rail = 0; rail < 2; rail++)
      source_a[CODE_RECEIVE + rail] = {receive_window[rail][15], receive_window[rail]};
    source_b[CODE_ONE] = 16'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid && !abort;
  end

  always_ff @(posedge clk) begin
    stage2_first <= stage1_first;
    stage2_row <= stage1_row;
    for (int mac = 0; mac < 2; mac++) begin
      operand_a[mac] <= source_a[stage1_select[(2*mac+1)*CODE_BITS +: CODE_BITS]];
      operand_b[mac] <= source_b[stage1_select[2*mac*CODE_BITS +: CODE_BITS]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gram_mem_csb1 <= '1;
    else if (solver_busy)
      gram_mem_csb1 <= {3{!solver_read_enable}};
    else
      gram_mem_csb1 <= {3{!stage1_valid}};
  end

  // Read rows are qualified by the chip selects.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++)
      gram_mem_addr1[bank] <= solver_busy ? solver_read_row : 8'(stage1_row);
  end

  // STAGE 3, PARTIAL PRODUCTS
  // Each product is split into the high and low bytes of operand b, summed in the next stage,
  // to keep the multiplier within one cycle per stage.
  logic                        stage3_valid;
  logic                        stage3_first;
  logic [ROW_BITS-1:0]         stage3_row;
  logic [1:0][25:0]            partial_high;
  logic [1:0][25:0]            partial_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    stage3_first <= stage2_first;
    stage3_row <= stage2_row;
    for (int mac = 0; mac < 2; mac++) begin
      partial_high[mac] <= $signed(operand_a[mac]) * $signed({1'b0, operand_b[mac][15:8]});
      partial_low[mac] <= $signed(operand_a[mac]) * $signed({1'b0, operand_b[mac][7:0]});
    end
  end

  // STAGE 4, PRODUCTS AND GRAM READ DATA
  logic                        stage4_valid;
  logic                        stage4_first;
  logic [ROW_BITS-1:0]         stage4_row;
  logic [1:0][33:0]            product;
  logic [2:0][31:0]            gram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= stage3_valid;
  end

  always_ff @(posedge clk) begin
    stage4_first <= stage3_first;
    stage4_row <= stage3_row;
    for (int mac = 0; mac < 2; mac++)
      product[mac] <= {partial_high[mac], 8'd0} + {{8{partial_low[mac][25]}}, partial_low[mac]};
  end

  always_ff @(posedge clk)
    gram_read_data <= gram_mem_dout1;

  assign solver_read_data = gram_read_data;

  // STAGE 5, SUMS INTO THE WRITE REGISTERS
  // The first sample of a block writes its products without adding the old row.
  logic [1:0][47:0] old_value;
  logic [1:0][47:0] new_value;

  assign old_value[0] = {gram_read_data[1][15:0], gram_read_data[0]};
  assign old_value[1] = {gram_read_data[2], gram_read_data[1][31:16]};

  always_comb begin
    for (int mac = 0; mac < 2; mac++) begin
      if (stage4_first)
        new_value[mac] = {{14{product[mac][33]}}, product[mac]};
      else
        new_value[mac] = old_value[mac] + {{14{product[mac][33]}}, product[mac]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_mem_csb0 <= '1;
    end else if (solver_busy) begin
      for (int bank = 0; bank < 3; bank++)
        gram_mem_csb0[bank] <= !(solver_write_enable && (|solver_write_mask[4*bank +: 4]));
    end else begin
      gram_mem_csb0 <= {3{!stage4_valid}};
    end
  end

  // Write rows, masks and data are qualified by the chip selects.
  always_ff @(posedge clk) begin
    if (solver_busy) begin
      for (int bank = 0; bank < 3; bank++) begin
        gram_mem_addr0[bank] <= solver_write_row;
        gram_mem_wmask0[bank] <= solver_write_mask[4*bank +: 4];
        gram_mem_din0[bank] <= solver_write_data[32*bank +: 32];
      end
    end else begin
      for (int bank = 0; bank < 3; bank++) begin
        gram_mem_addr0[bank] <= 8'(stage4_row);
        gram_mem_wmask0[bank] <= 4'hF;
      end
      {gram_mem_din0[2], gram_mem_din0[1], gram_mem_din0[0]} <= {new_value[1], new_value[0]};
    end
  end

  // Port 0 only writes, so the write enables follow the chip selects.
  assign gram_mem_web0 = gram_mem_csb0;

  // ASSERTIONS
  // Two rules keep every read of the store behind the writes it depends on. No row is read in
  // the three cycles after an accumulator read of it, whose sum is still on its way back. No row
  // is read on the edge on which its write is taken.
  for (genvar bank = 0; bank < 3; bank++) begin : g_store_order
    assert property (@(posedge clk) disable iff (!rst_n)
      !gram_mem_csb1[bank] |-> !(!gram_mem_csb0[bank] && gram_mem_addr0[bank] == gram_mem_addr1[bank]));

    for (genvar distance = 1; distance < 4; distance++) begin : g_distance
      assert property (@(posedge clk) disable iff (!rst_n)
        !gram_mem_csb1[bank] |-> !($past(!gram_mem_csb1[bank], distance)
                                   && !$past(solver_busy, distance + 1)
                                   && $past(gram_mem_addr1[bank], distance) == gram_mem_addr1[bank]));
    end
  end

  // The solver takes the store only while no accumulation is in flight.
  assert property (@(posedge clk) disable iff (!rst_n)
    solver_busy |-> !(count_valid || stage1_valid || stage2_valid || stage3_valid || stage4_valid));

endmodule
