// Correction filter: subtracts the IM2 estimate and the DC term from every receive sample.
module corr_filter
  import wryneck_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  running,
  input  logic                                  stopping,
  input  logic                                  restart_pulse,
  input  logic                                  room,
  // RECEIVE STREAM
  input  logic [31:0]                           rx_tdata,
  input  logic                                  rx_tvalid,
  output logic                                  rx_tready,
  output logic                                  accept_pulse,
  // ENVELOPES
  input  logic [3:0][15:0]                      env,
  input  logic [3:0]                            shift_pulse,
  input  logic [3:0]                            clear_pulse,
  input  logic [3:0]                            primed,
  output logic [REGRESSORS-1:0][15:0]           taps,
  // COEFFICIENTS
  input  logic [1:0][REGRESSORS-1:0][15:0]      coef,      // [rail][regressor]
  input  logic [1:0][1:0][15:0]                 dc,        // [set][rail]
  input  logic                                  set_select,
  input  logic                                  copy_pulse,
  // RESULT
  output logic [31:0]                           result,
  output logic                                  result_valid,
  output logic [2:0]                            in_flight
);

  localparam int LANE_WIDTH = 32 + $clog2(TAPS);
  localparam int SUM_WIDTH = 32 + $clog2(REGRESSORS);
  localparam int DIFF_WIDTH = SUM_WIDTH - 14;
  localparam int FLUSH_CYCLES = 4;   // lane stages behind the delay line

  // ACCEPT
  // A sample in E0 blocks the next accept, which keeps samples two cycles apart.
  logic [4:0] valid;

  // The reset term comes from a local register, so the path to the port starts here
  // and not at the distant reset synchronizer.
  logic out_of_reset;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_of_reset <= 1'b0;
    else
      out_of_reset <= 1'b1;

  // The restart edge clears the delay lines, so a sample taken on it would see the taps from
  // before the stop. The first accept after a restart is on the edge after it.
  assign rx_tready = out_of_reset && running && !restart_pulse && !stopping && !valid[0] && room;
  assign accept_pulse = rx_tvalid && rx_tready;

  // LANE GATES
  // A lane is clocked while its carrier is primed, while its delay line holds a non-zero
  // envelope, and for FLUSH_CYCLES after that, so that its stage registers end at zero.
  logic [3:0]                       lane_enable;
  logic [3:0]                       lane_clk;
  logic [3:0]                       lane_nonzero;
  logic [3:0][2:0]                  flush_count;
  logic [3:0][1:0][LANE_WIDTH-1:0]  lane_sum;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic [1:0][TAPS-1:0][15:0] lane_coef;

    // The count holds its reset value through a reset, which keeps the lane clocked.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        flush_count[n] <= 3'(FLUSH_CYCLES);
      else if (primed[n] || lane_nonzero[n])
        flush_count[n] <= 3'(FLUSH_CYCLES);
      else if (flush_count[n] != 3'd0)
        flush_count[n] <= flush_count[n] - 3'd1;

    assign lane_enable[n] = primed[n] || lane_nonzero[n] || flush_count[n] != 3'd0;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[n]),
      .test_enable (scan_en),
      .clk_out     (lane_clk[n])
    );

    for (genvar r = 0; r < 2; r++) begin : g_coef_rail
      for (genvar t = 0; t < TAPS; t++) begin : g_coef_tap
        assign lane_coef[r][t] = coef[r][n*TAPS+t];
      end
    end

    corr_lane u_lane (
      .clk      (lane_clk[n]),
      .rst_n    (rst_n),
      .shift    (shift_pulse[n]),
      .clear    (clear_pulse[n]),
      .env_in   (env[n]),
      .coef     (lane_coef),
      .taps     (taps[n*TAPS +: TAPS]),
      .nonzero  (lane_nonzero[n]),
      .lane_sum (lane_sum[n])
    );
  end

  // SAMPLE PIPELINE
  // The set select that goes with a sample is the one in force after its accept edge.
  logic [4:0] select;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid <= '0;
      select <= '0;
    end else begin
      valid <= {valid[3:0], accept_pulse};
      select <= {select[3:0], set_select ^ copy_pulse};
    end

  // SAMPLE STORE
  // Samples are accepted at most every second cycle, so no more than three are between E0
  // and E5. They wait in three entries, each clocked only when it is written, and have no reset.
  logic [1:0]       write_slot;
  logic [1:0]       read_slot;
  logic [2:0]       slot_clk;
  logic [2:0][31:0] held;

  for (genvar k = 0; k < 3; k++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept_pulse && write_slot == 2'(k)),
      .test_enable (scan_en),
      .clk_out     (slot_clk[k])
    );

    logic [31:0] entry;

    always_ff @(posedge slot_clk[k])
      entry <= rx_tdata;

    assign held[k] = entry;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
    end else begin
      if (accept_pulse)
        write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
      if (valid[4])
        read_slot <= read_slot == 2'd2 ? 2'd0 : read_slot + 2'd1;
    end

  always_comb begin
    in_flight = '0;
    for (int s = 0; s < 5; s++)
      in_flight = in_flight + 3'(valid[s]);
  end

  // E4 SUM OF LANES
  // Bits below 2^15 cannot change the rounded estimate, so they are not registered. The
  // register is clocked while a lane is, and one cycle longer to take the zeros of the last.
  logic [1:0][SUM_WIDTH-1:0]  total_next;
  logic [1:0][SUM_WIDTH-16:0] total;
  logic                       lanes_open;
  logic                       total_clk;

  always_comb
    for (int r = 0; r < 2; r++) begin
      total_next[r] = '0;
      for (int n = 0; n < 4; n++)
        total_next[r] = total_next[r] + SUM_WIDTH'($signed(lane_sum[n][r]));
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lanes_open <= 1'b1;
    else
      lanes_open <= |lane_enable;

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (lanes_open || |lane_enable),
    .test_enable (scan_en),
    .clk_out     (total_clk)
  );

  // Filled from the lanes, so it holds no reset value of its own.
  always_ff @(posedge total_clk)
    for (int r = 0; r < 2; r++)
      total[r] <= total_next[r][SUM_WIDTH-1:15];

  // E5 ROUND, DC AND SATURATE
  logic [31:0]      sample_x;
  logic [1:0][15:0] corrected;
  logic             result_clk;

  assign sample_x = held[read_slot];

  for (genvar r = 0; r < 2; r++) begin : g_rail
    logic signed [DIFF_WIDTH-1:0] estimate;
    logic signed [DIFF_WIDTH-1:0] difference;

    assign estimate = DIFF_WIDTH'($signed(total[r][SUM_WIDTH-16:1])) + DIFF_WIDTH'(total[r][0]);
    assign difference = DIFF_WIDTH'($signed(sample_x[16*r +: 16])) - estimate - DIFF_WIDTH'($signed(dc[select[4]][r]));
    assign corrected[r] = difference > 32767 ? 16'h7fff : difference < -32768 ? 16'h8000 : difference[15:0];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= valid[4];

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .clk_out     (result_clk)
  );

  // Qualified by result_valid, so it has no reset.
  always_ff @(posedge result_clk)
    result <= {corrected[1], corrected[0]};

endmodule
