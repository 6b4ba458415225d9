// Control register file, the destination of bus commands and the source of the two command channels.
module ahb_regs
  import wryneck_pkg::*;
(
  input  logic                     clk,              // gated hclk
  input  logic                     clk_free,         // ungated hclk
  input  logic                     rst_n,
  input  logic                     running,          // the gated clock has the next edge

  // BUS COMMANDS
  input  logic                     bus_pending,
  input  logic [COMMAND_WIDTH-1:0] bus_command,
  output logic                     bus_accept_pulse,
  output logic [BUS_RESPONSE_WIDTH-1:0] bus_return,  // {error, read word}
  output logic                     idle,

  // ESTIMATOR CHANNEL
  output logic                     est_request_pulse,
  output logic [COMMAND_WIDTH-1:0] est_command,
  input  logic                     est_busy,
  input  logic                     est_answered,
  input  logic                     est_refused,
  input  logic [31:0]              est_return,
  input  logic                     est_in_reset,

  // CORRECTION CHANNEL
  output logic                     cor_request_pulse,
  output logic [COMMAND_WIDTH-1:0] cor_command,
  input  logic                     cor_busy,
  input  logic                     cor_answered,
  input  logic                     cor_refused,
  input  logic [31:0]              cor_return,
  input  logic                     cor_in_reset
);

  // ADDRESS DECODE
  function automatic logic in_set(input logic [9:0] word, input logic [9:0] base);
    return (word >= base) && (word < base + 10'(SET_SIZE));
  endfunction

  function automatic logic est_read(input logic [9:0] word);
    return (word == ADDR_STATUS) || (word == ADDR_UPDATES) || in_set(word, ADDR_SHADOW_BASE);
  endfunction

  function automatic logic cor_read(input logic [9:0] word);
    return (word == ADDR_CAPTURE_STAMP) || (word == ADDR_SWAP_STAMP) || (word == ADDR_FIFO_STATUS)
           || in_set(word, ADDR_ACTIVE_BASE);
  endfunction

  function automatic logic est_write(input logic [9:0] word);
    return (word == ADDR_CTRL) || (word == ADDR_LOADING) || (word == ADDR_SWAP)
           || in_set(word, ADDR_SHADOW_BASE);
  endfunction

  function automatic logic cor_write(input logic [9:0] word);
    return word == ADDR_FIFO_STATUS;
  endfunction

  // Registers of the estimator and correction domains
  function automatic logic est_serves(input logic write, input logic [9:0] word);
    return (write && ((word == ADDR_CTRL) || (word == ADDR_LOADING))) || (word == ADDR_STATUS)
           || (word == ADDR_UPDATES) || (word == ADDR_SWAP) || in_set(word, ADDR_SHADOW_BASE);
  endfunction

  function automatic logic cor_serves(input logic [9:0] word);
    return (word == ADDR_CAPTURE_STAMP) || (word == ADDR_SWAP_STAMP) || (word == ADDR_FIFO_STATUS)
           || in_set(word, ADDR_ACTIVE_BASE);
  endfunction

  // LOCAL REGISTERS
  logic        auto_update;
  logic [31:0] loading;

  // COMMAND IN PROGRESS
  logic        command_write;
  logic [9:0]  command_word;
  logic [31:0] command_value;
  logic        target_est;
  logic        target_cor;
  logic        owner_in_reset;
  logic        forwarding;
  logic        est_read_in_flight;
  logic        cor_read_in_flight;
  logic        est_done;
  logic        cor_done;
  logic        bus_est_issue;
  logic        bus_cor_issue;
  logic        local_now;
  logic        refuse_now;
  logic        write_now;
  logic [31:0] local_read_data;

  // RESEND AFTER RESET
  logic resend_ctrl;
  logic resend_loading;
  logic resend_pending;
  logic resend_issue;
  logic [COMMAND_WIDTH-1:0] resend_command;

  assign command_write = bus_command[COMMAND_WIDTH-1];
  assign command_word = bus_command[32 +: WORD_ADDRESS_WIDTH];
  assign command_value = bus_command[31:0];

  // A transfer to a domain in reset is refused with the error flag, and nothing is sent.
  assign target_est = (command_write ? est_write(command_word) : est_read(command_word)) && !est_in_reset;
  assign target_cor = (command_write ? cor_write(command_word) : cor_read(command_word)) && !cor_in_reset;
  assign owner_in_reset = (est_serves(command_write, command_word) && est_in_reset)
                          || (cor_serves(command_word) && cor_in_reset);
  assign forwarding = est_read_in_flight || cor_read_in_flight;

  // ISSUE TO THE CHANNELS
  // Local work and every issue wait for an edge of the gated clock. The stop
  // gate is held open while a command is pending, so that edge always comes.
  assign resend_pending = (resend_ctrl || resend_loading) && !est_in_reset;

  assign bus_est_issue = bus_pending && running && !forwarding && target_est && !est_busy && !resend_pending;
  assign bus_cor_issue = bus_pending && running && !forwarding && target_cor && !cor_busy;
  assign local_now = bus_pending && running && !forwarding && !target_est && !target_cor && !owner_in_reset;
  assign refuse_now = bus_pending && running && !forwarding && owner_in_reset;
  assign resend_issue = resend_pending && !est_busy && !bus_est_issue;

  assign est_request_pulse = bus_est_issue || resend_issue;
  assign cor_request_pulse = bus_cor_issue;

  assign resend_command = resend_ctrl ? {1'b1, ADDR_CTRL, 31'd0, auto_update}
                                      : {1'b1, ADDR_LOADING, loading};
  assign est_command = bus_est_issue ? bus_command : resend_command;
  assign cor_command = bus_command;

  // Writes are posted: a write is answered on the edge that issues it.
  assign write_now = command_write && (local_now || bus_est_issue || bus_cor_issue);

  // LOCAL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_update <= 1'b0;
      loading <= LOADING_RESET;
    end else if (write_now) begin
      if (command_word == ADDR_CTRL) begin
        auto_update <= command_value[0];
      end
      if (command_word == ADDR_LOADING) begin
        loading <= command_value;
      end
    end
  end

  always_comb begin
    case (command_word)
      ADDR_ID:      local_read_data = ID_VALUE;
      ADDR_CTRL:    local_read_data = {31'd0, auto_update};
      ADDR_LOADING: local_read_data = loading;
      default:      local_read_data = 32'd0;
    endcase
  end

  // READS IN FLIGHT
  // These run on the ungated clock, as the channel answers do. A read that the
  // channel refuses or withdraws is answered with the error flag.
  assign est_done = est_answered || est_refused;
  assign cor_done = cor_answered || cor_refused;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      est_read_in_flight <= 1'b0;
      cor_read_in_flight <= 1'b0;
    end else begin
      if (bus_est_issue && !command_write) begin
        est_read_in_flight <= 1'b1;
      end else if (est_done) begin
        est_read_in_flight <= 1'b0;
      end
      if (bus_cor_issue && !command_write) begin
        cor_read_in_flight <= 1'b1;
      end else if (cor_done) begin
        cor_read_in_flight <= 1'b0;
      end
    end
  end

  // ANSWER TO THE BUS
  assign bus_accept_pulse = write_now || (!command_write && local_now) || refuse_now
                            || (est_read_in_flight && est_done)
                            || (cor_read_in_flight && cor_done);

  always_comb begin
    if (est_read_in_flight) begin
      bus_return = {est_refused, est_return};
    end else if (cor_read_in_flight) begin
      bus_return = {cor_refused, cor_return};
    end else if (command_write) begin
      bus_return = {owner_in_reset, 32'd0};
    end else begin
      bus_return = {owner_in_reset, local_read_data};
    end
  end

  assign idle = !forwarding;

  // A request never meets a busy channel, where it would be dropped.
  assert property (@(posedge clk_free) disable iff (!rst_n) est_request_pulse |-> !est_busy);
  assert property (@(posedge clk_free) disable iff (!rst_n) cor_request_pulse |-> !cor_busy);

  // A refused transfer leaves the copies of CTRL.AUTO and LOADING as they were.
  assert property (@(posedge clk_free) disable iff (!rst_n)
                   refuse_now |=> $stable(auto_update) && $stable(loading));

  // RESEND FLAGS
  // These run on the ungated clock, so that an estimator reset seen while the
  // control domain is stopped is not missed.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      resend_ctrl <= 1'b1;
      resend_loading <= 1'b1;
    end else if (est_in_reset) begin
      resend_ctrl <= 1'b1;
      resend_loading <= 1'b1;
    end else if (resend_issue) begin
      if (resend_ctrl) begin
        resend_ctrl <= 1'b0;
      end else begin
        resend_loading <= 1'b0;
      end
    end
  end

endmodule
