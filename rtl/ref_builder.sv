// Envelope of one transmit carrier, I*I + Q*Q rounded to 16 bits.
module ref_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart_pulse,
  input  logic [31:0] car_tdata,
  input  logic        car_tvalid,
  output logic [15:0] envelope,
  output logic        envelope_valid,
  output logic        run_gap
);

  // INPUT REGISTER
  // Sample data is qualified by sample_valid and has no reset.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               sample_valid;
  logic               sample_gap;
  logic [1:0]         age;           // edges since the last sample, 3 = none

  always_ff @(posedge clk)
    if (car_tvalid) begin
      sample_i <= car_tdata[15:0];
      sample_q <= car_tdata[31:16];
    end

  // A restart edge counts as having no earlier sample.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_gap <= 1'b0;
      age <= 2'd3;
    end else begin
      sample_valid <= car_tvalid;
      sample_gap <= restart_pulse || age != 2'd2;
      if (car_tvalid)
        age <= 2'd1;
      else if (restart_pulse)
        age <= 2'd3;
      else if (age != 2'd3)
        age <= age + 2'd1;
    end

  // SQUARER, PARTIAL PRODUCTS
  // v*v = (h*h << 16) + (h*l << 9) + l*l with h the signed upper byte and l the lower byte.
  logic [14:0]        i_high_square;
  logic signed [16:0] i_cross;
  logic [15:0]        i_low_square;
  logic [14:0]        q_high_square;
  logic signed [16:0] q_cross;
  logic [15:0]        q_low_square;
  logic               partial_valid;
  logic               partial_gap;

  always_ff @(posedge clk) begin
    i_high_square <= $signed(sample_i[15:8]) * $signed(sample_i[15:8]);
    i_cross <= $signed(sample_i[15:8]) * $signed({1'b0, sample_i[7:0]});
    i_low_square <= sample_i[7:0] * sample_i[7:0];
    q_high_square <= $signed(sample_q[15:8]) * $signed(sample_q[15:8]);
    q_cross <= $signed(sample_q[15:8]) * $signed({1'b0, sample_q[7:0]});
    q_low_square <= sample_q[7:0] * sample_q[7:0];
  end

  // Samples still in the pipeline when the clock stopped are dropped at the restart edge.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_gap <= 1'b0;
    end else begin
      partial_valid <= sample_valid && !restart_pulse;
      partial_gap <= sample_gap;
    end

  // SQUARER, SUM
  logic [30:0] i_square;
  logic [30:0] q_square;
  logic        square_valid;
  logic        square_gap;

  always_ff @(posedge clk) begin
    i_square <= 31'({i_high_square, 16'd0} + {{5{i_cross[16]}}, i_cross, 9'd0} + {15'd0, i_low_square});
    q_square <= 31'({q_high_square, 16'd0} + {{5{q_cross[16]}}, q_cross, 9'd0} + {15'd0, q_low_square});
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_gap <= 1'b0;
    end else begin
      square_valid <= partial_valid && !restart_pulse;
      square_gap <= partial_gap;
    end

  // ROUND AND SATURATE
  logic [31:0] power;
  logic [16:0] rounded;

  assign power = {1'b0, i_square} + {1'b0, q_square};
  assign rounded = 17'((power + 32'd16384) >> 15);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      envelope <= 16'd0;
      envelope_valid <= 1'b0;
      run_gap <= 1'b0;
    end else begin
      envelope <= rounded[16] ? 16'hffff : rounded[15:0];
      envelope_valid <= square_valid && !restart_pulse;
      run_gap <= square_gap;
    end

endmodule
