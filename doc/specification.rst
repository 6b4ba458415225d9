WRYNECK-IM2C specification
==========================

WRYNECK-IM2C removes second-order intermodulation (IM2) and DC offset from one
direct-conversion receive chain. Four transmit carriers are squared into
envelopes. A block of 512 receive samples is regressed on those envelopes and
their delayed copies, and the correction filter subtracts the fitted IM2 and
the DC terms from each receive sample. The block is built in sky130hd for
92.16 MHz (10.851 ns) at ss_100C_1v60 as one flat hardened level,
``wryneck_im2c``, which the chip instantiates twice.

We keep the block flat. About 50,000 standard cells and eight SRAM macros
(r03) place in minutes, and one level keeps the hand-off views, the IR budget
and the timing model simple. Sign-off timing is then flat timing by
construction.

What is seen at the ports and registers, the numerics and the cycle timing that
the reference model follows are given in the interface document
(*WRYNECK-IM2C interface*). This document gives the structure behind them, the
budgets and the floorplan. Numbers that the requirements do not give are our
planning choices. A measured figure names its run in the run table or its
commit, and a figure that no run has measured yet is marked as a planning
figure. Figures that rest on the SRAMs' typical-only timing model are
estimates. Release 1.1 (run r12) is routed to GDS and checked by the sign-off
command and the project's own checks, and every check passes. Release 1.0
(commit ``510cb4f``, run r10) had the banded floorplan, on which both rx_clk
domains missed the insertion limit (see *Insertion delay and skew*).

Data flow
---------

Carrier samples enter on the north edge in the reference domain (``tx_clk``).
Each carrier's envelope crosses to ``rx_clk`` through a small FIFO and
enters a delay line in the correction domain. Receive samples enter on the west
edge, pass the correction filter and leave on the east edge. The capture unit
copies 512 consecutive receive samples and their envelopes into five capture
memories. The estimator (``rx_clk`` behind its own root gate) reads them,
accumulates the Gram, cross-correlation and mean sums in the Gram store, and
solves for the 2R IM2 coefficients (16 at ``TAPS = 2``) and two DC terms. These
go to a shadow set, and the correction domain copies the whole set into its
active set in one cycle. Software reaches the block over AHB-Lite on ``hclk``.

Units and pipeline
------------------

``TAPS`` is the number of taps per carrier per rail (accepted 2 to 4). The
build uses ``TAPS = 2`` (see *Sizing*), which gives R = 8 regressors, 16
coefficients, 16 filter multipliers and a set of 18 values. The plan was made
at ``TAPS = 3`` (R = 12, 24 coefficients, 26 values), and its planning figures
below keep that size.

.. list-table:: Units, with planned cells at TAPS = 3 (planning figures)
   :header-rows: 1

   * - unit (module)
     - domain
     - job
     - cells
   * - ``ref_builder`` x4
     - reference
     - input register, I*I + Q*Q in two squarer stages, round and saturate to a 16-bit unsigned envelope
     - 5,200
   * - ``env_fifo`` x4
     - reference, correction
     - 8-entry asynchronous FIFO of envelopes with run marks, Gray pointers, priming and delivery on a fixed cadence
     - 1,400
   * - ``capture_ctrl``
     - correction
     - writes one 512-sample block into the capture memories, keeps the TAPS-1 envelopes before the block, stamps the block
     - 500
   * - ``corr_filter``
     - correction
     - delay lines, 8 x TAPS signed 17x16 multipliers, two adder trees, DC subtraction, rounding and saturation, lane clock gates
     - 26,000
   * - ``coef_bank``
     - correction
     - active set (2R coefficients, DC terms of the two latest sets), one-cycle copy from the shadow set
     - 700
   * - ``out_buffer``
     - correction
     - 8-entry corrected-out buffer, output register at the port
     - 800
   * - ``gram_acc``
     - estimator
     - regressor window, two signed 17x17 multiply-accumulators, Gram read-modify-write, solver access to the Gram store
     - 3,200
   * - ``ldl_solver``
     - estimator
     - mean removal, LDL factorization, forward and back substitution, DC terms, shadow set with its complete flag, update sequencing
     - 6,500
   * - ``ahb_front``, ``ahb_regs``
     - bus, control
     - AHB-Lite response and bus commands, register file, command channels to the other domains
     - 2,000
   * - ``clock_root``, ``reset_sync``, ``stop_ctrl``, ``sync_bit``, ``cdc_handshake``
     - each
     - scan clock mux, root gate, reset synchronizer, stop control, crossings
     - 400

Synthesis at ``TAPS = 3`` gave 48,414 cells (r01), and the record of r01 lists
them by unit. The solver is the main excess, about 11,500 cells against 6,500,
because its shared 32 x 48 multiplier alone takes about 4,100. The command
channels came to 1,309 cells and the bus and register file to only 209.

Correction path
~~~~~~~~~~~~~~~

The correction path has one stage per ``rx_clk`` cycle and never stalls. Edge
E0 is the edge on which ``rx_tvalid`` and ``rx_tready`` are both high.

.. list-table:: Correction pipeline
   :header-rows: 1

   * - edge
     - register loaded
   * - E0
     - input register: sample, snapshot of all taps, set-select bit
   * - E1, E2
     - two multiplier stages (coefficient times tap, signed 17x16)
   * - E3, E4
     - two adder-tree stages, one tree per rail
   * - E5
     - rounding, DC subtraction and saturation
   * - E6
     - output register of ``out_buffer``, which drives ``cor_tdata`` and ``cor_tvalid``
   * - E7
     - transfer on the corrected-out port when ``cor_tready`` is high

The latency is 7 cycles from the receive transfer to the corrected transfer,
against the specification's limit of 11, and the workload run measures 7
(commit ``c641a60``). The multiplies and the trees take two stages each. With
ideal clocks the filter's worst placed path has 0.619 ns of slack at ss (r02),
so the four spare cycles stay in reserve for timing closure.

The IM2 coefficients enter at the first multiplier stage and the DC terms
four stages later. A set-select bit travels with each sample, and ``coef_bank``
keeps the DC terms of the two latest sets, so each output uses one set for both
terms.

``rx_tready`` is high only while the domain runs and is not stopping, the next
edge is not a restart edge, no sample was accepted on the previous edge, and ``out_buffer`` has room for the new
sample and all samples in flight. So at most one sample is accepted every two
cycles, and a source that holds ``rx_tvalid`` high sees its second sample taken
one cycle later. The workload run measures 2.000 cycles per sample (commit
``c641a60``). The buffer holds 8 samples, in flight ones included, which
absorbs the longest ``cor_tready`` stall that the interface document states
(section *Receive and corrected-out streams*) with ``rx_tready`` still high
between accepts.

The reset term of ``rx_tready`` comes from a register in ``corr_filter`` that
is reset with the domain. In r01 the term came straight from the reset
synchronizer in the south strip and missed the 4.9 ns output budget at the
west pin by 0.054 ns. The local register adds one edge before the first
receive transfer after a correction reset, which the interface document
states (section *Receive and corrected-out streams*).

The restart edge, the first gated edge after the root gate was closed, flushes
the FIFO read sides and clears the delay lines. A sample accepted on it would
take the taps that froze when the gate closed, so ``rx_tready`` also holds the
restart pulse of ``u_cor_stop`` low, and the first transfer after a restart is
on the edge after it.

Reference path
~~~~~~~~~~~~~~

A carrier sample taken on ``tx_clk`` edge T passes the input register, two
squarer stages and the rounding stage, and is written into the FIFO on edge
T+4. A carrier sends one sample every two ``tx_clk`` cycles while it is active.
``ref_builder`` flags a sample that does not follow the previous one by
exactly two cycles, and the write side marks the first envelope of each new
run as the interface document defines it (section *Reference builders*).

Reference alignment
~~~~~~~~~~~~~~~~~~~

