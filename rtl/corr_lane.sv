// IM2 lane of one carrier: envelope delay line, products for both rails and their sum.
module corr_lane
  import wryneck_pkg::*;
#(
  parameter int LANE_WIDTH = 32 + $clog2(TAPS)
) (
  input  logic                                clk,       // lane clock, gated
  input  logic                                rst_n,
  input  logic                                shift,
  input  logic                                clear,
  input  logic [15:0]                         env_in,
  input  logic [1:0][TAPS-1:0][15:0]          coef,      // [rail][tap]
  output logic [TAPS-1:0][15:0]               taps,
  output logic                                nonzero,
  output logic [1:0][LANE_WIDTH-1:0]          lane_sum   // [rail], stage E3
);

  // DELAY LINE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      taps <= '0;
    else if (clear)
      taps <= '0;
    else if (shift) begin
      taps[0] <= env_in;
      for (int t = 1; t < TAPS; t++)
        taps[t] <= taps[t-1];
    end

  assign nonzero = |taps;

  // The stage registers below have no reset. The lane gate stays open for the whole
  // reset and for four cycles after the delay line clears, which fills them with zeros.

  // E0 SNAPSHOT
  logic [TAPS-1:0][15:0] snapshot;

  always_ff @(posedge clk)
    snapshot <= taps;

  // E1 PARTIAL PRODUCTS
  // The coefficient is split into its signed upper byte and unsigned lower byte.
  logic [1:0][TAPS-1:0][23:0] part_low;
  logic [1:0][TAPS-1:0][23:0] part_high;

  always_ff @(posedge clk)
    for (int r = 0; r < 2; r++)
      for (int t = 0; t < TAPS; t++) begin
        part_low[r][t] <= snapshot[t] * coef[r][t][7:0];
        part_high[r][t] <= $signed({1'b0, snapshot[t]}) * $signed(coef[r][t][15:8]);
      end

  // E2 PRODUCTS
  logic [1:0][TAPS-1:0][31:0] product;

  always_ff @(posedge clk)
    for (int r = 0; r < 2; r++)
      for (int t = 0; t < TAPS; t++)
        product[r][t] <= {part_high[r][t], 8'd0} + {8'd0, part_low[r][t]};

  // E3 LANE SUM
  logic [1:0][LANE_WIDTH-1:0] sum;

  always_comb
    for (int r = 0; r < 2; r++) begin
      sum[r] = '0;
      for (int t = 0; t < TAPS; t++)
        sum[r] = sum[r] + LANE_WIDTH'($signed(product[r][t]));
    end

  always_ff @(posedge clk)
    lane_sum <= sum;

endmodule
