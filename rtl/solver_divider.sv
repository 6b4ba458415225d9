// Radix-4 restoring divider for the solver's scaled quotients, saturating to 32 or 48 bits.
module solver_divider (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [47:0] dividend,
    input  logic        [30:0] divisor,
    input  logic               long_quotient,   // 0: dividend * 2^27 / divisor to 32 bits, 1: dividend * 2^20 / divisor to 48 bits
    input  logic               force_zero,
    input  logic               release_result,
    output logic               busy,
    output logic               ready,
    output logic signed [47:0] quotient,
    output logic               saturated
);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_RUN,
        STATE_FINISH,
        STATE_READY
    } state_t;

    state_t     state;
    logic [4:0] steps_left;

    // Data registers below are qualified by the state register and have no reset.
    logic        negative;
    logic        long_mode;
    logic        overflow;
    logic        zero_result;
    logic [30:0] remainder;
    logic [30:0] divisor_one;
    logic [32:0] divisor_three;
    logic [47:0] digits;            // dividend bits still to use, quotient digits shift in below

    logic [47:0] unsigned_quotient;

    // OPERAND SETUP
    // The quotient has 32 or 48 bits exactly when the dividend bits above them are below the
    // divisor, so the first remainder also tells whether the result saturates.
    // One negator serves the operand at the start and the quotient at the finish.
    logic [47:0] negator_input;
    logic [47:0] negated;
    logic [47:0] magnitude;
    logic [42:0] first_remainder;
    logic [47:0] first_digits;

    assign negator_input = state == STATE_IDLE ? dividend : unsigned_quotient;
    assign negated = -negator_input;
    assign magnitude = dividend[47] ? negated : dividend;
    assign first_remainder = long_quotient ? 43'(magnitude[47:28]) : magnitude[47:5];
    assign first_digits = long_quotient ? {magnitude[27:0], 20'd0} : {magnitude[4:0], 43'd0};

    // RADIX-4 STEP
    logic [32:0] partial;
    logic [33:0] less_one;
    logic [33:0] less_two;
    logic [33:0] less_three;
    logic [1:0]  digit;
    logic [30:0] next_remainder;

    assign partial = {remainder, digits[47:46]};
    assign less_one = {1'b0, partial} - {3'd0, divisor_one};
    assign less_two = {1'b0, partial} - {2'd0, divisor_one, 1'b0};
    assign less_three = {1'b0, partial} - {1'b0, divisor_three};

    always_comb begin
        if (!less_three[33]) begin
            digit = 2'd3;
            next_remainder = less_three[30:0];
        end else if (!less_two[33]) begin
            digit = 2'd2;
            next_remainder = less_two[30:0];
        end else if (!less_one[33]) begin
            digit = 2'd1;
            next_remainder = less_one[30:0];
        end else begin
            digit = 2'd0;
            next_remainder = partial[30:0];
        end
    end

    // A remainder at or above the divisor would mean a lost quotient digit.
    assert property (@(posedge clk)
        state == STATE_RUN && !overflow |-> digit == 2'd3 ? less_three[32:31] == '0
                                          : digit == 2'd2 ? less_two[32:31] == '0
                                          : digit == 2'd1 ? less_one[32:31] == '0 : 1'b1);

    // SIGN AND SATURATION
    // Truncation toward zero lets a negative result reach -2^31 or -2^47 without clamping.
    logic        top_bit;
    logic        lower_bits;
    logic        clamp;
    logic [47:0] limit_value;
    logic [47:0] signed_value;
    logic [47:0] final_value;

    assign unsigned_quotient = long_mode ? digits : {16'd0, digits[31:0]};
    assign top_bit = long_mode ? digits[47] : digits[31];
    assign lower_bits = long_mode ? (|digits[46:0]) : (|digits[30:0]);
    assign clamp = !zero_result && (overflow || (top_bit && (!negative || lower_bits)));

    always_comb begin
        if (long_mode) begin
            limit_value = negative ? 48'h8000_0000_0000 : 48'h7fff_ffff_ffff;
        end else begin
            limit_value = negative ? 48'hffff_8000_0000 : 48'h0000_7fff_ffff;
        end
        signed_value = negative ? negated : unsigned_quotient;
        if (zero_result) begin
            final_value = '0;
        end else if (clamp) begin
            final_value = limit_value;
        end else begin
            final_value = signed_value;
        end
    end

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            steps_left <= '0;
        end else begin
            unique case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= (force_zero || divisor == '0) ? STATE_FINISH : STATE_RUN;
                        steps_left <= long_quotient ? 5'd23 : 5'd15;
                    end
                end
                STATE_RUN: begin
                    steps_left <= steps_left - 5'd1;
                    if (steps_left == '0) begin
                        state <= STATE_FINISH;
                    end
                end
                STATE_FINISH: begin
                    state <= STATE_READY;
                end
                STATE_READY: begin
                    if (release_result) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // DATAPATH
    always_ff @(posedge clk) begin
        if (state == STATE_IDLE && start) begin
            negative <= dividend[47];
            long_mode <= long_quotient;
            zero_result <= force_zero || divisor == '0;
            overflow <= first_remainder >= 43'(divisor);
            remainder <= first_remainder[30:0];
            digits <= first_digits;
            divisor_one <= divisor;
            divisor_three <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
        end else if (state == STATE_RUN) begin
            remainder <= next_remainder;
            digits <= {digits[45:0], digit};
        end else if (state == STATE_FINISH) begin
            digits <= final_value;
            saturated <= clamp;
        end
    end

    assign busy = state == STATE_RUN || state == STATE_FINISH;
    assign ready = state == STATE_READY;
    assign quotient = digits;

endmodule
