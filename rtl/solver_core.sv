// Centring, scaling, LDL factorization, substitution and shadow load over the Gram store.
module solver_core
    import wryneck_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  start_pulse,
    input  logic [31:0]           loading,
    output logic                  load_begin_pulse,
    output logic                  done_pulse,
    output logic                  saturated,
    output logic [REGRESSORS-1:0] dropped,
    output logic                  read_enable,
    output logic [7:0]            read_row,
    input  logic [95:0]           read_data,
    output logic                  write_enable,
    output logic [7:0]            write_row,
    output logic [95:0]           write_data,
    output logic [11:0]           write_mask,
    output logic                  shadow_write_enable,
    output logic [5:0]            shadow_write_index,
    output logic [15:0]           shadow_write_value
);

    // STORE LAYOUT
    // Rows below FACTOR_BASE hold the accumulated values, two per row. The factorization keeps
    // U and L of (i, k) in the low and high halves of row FACTOR_BASE + i(i+1)/2 + k, and D[i]
    // in the diagonal row. The vectors z and y (then w) take the first 2R rows, whose Gram
    // values are no longer needed once A has been factored.
    localparam int R = REGRESSORS;
    localparam int GRAM_VALUES = R * (R + 1) / 2;
    localparam int CROSS_ROW = GRAM_VALUES / 2;
    localparam int SUM_ROW = (GRAM_VALUES + 2 * R) / 2;
    localparam int RAIL_SUM_ROW = SUM_ROW + R / 2;
    localparam int CENTRE_VALUES = GRAM_VALUES + 2 * R;
    localparam int FACTOR_BASE = RAIL_SUM_ROW + 1;
    localparam int FORWARD_BASE = 0;
    localparam int SOLUTION_BASE = R;
    localparam int LAST = R - 1;

    localparam logic [11:0] MASK_LOW = 12'h03f;
    localparam logic [11:0] MASK_HIGH = 12'hfc0;

    function automatic logic [7:0] gram_value(input logic [4:0] row_index, input logic [4:0] column_index);
        logic [7:0] row_start;
        row_start = '0;
        for (int n = 0; n < R; n++) begin
            if (row_index == 5'(n)) begin
                row_start = 8'(n * R - n * (n - 1) / 2);
            end
        end
        return row_start + 8'(column_index) - 8'(row_index);
    endfunction

    function automatic logic [7:0] factor_row(input logic [4:0] row_index, input logic [4:0] column_index);
        logic [7:0] row_start;
        row_start = '0;
        for (int n = 0; n < R; n++) begin
            if (row_index == 5'(n)) begin
                row_start = 8'(FACTOR_BASE + n * (n + 1) / 2);
            end
        end
        return row_start + 8'(column_index);
    endfunction

    // OPERATIONS
    // Every issue slot carries one operation, with or without a read. Its tag follows the read
    // data for three cycles and, for a product, the multiplier for three more.
    typedef enum logic [4:0] {
        OP_RAIL_SUMS,
        OP_CENTRE_INIT,
        OP_CENTRE_TERM,
        OP_LAMBDA,
        OP_DIAG_INIT,
        OP_DIAG_TERM,
        OP_COLUMN_INIT,
        OP_L_READ,
        OP_COLUMN_TERM,
        OP_PIVOT_READ,
        OP_FORWARD_INIT,
        OP_FORWARD_TERM,
        OP_BACK_INIT,
        OP_BACK_TERM,
        OP_DC_INIT,
        OP_W_READ,
        OP_DC_TERM,
        OP_LOAD,
        OP_LOAD_DC
    } op_code_t;

    typedef enum logic [2:0] {
        POST_CENTRE,
        POST_DIAG,
        POST_COLUMN,
        POST_FORWARD,
        POST_BACK,
        POST_DC
    } post_t;

    typedef enum logic [1:0] {
        SHIFT_NONE,
        SHIFT_9,
        SHIFT_27
    } shift_t;

    typedef enum logic [1:0] {
        KEEP_64,
        KEEP_32,
        KEEP_48
    } keep_t;

    typedef struct packed {
        op_code_t   code;
        logic       half;         // half of the read row that is used
        logic       rail;
        logic       last;         // final term of the accumulation
        logic       diag;         // centring: diagonal value
        logic       cross_term;   // centring: cross-correlation value
        logic       dest_half;
        logic [7:0] dest;
        logic [5:0] index;
    } op_tag_t;

    typedef struct packed {
        logic       first;
        logic       last;
        shift_t     shift;
        keep_t      keep;
        post_t      post;
        logic       diag;
        logic       dest_half;
        logic [7:0] dest;
        logic [5:0] index;
    } product_tag_t;

    typedef struct packed {
        post_t      post;
        logic       diag;
        logic       dest_half;
        logic [7:0] dest;
        logic [5:0] index;
    } result_tag_t;

    // SEQUENCER STATE
    typedef enum logic [4:0] {
        STEP_IDLE,
        STEP_START,
        STEP_SETTLE,
        STEP_RAIL_SUMS,
        STEP_CENTRE_INIT,
        STEP_CENTRE_TERM,
        STEP_CENTRE_LAMBDA,
        STEP_SCALE,
        STEP_SCALE_SHIFT,
        STEP_DIAG_INIT,
        STEP_DIAG_TERM,
        STEP_COLUMN_INIT,
        STEP_COLUMN_L,
        STEP_COLUMN_TERM,
        STEP_FORWARD_PIVOT,
        STEP_FORWARD_INIT,
        STEP_FORWARD_L,
        STEP_FORWARD_TERM,
        STEP_BACK_INIT,
        STEP_BACK_L,
        STEP_BACK_TERM,
        STEP_DC_INIT,
        STEP_DC_W,
        STEP_DC_TERM,
        STEP_LOAD_WAIT,
        STEP_LOAD,
        STEP_LOAD_DC,
        STEP_FINISH
    } step_t;

    step_t      step;
    step_t      resume_step;
    logic [4:0] index_j;
    logic [4:0] index_i;
    logic [4:0] index_k;
    logic       rail;
    logic [7:0] centre_value;        // value being centred
    logic [4:0] cursor_row;          // its (row, column) in G, or its rail and column in X
    logic [4:0] cursor_column;
    logic       cursor_cross;
    logic       cursor_rail;
    logic [4:0] wait_count;
    logic       division_pending;    // an item's result has not yet entered the divider
    logic [1:0] back_items_open;

    // PIPELINE STATE
    logic         tag_valid [4];
    op_tag_t      tag [4];
    logic         product_valid [3];
    product_tag_t product_tag [3];
    logic         post_valid;
    result_tag_t  post_tag;
    logic         history_valid [2];
    logic [7:0]   history_row [2];
    logic         hold_valid;
    logic         divider_start;
    logic         divider_busy;
    logic         divider_ready;
    logic         divider_release;
    logic signed [47:0] divider_quotient;
    logic         divider_saturated;
    logic         quiet;

    // Data registers of the datapath are qualified by the valid bits above and have no reset.
    logic [31:0]        lambda;
    logic [31:0]        lambda_scaled;
    logic signed [31:0] init_scale;      // 2^(27 - s), so that the 27-bit shift applies s
    logic [4:0]         scale_shift;
    logic signed [47:0] maximum;
    logic signed [31:0] threshold;
    logic [30:0]        pivot_value;
    logic               column_dropped;
    logic signed [25:0] rail_sum [2];
    logic signed [25:0] row_sum;
    logic signed [31:0] l_hold;
    logic signed [15:0] coefficient_hold;
    logic signed [31:0] multiplicand;
    logic signed [47:0] multiplier;
    logic               round_bit;
    logic signed [79:0] product;
    logic signed [63:0] accumulator;
    logic [15:0]        dc_value [2];
    logic signed [47:0] hold_value;
    logic               hold_zero;
    logic               hold_long;
    logic [7:0]         hold_dest;
    logic               hold_half;
    logic [7:0]         job_dest;
    logic               job_half;
    logic signed [47:0] write_value;

    // OPERATION DECODE
    logic       op_valid;
    op_tag_t    op;
    logic       op_read;
    logic [7:0] op_row;
    logic       op_gate;            // item-level ordering allows the operation
    logic       centre_diag;

    assign centre_diag = !cursor_cross && cursor_row == cursor_column;

    always_comb begin
        op_valid = 1'b0;
        op = '0;
        op_read = 1'b0;
        op_row = '0;
        op_gate = 1'b1;
        unique case (step)
            STEP_RAIL_SUMS: begin
                op_valid = 1'b1;
                op.code = OP_RAIL_SUMS;
                op_read = 1'b1;
                op_row = 8'(RAIL_SUM_ROW);
            end
            STEP_CENTRE_INIT: begin
                op_valid = 1'b1;
                op.code = OP_CENTRE_INIT;
                op_read = 1'b1;
                op_row = centre_value >> 1;
                op.half = centre_value[0];
            end
            STEP_CENTRE_TERM: begin
                op_valid = 1'b1;
                op.code = OP_CENTRE_TERM;
                op_read = 1'b1;
                op_row = 8'(SUM_ROW) + 8'(cursor_column[4:1]);
                op.half = cursor_column[0];
                op.rail = cursor_rail;
                op.cross_term = cursor_cross;
                op.diag = centre_diag;
                op.last = !centre_diag;
                op.dest = centre_value >> 1;
                op.dest_half = centre_value[0];
            end
            STEP_CENTRE_LAMBDA: begin
                op_valid = 1'b1;
                op.code = OP_LAMBDA;
                op.diag = 1'b1;
                op.last = 1'b1;
                op.dest = centre_value >> 1;
                op.dest_half = centre_value[0];
            end
            STEP_DIAG_INIT: begin
                op_valid = 1'b1;
                op.code = OP_DIAG_INIT;
                op_read = 1'b1;
                op_row = gram_value(index_j, index_j) >> 1;
                op.half = gram_value(index_j, index_j) % 2 == 1;
                op.last = index_j == '0;
                op.dest = factor_row(index_j, index_j);
                op.index = 6'(index_j);
                op_gate = !division_pending;
            end
            STEP_DIAG_TERM: begin
                op_valid = 1'b1;
                op.code = OP_DIAG_TERM;
                op_read = 1'b1;
                op_row = factor_row(index_j, index_k);
                op.last = index_k == index_j - 5'd1;
                op.dest = factor_row(index_j, index_j);
                op.index = 6'(index_j);
            end
            STEP_COLUMN_INIT: begin
                op_valid = 1'b1;
                op.code = OP_COLUMN_INIT;
                op_read = 1'b1;
                op_row = gram_value(index_j, index_i) >> 1;
                op.half = gram_value(index_j, index_i) % 2 == 1;
                op.last = index_j == '0;
                op.dest = factor_row(index_i, index_j);
                op_gate = !division_pending;
            end
            STEP_COLUMN_L, STEP_FORWARD_L: begin
                op_valid = 1'b1;
                op.code = OP_L_READ;
                op_read = 1'b1;
                op_row = factor_row(index_j, index_k);
            end
            STEP_COLUMN_TERM: begin
                op_valid = 1'b1;
                op.code = OP_COLUMN_TERM;
                op_read = 1'b1;
                op_row = factor_row(index_i, index_k);
                op.last = index_k == index_j - 5'd1;
                op.dest = factor_row(index_i, index_j);
            end
            STEP_FORWARD_PIVOT: begin
                op_valid = 1'b1;
                op.code = OP_PIVOT_READ;
                op_read = 1'b1;
                op_row = factor_row(index_j, index_j);
                op_gate = !division_pending;
            end
            STEP_FORWARD_INIT: begin
                op_valid = 1'b1;
                op.code = OP_FORWARD_INIT;
                op_read = 1'b1;
                op_row = 8'(CROSS_ROW) + (rail ? 8'(R / 2) : 8'd0) + 8'(index_j[4:1]);
                op.half = index_j[0];
                op.last = index_j == '0;
                op.dest = 8'(FORWARD_BASE) + 8'(index_j);
                op.dest_half = rail;
            end
            STEP_FORWARD_TERM: begin
                op_valid = 1'b1;
                op.code = OP_FORWARD_TERM;
                op_read = 1'b1;
                op_row = 8'(FORWARD_BASE) + 8'(index_k);
                op.half = rail;
                op.last = index_k == index_j - 5'd1;
                op.dest = 8'(FORWARD_BASE) + 8'(index_j);
                op.dest_half = rail;
            end
            STEP_BACK_INIT: begin
                op_valid = 1'b1;
                op.code = OP_BACK_INIT;
                op_read = 1'b1;
                op_row = 8'(SOLUTION_BASE) + 8'(index_j);
                op.half = rail;
                op.last = index_j == 5'(LAST);
                op.dest = 8'(SOLUTION_BASE) + 8'(index_j);
                op.dest_half = rail;
                op.index = 6'(index_j);
            end
            STEP_BACK_L: begin
                op_valid = 1'b1;
                op.code = OP_L_READ;
                op_read = 1'b1;
                op_row = factor_row(index_k, index_j);
            end
            STEP_BACK_TERM: begin
                op_valid = 1'b1;
                op.code = OP_BACK_TERM;
                op_read = 1'b1;
                op_row = 8'(SOLUTION_BASE) + 8'(index_k);
                op.half = rail;
                op.last = index_k == index_j + 5'd1;
                op.dest = 8'(SOLUTION_BASE) + 8'(index_j);
                op.dest_half = rail;
                op.index = 6'(index_j);
                // The last term reads the previous item's result.
                op_gate = !op.last || back_items_open == 2'd1;
            end
            STEP_DC_INIT: begin
                op_valid = 1'b1;
                op.code = OP_DC_INIT;
                op.rail = rail;
            end
            STEP_DC_W: begin
                op_valid = 1'b1;
                op.code = OP_W_READ;
                op_read = 1'b1;
                op_row = 8'(SOLUTION_BASE) + 8'(index_j);
                op.half = rail;
            end
            STEP_DC_TERM: begin
                op_valid = 1'b1;
                op.code = OP_DC_TERM;
                op_read = 1'b1;
                op_row = 8'(SUM_ROW) + 8'(index_j[4:1]);
                op.half = index_j[0];
                op.rail = rail;
                op.last = index_j == 5'(LAST);
            end
            STEP_LOAD: begin
                op_valid = 1'b1;
                op.code = OP_LOAD;
                op_read = 1'b1;
                op_row = 8'(SOLUTION_BASE) + 8'(index_j);
                op.half = rail;
                op.index = rail ? 6'(R) + 6'(index_j) : 6'(index_j);
            end
            STEP_LOAD_DC: begin
                op_valid = 1'b1;
                op.code = OP_LOAD_DC;
                op.rail = rail;
                op.index = 6'(2 * R) + 6'(rail);
            end
            default: begin
            end
        endcase
    end

    // HAZARDS
    // A read waits while its row has a write in flight or written in the last three cycles,
    // because the store returns a row only four cycles after its write.
    logic row_pending;
    logic issue;

    assign row_pending = (post_valid && post_tag.post != POST_DC && post_tag.dest == op_row)
                      || (hold_valid && hold_dest == op_row)
                      || ((divider_busy || divider_ready) && job_dest == op_row)
                      || (write_enable && write_row == op_row)
                      || (history_valid[0] && history_row[0] == op_row)
                      || (history_valid[1] && history_row[1] == op_row);

    assign issue = op_valid && op_gate && !(op_read && row_pending);

    // SEQUENCER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
            resume_step <= STEP_IDLE;
            index_j <= '0;
            index_i <= '0;
            index_k <= '0;
            rail <= 1'b0;
            centre_value <= '0;
            cursor_row <= '0;
            cursor_column <= '0;
            cursor_cross <= 1'b0;
            cursor_rail <= 1'b0;
            wait_count <= '0;
            load_begin_pulse <= 1'b0;
            done_pulse <= 1'b0;
        end else begin
            load_begin_pulse <= 1'b0;
            done_pulse <= 1'b0;
            if (start_pulse) begin
                step <= STEP_START;
                wait_count <= '0;
            end else if (step == STEP_START) begin
                // Let the accumulator's last writes settle before the first read.
                wait_count <= wait_count + 5'd1;
                if (wait_count == 5'd4) begin
                    step <= STEP_RAIL_SUMS;
                end
            end else if (step == STEP_SETTLE) begin
                if (quiet) begin
                    step <= resume_step;
                    wait_count <= '0;
                    if (resume_step == STEP_LOAD_WAIT) begin
                        load_begin_pulse <= 1'b1;
                    end
                end
            end else if (step == STEP_SCALE) begin
                step <= STEP_SCALE_SHIFT;
            end else if (step == STEP_SCALE_SHIFT) begin
                wait_count <= wait_count + 5'd1;
                if (wait_count == scale_shift) begin
                    step <= STEP_DIAG_INIT;
                    index_j <= '0;
                end
            end else if (step == STEP_LOAD_WAIT) begin
                wait_count <= wait_count + 5'd1;
                if (wait_count == 5'd3) begin
                    step <= STEP_LOAD;
                    index_j <= '0;
                    rail <= 1'b0;
                end
            end else if (step == STEP_FINISH) begin
                step <= STEP_IDLE;
                done_pulse <= 1'b1;
            end else if (issue) begin
                unique case (step)
                    STEP_RAIL_SUMS: begin
                        step <= STEP_CENTRE_INIT;
                        centre_value <= '0;
                        cursor_row <= '0;
                        cursor_column <= '0;
                        cursor_cross <= 1'b0;
                        cursor_rail <= 1'b0;
                    end
                    STEP_CENTRE_INIT: begin
                        step <= STEP_CENTRE_TERM;
                    end
                    STEP_CENTRE_TERM, STEP_CENTRE_LAMBDA: begin
                        if (step == STEP_CENTRE_TERM && centre_diag) begin
                            step <= STEP_CENTRE_LAMBDA;
                        end else begin
                            if (cursor_column == 5'(LAST)) begin
                                if (cursor_cross) begin
                                    cursor_rail <= 1'b1;
                                    cursor_column <= '0;
                                end else if (cursor_row == 5'(LAST)) begin
                                    cursor_cross <= 1'b1;
                                    cursor_column <= '0;
                                end else begin
                                    cursor_row <= cursor_row + 5'd1;
                                    cursor_column <= cursor_row + 5'd1;
                                end
                            end else begin
                                cursor_column <= cursor_column + 5'd1;
                            end
                            centre_value <= centre_value + 8'd1;
                            if (centre_value == 8'(CENTRE_VALUES - 1)) begin
                                step <= STEP_SETTLE;
                                resume_step <= STEP_SCALE;
                            end else begin
                                step <= STEP_CENTRE_INIT;
                            end
                        end
                    end
                    STEP_DIAG_INIT: begin
                        index_k <= '0;
                        if (index_j == '0) begin
                            step <= STEP_COLUMN_INIT;
                            index_i <= 5'd1;
                        end else begin
                            step <= STEP_DIAG_TERM;
                        end
                    end
                    STEP_DIAG_TERM: begin
                        index_k <= index_k + 5'd1;
                        if (op.last) begin
                            index_k <= '0;
                            if (index_j == 5'(LAST)) begin
                                step <= STEP_SETTLE;
                                resume_step <= STEP_FORWARD_PIVOT;
                                index_j <= '0;
                                rail <= 1'b0;
                            end else begin
                                step <= STEP_COLUMN_INIT;
                                index_i <= index_j + 5'd1;
                            end
                        end
                    end
                    STEP_COLUMN_INIT, STEP_COLUMN_TERM: begin
                        if (step == STEP_COLUMN_TERM) begin
                            index_k <= index_k + 5'd1;
                        end
                        if (op.last) begin
                            index_k <= '0;
                            if (index_i == 5'(LAST)) begin
                                step <= STEP_DIAG_INIT;
                                index_j <= index_j + 5'd1;
                            end else begin
                                step <= STEP_COLUMN_INIT;
                                index_i <= index_i + 5'd1;
                            end
                        end else begin
                            step <= STEP_COLUMN_L;
                        end
                    end
                    STEP_COLUMN_L: begin
                        step <= STEP_COLUMN_TERM;
                    end
                    STEP_FORWARD_PIVOT: begin
                        step <= STEP_FORWARD_INIT;
                    end
                    STEP_FORWARD_INIT, STEP_FORWARD_TERM: begin
                        if (step == STEP_FORWARD_TERM) begin
                            index_k <= index_k + 5'd1;
                        end
                        if (op.last) begin
                            index_k <= '0;
                            rail <= !rail;
                            if (!rail) begin
                                step <= STEP_FORWARD_PIVOT;
                            end else if (index_j == 5'(LAST)) begin
                                step <= STEP_SETTLE;
                                resume_step <= STEP_BACK_INIT;
                                index_j <= 5'(LAST);
                            end else begin
                                step <= STEP_FORWARD_PIVOT;
                                index_j <= index_j + 5'd1;
                            end
                        end else begin
                            step <= STEP_FORWARD_L;
                        end
                    end
                    STEP_FORWARD_L: begin
                        step <= STEP_FORWARD_TERM;
                    end
                    STEP_BACK_INIT, STEP_BACK_TERM: begin
                        if (step == STEP_BACK_INIT) begin
                            index_k <= 5'(LAST);
                        end else begin
                            index_k <= index_k - 5'd1;
                        end
                        if (op.last) begin
                            if (index_j != '0) begin
                                step <= STEP_BACK_INIT;
                                index_j <= index_j - 5'd1;
                            end else if (!rail) begin
                                step <= STEP_BACK_INIT;
                                index_j <= 5'(LAST);
                                rail <= 1'b1;
                            end else begin
                                step <= STEP_SETTLE;
                                resume_step <= STEP_DC_INIT;
                                rail <= 1'b0;
                            end
                        end else begin
                            step <= STEP_BACK_L;
                        end
                    end
                    STEP_BACK_L: begin
                        step <= STEP_BACK_TERM;
                    end
                    STEP_DC_INIT: begin
                        step <= STEP_DC_W;
                        index_j <= '0;
                    end
                    STEP_DC_W: begin
                        step <= STEP_DC_TERM;
                    end
                    STEP_DC_TERM: begin
                        index_j <= index_j + 5'd1;
                        if (!op.last) begin
                            step <= STEP_DC_W;
                        end else if (!rail) begin
                            step <= STEP_DC_INIT;
                            rail <= 1'b1;
                        end else begin
                            step <= STEP_SETTLE;
                            resume_step <= STEP_LOAD_WAIT;
                        end
                    end
                    STEP_LOAD: begin
                        index_j <= index_j + 5'd1;
                        if (index_j == 5'(LAST)) begin
                            index_j <= '0;
                            rail <= !rail;
                            if (rail) begin
                                step <= STEP_LOAD_DC;
                            end
                        end
                    end
                    STEP_LOAD_DC: begin
                        rail <= 1'b1;
                        if (rail) begin
                            step <= STEP_SETTLE;
                            resume_step <= STEP_FINISH;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // ITEM ORDERING
    // Items whose result goes to the divider are issued one at a time, so the divisor and the
    // hold register are never overwritten early. The back substitution counts open items for
    // the read of the previous item's result.
    logic back_open;
    logic back_close;

    assign back_open = issue && op.code == OP_BACK_INIT;
    assign back_close = post_valid && post_tag.post == POST_BACK;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            division_pending <= 1'b0;
            back_items_open <= '0;
        end else begin
            if (issue && (op.code == OP_COLUMN_INIT || op.code == OP_PIVOT_READ)) begin
                division_pending <= 1'b1;
            end else if (divider_start) begin
                division_pending <= 1'b0;
            end
            if (back_open && !back_close) begin
                back_items_open <= back_items_open + 2'd1;
            end else if (back_close && !back_open) begin
                back_items_open <= back_items_open - 2'd1;
            end
        end
    end

    // READ PORT AND TAG PIPELINE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            for (int n = 0; n < 4; n++) begin
                tag_valid[n] <= 1'b0;
            end
        end else begin
            read_enable <= issue && op_read;
            tag_valid[0] <= issue;
            for (int n = 1; n < 4; n++) begin
                tag_valid[n] <= tag_valid[n - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        read_row <= op_row;
        tag[0] <= op;
        for (int n = 1; n < 4; n++) begin
            tag[n] <= tag[n - 1];
        end
    end

    // OPERAND STAGE
    // Read data is valid in the cycle of tag[3].
    op_tag_t            data_tag;
    logic signed [47:0] low_half;
    logic signed [47:0] high_half;
    logic signed [47:0] chosen_half;
    logic signed [48:0] rounded;
    logic signed [15:0] coefficient;

    assign data_tag = tag[3];
    assign low_half = read_data[47:0];
    assign high_half = read_data[95:48];
    assign chosen_half = data_tag.half ? high_half : low_half;

    // Coefficient rounding, sat16((w + 8) >>> 4)
    assign rounded = (49'(chosen_half) + 49'sd8) >>> 4;

    always_comb begin
        if (rounded > 49'sd32767) begin
            coefficient = 16'sh7fff;
        end else if (rounded < -49'sd32768) begin
            coefficient = 16'sh8000;
        end else begin
            coefficient = rounded[15:0];
        end
    end

    logic               operand_valid;
    logic signed [31:0] operand_a;
    logic signed [47:0] operand_b;
    logic               operand_round;
    product_tag_t       operand_tag;

    always_comb begin
        operand_valid = 1'b0;
        operand_a = 32'sd1;
        operand_b = chosen_half;
        operand_round = 1'b0;
        operand_tag.first = 1'b0;
        operand_tag.last = data_tag.last;
        operand_tag.shift = SHIFT_27;
        operand_tag.keep = KEEP_64;
        operand_tag.post = POST_CENTRE;
        operand_tag.diag = data_tag.diag;
        operand_tag.dest_half = data_tag.dest_half;
        operand_tag.dest = data_tag.dest;
        operand_tag.index = data_tag.index;
        if (tag_valid[3]) begin
            unique case (data_tag.code)
                OP_CENTRE_INIT: begin
                    operand_valid = 1'b1;
                    operand_tag.first = 1'b1;
                    operand_tag.shift = SHIFT_NONE;
                end
                OP_CENTRE_TERM: begin
                    operand_valid = 1'b1;
                    operand_round = 1'b1;
                    operand_tag.shift = SHIFT_9;
                    if (data_tag.cross_term) begin
                        operand_a = 32'(rail_sum[data_tag.rail]);
                    end else if (data_tag.diag) begin
                        operand_a = chosen_half[31:0];
                    end else begin
                        operand_a = 32'(row_sum);
                    end
                end
                OP_LAMBDA: begin
                    // Subtracting -lambda adds the loading to the diagonal.
                    operand_valid = 1'b1;
                    operand_a = -32'sd1;
                    operand_b = 48'(lambda);
                    operand_tag.shift = SHIFT_NONE;
                end
                OP_DIAG_INIT, OP_COLUMN_INIT: begin
                    operand_valid = 1'b1;
                    operand_a = init_scale;
                    operand_tag.first = 1'b1;
                    operand_tag.keep = KEEP_32;
                    operand_tag.post = data_tag.code == OP_DIAG_INIT ? POST_DIAG : POST_COLUMN;
                end
                OP_DIAG_TERM: begin
                    operand_valid = 1'b1;
                    operand_a = high_half[31:0];
                    operand_b = 48'($signed(low_half[31:0]));
                    operand_tag.post = POST_DIAG;
                end
                OP_COLUMN_TERM: begin
                    operand_valid = 1'b1;
                    operand_a = l_hold;
                    operand_b = 48'($signed(low_half[31:0]));
                    operand_tag.post = POST_COLUMN;
                end
                OP_FORWARD_INIT: begin
                    operand_valid = 1'b1;
                    operand_a = init_scale;
                    operand_tag.first = 1'b1;
                    operand_tag.keep = KEEP_48;
                    operand_tag.post = POST_FORWARD;
                end
                OP_FORWARD_TERM: begin
                    operand_valid = 1'b1;
                    operand_a = l_hold;
                    operand_tag.post = POST_FORWARD;
                end
                OP_BACK_INIT: begin
                    operand_valid = 1'b1;
                    operand_tag.first = 1'b1;
                    operand_tag.shift = SHIFT_NONE;
                    operand_tag.post = POST_BACK;
                end
                OP_BACK_TERM: begin
                    operand_valid = 1'b1;
                    operand_a = l_hold;
                    operand_tag.post = POST_BACK;
                end
                OP_DC_INIT: begin
                    operand_valid = 1'b1;
                    operand_a = 32'sd65536;
                    operand_b = 48'(rail_sum[data_tag.rail]);
                    operand_tag.first = 1'b1;
                    operand_tag.shift = SHIFT_NONE;
                    operand_tag.post = POST_DC;
                    operand_tag.dest_half = data_tag.rail;
                end
                OP_DC_TERM: begin
                    operand_valid = 1'b1;
                    operand_a = 32'(coefficient_hold);
                    operand_tag.shift = SHIFT_NONE;
                    operand_tag.post = POST_DC;
                    operand_tag.dest_half = data_tag.rail;
                end
                default: begin
                end
            endcase
        end
    end

    // Operand-stage side registers
    always_ff @(posedge clk) begin
        if (tag_valid[3]) begin
            unique case (data_tag.code)
                OP_RAIL_SUMS: begin
                    rail_sum[0] <= low_half[25:0];
                    rail_sum[1] <= high_half[25:0];
                end
                OP_CENTRE_TERM: begin
                    if (data_tag.diag) begin
                        row_sum <= chosen_half[25:0];
                    end
                end
                OP_L_READ: begin
                    l_hold <= high_half[31:0];
                end
                OP_W_READ: begin
                    coefficient_hold <= coefficient;
                end
                default: begin
                end
            endcase
        end
    end

    // Shadow load
    assign shadow_write_enable = tag_valid[3] && (data_tag.code == OP_LOAD || data_tag.code == OP_LOAD_DC);
    assign shadow_write_index = data_tag.index;
    assign shadow_write_value = data_tag.code == OP_LOAD ? coefficient : dc_value[data_tag.rail];

    // MULTIPLIER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 3; n++) begin
                product_valid[n] <= 1'b0;
            end
        end else begin
            product_valid[0] <= operand_valid;
            product_valid[1] <= product_valid[0];
            product_valid[2] <= product_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        multiplicand <= operand_a;
        multiplier <= operand_b;
        round_bit <= operand_round;
        product_tag[0] <= operand_tag;
        product_tag[1] <= product_tag[0];
        product_tag[2] <= product_tag[1];
    end

    solver_multiplier u_multiplier (
        .clk          (clk),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .round_bit    (round_bit),
        .product      (product)
    );

    // ACCUMULATOR
    // Each term is truncated by its own shift before it is subtracted, as the sums require. An
    // initial value x enters as x * 2^(27 - s), so the same shift gives x >>> s.
    product_tag_t       accumulate_tag;
    logic signed [63:0] shifted;
    logic signed [63:0] term;
    logic signed [63:0] accumulated;

    assign accumulate_tag = product_tag[2];

    always_comb begin
        unique case (accumulate_tag.shift)
            SHIFT_NONE: shifted = product[63:0];
            SHIFT_9: shifted = product[72:9];
            default: shifted = 64'($signed(product[79:27]));
        endcase
        unique case (accumulate_tag.keep)
            KEEP_32: term = 64'($signed(shifted[31:0]));
            KEEP_48: term = 64'($signed(shifted[47:0]));
            default: term = shifted;
        endcase
        if (accumulate_tag.first) begin
            accumulated = term;
        end else begin
            accumulated = accumulator - term;
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid[2]) begin
            accumulator <= accumulated;
        end
        if (product_valid[2] && accumulate_tag.first && accumulate_tag.post == POST_DIAG) begin
            threshold <= $signed(lambda_scaled) + (term[31:0] >>> 10);
        end
        post_tag.post <= accumulate_tag.post;
        post_tag.diag <= accumulate_tag.diag;
        post_tag.dest_half <= accumulate_tag.dest_half;
        post_tag.dest <= accumulate_tag.dest;
        post_tag.index <= accumulate_tag.index;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_valid <= 1'b0;
        end else begin
            post_valid <= product_valid[2] && accumulate_tag.last;
        end
    end

    // RESULT STAGE
    logic               fits_32;
    logic               fits_48;
    logic signed [31:0] result_32;
    logic signed [47:0] result_48;
    logic               pivot_dropped;
    logic signed [31:0] pivot_result;
    logic signed [63:0] dc_rounded;
    logic [15:0]        dc_result;

    assign fits_32 = &accumulator[63:31] || !(|accumulator[63:31]);
    assign fits_48 = &accumulator[63:47] || !(|accumulator[63:47]);
    assign result_32 = fits_32 ? accumulator[31:0] : (accumulator[63] ? 32'sh8000_0000 : 32'sh7fff_ffff);
    assign result_48 = fits_48 ? accumulator[47:0] : (accumulator[63] ? 48'sh8000_0000_0000 : 48'sh7fff_ffff_ffff);
    assign pivot_dropped = result_32 <= threshold;
    assign pivot_result = pivot_dropped ? 32'sd0 : result_32;
    assign dc_rounded = (accumulator + 64'sd16777216) >>> 25;

    always_comb begin
        if (dc_rounded > 64'sd32767) begin
            dc_result = 16'h7fff;
        end else if (dc_rounded < -64'sd32768) begin
            dc_result = 16'h8000;
        end else begin
            dc_result = dc_rounded[15:0];
        end
    end

    // Result writes
    logic               back_dropped;
    logic               post_write;
    logic               post_half;
    logic signed [47:0] post_data;

    always_comb begin
        back_dropped = 1'b0;
        for (int n = 0; n < R; n++) begin
            if (post_tag.index == 6'(n)) begin
                back_dropped = dropped[n];
            end
        end
    end

    always_comb begin
        post_write = post_valid && post_tag.post != POST_DC;
        post_half = post_tag.dest_half;
        unique case (post_tag.post)
            POST_CENTRE: post_data = accumulator[47:0];
            POST_DIAG: post_data = 48'(pivot_result);
            POST_COLUMN: post_data = column_dropped ? 48'sd0 : 48'(result_32);
            POST_BACK: post_data = back_dropped ? 48'sd0 : result_48;
            default: post_data = result_48;
        endcase
    end

    assign divider_release = divider_ready && !post_write;
    assign divider_start = hold_valid && !divider_busy && !divider_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            hold_valid <= 1'b0;
            for (int n = 0; n < 2; n++) begin
                history_valid[n] <= 1'b0;
            end
        end else begin
            write_enable <= post_write || divider_ready;
            history_valid[0] <= write_enable;
            history_valid[1] <= history_valid[0];
            if (post_valid && (post_tag.post == POST_COLUMN || post_tag.post == POST_FORWARD)) begin
                hold_valid <= 1'b1;
            end else if (divider_start) begin
                hold_valid <= 1'b0;
            end
        end
    end

    // A U or z result is written at once and also held for its division, whose quotient goes
    // to the other half of the same row (L beside U) or to the y row.
    always_ff @(posedge clk) begin
        history_row[0] <= write_row;
        history_row[1] <= history_row[0];
        if (post_write) begin
            write_row <= post_tag.dest;
            write_value <= post_data;
            write_mask <= post_half ? MASK_HIGH : MASK_LOW;
        end else begin
            write_row <= job_dest;
            write_value <= divider_quotient;
            write_mask <= job_half ? MASK_HIGH : MASK_LOW;
        end
        if (post_valid && post_tag.post == POST_COLUMN) begin
            hold_value <= post_data;
            hold_zero <= column_dropped;
            hold_long <= 1'b0;
            hold_dest <= post_tag.dest;
            hold_half <= 1'b1;
        end
        if (post_valid && post_tag.post == POST_FORWARD) begin
            hold_value <= result_48;
            hold_zero <= pivot_value == '0;
            hold_long <= 1'b1;
            hold_dest <= post_tag.dest + 8'(SOLUTION_BASE - FORWARD_BASE);
            hold_half <= post_tag.dest_half;
        end
        if (divider_start) begin
            job_dest <= hold_dest;
            job_half <= hold_half;
        end
    end

    assign write_data = {write_value, write_value};

    // DIVIDER
    solver_divider u_divider (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (divider_start),
        .dividend       (hold_value),
        .divisor        (pivot_value),
        .long_quotient  (hold_long),
        .force_zero     (hold_zero),
        .release_result (divider_release),
        .busy           (divider_busy),
        .ready          (divider_ready),
        .quotient       (divider_quotient),
        .saturated      (divider_saturated)
    );

    // SOLUTION STATE
    // The scale shift is s = bitlen(m) - 30 once m reaches 2^30. It is applied to lambda and to
    // the 2^27 of the initial values one place per cycle.
    logic [4:0] shift_needed;

    always_comb begin
        shift_needed = '0;
        for (int n = 30; n < 48; n++) begin
            if (maximum[n]) begin
                shift_needed = 5'(n - 29);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_pulse) begin
            lambda <= loading;
            maximum <= '0;
        end
        if (post_valid && post_tag.post == POST_CENTRE && post_tag.diag && $signed(accumulator[47:0]) > maximum) begin
            maximum <= accumulator[47:0];
        end
        if (step == STEP_SCALE) begin
            scale_shift <= shift_needed;
            lambda_scaled <= lambda;
            init_scale <= 32'sh0800_0000;
        end
        if (step == STEP_SCALE_SHIFT && wait_count != scale_shift) begin
            lambda_scaled <= lambda_scaled >> 1;
            init_scale <= init_scale >>> 1;
        end
        if (tag_valid[3] && data_tag.code == OP_PIVOT_READ) begin
            pivot_value <= low_half[30:0];
        end
        if (post_valid && post_tag.post == POST_DIAG) begin
            pivot_value <= pivot_result[30:0];
            column_dropped <= pivot_dropped;
        end
        if (post_valid && post_tag.post == POST_DC) begin
            dc_value[post_tag.dest_half] <= dc_result;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= 1'b0;
            dropped <= '0;
        end else begin
            if (start_pulse) begin
                saturated <= 1'b0;
                dropped <= '0;
            end else begin
                if (post_valid) begin
                    unique case (post_tag.post)
                        POST_DIAG, POST_COLUMN: begin
                            if (!fits_32) begin
                                saturated <= 1'b1;
                            end
                        end
                        POST_FORWARD, POST_BACK: begin
                            if (!fits_48) begin
                                saturated <= 1'b1;
                            end
                        end
                        default: begin
                        end
                    endcase
                end
                if (divider_release && divider_saturated) begin
                    saturated <= 1'b1;
                end
                for (int n = 0; n < R; n++) begin
                    if (post_valid && post_tag.post == POST_DIAG && pivot_dropped && post_tag.index == 6'(n)) begin
                        dropped[n] <= 1'b1;
                    end
                end
            end
        end
    end

    assign quiet = !tag_valid[0] && !tag_valid[1] && !tag_valid[2] && !tag_valid[3]
                && !product_valid[0] && !product_valid[1] && !product_valid[2]
                && !post_valid && !hold_valid && !divider_busy && !divider_ready
                && !write_enable && !history_valid[0] && !history_valid[1];

endmodule
