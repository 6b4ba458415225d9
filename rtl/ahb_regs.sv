// Control register file and the sources of the two command channels.
module ahb_regs
  import wryneck_pkg::*;
(
  input  logic                     clk,              // gated hclk
  input  logic                     clk_free,         // ungated hclk
  input  logic                     rst_n,

  // BUS FRONT
  input  logic                     address_valid,
  input  logic                     address_write,
  input  logic [9:0]               address_word,
  output logic                     address_ready,
  output logic [31:0]              address_read_data,
  input  logic [31:0]              write_data,
  input  logic                     front_waiting,
  output logic                     done_pulse,
  output logic [31:0]              done_data,
  output logic                     idle,

  // ESTIMATOR CHANNEL
  output logic                     est_request_pulse,
  output logic [COMMAND_WIDTH-1:0] est_command,
  input  logic                     est_busy,
  input  logic                     est_done_pulse,
  input  logic [31:0]              est_return,
  input  logic                     est_in_reset,

  // CORRECTION CHANNEL
  output logic                     cor_request_pulse,
  output logic [COMMAND_WIDTH-1:0] cor_command,
  input  logic                     cor_busy,
  input  logic                     cor_done_pulse,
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

  // LOCAL REGISTERS
  logic        auto_update;
  logic [31:0] loading;

  // DATA PHASE
  logic       phase_valid;
  logic       phase_write;
  logic [9:0] phase_word;
  logic       phase_est;
  logic       phase_cor;
  logic       phase_wait;
  logic       est_read_in_flight;
  logic       cor_read_in_flight;

  // RESEND AFTER RESET
  logic resend_ctrl;
  logic resend_loading;
  logic resend_pending;
  logic resend_issue;

  logic                     target_est;
  logic                     target_cor;
  logic                     est_available;
  logic                     cor_available;
  logic                     posted_now;
  logic                     wait_issue;
  logic                     bus_est_issue;
  logic                     bus_cor_issue;
  logic                     local_write_now;
  logic                     auto_now;
  logic [31:0]              loading_now;
  logic [COMMAND_WIDTH-1:0] bus_command;
  logic [COMMAND_WIDTH-1:0] resend_command;

  // ISSUE TO THE CHANNELS
  // A write completes with no wait state only when its channel is free and
  // stays free for the edge at the end of its data phase, where it is issued.
  assign resend_pending = (resend_ctrl || resend_loading) && !est_in_reset;

  assign posted_now = phase_valid && !phase_wait && phase_write;
  assign wait_issue = phase_wait && !est_read_in_flight && !cor_read_in_flight
                      && (phase_est ? (!est_busy && !resend_pending) : !cor_busy);
  assign bus_est_issue = phase_est && (posted_now || wait_issue);
  assign bus_cor_issue = phase_cor && (posted_now || wait_issue);
  assign resend_issue = resend_pending && !est_busy && !bus_est_issue;

  assign est_request_pulse = bus_est_issue || resend_issue;
  assign cor_request_pulse = bus_cor_issue;

  assign bus_command = {phase_write, phase_word, phase_write ? write_data : 32'd0};
  assign resend_command = resend_ctrl ? {1'b1, ADDR_CTRL, 31'd0, auto_update}
                                      : {1'b1, ADDR_LOADING, loading};
  assign est_command = bus_est_issue ? bus_command : resend_command;
  assign cor_command = bus_command;

  // ADDRESS PHASE CLASSIFICATION
  assign target_est = (address_write ? est_write(address_word) : est_read(address_word)) && !est_in_reset;
  assign target_cor = (address_write ? cor_write(address_word) : cor_read(address_word)) && !cor_in_reset;
  assign est_available = !est_busy && !bus_est_issue && !resend_pending;
  assign cor_available = !cor_busy && !bus_cor_issue;

  always_comb begin
    if (address_write) begin
      address_ready = (!target_est || est_available) && (!target_cor || cor_available);
    end else begin
      address_ready = !target_est && !target_cor;
    end
  end

  // LOCAL READ WITH WRITE BYPASS
  assign local_write_now = phase_write && ((phase_valid && !phase_wait) || wait_issue);
  assign auto_now = (local_write_now && phase_word == ADDR_CTRL) ? write_data[0] : auto_update;
  assign loading_now = (local_write_now && phase_word == ADDR_LOADING) ? write_data : loading;

  always_comb begin
    case (address_word)
      ADDR_ID:      address_read_data = ID_VALUE;
      ADDR_CTRL:    address_read_data = {31'd0, auto_now};
      ADDR_LOADING: address_read_data = loading_now;
      default:      address_read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_update <= 1'b0;
      loading <= LOADING_RESET;
    end else begin
      auto_update <= auto_now;
      loading <= loading_now;
    end
  end

  // TRANSFER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_word <= '0;
      phase_est <= 1'b0;
      phase_cor <= 1'b0;
    end else begin
      phase_valid <= address_valid;
      if (address_valid) begin
        phase_write <= address_write;
        phase_word <= address_word;
        phase_est <= target_est;
        phase_cor <= target_cor;
      end
    end
  end

  // A bus reset ends the wait in the front, and the waiting transfer is then
  // dropped here. A read already in a channel completes there unseen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_wait <= 1'b0;
    end else if (address_valid && !address_ready) begin
      phase_wait <= 1'b1;
    end else if (!front_waiting || done_pulse || wait_issue) begin
      phase_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_read_in_flight <= 1'b0;
      cor_read_in_flight <= 1'b0;
    end else if (!front_waiting) begin
      est_read_in_flight <= 1'b0;
      cor_read_in_flight <= 1'b0;
    end else begin
      if (wait_issue && !phase_write && phase_est) begin
        est_read_in_flight <= 1'b1;
      end else if (est_done_pulse) begin
        est_read_in_flight <= 1'b0;
      end
      if (wait_issue && !phase_write && phase_cor) begin
        cor_read_in_flight <= 1'b1;
      end else if (cor_done_pulse) begin
        cor_read_in_flight <= 1'b0;
      end
    end
  end

  // RESPONSE TO THE FRONT
  assign done_pulse = (wait_issue && phase_write) || (est_read_in_flight && est_done_pulse)
                      || (cor_read_in_flight && cor_done_pulse);
  assign done_data = est_read_in_flight ? est_return : cor_return;
  assign idle = !phase_wait && !est_read_in_flight && !cor_read_in_flight;

  // A request never meets a busy channel, where it would be dropped.
  assert property (@(posedge clk_free) disable iff (!rst_n) est_request_pulse |-> !est_busy);
  assert property (@(posedge clk_free) disable iff (!rst_n) cor_request_pulse |-> !cor_busy);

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