Alignment is set by time, never by accepted samples. Each FIFO read side is
priming or primed.

- While priming, the carrier's delay line holds zeros and does not shift. The
  read side waits until it sees 4 envelopes of one run from its read pointer.
  While a run mark is visible among the three entries after the read pointer,
  the entry at the read pointer belongs to an older run and is discarded, one
  entry per cycle.
- On the edge on which it sees the fourth, it delivers the head envelope into
  tap 0, and from then on it delivers one envelope every second ``rx_clk``
  cycle on its own cadence, whether or not a receive sample is accepted.
- An accepted sample takes the taps as they stand in its accept cycle.

We deliver on a cadence from priming, and not at a fixed delay after each push
becomes visible, because ``tx_clk`` has unknown phase. Its edge can fall in the
pointer synchronizer's sampling window, and pushes two cycles apart then become
visible 3 and 1 cycles apart. Per-push delivery would carry that variation
into the pairing (the second review, case 1). With a cadence, the FIFO fill of
about four entries absorbs it, and since both clocks share one reference the
fill does not drift. The only variation left is where the priming edge falls,
so the latency from carrier pin to tap 0 is fixed while a carrier stays primed
and takes one of two adjacent values across primings. That meets the
requirement that alignment repeats within one ``rx_clk`` cycle after any
restart.

The read side returns to priming and clears the delay line on the same edge
when:

- the envelope due for delivery carries a run mark. There is no flush, and the
  marked envelope stays at the read pointer as the first of the new run.
- no envelope is visible at a delivery edge (underflow).
- the correction domain restarts after a stop, is reset, or sees the reference
  reset. The FIFO is then flushed. After a restart the read pointer steps
  forward one entry per cycle while the synchronized write pointer is ahead of
  it, and the flush ends on the edge on which at most one entry was ahead. In
  its own reset, and while the reference reset is seen, it takes the
  synchronized write pointer in one step.

Stepping during a flush keeps the read pointer's Gray code from changing by
more than one bit while the write side compares against it. The one-step
load must therefore come while the write side is still in reset. The read
pointer runs on the ungated ``rx_clk`` with the root gate's enable, and also
loads while the reference reset is seen, so the load comes early in the
reset even while the correction domain is stopped. The rest of the read side
stays on the gated clock and flushes at the restart.

Each write side raises an overflow flag that it holds until the read side
acknowledges it. Only the correction reset, which clears ``OVERFLOW``, clears
the flag, so an overflow that the read side has not yet taken survives a
reference reset and shows after the correction restart. The flag runs on the
ungated ``tx_clk`` with the root gate's enable, so a correction reset clears
it while the reference domain is stopped too.

Flushing on each correction restart covers short stops, which neither mark
nor overflow (the second review, case 4). Clearing the delay line on the
return to priming keeps old envelopes out of the filter during carrier
shutdown and lets the IM2 lanes flush zeros and close their gates (the second
review, case 5).

Estimator
---------

Capture
~~~~~~~

A capture request makes ``capture_ctrl`` store the next 512 consecutive
accepted samples, consecutive meaning exactly two cycles apart. For block
sample n it writes ``rx_tdata`` into ``u_rx_mem`` and the tap-0 envelope of
each carrier into ``u_ref_mem0..3``. It keeps taps 1 to TAPS-1 of sample 0 in
registers. Because consecutive samples are two cycles apart and deliveries
come every two cycles, tap t of sample n equals tap 0 of sample n-t, and the
estimator rebuilds the regressors that the filter used.

The block is discarded and capture starts again when a sample is not
consecutive, when the correction domain stops or is reset, and when a carrier
enters or leaves the primed state (the second review, case 3). Without this,
a missed slot would give the estimator different regressors from the filter.

Gram accumulation
~~~~~~~~~~~~~~~~~

Per sample, the accumulator updates the upper triangle of the Gram matrix
(R(R+1)/2 values), the cross-correlation with I and Q (2R) and the mean sums
(R + 2). Two 48-bit values share a row of the Gram store, which is the three
``u_gram_mem`` macros side by side as one 256 x 96 memory.

.. list-table:: Values and rows per sample
   :header-rows: 1

   * - TAPS
     - R
     - values
     - rows
     - accumulation cycles (512 x rows)
   * - 2
     - 8
     - 62
     - 31
     - 15,872
   * - 3
     - 12
     - 116
     - 58
     - 29,696
   * - 4
     - 16
     - 186
     - 93
     - 47,616

Row m holds value 2m in bits 47:0 and value 2m+1 in bits 95:48. Values are in
the order G (upper triangle, row-major), X for I, X for Q, S, S_I, S_Q.
Envelopes are unsigned and I/Q signed, so both multiply-accumulators are signed
17x17. All sums stay within 42 bits. The first sample of a block writes
without adding, and the TAPS-1 envelopes before the block come from the
registers kept by capture, so each sample has full regressors and N is
exactly 512.

The schedule follows from two limits that the lecture *More Binding,
Pipelining* (ECE 5775 High-Level Digital Design Automation, Cornell, fall 2018)
names under throughput restrictions: the memory port limit (section *Resource
Limitation*) and the recurrence (sections *Recurrence Restriction* and *Type
of Recurrences*).

- Ports. The Gram store has one read port (port 1) and one write port
  (port 0), each one row wide. Each row must be read and written once per
  sample, so a sample needs at least 58 cycles at TAPS 3, and one row per
  cycle is the most the ports allow. Two values per row need two
  multiply-accumulators, one each.
- Recurrence. Each value at sample n depends on the same value at sample n-1,
  a loop-carried true dependence of distance one sample. Its circuit runs
  through the macro. The read address is taken on edge 0, the read data is
  registered on edge 1 (it arrives after the falling edge), the sum is
  registered on edge 2, and the write is taken on port 0 on edge 3. A read of
  the same row on edge 3 would collide with the write, so the next read of a
  row can come no earlier than edge 4. The recurrence therefore needs a
  read-after-write distance of four cycles between two reads of one row.

We order the loops with samples outer and rows inner. The row loop then has an
initiation interval of one cycle (the lecture, section *Loop Pipelining*), and
a row comes back only after all the others, 58 cycles
later at TAPS 3 (31 at TAPS 2), well beyond the four that the recurrence
needs. The iteration period is set by the ports and not by the recurrence,
so accumulation does not stall. Prihozhy, *Analysis, transformation and
optimization for high performance parallel computing* (BNTU, 2019), section
1.5.1, notes that the iteration period cannot fall below the iteration bound
of the loop's critical circuit, and section 5.2 characterizes a pipeline by its
latency and data initiation interval under a constraint of resources, of time,
or both. Here the recurrence bounds the sample loop at 4 cycles per sample and
the port constraint sets it at 58.
The opposite order, rows outer, would chain each row's 512 updates back to
back at one per four cycles and take 118,784 cycles at TAPS 3, far over the
update budget.

Products are formed in a two-stage multiplier from the regressor window, two
stages ahead of the read data, so that the product and the read data meet in
the cycle before edge 2.

Where the loop order does not guarantee the distance, we keep a simpler and
stricter rule at the macro pins: a row is read no earlier than four edges
after the edge on which its write was taken. It needs no record of which read
began an update, and it costs only a few cycles. Accumulation meets it with
room to spare, since a row is read again 55 edges after its write at TAPS 3
(28 at TAPS 2). It binds:

- mean removal, which starts right after the last sample,
- the solver, which works in place through the same ports.

The solver holds a read while its row has a write in flight or written in the
last three cycles. Assertions in ``gram_acc`` check at the store's ports that
no row is read on the edge on which its write is taken, that no accumulator
read of a row comes within three cycles of the last one, and that the solver
takes the store only while no accumulation is in flight.

Mean removal and solution
~~~~~~~~~~~~~~~~~~~~~~~~~

