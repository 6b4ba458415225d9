diff --git a/design.json b/design.json
index b4d6393..00c9394 100644
--- a/design.json
+++ b/design.json
@@ -91,14 +91,14 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=stops +seed=1",
-      "+test=stops +seed=2 +tx_phase_ps=30",
-      "+test=resets +seed=1",
-      "+test=random_start +seed=1",
+      "+test=stops +seed=2 +tx_phase_ps=30 +verilator+seed+7 +verilator+rand+reset+2",
+      "+test=resets +seed=1 +verilator+seed+6 +verilator+rand+reset+2",
+      "+test=random_start +seed=1 +verilator+seed+3 +verilator+rand+reset+2",
       "+test=alignment +seed=1 +tx_phase_ps=25",
-      "+test=alignment +seed=2 +tx_phase_ps=10826",
+      "+test=alignment +seed=2 +tx_phase_ps=10826 +verilator+seed+3 +verilator+rand+reset+2",
       "+test=bus +seed=1",
-      "+test=swap +seed=1",
-      "+test=capture +seed=1",
+      "+test=swap +seed=1 +verilator+seed+6 +verilator+rand+reset+2",
+      "+test=capture +seed=1 +verilator+seed+3 +verilator+rand+reset+2",
       "+test=idle +seed=1",
       "+test=scan_clock +seed=1"
     ]
diff --git a/doc/interface.rst b/doc/interface.rst
index 08f504e..39023e9 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -588,7 +588,8 @@ Bus behaviour
 The bus front answers every transfer on ``hclk`` and passes each legal
 transfer to the register file as a command. The front is reset by
 ``hresetn`` alone and the register file by ``ctl_rst_n``. The two meet only
-through a four-phase handshake of their own (43 bits forward, 32 bits back),
+through a four-phase handshake of their own (43 bits forward, and 33 bits
+back: the read word and an error flag),
 so the front never looks at the control reset or stop as they change, only at
 what its own synchronizers show of them.
 
@@ -607,7 +608,9 @@ and keeps ``CTRL.AUTO`` and ``LOADING`` for those reads. Every other read and
 write goes to the domain that the register map names, through that domain's
 command channel, and a read waits for the domain's answer. Writes to
 read-only registers and to unmapped addresses stay in the register file and
-have no effect.
+have no effect. A transfer to a register that the estimator or the
+correction domain serves gets ERROR while the register file sees that
+domain in reset (section *Transfers to a domain in reset*).
 
 The register file answers a write on the edge on which it issues the write
 into the destination's channel, before the destination has taken it, and the
@@ -656,13 +659,56 @@ again before it ends, so they add no wait state. They add some only after a
 control or estimator reset, while the register file sends ``CTRL.AUTO`` and
 ``LOADING`` to the estimator again.
 
-A write to a domain that the register file sees in reset is answered on A4
-with nothing sent, and completes with OKAY. It has no effect, except that the
-register file's copy of ``CTRL.AUTO`` or ``LOADING`` is written and sent to
-the estimator after its reset. A read of such a domain completes with OKAY
-and returns 0. A stopped domain still answers, because its handshake ends are
-on the ungated clock, and a write to a stopped estimator wakes it for the
-cycles the write needs. ERROR responses follow section *Responses*.
+A stopped domain still answers, because its handshake ends are on the
+ungated clock, and a write to a stopped estimator wakes it for the cycles
+the write needs. ERROR responses follow section *Responses*.
+
+Transfers to a domain in reset
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The register file sees the estimator or the correction domain in reset from
+edge F, the third ``hclk`` edge after the domain's reset pin falls, up to and
+including edge L, the second ``hclk`` edge after the domain's own reset is
+released (section *Cycle timing in simulation*). It decides a pending
+command on edge D, the first edge of its gated clock on which the command is
+pending and no read is forwarded. With the bus idle before, D is A3 for a
+read and A4 for a write.
+
+Each register belongs to the domain that serves it in the register map. The
+estimator serves the writes of ``CTRL`` and ``LOADING`` and every access to
+``STATUS``, ``UPDATES``, ``SWAP`` and ``SHADOW``. The correction domain serves
+every access to ``CAPTURE_STAMP``, ``SWAP_STAMP``, ``FIFO_STATUS`` and
+``ACTIVE``. ``ID``, the reads of ``CTRL`` and ``LOADING`` and the unmapped
+addresses belong to the register file alone and are served in every state
+of the other domains.
+
+.. list-table:: Transfer to a register of the estimator or correction domain
+   :header-rows: 1
+   :widths: 34 33 33
+
+   * - register file decides on D
+     - read
+     - write
+   * - D before F
+     - forwarded, OKAY with the word if the domain's acknowledge is seen on
+       or before F, else ERROR
+     - issued and answered on D, OKAY (lost if the domain is reset before
+       it takes the write, section *Commands*)
+   * - F up to L
+     - ERROR, nothing sent
+     - ERROR, nothing sent, the register file's copies unchanged
+   * - D after L
+     - forwarded as usual
+     - issued as usual, after the copies of ``CTRL.AUTO`` and ``LOADING``
+       for an estimator write
+
+A transfer with ERROR has no effect anywhere. The register file's copies of
+``CTRL.AUTO`` and ``LOADING`` keep the last value that a transfer completed
+with OKAY, and the register file sends both to the estimator again after each
+estimator reset. The register file answers a refused transfer on D, as it
+answers a read of ``ID``, and the front then gives the two-cycle ERROR. A
+read forwarded on D and then withdrawn is answered on the edge on which the
+register file sees the withdrawal.
 
 Wait states
 ~~~~~~~~~~~
