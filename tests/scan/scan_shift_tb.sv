// Shifts a random pattern through every scan chain of the netlist and checks it at every scan_out.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 4096;
  localparam real HALF_PERIOD = 20.0;  // scan_clk at 25 MHz

  // PORTS
  logic        rx_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic [31:0] rx_tdata = '0;
  logic        rx_tvalid = 1'b0;
  wire         rx_tready;
  wire  [31:0] cor_tdata;
  wire         cor_tvalid;
  logic        cor_tready = 1'b0;
  logic [31:0] car0_tdata = '0;
  logic        car0_tvalid = 1'b0;
  logic [31:0] car1_tdata = '0;
  logic        car1_tvalid = 1'b0;
  logic [31:0] car2_tdata = '0;
  logic        car2_tvalid = 1'b0;
  logic [31:0] car3_tdata = '0;
  logic        car3_tvalid = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = '0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        hresetn = 1'b0;
  logic        ref_rst_n = 1'b0;
  logic        cor_rst_n = 1'b0;
  logic        est_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        ref_stop = 1'b0;
  logic        cor_stop = 1'b0;
  logic        est_stop = 1'b0;
  logic        ctl_stop = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wryneck_im2c dut (.*);

  // PATTERN
  int length [CHAINS];
  bit pattern [CHAINS][2 * LONGEST + 16];
  int cycles;
  int errors;
  int compared [CHAINS];

  task automatic set_resets(input logic level);
    hresetn = level;
    ref_rst_n = level;
    cor_rst_n = level;
    est_rst_n = level;
    ctl_rst_n = level;
  endtask

  initial begin
    int seed;
    int longest;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1 || length[k] > LONGEST) begin
        $fatal(1, "SCAN SHIFT FAIL: no valid +length%0d", k);
      end
      longest = (length[k] > longest) ? length[k] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycles = 2 * longest + 16;
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < cycles; t++) begin
        pattern[k][t] = 1'($urandom);
      end
    end

    // ENTER SHIFT
    // Resets are asserted across the change of test_mode. They are then released, because in
    // shift they reach the flops straight from the pins and an asserted reset would hold every
    // flop of its domain instead of letting it shift.
    #(4 * HALF_PERIOD);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(4 * HALF_PERIOD);
    set_resets(1'b1);
    #(4 * HALF_PERIOD);

    // SHIFT
    // The pattern bit applied before edge t leaves chain k after edge t + length - 1, and is
    // sampled at the falling edge that follows.
    errors = 0;
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][t];
      end
      #HALF_PERIOD;
      scan_clk = 1'b1;
      #HALF_PERIOD;
      scan_clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        int sent;
        sent = t - length[k] + 1;
        if (sent >= 0) begin
          compared[k]++;
          if (scan_out[k] !== logic'(pattern[k][sent])) begin
            errors++;
            if (errors <= 10) begin
              $display("scan_out[%0d] after edge %0d is %b, expected bit %0d = %b", k, t, scan_out[k], sent, pattern[k][sent]);
            end
          end
        end
      end
    end

    // LEAVE SHIFT
    set_resets(1'b0);
    #(4 * HALF_PERIOD);
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(4 * HALF_PERIOD);

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits compared", k, length[k], compared[k]);
    end
    if (errors) begin
      $error("SCAN SHIFT FAIL: %0d bits wrong", errors);
      $finish;
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
