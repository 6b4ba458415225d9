// Sizes and register addresses shared by the units of the block.
package wryneck_pkg;

  // SIZES
  parameter int TAPS = 2;                      // taps per carrier per rail
  parameter int CARRIERS = 4;
  parameter int REGRESSORS = CARRIERS * TAPS;
  parameter int SET_SIZE = 2 * REGRESSORS + 2; // c[0], c[1], dc[0], dc[1]
  parameter int BLOCK_SAMPLES = 512;

  // COMMAND CHANNELS
  parameter int WORD_ADDRESS_WIDTH = 10;       // haddr[11:2]
  parameter int COMMAND_WIDTH = 1 + WORD_ADDRESS_WIDTH + 32; // {write, word address, wdata}
  parameter int RESPONSE_WIDTH = 32;
  parameter int BUS_RESPONSE_WIDTH = 1 + RESPONSE_WIDTH; // {error, read word}

  // REGISTER WORD ADDRESSES
  parameter logic [9:0] ADDR_ID = 10'h000;
  parameter logic [9:0] ADDR_CTRL = 10'h001;
  parameter logic [9:0] ADDR_LOADING = 10'h002;
  parameter logic [9:0] ADDR_STATUS = 10'h003;
  parameter logic [9:0] ADDR_UPDATES = 10'h004;
  parameter logic [9:0] ADDR_CAPTURE_STAMP = 10'h005;
  parameter logic [9:0] ADDR_SWAP_STAMP = 10'h006;
  parameter logic [9:0] ADDR_FIFO_STATUS = 10'h007;
  parameter logic [9:0] ADDR_SWAP = 10'h008;
  parameter logic [9:0] ADDR_SHADOW_BASE = 10'h040; // byte 0x100
  parameter logic [9:0] ADDR_ACTIVE_BASE = 10'h080; // byte 0x200

  // RESET VALUES
  parameter logic [31:0] ID_VALUE = 32'h494D_0100 + TAPS;
  parameter logic [31:0] LOADING_RESET = 32'h0001_0000;

endpackage