@@ -721,8 +767,12 @@ edge,
 
 A transfer whose command is withdrawn, because the control domain was reset
 before the register file answered it, also completes with the two-cycle
-ERROR. Every other transfer completes with OKAY, and a read returns the word
-that the register file answered.
+ERROR. So does a transfer that the register file answers with its error
+flag: a transfer to a register of the estimator or correction domain while
+the register file sees that domain in reset, and a read forwarded to such a
+domain and withdrawn by its reset (section *Transfers to a domain in
+reset*). Every other transfer completes with OKAY, and a read returns the
+word that the register file answered.
 
 The edge rules follow. A pin changes between edges X0 and X1 of the table.
 
@@ -779,7 +829,8 @@ and for each the following holds.
   destination idle, which delays the first command by two edges of its clock.
 - A command that was withdrawn before the destination showed it, or that was
   issued while the source already saw the destination in reset, has no
-  effect. The source then answers 0 for a read and, at the bus front, ERROR.
+  effect. The source then answers ERROR for a read, at the bus front and in
+  the register file alike.
 
 At the bus front, both ends run on ``hclk``. A command issued on edge Hi is
 carried out exactly once if ``hresetn`` falls after edge Hi+1, and dropped if
@@ -861,7 +912,7 @@ specifies for HRESETn, with the timing of an AHB input.
 
 A command in flight when one end of its channel is reset follows the command
 rule (section *Bus behaviour*). An AHB read forwarded to the estimator or
-correction domain that is reset before it answers completes with 0 and OKAY.
+correction domain that is reset before it answers completes with ERROR.
 
 The command handshakes lengthen none of these minimum low times. A source
 end sees its far end's reset and withdraws its request within three edges of
diff --git a/doc/specification.rst b/doc/specification.rst
index 844a941..7a7d7f5 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -654,12 +654,15 @@ command and response words are held under them.
   command is answered, and the four-phase return to idle adds edges between
   two commands.
 - ``ahb_regs`` takes a pending command on an edge of its gated clock. It
-  serves ``ID``, ``CTRL`` and ``LOADING`` at once and answers a write to the
-  estimator or the correction domain on the edge on which it issues the write
-  into that domain's channel, once the channel is idle. It answers a forwarded
-  read when the channel answers, and with 0 when the channel refuses it. The
-  interface document gives the edges of each class of write and the wait
-  states (section *Bus behaviour*).
+  serves ``ID`` and the reads of ``CTRL`` and ``LOADING`` at once and answers
+  a write to the estimator or the correction domain on the edge on which it
+  issues the write into that domain's channel, once the channel is idle. It
+  answers a forwarded read when the channel answers, and with its error flag
+  when the channel refuses or withdraws it. A transfer to a register of a
+  domain that it sees in reset gets the error flag at once, with nothing sent
+  and its own copies unchanged. The front turns the flag into the two-cycle
+  ERROR. The interface document gives the edges of each class of transfer and
+  the wait states (section *Bus behaviour*).
 - The control root gate opens while a bus command is pending and closes once
   none is pending or forwarded. The front refuses new transfers from the
   third edge after ``ctl_stop`` rises, so the domain stops under continuous