Each centred value is G - S_i S_j / 512, formed on the solver's wide
multiplier. The exact value needs more than 48 bits, so the rounding is fixed
in the interface document (section *Estimation*), and the reference model
follows it bit for bit.

The solver factors the centred, loaded R x R matrix in place as L D L^T,
solves for both rails, computes the DC terms and writes the 2R + 2 results
into the shadow set. The loading register resets to a value that is not zero,
so an idle carrier (rows of zero) gives zero coefficients. A pivot below its
threshold drops its regressor and sets a status bit, and a clamped solution
sets another.

Shadow set and swap
~~~~~~~~~~~~~~~~~~~

The shadow set and its complete flag live in the estimator. The flag is set
after the last result is written and cleared when a load starts or the
estimator is reset. ``coef_bank`` takes the flag through a two-flop
synchronizer and copies all 2R + 2 values (18 at ``TAPS = 2``) in one cycle
when the synchronized flag is set for a set not yet copied, and only while the
correction domain runs and is out of reset. The solver changes the shadow values only four or more cycles
after it has cleared the flag, so a copy that starts on the last synchronized
high level still sees a stable set. The flag is synchronized even though both
domains run on ``rx_clk``, because the estimator reset clears it
asynchronously, and an unsynchronized clear would reach the enables of the
copy flops (288 at ``TAPS = 2``) inside their setup window (the second review,
case 2).

Update timeline
~~~~~~~~~~~~~~~

An update is counted from the edge that accepts the last block sample to the
edge that accepts the first sample using the new set.

.. list-table:: Update time, rx_clk cycles
   :header-rows: 1

   * - part
     - TAPS 3
     - TAPS 2
   * - accumulation, 512 x rows
     - 29,696
     - 15,872
   * - solution, centring to shadow load, longest
     - 2,807
     - 1,433
   * - planned total (planning figure)
     - about 33,500
     -
   * - measured by the workload run
     - 34,342 (commit ``b1304a5`` with ``TAPS`` set to 3)
     - 17,742 (commit ``c641a60``)

The solution's length follows the scale shift and the dropped regressors, as
the interface document gives it (section *Estimation*), and the table shows
its longest value, with a shift of 10 and no regressor dropped. The limit is
36,000 cycles at TAPS 3, which the TAPS 3 build meets with 1,658 cycles to
spare. A larger shift than in that run adds at most 10 cycles to each of the
two solutions that an update can include. The plan allowed the solution at
most 3,500 cycles, and the longest one takes 2,807. A solution
contains up to 90 divisions at TAPS 3, which at one quotient bit per cycle
would take about 3,300 cycles alone, so the divider is radix 4 and produces
two bits per cycle. Accumulation alone exceeds the limit at TAPS 4, so only
TAPS 2 and 3 can meet it.

Memories
--------

Each macro input comes straight from a register, and each macro output is
registered at the next rising edge with no logic between, because read data
arrives after the falling edge and the macros have a typical timing model only.
We expect about 4 ns of slack on these half-cycle paths at ss, an estimate.

.. list-table:: Memory instances
   :header-rows: 1

   * - instance
     - macro
     - port 0 (write)
     - port 1 (read)
     - use
   * - ``u_ref_mem0..3``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - ``capture_ctrl``, correction clock
     - ``gram_acc``, estimator clock
     - 512 envelopes of one carrier, two per row
   * - ``u_rx_mem``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ``capture_ctrl``, correction clock
     - ``gram_acc``, estimator clock
     - 512 receive I/Q words
   * - ``u_gram_mem0..2``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - ``gram_acc`` and solver, estimator clock
     - ``gram_acc`` and solver, estimator clock
     - one 256 x 96 store, two 48-bit values per row

The macros sit behind the wrappers ``sram_256x32`` and ``sram_512x32``. The
capture memories are written in the correction domain and read in the
estimator domain. A read is started only after the capture-done level has
passed a synchronizer, so the data itself needs none.

Clocks, resets and domains
--------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup / hold
     - mode
   * - ``rx_clk``
     - 10.851 ns
     - 0.3255 / 0.05 ns
     - func
   * - ``tx_clk``
     - 10.851 ns, asynchronous to ``rx_clk``
     - 0.3255 / 0.05 ns
     - func
   * - ``hclk``
     - 20.0 ns, asynchronous
     - 0.6 / 0.05 ns
     - func
   * - ``scan_clk``
     - 40.0 ns
     - 1.2 / 0.05 ns
     - shift

.. list-table:: Domains
   :header-rows: 1

   * - domain
     - clock
     - root gate closes
     - reset
     - stop
   * - reference
     - ``tx_clk``
     - at once on ``ref_stop`` (carrier shutdown)
     - ``ref_rst_n``
     - ``ref_stop``
   * - correction
     - ``rx_clk``
     - on ``cor_stop``, once the samples in flight and in ``out_buffer`` have left
     - ``cor_rst_n``
     - ``cor_stop``
   * - estimator
     - ``rx_clk``
     - on ``est_stop``, only while no update is in progress
     - ``est_rst_n``
     - ``est_stop``
   * - control
     - ``hclk``
     - on ``ctl_stop``, once no bus command is pending or forwarded
     - ``ctl_rst_n``
     - ``ctl_stop``
   * - bus (``ahb_front``)
     - ``hclk``, never gated
     -
     - ``hresetn``
     -

Honouring ``est_stop`` only between updates keeps a stop from pushing an
update past 36,000 cycles.

Clock roots
~~~~~~~~~~~

``rx_clk`` drives one scan clock mux at the top level (``u_rx_clock_mux``,
sky130_fd_sc_hd__mux2_4, select ``test_mode``), which serves both rx_clk
domains. The pin meets that mux only, 2.3 fF at its ``A0`` input, with no
port buffer. Below the mux each rx_clk domain has a root of its own,
``clock_branch`` (instances ``u_cor_clock`` and ``u_est_clock``), which holds
the domain's root gate (``u_gate``, sky130_fd_sc_hd__sdlclkp_4, test enable
``scan_en``) and the head of its ungated branch (``u_head``,
sky130_fd_sc_hd__clkbuf_4). The ``tx_clk`` and ``hclk`` domains keep a root of
the older form, ``clock_root`` (``u_ref_clock``, ``u_ctl_clock``): a mux
(``u_mux``, mux2_4) followed by a root gate (``u_gate``, sdlclkp_4).

Each tree has two branches. The gated branch feeds the domain's flops and
macro clock pins. The ungated branch feeds the reset synchronizer, the stop
controller and the receiving ends of the handshakes, so that they can answer
while the domain is stopped, and in the correction and reference domains the
FIFO read pointers and the write sides' overflow handshakes, which take the
root gate's enable. Each SRAM clock pin is driven by a clkbuf_8 of its own
just outside the macro edge, so that the pin's wire starts at a driver
(antenna rule on met4, run r18). In the tx_clk and hclk domains it leaves the mux
ahead of the gate, and the tree builder balances it with the gated sinks. In
the rx_clk domains it leaves the head, so that nothing below the shared mux
joins the two domains, and every script that walks a domain starts from its
root gate and head.

The rx_clk mux drives the two root gates and the two heads over about 50 um.
Its load is four pins and the wire (about 20 fF), which mux2_4 drives in 0.35
ns at ss (run r16). The pin's net and the mux's net are held through the
layout, because the tree builder otherwise pads them (a clkbuf_4 of 0.21 ns
ahead of the muxes in r09, three buffers ahead of the heads in r16).

In shift mode ``test_mode`` selects ``scan_clk`` at every mux, the rx_clk one
included, so both rx_clk domains shift on one mux as well. One delay cell
(clkdlybuf4s50_2, about 0.85 ns at ss) stands ahead of the rx_clk mux's
``A1`` input and two ahead of the control mux, so that the four domains' port
registers see ``scan_clk`` within the tester's budget.

