// Capture of 512 consecutive receive samples and their envelopes into the capture memories.
module capture_ctrl
  import wryneck_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  restart_pulse,
  input  logic                                  accept_pulse,
  input  logic [31:0]                           rx_tdata,
  input  logic [REGRESSORS-1:0][15:0]           taps,
  input  logic [CARRIERS-1:0]                   prime_change,   // a carrier enters or leaves primed

  // capture handshake with gram_acc
  input  logic                                  capture_request,
  output logic                                  capture_done,
  output logic [CARRIERS-1:0][TAPS-2:0][15:0]   pre_taps,

  output logic [31:0]                           sample_index,
  output logic [31:0]                           capture_stamp,

  // port 0 of u_ref_mem0..3
  output logic [CARRIERS-1:0]                   ref_mem_csb0,
  output logic [CARRIERS-1:0]                   ref_mem_web0,
  output logic [CARRIERS-1:0][3:0]              ref_mem_wmask0,
  output logic [CARRIERS-1:0][7:0]              ref_mem_addr0,
  output logic [CARRIERS-1:0][31:0]             ref_mem_din0,

  // port 0 of u_rx_mem
  output logic                                  rx_mem_csb0,
  output logic                                  rx_mem_web0,
  output logic [3:0]                            rx_mem_wmask0,
  output logic [8:0]                            rx_mem_addr0,
  output logic [31:0]                           rx_mem_din0
);

  localparam int LAST_SLOT = BLOCK_SAMPLES - 1;

  // REQUEST SYNCHRONIZER
  // The request is a level held by the estimator until it has read the block. It is
  // synchronized because the estimator's reset asserts independently of this domain.
  logic request_seen;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_request),
    .q     (request_seen)
  );

  // SAMPLE INDEX
  logic index_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (accept_pulse),
    .test_enable (scan_en),
    .clk_out     (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n)
      sample_index <= '0;
    else
      sample_index <= sample_index + 32'd1;
  end

  // CONSECUTIVE ACCEPTS
  logic [1:0] accept_history;                   // accepts one and two cycles ago

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      accept_history <= '0;
    else
      accept_history <= {accept_history[0], accept_pulse};
  end

  // BLOCK CONTROL
  // A restart or a carrier priming in the accept cycle discards that sample along with the block,
  // so the first stored sample always follows the event.
  logic       active;                           // block sample 0 stored, block not complete
  logic [8:0] last_slot;                        // block sample stored last
  logic       wanted;
  logic       discard;
  logic       store;
  logic       first;
  logic [8:0] slot;

  assign wanted = request_seen && !capture_done;
  assign discard = restart_pulse || (|prime_change);
  assign store = accept_pulse && wanted && !discard;
  assign first = !active || !accept_history[1];
  assign slot = first ? 9'd0 : last_slot + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      if (store)
        active <= (slot != 9'(LAST_SLOT));
      else if (discard || !wanted)
        active <= 1'b0;

      if (store && slot == 9'(LAST_SLOT))
        capture_done <= 1'b1;
      else if (!request_seen)
        capture_done <= 1'b0;
    end
  end

  // CAPTURE GATE
  // Every register below changes only on a store, and a store needs a wanted block, so
  // these registers are clocked only while a capture is pending or running.
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (wanted),
    .test_enable (scan_en),
    .clk_out     (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_slot <= '0;
      capture_stamp <= '0;
    end else begin
      if (store)
        last_slot <= slot;
      if (store && slot == 9'(LAST_SLOT))
        capture_stamp <= sample_index - 32'(LAST_SLOT);
    end
  end

  // Taps 1 and up of block sample 0 are held data, valid while capture_done is set.
  always_ff @(posedge capture_clk) begin
    if (store && first) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        for (int tap = 1; tap < TAPS; tap++)
          pre_taps[carrier][tap-1] <= taps[carrier*TAPS + tap];
      end
    end
  end

  // MEMORY WRITE REGISTERS
  // Each row of a reference memory holds two envelopes, the even sample in bits 15:0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_mem_csb0 <= 1'b1;
      ref_mem_csb0 <= '1;
    end else begin
      rx_mem_csb0 <= !store;
      ref_mem_csb0 <= {CARRIERS{!store}};
    end
  end

  // Address, mask and data registers are qualified by the chip selects. One envelope register
  // feeds both halves of a reference memory's data, and the byte mask picks the half.
  logic [CARRIERS-1:0][15:0] envelope_data;

  always_ff @(posedge capture_clk) begin
    if (store) begin
      rx_mem_addr0 <= slot;
      rx_mem_din0 <= rx_tdata;
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        ref_mem_addr0[carrier] <= slot[8:1];
        ref_mem_wmask0[carrier] <= slot[0] ? 4'b1100 : 4'b0011;
        envelope_data[carrier] <= taps[carrier*TAPS];
      end
    end
  end

  // Port 0 only writes, so the write enables follow the chip selects.
  assign rx_mem_web0 = rx_mem_csb0;
  assign ref_mem_web0 = ref_mem_csb0;
  assign rx_mem_wmask0 = 4'hF;

  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_reference_data
    assign ref_mem_din0[carrier] = {2{envelope_data[carrier]}};
  end

endmodule
