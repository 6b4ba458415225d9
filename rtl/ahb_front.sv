// AHB-Lite slave on the bus reset, which passes each transfer to the register file as a command.
module ahb_front (
  input  logic        clk,               // ungated hclk
  input  logic        rst_n,             // hresetn

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        ctl_stop,          // pin

  // COMMAND CHANNEL
  output logic        request_pulse,
  output logic [42:0] command,           // write, word address, write data
  input  logic        busy,
  input  logic        answered,
  input  logic        refused,
  input  logic [32:0] answer_data,       // error flag, read word
  input  logic        far_reset
);

  logic       stop_seen;
  logic       transfer;
  logic       legal;
  logic       refuse;
  logic       accept;
  logic       waiting;
  logic       error_first;
  logic       held;                      // the waiting transfer is not issued yet
  logic       held_write;
  logic [9:0] held_word;

  sync_bit u_stop_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ctl_stop),
    .q    (stop_seen)
  );

  // ADDRESS PHASE
  // The decision rests on the bus inputs and on registered or synchronized
  // state only, never on the control reset or stop as they change.
  assign transfer = hsel && hready && htrans[1] && !waiting && !error_first;
  assign legal = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign refuse = !legal || far_reset || stop_seen;
  assign accept = transfer && !refuse;

  // COMMAND ISSUE
  // A read is issued on its address edge, and a write at the end of the
  // following cycle, where hwdata is valid. Either one waits while the
  // channel is still busy.
  assign request_pulse = (accept && !hwrite) || held;

  always_comb begin
    if (held) begin
      command = {held_write, held_word, held_write ? hwdata : 32'd0};
    end else begin
      command = {1'b0, haddr[11:2], 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_write <= hwrite;
      held_word <= haddr[11:2];
    end
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;
      held <= 1'b0;
      error_first <= 1'b0;
    end else if (error_first) begin
      hreadyout <= 1'b1;
      error_first <= 1'b0;
    end else if (waiting) begin
      if (held && !busy) begin
        held <= 1'b0;
      end
      if (answered && !answer_data[32]) begin
        hreadyout <= 1'b1;
        waiting <= 1'b0;
      end else if (answered || refused) begin
        hresp <= 1'b1;
        waiting <= 1'b0;
        error_first <= 1'b1;
      end
    end else if (transfer && refuse) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
      error_first <= 1'b1;
    end else if (accept) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      waiting <= 1'b1;
      held <= hwrite || busy;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // An answer with the error flag starts the two-cycle ERROR.
  assert property (@(posedge clk) disable iff (!rst_n)
                   waiting && answered && answer_data[32] |=> hresp && !hreadyout && error_first);

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (answered) begin
      hrdata <= answer_data[31:0];
    end
  end

endmodule
