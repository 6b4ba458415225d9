// Estimator registers, update sequencing and shadow coefficient set around the LDL solver.
module ldl_solver
    import wryneck_pkg::*;
(
    input  logic                      clk,
    input  logic                      clk_free,
    input  logic                      rst_n,
    input  logic                      stopping,
    input  logic                      cmd_pending,
    input  logic [COMMAND_WIDTH-1:0]  cmd_data,
    output logic                      cmd_accept_pulse,
    output logic [RESPONSE_WIDTH-1:0] cmd_return,
    output logic                      wake,
    output logic                      safe,
    output logic                      accumulate_request_pulse,
    input  logic                      accum_busy,
    input  logic                      accum_done_pulse,
    input  logic                      block_read_pulse,
    output logic                      solver_busy,
    output logic                      solver_read_enable,
    output logic [7:0]                solver_read_row,
    input  logic [95:0]               solver_read_data,
    output logic                      solver_write_enable,
    output logic [7:0]                solver_write_row,
    output logic [95:0]               solver_write_data,
    output logic [11:0]               solver_write_mask,
    output logic [SET_SIZE-1:0][15:0] shadow_values,
    output logic                      complete_flag
);

    localparam int R = REGRESSORS;

    // COMMAND DECODE
    logic       command_write;
    logic [9:0] command_address;
    logic [31:0] command_value;
    logic [9:0] shadow_offset;
    logic       shadow_address;

    assign command_write = cmd_data[COMMAND_WIDTH-1];
    assign command_address = cmd_data[32 +: WORD_ADDRESS_WIDTH];
    assign command_value = cmd_data[31:0];
    assign shadow_offset = command_address - ADDR_SHADOW_BASE;
    assign shadow_address = command_address >= ADDR_SHADOW_BASE && shadow_offset < 10'(SET_SIZE);

    // COMMAND TAKE
    // The command is taken on the gated clock and acknowledged from the ungated one, so a
    // clock that stops right after the take still acknowledges exactly once.
    logic take_toggle;
    logic accept_toggle;
    logic shadow_write_pending;
    logic take;

    assign cmd_accept_pulse = take_toggle != accept_toggle;
    assign take = cmd_pending && !cmd_accept_pulse && !shadow_write_pending;
    assign wake = cmd_pending;

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            accept_toggle <= 1'b0;
        end else begin
            accept_toggle <= take_toggle;
        end
    end

    // UPDATE SEQUENCING
    typedef enum logic [1:0] {
        UPDATE_IDLE,
        UPDATE_ACCUMULATE,
        UPDATE_SOLVE
    } update_t;

    update_t update_state;
    logic    auto_mode;
    logic    start_held;
    logic    next_requested;      // auto mode asked for the next capture during this update
    logic    busy;
    logic    start_now;
    logic    solve_done;
    logic    continue_now;

    assign busy = update_state != UPDATE_IDLE;
    assign start_now = update_state == UPDATE_IDLE && (start_held || auto_mode) && !stopping;
    assign continue_now = !next_requested && (start_held || auto_mode) && !stopping;
    assign safe = update_state == UPDATE_IDLE && !start_now && !shadow_write_pending && !accum_busy;

    // REGISTERS
    logic [31:0]       loading_value;
    logic              dropped_flag;
    logic              sat_flag;
    logic [R-1:0]      pivot_flags;
    logic [15:0]       update_count;
    logic [1:0]        shadow_write_wait;
    logic [5:0]        shadow_write_index;
    logic [15:0]       shadow_write_value;
    logic              core_load_begin;
    logic              core_saturated;
    logic [R-1:0]      core_dropped;
    logic              core_shadow_enable;
    logic [5:0]        core_shadow_index;
    logic [15:0]       core_shadow_value;
    logic              command_swap;
    logic              command_shadow;

    assign command_swap = command_write && command_address == ADDR_SWAP && command_value[0];
    assign command_shadow = command_write && shadow_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_toggle <= 1'b0;
            update_state <= UPDATE_IDLE;
            auto_mode <= 1'b0;
            start_held <= 1'b0;
            next_requested <= 1'b0;
            accumulate_request_pulse <= 1'b0;
            loading_value <= LOADING_RESET;
            complete_flag <= 1'b0;
            dropped_flag <= 1'b0;
            sat_flag <= 1'b0;
            pivot_flags <= '0;
            update_count <= '0;
            shadow_write_pending <= 1'b0;
            shadow_write_wait <= '0;
        end else begin
            accumulate_request_pulse <= 1'b0;

            // Update states
            unique case (update_state)
                UPDATE_IDLE: begin
                    if (start_now) begin
                        update_state <= UPDATE_ACCUMULATE;
                        start_held <= 1'b0;
                        accumulate_request_pulse <= 1'b1;
                    end
                end
                UPDATE_ACCUMULATE: begin
                    if (accum_done_pulse) begin
                        update_state <= UPDATE_SOLVE;
                    end
                    if (block_read_pulse && auto_mode && !stopping && !next_requested) begin
                        next_requested <= 1'b1;
                        accumulate_request_pulse <= 1'b1;
                    end
                end
                UPDATE_SOLVE: begin
                    if (solve_done) begin
                        if (next_requested) begin
                            update_state <= UPDATE_ACCUMULATE;
                            next_requested <= 1'b0;
                            start_held <= 1'b0;
                        end else if (continue_now) begin
                            update_state <= UPDATE_ACCUMULATE;
                            start_held <= 1'b0;
                            accumulate_request_pulse <= 1'b1;
                        end else begin
                            update_state <= UPDATE_IDLE;
                        end
                    end
                end
                default: begin
                    update_state <= UPDATE_IDLE;
                end
            endcase

            // Solution results
            if (core_load_begin) begin
                complete_flag <= 1'b0;
            end
            if (solve_done) begin
                complete_flag <= 1'b1;
                update_count <= update_count + 16'd1;
                sat_flag <= core_saturated;
                pivot_flags <= core_dropped;
            end

            // Commands
            if (take) begin
                take_toggle <= !take_toggle;
                if (command_write && command_address == ADDR_CTRL) begin
                    auto_mode <= command_value[0];
                    if (command_value[1]) begin
                        start_held <= 1'b1;
                    end
                end
                if (command_write && command_address == ADDR_LOADING) begin
                    loading_value <= command_value;
                end
                if ((command_swap || command_shadow) && busy) begin
                    dropped_flag <= 1'b1;
                end
                if (command_swap && !busy) begin
                    complete_flag <= 1'b1;
                end
                if (command_shadow && !busy) begin
                    complete_flag <= 1'b0;
                    shadow_write_pending <= 1'b1;
                    shadow_write_wait <= '0;
                end
            end

            // The shadow register changes on the fourth edge after the flag is cleared, so a
            // copy that saw the flag set through the synchronizer has already taken the set.
            if (shadow_write_pending) begin
                shadow_write_wait <= shadow_write_wait + 2'd1;
                if (shadow_write_wait == 2'd3) begin
                    shadow_write_pending <= 1'b0;
                end
            end
        end
    end

    // Command data held for the delayed shadow write
    always_ff @(posedge clk) begin
        if (take) begin
            shadow_write_index <= shadow_offset[5:0];
            shadow_write_value <= command_value[15:0];
        end
    end

    // READ RETURN
    logic [31:0] status_word;
    logic [15:0] shadow_read;
    logic [31:0] read_value;

    always_comb begin
        shadow_read = '0;
        for (int n = 0; n < SET_SIZE; n++) begin
            if (shadow_offset == 10'(n)) begin
                shadow_read = shadow_values[n];
            end
        end
    end

    always_comb begin
        status_word = '0;
        status_word[0] = busy;
        status_word[1] = complete_flag;
        status_word[2] = sat_flag;
        status_word[3] = dropped_flag;
        status_word[16 +: R] = pivot_flags;
        if (command_write) begin
            read_value = '0;
        end else if (command_address == ADDR_STATUS) begin
            read_value = status_word;
        end else if (command_address == ADDR_UPDATES) begin
            read_value = {16'd0, update_count};
        end else if (shadow_address) begin
            read_value = 32'($signed(shadow_read));
        end else begin
            read_value = '0;
        end
    end

    // The return is sampled on the acknowledge edge, one cycle after the take, from the
    // command word that the channel holds.
    assign cmd_return = read_value;

    // SHADOW SET
    // The shadow values are data registers qualified by the complete flag. They have no reset,
    // so an estimator reset keeps them.
    always_ff @(posedge clk) begin
        for (int n = 0; n < SET_SIZE; n++) begin
            if (core_shadow_enable && core_shadow_index == 6'(n)) begin
                shadow_values[n] <= core_shadow_value;
            end else if (shadow_write_pending && shadow_write_wait == 2'd3 && shadow_write_index == 6'(n)) begin
                shadow_values[n] <= shadow_write_value;
            end
        end
    end

    // SOLVER
    logic solve_start;

    assign solve_start = update_state == UPDATE_ACCUMULATE && accum_done_pulse;
    assign solver_busy = update_state == UPDATE_SOLVE;

    solver_core u_core (
        .clk                 (clk),
        .rst_n               (rst_n),
        .start_pulse         (solve_start),
        .loading             (loading_value),
        .load_begin_pulse    (core_load_begin),
        .done_pulse          (solve_done),
        .saturated           (core_saturated),
        .dropped             (core_dropped),
        .read_enable         (solver_read_enable),
        .read_row            (solver_read_row),
        .read_data           (solver_read_data),
        .write_enable        (solver_write_enable),
        .write_row           (solver_write_row),
        .write_data          (solver_write_data),
        .write_mask          (solver_write_mask),
        .shadow_write_enable (core_shadow_enable),
        .shadow_write_index  (core_shadow_index),
        .shadow_write_value  (core_shadow_value)
    );

endmodule
