// AHB-Lite slave address phase and response, on the bus reset and ungated clock.
module ahb_front (
  input  logic        clk,               // ungated hclk
  input  logic        rst_n,             // synchronized hresetn

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // CONTROL DOMAIN STATE
  input  logic        ctl_rst_n,
  input  logic        ctl_running,

  // REGISTER FILE
  output logic        address_valid,
  output logic        address_write,
  output logic [9:0]  address_word,
  input  logic        address_ready,
  input  logic [31:0] address_read_data,
  output logic        waiting,
  input  logic        done_pulse,
  input  logic [31:0] done_data,

  output logic        idle
);

  logic transfer;
  logic legal;
  logic ctl_ready;
  logic error_start;
  logic error_first;

  // ADDRESS PHASE
  assign transfer = hsel && hready && htrans[1];
  assign legal = (hsize == 3'd2) && (haddr[1:0] == 2'b00);

  // The control reset is taken at its asynchronous assertion so that a
  // transfer in the first cycle of the reset already gets ERROR. Only the
  // response registers below sample it, and its release is synchronous to hclk.
  assign ctl_ready = ctl_rst_n && ctl_running;

  assign address_valid = transfer && legal && ctl_ready;
  assign address_write = hwrite;
  assign address_word = haddr[11:2];
  assign error_start = transfer && !(legal && ctl_ready);

  assign idle = !address_valid && !waiting;

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;
      error_first <= 1'b0;
    end else if (error_first) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
      error_first <= 1'b0;
    end else if (waiting) begin
      if (done_pulse || !ctl_rst_n) begin
        hreadyout <= 1'b1;
        waiting <= 1'b0;
      end
    end else if (error_start) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
      error_first <= 1'b1;
    end else if (address_valid && !address_ready) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      waiting <= 1'b1;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // READ DATA
  // A read that loses its control domain while waiting completes with zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (waiting) begin
      if (done_pulse && ctl_rst_n) begin
        hrdata <= done_data;
      end else if (!ctl_rst_n) begin
        hrdata <= '0;
      end
    end else if (address_valid && address_ready && !hwrite) begin
      hrdata <= address_read_data;
    end
  end

endmodule