The tree builder starts every tree at the middle of its sinks. Sinks between
the pin and that node are then reached out along the trunk and back, and the
tree's depth jumps by whole levels from one placement to the next (0.35 ns
with one register added, run r16). The block's trees are therefore grown by
region below designed feeds. After the builder's first tree, its cells are
taken out below the rx_clk root gates, below the rx_clk heads, below the
reference root gate and below the control mux. Every clock gate below such a
start gets a feed of its own from a driver beside the start cell. The other
sinks are split into regions by their places (4 for the correction domain's
gated sinks, 20 for the estimator's, 6 and 2 for the two ungated branches, 8
for the reference domain and 4 for the control domain), and each region is fed
from such a driver through a clkbuf_16 at its centre. Below each root gate one
held clkbuf_16, the trunk, drives the drivers, so that the gate (sdlclkp_4)
sees one input in place of some twenty (0.60 to 0.69 ns in the gate with 0.5
ns of slew without it, run r16). The builder grows only the feeds and the
regions' own trees. A local gate keeps the tree that the builder's first run
grew below it. Where a net of the builder's has more than 0.35 ns of slew at
ss on placement estimates and the net above it has 0.15 ns or less, a second
driver of the same cell on the same input takes half of its loads (run r17).
The gated regions are halved further where a sink on the near side of a
region's centre would be reached out and back by more than 450 um in the
correction domain and 600 um in the estimator (8 and 22 regions in release
2.1). A tree of more than three levels below a region of eight sinks or fewer
is taken down again, and the region's feed drives those sinks. Every cell that
the builder puts on a feed line is made the largest of its kind (clkinv_16 or
clkbuf_16), and a split's second driver stands beside the first (run r18).

Held delay cells ahead of the drivers then balance each group of feeds to its
latest one without delay, first on placement estimates after the tree and
again on the global routes. Both rx_clk domains and their ungated branches form
one group, so the two domains' means stay close (0.052 ns apart in release
2.1, against the plan's 0.1 ns) and the ungated branch lands within its
domain's skew. A feed that comes late steps a
delay cell down a size or drops it.

Global placement pulls each root mux toward ``test_mode`` and ``scan_clk`` in
the south-east, so the functional clock would first cross the die. After
global placement the flow therefore moves each mux, root gate and head beside
its clock pin, and the floorplan check holds them within 60 um of it.

The stop controller's enable register is clocked on the ungated branch at
nearly the full insertion delay and drives the root gate, whose clock arrives
just after the mux. The gating check therefore loses about 2.5 ns of the
period, which still leaves ample time for the short path between them.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The specification limits insertion delay to 3.5 ns from the clock pin, root
gates included, and skew to 0.6 ns within each domain, both at ss with OCV.
The estimator and correction trees are the long ones. In release 1.0 they
reached 2.4 to 2.5 mm from a pin on the west edge through 9 to 12 cells of 0.2
to 0.7 ns, and both missed the limit (3.782 and 3.771 ns, run r10). Revision
1.1 moves ``rx_clk`` to the south centre with the rx_clk logic on either side
of it (see *Floorplan*), and the clock report measures the routed trees of
run r11 as follows.

.. list-table:: Clock trees at ss with OCV, r11
   :header-rows: 1

   * - domain
     - clock
     - insertion (ns)
     - skew (ns)
     - mean over registers (ns)
   * - reference
     - ``tx_clk``
     - 2.291 to 2.625
     - 0.524
     - 2.345
   * - correction
     - ``rx_clk``
     - 3.232 to 3.497
     - 0.524
     - 3.308
   * - estimator
     - ``rx_clk``
     - 3.130 to 3.319
     - 0.437
     - 3.230
   * - control
     - ``hclk``
     - 1.995 to 2.142
     - 0.261
     - 2.048

Both rx_clk domains meet the limit, the correction domain by 3 ps. Its
latest sinks are the 40 sum registers behind the filter's total gate, which
the tree reaches through a trunk that runs out to the middle of the domain's
sinks and back (run r11). All other correction sinks arrive by 3.41 ns. The
plan's aim of 3.30 ns, which would leave room for the tree builder's run to run
variation, is not met. The tree is the builder's, evened out once after it is
built. Three held tops were tried and each came out later (run r11).

Both rx_clk domains share one latency. The builder balances all rx_clk sinks
together, so the two domains' means lie 0.078 ns apart, and the 161 port
registers of the receive and corrected-out ports lie 0.004 to 0.059 ns after
the common mean. The ungated branch (reset and stop synchronizers, handshake
receivers, FIFO read sides) arrives within its domain's range: 3.232 to 3.356
ns in the correction domain and 3.286 to 3.319 ns in the estimator.

Release 2.1 (run r18) has no port buffer, one rx_clk mux, a trunk below each
root gate and the trees by region. Its routed trees measure as follows.

.. list-table:: Clock trees at ss with OCV, release 2.1 (run r18)
   :header-rows: 1

   * - domain
     - clock
     - insertion (ns)
     - skew (ns)
     - mean over registers (ns)
   * - reference
     - ``tx_clk``
     - 2.302 to 2.484
     - 0.372
     - 2.397
   * - correction
     - ``rx_clk``
     - 2.750 to 3.044
     - 0.458
     - 2.902
   * - estimator
     - ``rx_clk``
     - 2.755 to 3.037
     - 0.442
     - 2.954
   * - control
     - ``hclk``
     - 1.644 to 1.807
     - 0.276
     - 1.763

Both rx_clk domains meet the plan's aim of 3.30 ns, with 0.456 and 0.463 ns
under the limit, and their means lie 0.052 ns apart (plan 0.1 ns). The
ungated branches hold 126 sinks in the correction domain, the FIFO read
pointers among them, and 42 in the estimator. Three perturbed builds of the
same flow (a register added on a correction leaf, the rx_clk synchronizer
region one row higher, another placement start) end both rx_clk domains by
3.269 ns (run r18).

.. list-table:: Insertion budget for rx_clk at ss (planning figures)
   :header-rows: 1

   * - part
     - delay
   * - root: port buffer
     - 0.23 ns
   * - root: scan clock mux
     - 0.31 ns
   * - root: root gate
     - 0.35 to 0.46 ns
   * - trunk: three to four cells of 0.25 to 0.55 ns over 1 to 1.8 mm each
     - 1.3 to 1.8 ns
   * - local gate
     - 0.38 to 0.56 ns
   * - leaves: two levels
     - 0.4 to 0.5 ns
   * - total, with wire under 0.1 ns
     - 3.1 to 3.5 ns

The figures are read from the routed trees of r11. The port buffer is there
because ``rx_clk`` meets two root muxes, and sign-off wants a buffer at a port
that meets more than one cell. One root mux feeding both root gates would save
it (0.23 ns), at the cost of an RTL change that revision 1.1 does not make.
Release 2.0 made that change: its root is the one mux (0.35 ns), the root
gate (0.35 ns at one load) and the trunk buffer (0.32 to 0.35 ns), and the
regions' feeds and trees follow (runs r17 and r18, clock paths).

Reset rules
~~~~~~~~~~~

- A reset pin asserts asynchronously only inside its own domain and is
  released through that domain's synchronizer. ``hresetn`` is released
  synchronously to ``hclk`` by the bus master, as AHB-Lite specifies, and
  reaches the bus front without a synchronizer.
- Where a reset must clear logic of another domain (FIFO read sides, handshake
  ends), it is synchronized into that domain's clock and acts there
  synchronously.
- A reference or correction reset empties the carrier FIFOs. The FIFO
  pointers have no asynchronous reset, which keeps the reset tree out of their
  data paths. The write pointer only steps forward
  and is cleared only while both sides are in reset, and a read side in reset,
  or seeing the reference reset, takes the synchronized write pointer. The
  read pointer does this on the ungated clock, so a stopped correction domain
  follows a reference reset too.
