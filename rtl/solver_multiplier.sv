// Signed 32 x 48 multiplier of the solver, two register stages.
module solver_multiplier (
    input  logic               clk,
    input  logic signed [31:0] multiplicand,
    input  logic signed [47:0] multiplier,
    input  logic               round_bit,     // adds 2^8 to the product
    output logic signed [79:0] product
);

    // Pipeline registers hold data only and are qualified by the solver's tag valid bits,
    // so they have no reset.

    // PARTIAL PRODUCTS
    // The wide operand is cut into two 24-bit halves, the lower one taken as unsigned.
    logic signed [56:0] partial_low;
    logic signed [55:0] partial_high;
    logic               round_stage;

    always_ff @(posedge clk) begin
        partial_low <= multiplicand * $signed({1'b0, multiplier[23:0]});
        partial_high <= multiplicand * $signed(multiplier[47:24]);
        round_stage <= round_bit;
    end

    // FINAL SUM
    logic signed [79:0] term_low;
    logic signed [79:0] term_high;
    logic signed [79:0] term_round;

    assign term_low = 80'(partial_low);
    assign term_high = 80'(partial_high) <<< 24;
    assign term_round = round_stage ? 80'sd256 : 80'sd0;

    always_ff @(posedge clk) begin
        product <= term_low + term_high + term_round;
    end

endmodule