@@ -687,7 +690,7 @@ Crossings
      - envelope FIFOs
      - Gray pointers through two-flop synchronizers on the ungated clocks, FIFO words qualified, overflow flag held until acknowledged
    * - bus, control
-     - bus commands (43 bits forward, 32 bits back)
+     - bus commands (43 bits forward, 33 bits back)
      - four-phase handshake with held data, both ends on ungated ``hclk``, between the reset domains of ``hresetn`` and ``ctl_rst_n``
    * - control, estimator and correction
      - command channels (43 bits forward, 32 bits back)
diff --git a/rtl/ahb_front.sv b/rtl/ahb_front.sv
index 718374b..c2532c3 100644
--- a/rtl/ahb_front.sv
+++ b/rtl/ahb_front.sv
@@ -23,7 +23,7 @@ module ahb_front (
   input  logic        busy,
   input  logic        answered,
   input  logic        refused,
-  input  logic [31:0] answer_data,
+  input  logic [32:0] answer_data,       // error flag, read word
   input  logic        far_reset
 );
 
@@ -89,10 +89,10 @@ module ahb_front (
       if (held && !busy) begin
         held <= 1'b0;
       end
-      if (answered) begin
+      if (answered && !answer_data[32]) begin
         hreadyout <= 1'b1;
         waiting <= 1'b0;
-      end else if (refused) begin
+      end else if (answered || refused) begin
         hresp <= 1'b1;
         waiting <= 1'b0;
         error_first <= 1'b1;
@@ -112,12 +112,16 @@ module ahb_front (
     end
   end
 
+  // An answer with the error flag starts the two-cycle ERROR.
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   waiting && answered && answer_data[32] |=> hresp && !hreadyout && error_first);
+
   // READ DATA
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hrdata <= '0;
     end else if (answered) begin
-      hrdata <= answer_data;
+      hrdata <= answer_data[31:0];
     end
   end
 
diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
index bcea0a3..4ad977d 100644
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -11,7 +11,7 @@ module ahb_regs
   input  logic                     bus_pending,
   input  logic [COMMAND_WIDTH-1:0] bus_command,
   output logic                     bus_accept_pulse,
-  output logic [31:0]              bus_return,
+  output logic [BUS_RESPONSE_WIDTH-1:0] bus_return,  // {error, read word}
   output logic                     idle,
 
   // ESTIMATOR CHANNEL
@@ -56,6 +56,17 @@ module ahb_regs
     return word == ADDR_FIFO_STATUS;
   endfunction
 
+  // Registers of the estimator and correction domains
+  function automatic logic est_serves(input logic write, input logic [9:0] word);
+    return (write && ((word == ADDR_CTRL) || (word == ADDR_LOADING))) || (word == ADDR_STATUS)
+           || (word == ADDR_UPDATES) || (word == ADDR_SWAP) || in_set(word, ADDR_SHADOW_BASE);
+  endfunction
+
+  function automatic logic cor_serves(input logic [9:0] word);
+    return (word == ADDR_CAPTURE_STAMP) || (word == ADDR_SWAP_STAMP) || (word == ADDR_FIFO_STATUS)
+           || in_set(word, ADDR_ACTIVE_BASE);
+  endfunction
+
   // LOCAL REGISTERS
   logic        auto_update;
   logic [31:0] loading;
@@ -66,6 +77,7 @@ module ahb_regs
   logic [31:0] command_value;
   logic        target_est;
   logic        target_cor;
+  logic        owner_in_reset;
   logic        forwarding;
   logic        est_read_in_flight;
   logic        cor_read_in_flight;
@@ -74,6 +86,7 @@ module ahb_regs
   logic        bus_est_issue;
   logic        bus_cor_issue;
   logic        local_now;
+  logic        refuse_now;
   logic        write_now;
   logic [31:0] local_read_data;
 
@@ -88,9 +101,11 @@ module ahb_regs
   assign command_word = bus_command[32 +: WORD_ADDRESS_WIDTH];
   assign command_value = bus_command[31:0];
 
-  // A domain in reset is answered locally: a read returns 0 and a write is dropped.
+  // A transfer to a domain in reset is refused with the error flag, and nothing is sent.
   assign target_est = (command_write ? est_write(command_word) : est_read(command_word)) && !est_in_reset;
   assign target_cor = (command_write ? cor_write(command_word) : cor_read(command_word)) && !cor_in_reset;
+  assign owner_in_reset = (est_serves(command_write, command_word) && est_in_reset)
+                          || (cor_serves(command_word) && cor_in_reset);
   assign forwarding = est_read_in_flight || cor_read_in_flight;
 
   // ISSUE TO THE CHANNELS
@@ -100,7 +115,8 @@ module ahb_regs
 
   assign bus_est_issue = bus_pending && running && !forwarding && target_est && !est_busy && !resend_pending;
   assign bus_cor_issue = bus_pending && running && !forwarding && target_cor && !cor_busy;
-  assign local_now = bus_pending && running && !forwarding && !target_est && !target_cor;
+  assign local_now = bus_pending && running && !forwarding && !target_est && !target_cor && !owner_in_reset;
+  assign refuse_now = bus_pending && running && !forwarding && owner_in_reset;
   assign resend_issue = resend_pending && !est_busy && !bus_est_issue;
 
   assign est_request_pulse = bus_est_issue || resend_issue;
@@ -139,8 +155,8 @@ module ahb_regs
   end
 
   // READS IN FLIGHT
-  // These run on the ungated clock, as the channel answers do. A refused read
-  // returns 0.
+  // These run on the ungated clock, as the channel answers do. A read that the
+  // channel refuses or withdraws is answered with the error flag.
   assign est_done = est_answered || est_refused;
   assign cor_done = cor_answered || cor_refused;
 
@@ -163,19 +179,19 @@ module ahb_regs
   end
 
   // ANSWER TO THE BUS
-  assign bus_accept_pulse = write_now || (!command_write && local_now)
+  assign bus_accept_pulse = write_now || (!command_write && local_now) || refuse_now
                             || (est_read_in_flight && est_done)
                             || (cor_read_in_flight && cor_done);
 
   always_comb begin
     if (est_read_in_flight) begin
-      bus_return = est_return;
+      bus_return = {est_refused, est_return};
     end else if (cor_read_in_flight) begin
-      bus_return = cor_return;
+      bus_return = {cor_refused, cor_return};
     end else if (command_write) begin
-      bus_return = 32'd0;
+      bus_return = {owner_in_reset, 32'd0};
     end else begin
-      bus_return = local_read_data;
+      bus_return = {owner_in_reset, local_read_data};
     end
   end
 
@@ -185,6 +201,10 @@ module ahb_regs
   assert property (@(posedge clk_free) disable iff (!rst_n) est_request_pulse |-> !est_busy);
   assert property (@(posedge clk_free) disable iff (!rst_n) cor_request_pulse |-> !cor_busy);
 
+  // A refused transfer leaves the copies of CTRL.AUTO and LOADING as they were.
+  assert property (@(posedge clk_free) disable iff (!rst_n)
+                   refuse_now |=> $stable(auto_update) && $stable(loading));
+
   // RESEND FLAGS
   // These run on the ungated clock, so that an estimator reset seen while the
   // control domain is stopped is not missed.
diff --git a/rtl/wryneck_im2c.sv b/rtl/wryneck_im2c.sv
index 298d3a6..976363e 100644
--- a/rtl/wryneck_im2c.sv
+++ b/rtl/wryneck_im2c.sv
@@ -204,12 +204,12 @@ module wryneck_im2c
   logic                      bus_busy;
   logic                      bus_answered;
   logic                      bus_refused;
-  logic [RESPONSE_WIDTH-1:0] bus_return;
+  logic [BUS_RESPONSE_WIDTH-1:0] bus_return;
   logic                      bus_reset_seen;
   logic                      bus_pending;
   logic [COMMAND_WIDTH-1:0]  bus_command_data;
   logic                      bus_accept_pulse;
-  logic [RESPONSE_WIDTH-1:0] bus_accept_return;
+  logic [BUS_RESPONSE_WIDTH-1:0] bus_accept_return;
   logic                      regs_idle;
 
   // REFERENCE DOMAIN ROOT
@@ -800,7 +800,7 @@ module wryneck_im2c
   // reset. Each sees the other only through this handshake, both ends on ungated hclk.
   cdc_handshake #(
     .FORWARD_WIDTH(COMMAND_WIDTH),
-    .RETURN_WIDTH (RESPONSE_WIDTH)
+    .RETURN_WIDTH (BUS_RESPONSE_WIDTH)
   ) u_bus_command (
     .scan_en          (scan_en),
     .src_clk          (ctl_clk_free),
diff --git a/rtl/wryneck_pkg.sv b/rtl/wryneck_pkg.sv
index 96621e6..0ea6bf3 100644
--- a/rtl/wryneck_pkg.sv
+++ b/rtl/wryneck_pkg.sv
@@ -12,6 +12,7 @@ package wryneck_pkg;
   parameter int WORD_ADDRESS_WIDTH = 10;       // haddr[11:2]
   parameter int COMMAND_WIDTH = 1 + WORD_ADDRESS_WIDTH + 32; // {write, word address, wdata}
   parameter int RESPONSE_WIDTH = 32;
+  parameter int BUS_RESPONSE_WIDTH = 1 + RESPONSE_WIDTH; // {error, read word}
 
   // REGISTER WORD ADDRESSES
   parameter logic [9:0] ADDR_ID = 10'h000;
diff --git a/tb/design_checks.sv b/tb/design_checks.sv
index 08bf0fa..3c50773 100644
--- a/tb/design_checks.sv
+++ b/tb/design_checks.sv
@@ -76,7 +76,15 @@ module design_checks
 
   // READ POINTER STEPS
   // Outside the write side's view of a reset, the read pointer moves one entry at a time, so
-  // that its Gray code never changes by more than one bit while the write side compares.
+  // that its Gray code never changes by more than one bit while the write side compares. From a
+  // random start the pointer and both reset views hold arbitrary values, so the check waits
+  // until the reference reset has acted once.
+  bit reference_reset_seen = 0;
+
+  always @(posedge cor_clk_free)
+    if (ref_rst_n === 1'b0)
+      reference_reset_seen = 1;
+
   for (genvar n = 0; n < 4; n++) begin : g_fifo
     logic [3:0] last_gray;
 
@@ -84,7 +92,7 @@ module design_checks
       last_gray = read_gray[n];
 
     always @(read_gray[n]) begin
-      if (ref_rst_n === 1'b1 && write_sees_reset[n] === 1'b0
+      if (reference_reset_seen && ref_rst_n === 1'b1 && write_sees_reset[n] === 1'b0
           && gray_to_binary(read_gray[n]) != gray_to_binary(last_gray) + 4'd1)
         $error("DESIGN CHECK: FIFO %0d read pointer went from %0d to %0d while the write side compares", n,
                gray_to_binary(last_gray), gray_to_binary(read_gray[n]));
diff --git a/tb/wryneck_tb.sv b/tb/wryneck_tb.sv
index e5b8a33..d0243aa 100644
--- a/tb/wryneck_tb.sv
+++ b/tb/wryneck_tb.sv
@@ -2771,18 +2771,26 @@ module wryneck_tb;
     hwrite = 0;
     hsize = 3'd2;
     hwdata = 0;
-    hresetn = 0;
-    ref_rst_n = 0;
-    cor_rst_n = 0;
-    est_rst_n = 0;
-    ctl_rst_n = 0;
     ref_stop = 0;
     cor_stop = 0;
     est_stop = 0;
     ctl_stop = 0;
-    test_mode = 0;
     scan_en = 0;
     scan_in = 0;
+
+    // RESET AT THE START
+    // A two-state start can leave a reset synchronizer's output low from time 0, so that it
+    // never falls, and a flop whose local clock gate stays closed through reset then keeps its
+    // start value (sample_index behind its gate). With test_mode high the synchronizers pass
+    // the pins straight through, so the pins fall there once, before any clock edge, and stay
+    // asserted across the change back to functional mode.
+    test_mode = 1;
+    {hresetn, ref_rst_n, cor_rst_n, est_rst_n, ctl_rst_n} = '1;
+    #0;
+    {hresetn, ref_rst_n, cor_rst_n, est_rst_n, ctl_rst_n} = '0;
+    #0;
+    test_mode = 0;
+
     rx_count = 0;
     tx_count = 0;
     hclk_count = 0;