- A reset of either end of a handshake drives only its own levels low, so it
  can withdraw a request but never raise one. A command that the destination
  has already shown stays with the destination until it is taken, and only
  the destination's own reset drops it. Held data is not reset.
- ``ahb_front`` runs on ungated ``hclk`` with ``hresetn`` and ``ahb_regs`` on
  the control reset. Nothing passes between them except through
  ``u_bus_command`` (see *Bus front and register file*).
- While the correction domain is in reset or stopped, ``rx_tready`` and
  ``cor_tvalid`` are low.

The effect and minimum length of each reset are given in the interface
document, section *Resets*.

Bus front and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus front and the register file both run on ``hclk``, but they are
separate reset domains. ``hresetn`` asserts in the front at any time, and
``ctl_rst_n`` in the register file. A flop of one that sampled the other's
state could catch a reset's assertion inside its setup window. The front and
the register file therefore meet only through a ``cdc_handshake``,
``u_bus_command``, with the front as the source and the register file as the
destination, both ends on the ungated branch. Its request, acknowledge,
engaged level and far-end reset each pass a two-flop synchronizer, and its
command and response words are held under them.

- The front decides ERROR or OKAY from the bus inputs and from registered or
  synchronized state only: its own two-flop synchronizer of ``ctl_stop``,
  the handshake's synchronizer of the control reset, and the handshake's
  answer. It never sees ``ctl_rst_n`` or ``ctl_stop`` as they change.
- A read is issued on its address edge, and a write at the end of the next
  cycle together with ``hwdata``. Every legal transfer waits until its
  command is answered, and the four-phase return to idle adds edges between
  two commands.
- ``ahb_regs`` takes a pending command on an edge of its gated clock. It
  serves ``ID`` and the reads of ``CTRL`` and ``LOADING`` at once and answers
  a write to the estimator or the correction domain on the edge on which it
  issues the write into that domain's channel, once the channel is idle. It
  answers a forwarded read when the channel answers, and with its error flag
  when the channel refuses or withdraws it. A transfer to a register of a
  domain that it sees in reset gets the error flag at once, with nothing sent
  and its own copies unchanged. The front turns the flag into the two-cycle
  ERROR. The interface document gives the edges of each class of transfer and
  the wait states (section *Bus behaviour*).
- The control root gate opens while a bus command is pending and closes once
  none is pending or forwarded. The front refuses new transfers from the
  third edge after ``ctl_stop`` rises, so the domain stops under continuous
  traffic, while the commands already issued still complete.

Each channel keeps the command rule of the interface document (section
*Bus behaviour*). The destination holds a command from the edge on which its
synchronizer first shows the request until it accepts it, even when the
source withdraws the request by its own reset. A command in flight across a
control reset therefore takes effect exactly once. A level called engaged
(holding or acknowledged) returns to the source through a third
synchronizer. It resets to engaged at the source, and a source leaving reset
waits until it sees the destination idle before it loads a new command word.

Crossings
~~~~~~~~~

.. list-table:: Crossings
   :header-rows: 1

   * - from, to
     - signals
     - scheme
   * - reference, correction
     - envelope FIFOs
     - Gray pointers through two-flop synchronizers on the ungated clocks, FIFO words qualified, overflow flag held until acknowledged
   * - bus, control
     - bus commands (43 bits forward, 33 bits back)
     - four-phase handshake with held data, both ends on ungated ``hclk``, between the reset domains of ``hresetn`` and ``ctl_rst_n``
   * - control, estimator and correction
     - command channels (43 bits forward, 32 bits back)
     - four-phase handshake with held data, receivers on the ungated branch
   * - estimator, correction
     - capture request and capture done
     - held levels through two-flop synchronizers, capture data qualified by done
   * - estimator, correction
     - complete flag
     - two-flop synchronizer in the correction domain, shadow values qualified
   * - pins
     - resets, stops
     - reset synchronizers, two-flop synchronizers
   * - each domain, other domains
     - reset seen by another domain
     - two-flop synchronizer in the receiving clock

The capture request is held until the estimator has read the block, and
capture done is held until the request drops. A reset of either end then
re-runs or abandons a capture but never invents one. The FIFO pointer and
reset synchronizers, the overflow acknowledge synchronizer of each write side
and the read pointers themselves run on the ungated clocks, so what they show
is current on the first edge after a stop.

Correction and estimator share ``rx_clk`` and are timed as one clock. Each
control signal between them still passes a synchronizer, because each asserts
its reset asynchronously.

In the constraints every crossing between asynchronous clocks is bounded by a
maximum delay of one period of the faster clock (10.851 ns), so that pointer
bits and held words settle within one capture cycle, and hold is not checked
between them. The domain reset pins and the stop pins are bounded by the same
10.851 ns from the pin to their synchronizers. ``hresetn`` has no
synchronizer, so its release must be timed against ``hclk`` as an AHB input
with the 10 ns input delay, for recovery and removal at the bus front's
flops. The reference synchronizers sit about 2 mm
north of the south pins, and a bound of 5 ns missed by 0.5 ns. In shift the
reset and stop pins are asynchronous inputs as well, bounded to one
``scan_clk`` period (40 ns) with no hold or removal check. The sign-off
crossing check passes at r10, with each crossing listed by scheme in the
sign-off configuration. Timing uses 5%
OCV on cells and nets and 10% on the SRAMs, whose view is typical-only.

