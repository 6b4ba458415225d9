// Behavioural model of the 32 x 512 two-port SRAM macro for simulation.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  // Read data is driven 3 ns after the falling edge and is unknown from 1 ns after the rising edge.
  localparam real ACCESS_TIME = 3.0;        // ns
  localparam real HOLD_TIME = 1.0;          // ns

  reg [31:0] array [0:511];

  // INPUT REGISTERS
  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  row0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  row1;
  realtime   edge0;
  realtime   edge1;

  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    row0 <= addr0;
    data0 <= din0;
    edge0 <= $realtime;
    dout0 <= #(HOLD_TIME) 32'bx;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    row1 <= addr1;
    edge1 <= $realtime;
    dout1 <= #(HOLD_TIME) 32'bx;
  end

  // PORT 0
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (integer lane = 0; lane < 4; lane = lane + 1) begin
        if (mask0[lane])
          array[row0][8*lane +: 8] <= data0[8*lane +: 8];
      end
    end
    if (select0 && !write0)
      dout0 <= #(ACCESS_TIME) array[row0];
  end

  // PORT 1
  // A read of the row that port 0 writes in the same cycle returns unknown data.
  always @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && row0 == row1 && edge0 == edge1)
        dout1 <= #(ACCESS_TIME) 32'bx;
      else
        dout1 <= #(ACCESS_TIME) array[row1];
    end
  end

endmodule