Modes
-----

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``rx_clk``, ``tx_clk``, ``hclk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` on every flop

In shift mode the root gates and all other clock gates are open through their test enables,
and the reset synchronizers pass the pins straight through. Reset pins must be
held asserted across every change of ``test_mode``, so that no domain leaves
reset without its synchronizer. Scan capture is not a signed-off mode and has
no constraints.

Idle power
----------

The specification limits idle standard-cell power to 15% of full load. Idle
means the reference domain stopped, the estimator stopped between updates, and
only DC correction and control clocked. The correction root gate must stay open
for DC correction, so the saving has to come from inside the correction
domain.

The IM2 lanes of ``corr_filter`` (per carrier: delay line, products,
per-lane tree registers and that carrier's 2 x TAPS coefficients) sit behind
one clock gate each. A lane gate is enabled while its carrier is primed, while
its lane still holds a value that is not zero, and on the copy cycle. When a
carrier leaves the primed state its delay line is cleared, zeros flush
through the products and trees in four cycles, and the gate closes.

Registers that change only on an event have gates of their own, each enabled
by the condition under which the register already loaded:

- ``capture_ctrl``: the memory write address, data and mask, the taps of block
  sample 0, the last slot and the capture stamp, clocked while a capture is
  wanted (requested and not yet done), and the sample index, clocked on accept
  edges.
- ``cdc_handshake``: the held command on a start and the held response on
  an accept.
- ``out_buffer``: the port data register on the edges that load a sample.

In idle the sample index and the port data register still load on every
accepted sample, which is every second edge. The other gated registers are
not clocked at all, and the clock tree below their gates stops with them.

.. list-table:: Clocked flops at TAPS = 3 (planning figures)
   :header-rows: 1

   * - state
     - correction domain flops
   * - lanes open (full load)
     - about 3,100
   * - lanes closed (idle)
     - about 600

At full load about 5,900 flop equivalents are clocked across all domains, so
15% allows about 890. Idle keeps about 600 in the correction domain, which
leaves about 290 for the control domain and the ungated branches. Without the
lane gates idle came to about half of full load. The power-ratio script (see
*Signed-off targets*) measures the ratio on the routed netlist.

.. list-table:: Standard-cell power at ss, routed netlist with scan (r05, r08, r10, r11)
   :header-rows: 1

   * - build
     - full load
     - idle
     - ratio
   * - lane gates only
     - 51.60 mW
     - 7.94 mW
     - 15.38%
   * - with the event gates
     - 48.97 mW
     - 5.47 mW
     - 11.18%
   * - r08, commit ``50b6641``
     - 48.30 mW
     - 5.19 mW
     - 10.75%
   * - r10, commit ``510cb4f``
     - 48.40 mW
     - 5.67 mW
     - 11.72%
   * - r11, side columns (commit ``d2a8bb4``)
     - 48.51 mW
     - 5.10 mW
     - 10.51%

Sizing
------

The planned cell estimate was about 46,000 at TAPS 3 and 38,000 at TAPS 2
(planning figures). TAPS was to be set after the first synthesis to whichever
of 2 and 3 gives a count of placed standard cells nearest 39,000, with tap,
fill and decap cells excluded. TAPS 4 is ruled out by the update time.

.. list-table:: Standard cells
   :header-rows: 1

   * - run
     - build
     - synthesized
     - placed
   * - r01
     - TAPS 3
     - 48,414
     - 59,305
   * - r02
     - TAPS 2
     - 40,108
     - 49,133
   * - r03, commit ``c641a60``
     - TAPS 2 with scan
     - 40,497
     - 50,485
   * - r08, commit ``50b6641``
     - TAPS 2 with scan, routed
     - 39,870
     - 51,198
   * - r10, commit ``510cb4f``
     - bus front fix, routed
     - 39,869
     - 51,805

Placement adds about 9,000 buffers and resized cells at either size, mostly
on high-fanout enables and the reset trees. TAPS 2 comes nearest 39,000, so it
is the build's value, set in the package and read back in the ``ID`` register.
Both sizes are well above the plan, and the solver is the main excess (see
*Units and pipeline*).

Floorplan
---------

Core size
~~~~~~~~~

The starting utilization of 46% counts standard cells and macros over the
core, and the core is 1.1 times as wide as it is high. The macros cover

.. code-block:: text

   A_macro = 7 x 479.78 x 397.5 + 683.1 x 416.54 um2 = 1.6195 mm2

For S mm2 of standard cells the core is

.. code-block:: text

   W = sqrt( 1.1 x (A_macro + S) / 0.46 ),   H = W / 1.1

.. list-table:: Core size
   :header-rows: 1

   * - S (mm2)
     - core area (mm2)
     - W x H (um)
   * - 0.33, smallest that fits the carrier-memory row of release 1.0
     - 4.238
     - 2,159 x 1,963
   * - 0.47, r03 (TAPS 2, scan flops included)
     - 4.542
     - 2,235.6 x 2,031.8

The outline is fixed since RTL freeze at commit ``50b6641``. Its netlist
holds 466,924.1 um2 of standard cells after the scan swap and 1,619,526.3 um2
of macros, so at 46% the core takes 4.5358 mm2. At an aspect of 1.1 that is
2,233.7 x 2,030.6 um, which we round to whole sites (0.46 um) and rows
(2.72 um). A margin of 10 um, also rounded to sites and rows, goes around it.

.. list-table:: Outline
   :header-rows: 1

   * - figure
     - value (um)
   * - core
     - 2,233.76 x 2,031.84, from (10.12, 10.88) to (2,243.88, 2,042.72)
   * - die
     - 2,254.0 x 2,053.6, 4,628,814 um2

The flow takes these as fixed figures, and the floorplan check holds the
floorplan and the placed design to exactly this die and core. A netlist that
grows after the freeze raises the utilization instead, which the same check
keeps within a point of 46%. The floorplan check measured 46.0% and an aspect
of 1.100 at r08, and the utilization after routing was 49.1% (49.4% at r10).

Arrangement
~~~~~~~~~~~

Revision 1.1 places the eight macros in two columns at the west and east
edges, with the logic between them, and is built with
``FLOORPLAN=side_columns``. ``rx_clk`` enters at the middle of the south edge.
The ``rx_clk`` logic fills the middle of the south half, the correction logic
west of the pin and the estimator east of it. The four capture memories stand
in the west column. The east column holds ``u_rx_mem`` at the bottom and the
three Gram memories above it. The reference builders are fenced in the north
strip, each under its carrier's quarter of the north edge.

.. code-block:: text

          north  car0             car1    tx_clk   car2             car3
         +--------------------------------------------------------------------+
         |   [builder 0]      [builder 1]      [builder 2]      [builder 3]   |
         |                                                                    |
         | [u_ref_mem3 R180]                                 [u_gram_mem2 MX] |
         |                                                                    |
         | [u_ref_mem2 R180]                                 [u_gram_mem1 MX] |
         |                                                                    |
         | [u_ref_mem1 R180]                                 [u_gram_mem0 MX] |
    rx_* |  50                 correction      estimator       60             | cor_*
         | [u_ref_mem0 R180]     logic           logic  [u_rx_mem R0        ] |
         |  40                                [sync]                    40    |
         +--------------------------------------------------------------------+
          south    AHB, hclk, hresetn,    rx_clk   cor and est resets and
                   ctl and ref resets and          stops, scan_clk, test
                   stops

The numbers in the picture are the nominal channel widths in um.

Release 1.0 missed the insertion limit in both ``rx_clk`` domains because each
gate's sinks spanned the die. The tree builder roots every tree at the middle
of its sinks, so even a sink near the pin was reached through the middle of
the die (see *Insertion delay and skew*). In the side columns we keep the
``rx_clk`` logic within about 1.5 mm of the pin, with the macros out of its
way, and the pin is the edge point nearest the middle of both domains' sinks.
The routed layout of run r11 at ss with OCV gives the following.

.. list-table:: rx_clk sinks, side columns (r11) against release 1.0
   :header-rows: 1

   * - domain
     - sink box, r11 (um)
     - farthest sink from the pin, r11
     - farthest sink from the pin, release 1.0
   * - correction
     - x 451 to 1,521, y 37 to 1,807
     - 2,483 um
     - 2,411 um
   * - estimator
     - x 25 to 2,221, y 34 to 1,837
     - 2,670 um
     - 2,463 um

The logic stays in the middle, but the sink boxes still span nearly the core
height, because the macro clock pins stand up to the top of the columns and
registers are placed beside the macros that they serve. The farthest
estimator sinks are the Gram accumulator's address registers beside the Gram
memories. The farthest sinks therefore lie a little farther from the pin
than in release 1.0. Each lane gate's sinks fit a box of about 320 to 490 um by 320 to
980 um. Global routing after the tree reports an overflow of 53, and the
worst setup slack at ss is +0.96 ns.

The macro places follow from the core box. Each column stands 40 um inside
the west or east core edge and 40 um above the south edge. Each macro above
the lowest in its column takes the lowest place that leaves at least the
nominal channel below it (50 um, and 60 um above ``u_rx_mem``) and puts its
top edge 0.8 um above a boundary of the 6.9 um global-routing grid, because a
macro edge 2.5 to 3.6 um above a boundary overflowed that cell. The x
coordinate is then snapped to the 0.46 um site grid from the core's west
edge.

.. list-table:: Macro places, lower-left corner
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - x (um)
     - y (um)
   * - ``u_ref_mem0``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - R180
     - 50.14
     - 50.88
   * - ``u_ref_mem1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - R180
     - 50.14
     - 500.30
   * - ``u_ref_mem2``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - R180
     - 50.14
     - 948.80
   * - ``u_ref_mem3``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - R180
     - 50.14
     - 1,397.30
   * - ``u_rx_mem``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - R0
     - 1,520.76
     - 50.88
   * - ``u_gram_mem0``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - MX
     - 1,724.08
     - 527.90
   * - ``u_gram_mem1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - MX
     - 1,724.08
     - 976.40
   * - ``u_gram_mem2``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - MX
     - 1,724.08
     - 1,424.90

The west column reaches up to 1,794.8 um and the east column to 1,822.4 um.
The logic between them is 990.8 um wide beside ``u_rx_mem`` and 1,194.2 um
wide above it.

Each reference builder is fenced in its carrier's quarter of the north edge,
60 um in from the quarter's ends, from 20 um above the higher column top
(y = 1,842.4 um) to 10 um below the core's north edge. The FIFO write sides
would otherwise pull the builders into the ``rx_clk`` logic, 1.5 mm from their
ports.

Release 1.0 (commit ``510cb4f``) arranged the die in bands from north to
south, with the four capture memories in one row across the width, the Gram
memories in a row under the estimator and ``rx_clk`` on the west edge at
(0, 996) beside the carrier-memory row. ``FLOORPLAN=banded`` still builds it.

Macro columns and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin sides of the macros, from their LEF, in R0:

.. list-table:: SRAM pin sides in R0
   :header-rows: 1

   * - side
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - sky130_sram_2kbyte_1rw1r_32x512_8
   * - south
     - ``din0``, ``dout0``, ``wmask0``, ``addr0[0]``, ``clk0``, ``addr1[7:4]``
     - ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``
   * - west
     - ``addr0[7:1]``, ``csb0``, ``web0``
     - ``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``
   * - north
     - ``dout1``, ``clk1``, ``addr1[0]``
     - ``dout1``, ``clk1``, ``addr1[1:0]``
   * - east
     - ``addr1[3:1]``, ``csb1``
     - ``addr1[6:2]``, ``csb1``

All four sides carry pins, so each macro needs a channel on each side. As
placed, the orientations turn the sides as follows.

.. list-table:: SRAM pin sides as placed
   :header-rows: 1

   * - side
     - ``u_ref_mem0..3``, R180
     - ``u_rx_mem``, R0
     - ``u_gram_mem0..2``, MX
   * - south
     - ``dout1``, ``clk1``, ``addr1[0]``
     - ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``
     - ``dout1``, ``clk1``, ``addr1[0]``
   * - west
     - ``addr1[3:1]``, ``csb1``
     - ``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``
     - ``addr0[7:1]``, ``csb0``, ``web0``
   * - north
     - ``din0``, ``dout0``, ``wmask0``, ``addr0[0]``, ``clk0``, ``addr1[7:4]``
     - ``dout1``, ``clk1``, ``addr1[1:0]``
     - ``din0``, ``dout0``, ``wmask0``, ``addr0[0]``, ``clk0``, ``addr1[7:4]``
   * - east
     - ``addr0[7:1]``, ``csb0``, ``web0``
     - ``addr1[6:2]``, ``csb1``
     - ``addr1[3:1]``, ``csb1``

- The capture memories are R180. Port 0's address, ``csb0`` and ``web0`` face
  east towards the capture logic, and ``clk0`` (correction) sits at the
  north-east corner, on the column's inner side towards the pin. Port 1's
  read data leaves on the south edge, and ``addr1[3:1]`` and ``csb1`` lie in
  the 40 um channel at the die edge. This is a weakness of the
  arrangement. Port 1 faces away from the Gram accumulator, and its read data
  and read address must run along the channels to and from the middle.
- ``u_rx_mem`` is R0. Port 0's address, ``csb0``, ``web0`` and ``clk0`` face
  west towards the capture logic, with ``clk0`` at the south-west corner,
  about 490 um from the ``rx_clk`` pin. Its write data lies in the 40 um
  south channel and its read port on the north edge.
- The Gram memories are MX. Port 0's address, ``csb0`` and ``web0`` face west
  towards the Gram accumulator. The read port lies on the south edge and the
  write data on the north edge. The read port of ``u_gram_mem0`` thus shares
  the 60 um channel above ``u_rx_mem`` with the read port of ``u_rx_mem``. As in
  the west column, ``addr1[3:1]`` and ``csb1`` face the die edge.

On each capture memory ``clk0`` and ``clk1`` sit at opposite corners, 818 um
apart on the 1 KB macro and 1,028 um on the 2 KB macro in any orientation, and
the two domains' macro clock pins cannot be brought together. Each domain's
clock corners are grouped by column side instead. Every capture memory has
``clk0`` (correction) on the inner side of its column and ``clk1``
(estimator) on the die-edge side. The Gram memories carry only the estimator
clock, on both sides.

Port 1's read address also has pins on the port-0 edge (``addr1[7:4]`` on the
1 KB macro, ``addr1[8:7]`` on the 2 KB macro), so that edge keeps a channel
for the read-address register's wires. For every macro but the top two it
faces a channel between macros or the south channel. Over ``u_ref_mem3`` it
faces 47.6 um of free space below the north strip, and over ``u_gram_mem2``
20 um.

.. list-table:: Channels
   :header-rows: 1

   * - channel
     - width (um)
     - soft blockage
   * - west, east and south core edges to the columns
     - 40.0
     - none of its own
   * - ``u_ref_mem0`` to ``u_ref_mem1``
     - 51.92
     - yes
   * - ``u_ref_mem1`` to ``u_ref_mem2``, ``u_ref_mem2`` to ``u_ref_mem3``
     - 51.00
     - yes
   * - ``u_rx_mem`` to ``u_gram_mem0``
     - 60.48
     - yes
   * - ``u_gram_mem0`` to ``u_gram_mem1``, ``u_gram_mem1`` to ``u_gram_mem2``
     - 51.00
     - yes
   * - between the columns
     - 990.8 beside ``u_rx_mem``, 1,194.2 above it
     - none

Each macro has a hard blockage of its 4 um halo, and the rows are cut there.
Each channel between two macros that is narrower than 100 um carries a soft
blockage reaching 20 um beyond its ends, because cells placed in the channels crowded
their mouths and global routing overflowed there. The soft blockage keeps
placement out and leaves room for buffers.

Traffic between columns and logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No macro lies between two logic units. The signals that crossed the
carrier-memory row of release 1.0 (about 530 at TAPS 2, the shadow set among
them) now run through the open middle of the die, and the channels carry only
the macros' own pins and the port nets. The read data of each capture memory
leaves its south edge into the channel below it and runs east to the Gram
accumulator. For ``u_ref_mem0`` that is the 40 um south channel, which gives
repair room to buffer it.

Pins
~~~~

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - pins
     - span along the edge (um)
   * - west
     - ``rx_tdata``, ``rx_tvalid``, ``rx_tready``
     - y 450.4 to 498.3, in the channel between ``u_ref_mem0`` and ``u_ref_mem1``
   * - east
     - ``cor_tdata``, ``cor_tvalid``, ``cor_tready``
     - y 469.4 to 525.9, in the channel above ``u_rx_mem``
   * - north
     - ``car0_*`` to ``car3_*``, each over its own quarter of the edge
     - each quarter less 20 um at either end
   * - north
     - ``tx_clk``
     - x 1,127, the centre
   * - south, west of ``rx_clk``
     - ``hclk``, AHB, ``hresetn``, ``ctl_rst_n``, ``ctl_stop``, ``ref_rst_n``, ``ref_stop``
     - x 549.9 to 1,097.0
   * - south
     - ``rx_clk``
     - x 1,127, the centre
   * - south, east of ``rx_clk``
     - ``cor_rst_n``, ``cor_stop``, ``est_rst_n``, ``est_stop``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - x 1,157.0 to 1,500.8

The south pins lie between the columns, 20 um in from each. West and east pins
are on met3, north and south pins on met2.

.. list-table:: Clock pins
   :header-rows: 1

   * - clock
     - place
     - reason
   * - ``rx_clk``
     - south edge, centre
     - The edge point nearest the middle of the sinks of both its domains.
       The port buffer, both root muxes and both root gates are placed
       beside it.
   * - ``tx_clk``
     - north edge, centre
     - Over the reference builders in the north strip. The reference root is
       placed beside it.
   * - ``hclk``
     - south edge, west end of the AHB group (x 552.7)
     - With the AHB pins that it times. The control root is placed beside it.
   * - ``scan_clk``
     - south edge, in the group east of ``rx_clk`` (x 1,224.3)
     - It stays on the south edge with the test ports, as in release 1.0.

``scan_clk`` enters beside the ``rx_clk`` roots and about 2 mm from the
reference root at the north edge. In shift, delay cells of about 0.85 ns each
at ss go ahead of the muxes to balance the domains: one for each ``rx_clk``
domain, two for the control domain and none for the reference domain.

The receive pins enter in the lowest channel of the west column and the
corrected-out pins in the channel above ``u_rx_mem``, so that their nets reach
the logic between the macros. Each carrier's pins lie over its own quarter of
the north edge, above its reference builder. The port registers may stand
back from their edges with buffered port nets. The receive and corrected-out
registers lie in the logic, 0.4 to 1 mm from their pins.

The ``rx_clk`` reset and stop synchronizers (``u_cor_reset``,
``u_est_reset`` and the synchronizers of ``u_cor_stop`` and ``u_est_stop``)
are fenced in a region of 40 x 20 um beside the pin, on the ungated
``rx_clk`` branch. It lies 40 to 80 um east of the pin and 20 to 40 um above
the core's south edge.

Power grid
----------

- met1 rails along the standard-cell rows.
- met4 straps across the core, 1.6 um wide at a 27.14 um pitch.
- met5 straps over the whole block, 1.6 um wide at a 27.2 um pitch, joined to
  the met4 sides of the macros' supply rings.
- Signals route on met1 to met4, and met5 carries power only.

The supply nets are ``VDD`` and ``VSS``. The flow checks before placement that
each is one piece.

The block's supply pins are its met5 straps. The chip joins them at the west
and east edges, so the static IR drop is judged with feed points at the strap
ends. The specification's limit is 3% per rail (54 mV at the typical
corner's 1.80 V, where sign-off analyses the drop), with 5 mW taken for each
active SRAM. Sign-off measures 0.29% (5.2 mV) at r08 and r10 and 0.22% (4.0 mV)
on the side columns (r11), an estimate because the SRAMs' view is typical-only.

In a hierarchy the IR-drop limit is shared out between the levels, since their
drops add. The 3% is the block's share, from the strap ends inward, and the
chip must budget its own drop up to those strap ends separately.

Scan
----

The RTL declares the scan ports with ``scan_out`` tied low. The layout flow
adds scan in two steps:

- After the floorplan, every flop takes its scan twin of the same family and
  drive (``edfxtp`` takes ``sedfxtp``, which keeps the enable inside the cell).
- After global placement, the flops are grouped by the clock root that drives
  them, cut into balanced chains and ordered by location. ``scan_en`` reaches
  every scan enable through a buffer tree of fanout 32 at most, built by
  location (265 buffers at r03).

Each ``scan_in`` and ``scan_out`` bit passes an AND gate with ``scan_en`` beside
its pin, so ``scan_out`` reads 0 in functional mode. Scan adds about 11% of
cell area.

.. list-table:: Scan chains, r03
   :header-rows: 1

   * - chain
     - domain
     - flops
   * - 0
     - control
     - 221
   * - 1
     - reference
     - 1,474
   * - 2 to 4
     - correction
     - 1,011, 1,011, 1,010
   * - 5 to 7
     - estimator
     - 881, 880, 880

Both stages of every synchronizer (132 flops) stay plain and off the chains. A
scan mux ahead of a first stage would add delay to its resolution time and
give it a second input, and the crossing check expects a plain two-flop chain.
Resets are held asserted across every change of ``test_mode``, so that leaving
shift mode always passes through the reset synchronizers.

Signed-off targets
------------------

.. list-table:: Targets
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - setup, hold, recovery, removal, gating, in func and shift
     - no negative slack at ss with 5% OCV, hold also at ff
     - sign-off timing
   * - port budgets
     - ``rx_*`` in 4.9 ns, ``car*`` in 6.0 ns, AHB in and out 10 ns, ``cor_*`` out 4.3 ns
     - sign-off timing
   * - skew within each domain
     - 0.6 ns at ss with OCV
     - clock report
   * - insertion delay, root gates included
     - 3.5 ns at ss with OCV
     - clock report
   * - throughput
     - 2 cycles per sample
     - sign-off goal from the workload run
   * - receive-to-corrected latency
     - 11 cycles
     - sign-off goal from the workload run
   * - update time at TAPS 3
     - 36,000 cycles
     - sign-off goal from the workload run
   * - reference alignment after any restart
     - within one ``rx_clk`` cycle
     - testbench assertions, run by sign-off on RTL and netlists
   * - stop and restart of every domain, up to 100 times in 50,000 cycles
     - no mismatch against the reference model
     - sign-off bench and gate-level runs
   * - idle standard-cell power
     - 15% of full load
     - power-ratio script
   * - starting utilization, aspect ratio
     - 46%, 1.1
     - floorplan check
   * - pin sides, macro orientation, keep-outs, routing layers, scan chains
     - as above
     - floorplan check
   * - static IR drop
     - 3% per rail, 5 mW per active SRAM
     - sign-off IR check
   * - signal layers
     - met1 to met4, met5 power only
     - sign-off routing
   * - slew, capacitance, fanout
     - Liberty and constraints
     - sign-off electrical check
   * - scan shift through all chains
     - each chain shifts its full length
     - scan shift simulation
   * - control outputs after reset
     - no unknown value
     - four-state run

At r12 (release 1.1) every target is met, the rx_clk insertion delay by 3 ps
in the correction domain. Release 1.0 (r10) missed that one.
The verification plan gives the runs and scripts behind each.

Revision 1.2
------------

Release 1.2 changes the bus behaviour of the register file (interface
document, section *Transfers to a domain in reset*) and the testbench's
power-up, and is built as an ECO on release 1.1's routed layout, so that the
clock trees, with the correction domain 3 ps under its insertion limit, are
not built again. Release 1.1's RTL, constraints and flow stay as they are.

- The RTL change is one flop and about 30 gates in the control domain. The
  bus handshake's return word grows to 33 bits for the error flag
  (``u_bus_command.held_return[32]``, on the ``hclk`` leaf of its return
  gate), and the register file decodes the registers of each domain.
- The patch in ``eco/`` of commit ``b34ca2d`` holds the RTL, testbench,
  model and document changes, and make applies it to a copy of the sources. The patched RTL is
  synthesized as release 1.1's was.
- A netlist mirror gives the patched netlist the scan chains, scan port
  cells and register masters of release 1.1's routed database, so that the
  netlist step, run on that database, brings in only the changed cones and
  sweeps the dead gates. The new flop joins the control chain behind a flop
  on its own clock net.
- New cells start at the mean place of their nets, placement repairs hold
  and slew on them, and they are legalized into room made from fill, with
  every cell of the release locked.
- The changed nets are routed on met1 and met2 with every clock net held as a
  special net, so that no trunk moves. A clock net that gains a sink is
  extended instead.
- The clock report of the routed ECO is compared with release 1.1's, domain
  by domain, before fill. Each figure may move by 5 ps at most.

The insertion budget is the one open point of the revision: the ECO's cells
lie in the control block, which the rx_clk trunk crosses on its way to the
filter's total gate, and their wires add about 3 fF to it. The correction
domain's latest sink moves from 3.497 to 3.502 ns and misses the limit by 2
ps (run r13).

References
----------

- *More Binding, Pipelining*, lecture of ECE 5775 High-Level Digital Design
  Automation, Cornell University, fall 2018. Sections *Loop Pipelining*,
  *Resource Limitation*, *Recurrence Restriction* and *Type of Recurrences*.
- A. A. Prihozhy, *Analysis, transformation and optimization for high
  performance parallel computing*, BNTU, Minsk, 2019. Sections 1.5.1
  (iteration bound) and 5.2 (pipeline parameters and constraints).
