WRYNECK-IM2C interface
======================

WRYNECK-IM2C takes receive I/Q samples on an AXI4-Stream input, subtracts the
second-order intermodulation (IM2) of four transmit carriers and the receive DC
offset, and sends the corrected samples on an AXI4-Stream output. The IM2 is
modelled as a linear combination of delayed carrier envelopes. An estimator
captures 512 receive samples with their envelopes, fits the coefficients by a
regularised least-squares solution, and loads them into the correction filter.
Software controls the block over AHB-Lite.

This document gives everything that can be seen at the ports and registers. The
numbers here are the ones the testbench and the reference model use. ``TAPS``
is the number of taps per carrier per rail (2 in this build, 2 to 4 accepted),
and ``R = 4 * TAPS`` is the number of regressors.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``rx_clk``
     - in
     - 1
     -
     - receive clock, 92.16 MHz. Its only load in the block is the ``A0``
       input of one scan clock mux (sky130_fd_sc_hd__mux2_4, 2.3 fF), so the
       chip sees one cell input on it.
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock, 92.16 MHz, same reference as ``rx_clk``, unknown phase
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - ``rx_tdata``
     - in
     - 32
     - ``rx_clk``
     - receive sample, Q in bits 31:16, I in bits 15:0, signed
   * - ``rx_tvalid``, ``rx_tready``
     - in, out
     - 1
     - ``rx_clk``
     - receive handshake
   * - ``cor_tdata``
     - out
     - 32
     - ``rx_clk``
     - corrected sample, same format as ``rx_tdata``
   * - ``cor_tvalid``, ``cor_tready``
     - out, in
     - 1
     - ``rx_clk``
     - corrected-out handshake
   * - ``carN_tdata`` (N = 0 to 3)
     - in
     - 32
     - ``tx_clk``
     - carrier N baseband sample, Q in bits 31:16, I in bits 15:0, signed
   * - ``carN_tvalid``
     - in
     - 1
     - ``tx_clk``
     - carrier N sample valid (no ready)
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB bus reset, active low, asserted asynchronously and released synchronously to ``hclk``
   * - ``ref_rst_n``, ``cor_rst_n``, ``est_rst_n``, ``ctl_rst_n``
     - in
     - 1
     - asynchronous
     - domain resets, active low
   * - ``ref_stop``, ``cor_stop``, ``est_stop``, ``ctl_stop``
     - in
     - 1
     - asynchronous
     - domain stop requests, active high
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - ``scan_clk``
     - scan chains (``scan_out`` reads 0 in functional mode)

All signed values are two's complement. ``sat16(v)`` clamps ``v`` to
[-32768, 32767], and ``>>>`` is an arithmetic shift right (rounding toward minus
infinity).

Domains
-------

.. list-table::
   :header-rows: 1

   * - domain
     - clock
     - reset
     - stop
     - contents
   * - reference
     - ``tx_clk``
     - ``ref_rst_n``
     - ``ref_stop``
     - reference builders, FIFO write sides
   * - correction
     - ``rx_clk``
     - ``cor_rst_n``
     - ``cor_stop``
     - FIFO read sides, delay lines, filter, coefficient bank, output buffer, capture
   * - estimator
     - ``rx_clk``
     - ``est_rst_n``
     - ``est_stop``
     - Gram accumulator, solver, shadow coefficient set, update sequencer
   * - control
     - ``hclk``
     - ``ctl_rst_n``
     - ``ctl_stop``
     - register file, receiving end of the bus commands, sending ends of the estimator and correction commands
   * - bus
     - ``hclk`` (never gated)
     - ``hresetn``, without a synchronizer
     -
     - AHB-Lite response, sending end of the bus commands

Receive and corrected-out streams
---------------------------------

A receive transfer takes place on a rising ``rx_clk`` edge where ``rx_tvalid``
and ``rx_tready`` are both high. ``rx_tready`` is high when all of these hold:

- the correction domain is out of reset and running (not stopped, not draining
  for a stop),
- the next edge is not a restart edge (section *Stops*),
- no receive transfer took place on the previous edge,
- the output buffer has room for the new sample and all samples in flight.

So at most one sample is accepted every two cycles. A source that holds
``rx_tvalid`` high sees its second sample taken one cycle later than its first
would allow.

Each accepted sample gives exactly one corrected sample, in order. The
corrected stream is a standard AXI4-Stream master: ``cor_tdata`` is stable while
``cor_tvalid`` is high and ``cor_tready`` is low. With ``cor_tready`` high, the
corrected sample transfers exactly 7 rising ``rx_clk`` edges after the edge on
which its receive sample transferred (latency 7 cycles). The output buffer
holds 8 samples. Samples in flight count against it, so a ``cor_tready`` stall
of up to 8 consecutive cycles in a stream of one sample every two cycles is
absorbed with ``rx_tready`` staying high between accepts. A longer stall lowers
``rx_tready`` until room is available. No sample is ever dropped.

While the correction domain is in reset or stopped, ``rx_tready`` and
``cor_tvalid`` are low. After a correction reset, the first receive transfer
can take place on the fourth rising ``rx_clk`` edge after ``cor_rst_n`` rises.
After a correction restart it can take place on the edge after the restart
edge, the fifth rising ``rx_clk`` edge after ``cor_stop`` falls. The restart
edge clears the delay lines, so every sample after a restart is corrected with
the taps that the carriers build from then on.

Correction
----------

For an accepted sample ``x`` (``x_I`` and ``x_Q``), with regressors ``e_j``
(j = 0 to R-1, defined under *Reference alignment*) and the active coefficient set
(``c[r][j]`` and ``dc[r]``, r = 0 for I and 1 for Q):

.. code-block:: text

   acc_r = sum over j of c[r][j] * e_j          (c signed 16-bit, e unsigned 16-bit)
   y_r   = sat16( x_r - ((acc_r + 2^15) >>> 16) - dc[r] )
   cor_tdata = { y_Q, y_I }

Each corrected sample uses one coefficient set for both its IM2 and its DC
terms. A sample uses the set that was active on the edge on which it was
accepted. When the active set is replaced on edge ``Es``, the first sample that
uses the new set is the first one accepted on or after ``Es``. Its sample index
is read in ``SWAP_STAMP``.

Sample index
~~~~~~~~~~~~

The correction domain counts accepted receive samples in a 32-bit sample index,
which is 0 for the first sample accepted after the correction reset and wraps
at 2^32. A stop does not change it.

Reference builders
------------------

Carrier N sends one sample every two ``tx_clk`` cycles while it is active: a
sample is taken on each rising ``tx_clk`` edge with ``carN_tvalid`` high, and a
regular stream has ``carN_tvalid`` high on every second edge. For each sample:

.. code-block:: text

   p        = I*I + Q*Q                     (I, Q signed 16-bit, p up to 2^31)
   envelope = min( (p + 2^14) >> 15, 65535 )   unsigned 16-bit

A sample whose distance from the previous sample of the same carrier is not
exactly two ``tx_clk`` cycles starts a new run. So does the first sample after
a reference reset, a reference restart, an overflow, or a correction reset or
restart. The first envelope of a run carries a run mark through the FIFO.

Reference alignment
-------------------

The envelopes cross to ``rx_clk`` through one 8-entry FIFO per carrier. The read
side of each FIFO is in one of two states, priming and primed.

- Priming. The carrier's delay line holds zeros. The read side waits until
  it sees 4 envelopes of one run in the FIFO, counted from its read pointer.
  While a run mark is visible among the three entries after the read pointer,
  the entry at the read pointer belongs to an older run and is discarded, one
  entry per cycle.
- Primed. On the edge on which it first sees the 4th envelope, the read side
  delivers the envelope at its read pointer into tap 0. From then on it
  delivers the next envelope every second ``rx_clk`` cycle, on its own
  cadence, whatever the receive stream does.

Each delivery shifts the carrier's delay line by one: tap 0 takes the delivered
envelope, and tap ``t`` takes tap ``t-1``. The regressor ``e_j`` with
``j = N * TAPS + t`` is tap ``t`` of carrier N in the cycle in which a receive
sample is accepted (its value just before the accept edge).

The read side returns to priming, and clears the carrier's delay line on the
same edge, when:

- the envelope due for delivery carries a run mark (not the first delivery
  after priming). The marked envelope is not delivered and stays at the read
  pointer as the first of the new run.
- no envelope is visible at a delivery edge (underflow, sticky flag set).
- the correction domain is in reset or restarts after a stop, and while the
  reference reset is seen through its synchronizer. The FIFO is then flushed.
  On the restart edge the read side enters the flush without stepping. On each
  later edge it steps its read pointer forward by one entry while the
  synchronized write pointer is ahead of it, and the flush ends on the edge on
  which at most one entry was ahead. Priming can complete from the next edge. In
  its own reset, and while the reference reset is seen, the read pointer takes
  the synchronized write pointer in one step. After either, the flush goes on
  as after a restart.

The read pointer runs on the ungated ``rx_clk``, so it takes that step while
the correction domain is stopped as well. A reference reset during a
correction stop thus empties the FIFO early in the reset, while the write side
is still in reset, and the write side has room for 8 envelopes after its
release. The rest of the read side waits for the restart and flushes there.

A flush steps the pointer rather than loading it, so the pointer's Gray code
never changes by more than one bit while the write side compares against it.

The write side drops a sample when the FIFO is full (overflow, sticky flag set)
and marks the next envelope. The overflow reaches the read side through a
handshake that only the correction reset clears. A reference reset keeps an
overflow that the read side has not yet taken, and the write side clears it
on a correction reset even while the reference domain is stopped. It judges fullness from the read pointer as
synchronized into ``tx_clk`` (two edges), so a sample is dropped when 8
entries are in the FIFO by that view. On every edge on which the write side
acts on the correction reset, it drops nothing and marks the next envelope that
it writes. So every envelope written during the reset carries a run mark, and
so does the first one after. Because deliveries follow a fixed
cadence from the moment of priming, the latency from carrier pin to delay line
is fixed while the carrier stays primed. It can differ by one ``rx_clk`` cycle
between two primings, because the synchronizer's sampling point moves with the
phase of ``tx_clk``.

Cycle timing in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench never lets a ``tx_clk`` edge coincide with an ``rx_clk`` edge.
Then the crossing behaves exactly as follows, and the reference model follows
it.

- A carrier sample taken on ``tx_clk`` edge T is written into the FIFO on
  edge T+4 (input register, two squarer stages, rounding and saturation, write).
  Samples still in the builder when the reference clock stops are dropped on
  the first edge after the restart.
- The read side's two synchronizer stages sample the write pointer on the first
  and second ``rx_clk`` edges after T+4 (R1 and R2). The read side acts on it
  on R3: priming completes on R3 if that write is the 4th envelope, and the
  envelope enters tap 0 on R3.
- Every delivery, flush and underflow is decided on a correction-domain edge
  from the synchronized pointer as it stands before that edge.
- A stop pin is synchronized in two edges of its domain's free clock. A
  correction stop lowers ``rx_tready`` from the second ``rx_clk`` edge after
  ``cor_stop`` rises. After ``cor_stop`` falls, the first gated edge, on which
  the FIFO read sides flush, is the fourth ``rx_clk`` edge, and the first
  receive transfer can take place on the fifth.
- The third ``tx_clk`` edge after ``ref_stop`` rises is the reference
  domain's last gated edge, so carrier samples on the first three are taken.
  After ``ref_stop`` falls, the first gated edge is the fourth ``tx_clk``
  edge.
- A reset pin is released through two flops, so the domain's first active edge
  is the third edge of its clock after the pin rises. ``hresetn`` has no
  synchronizer, and the bus front's first active edge is the first ``hclk``
  edge after it rises.
- Another domain sees a reset through two flops of its own free clock, which
  sample the domain's synchronized reset rather than the pin. It acts on the
  reset from the third edge of its clock after the pin falls, up to and
  including the second edge after the domain's own reset is released.

Alignment is measured as the number of ``rx_clk`` cycles between the
``tx_clk`` edge that took a carrier sample and the ``rx_clk`` edge on which its
envelope enters tap 0. Over any sequence of stops, restarts and resets this
number takes at most two adjacent values.

Capture
-------

A capture request (from the update sequencer) makes the correction domain store
the next 512 consecutive accepted samples. Samples are consecutive when each is
accepted exactly two cycles after the one before. For block sample ``n``
(n = 0 to 511) the capture stores ``rx_tdata`` and the tap-0 envelope of each
carrier. It also keeps the taps 1 to ``TAPS-1`` of sample 0. The block is
discarded and capture starts again with the next accepted sample when:

- an accepted sample is not consecutive with the one before. That sample
  becomes block sample 0 of the new block.
- the correction domain stops or is reset,
- a carrier enters or leaves the primed state.

The sample index of block sample 0 is read in ``CAPTURE_STAMP``.

Estimation
----------

From the captured block, with regressors ``e_j[n]`` and receive ``x_r[n]``
(N = 512 samples), the estimator forms 48-bit sums:

.. code-block:: text

   G[i][j] = sum e_i[n] * e_j[n]      for i <= j
   X[r][j] = sum x_r[n] * e_j[n]
   S[j]    = sum e_j[n]
   S_r     = sum x_r[n]

Centring and loading (``lambda`` from ``LOADING``):

.. code-block:: text

   C[i][j] = G[i][j] - ((S[i] * S[j] + 256) >>> 9)          for i <= j, C[j][i] = C[i][j]
   B[r][j] = X[r][j] - ((S_r * S[j] + 256) >>> 9)
   C[j][j] = C[j][j] + lambda

Scaling. ``m`` is the largest ``C[j][j]``. The shift is ``s = 0`` when ``m`` is
below 2^30, otherwise ``s = bitlen(m) - 30``, where ``bitlen(m)`` is the
position of the highest set bit plus one. Then

.. code-block:: text

   A[i][j] = C[i][j] >>> s              (32-bit signed)
   b[r][j] = B[r][j] >>> s              (48-bit signed)
   ls      = lambda >>> s

Factorization, A = L D L^T with L unit lower triangular. L is kept in Q27
(32-bit signed, value times 2^27), U and D as 32-bit signed integers. For
j = 0 to R-1, in that order:

.. code-block:: text

   for i = j+1 .. R-1:
       U[i][j] = sat32( A[i][j] - sum over k < j of ((U[i][k] * L[j][k]) >>> 27) )
   D[j]  = sat32( A[j][j] - sum over k < j of ((U[j][k] * L[j][k]) >>> 27) )
   thr_j = ls + (A[j][j] >>> 10)
   if D[j] <= thr_j:
       regressor j is dropped: PIVOT bit j is set, D[j] = 0,
       U[i][j] = 0 and L[i][j] = 0 for every i > j
   else:
       L[i][j] = sat32( (U[i][j] * 2^27) / D[j] )      for every i > j

Sums are formed in order of increasing ``k``, each term truncated by its own
shift, in a 64-bit accumulator. Division truncates toward zero. ``sat32`` and
``sat48`` clamp to the signed range and set the SAT status bit when they clamp.

Solution, for each rail r:

.. code-block:: text

   forward:  z[j] = sat48( b[r][j] - sum over k < j of ((L[j][k] * z[k]) >>> 27) )      j = 0 .. R-1
   scale:    y[j] = 0 if D[j] == 0, else sat48( (z[j] * 2^20) / D[j] )
   back:     w[j] = sat48( y[j] - sum over k > j of ((L[k][j] * w[k]) >>> 27) )      j = R-1 .. 0
             w[j] = 0 for a dropped regressor
   coefficient: c[r][j] = sat16( (w[j] + 8) >>> 4 )

The back sum runs in order of decreasing ``k``. The DC terms use the saturated
coefficients:

.. code-block:: text

   dc[r] = sat16( (S_r * 2^16 - sum over j of c[r][j] * S[j] + 2^24) >>> 25 )

The 2R + 2 results go to the shadow set in the order ``c[0][0..R-1]``,
``c[1][0..R-1]``, ``dc[0]``, ``dc[1]``, one per cycle. The shadow set's
complete flag is cleared four cycles before the first result is written and
set after the last, which starts the swap.

Further rules of the solution:

- ``C`` and ``B`` are held as 48-bit values. ``A`` is the low 32 bits of
  ``C >>> s`` and ``b`` the low 48 bits of ``B >>> s``.
- ``m`` is the signed maximum of the loaded diagonal, starting from 0, and
  ``ls`` is ``lambda >> s`` taken as unsigned.
- ``SAT`` is set by ``sat32`` and ``sat48`` (U, D, L, z, y, w), also where
  the clamped value belongs to a dropped regressor. The ``sat16`` of a
  coefficient or DC term does not set it. ``y[j] = 0`` for ``D[j] = 0`` sets
  nothing.
- ``LOADING`` is taken when the solution starts, which is when accumulation
  ends.
- ``SAT``, ``PIVOT`` and ``UPDATES`` change together when the complete flag
  is set at the end of a solution. During a solution they show the previous
  one.

Solution length
~~~~~~~~~~~~~~~

The estimator clock runs without a stop through a solution, so its cycles
are ``rx_clk`` cycles. A solution starts on the edge on which accumulation
ends and ``LOADING`` is taken, and ends on the edge that sets the complete
flag. Between the two edges it takes

.. code-block:: text

   cycles = base + s - sum over j in PIVOT of saving[j]

estimator cycles, with ``s`` the scale shift and the sum over the regressors
that the solution dropped. Nothing else in the data changes the length.

.. list-table:: Solution length in estimator cycles
   :header-rows: 1
   :widths: 8 10 62 20

   * - TAPS
     - base
     - saving[j], j = 0 to R-1
     - longest (s = 10)
   * - 2
     - 1,423
     - 89, 63, 42, 27, 16, 12, 20, 26
     - 1,433
   * - 3
     - 2,797
     - 125, 91, 62, 39, 20, 10, 6, 3, 1, 0, 10, 24
     - 2,807
   * - 4
     - 4,859
     - 161, 119, 82, 51, 24, 10, 6, 3, 1, 0, 0, 0, 0, 0, 6, 24
     - 4,869

The order of the steps and the waits for rows still being written are fixed,
so the data acts at two points only:

- Scaling shifts ``lambda`` and the initial scale by one place per cycle,
  which takes ``s`` cycles.
- Items whose result is divided are issued one at a time. A division takes
  19 cycles for an L value and 27 for a y value, start and release included,
  and 3 when the divisor is zero. A dropped regressor has ``D[j] = 0``, so
  the R-1-j divisions of its column and the y divisions of both rails are
  short. ``saving[j]`` is the part of that time that the issue of the next
  item does not cover. It is largest for the first regressors, whose items
  are short, and for the last ones, whose divisions end a phase.

The savings of several dropped regressors add up. A kept regressor has
``D[j]`` above a threshold that is never negative, so ``D[j] = 0`` only for
a dropped one. Each loaded diagonal is at most 512 x 65535^2 / 4 +
``lambda``, below 2^40, so ``s`` is at most 10.

Updates
-------

An update is a capture, the estimation above, and a swap. Updates start when
``CTRL.START`` is written with 1, and in a loop while ``CTRL.AUTO`` is 1. In
auto mode the next capture is requested as soon as the estimator has read the
captured block. A request made while an update is in progress is held and
served when the update ends (one request is held).

The correction domain copies all 2R + 2 shadow values into the active set in
one cycle when it sees the complete flag set for a set it has not copied yet.
It copies only while it is running and out of reset. After a correction reset
the active set is zero, and the shadow set is copied again if its flag is set.

The update time is counted from the edge on which the last block sample was
accepted to the edge on which the first sample using the new set was accepted.
With a continuous receive stream it is at most 36,000 ``rx_clk`` cycles at
``TAPS = 3`` and less at ``TAPS = 2``. In the ``AUTO`` loop the next capture
is taken while the previous solution runs, and its accumulation starts when
that solution ends, so the update time includes the rest of the previous
solution.

Register map
------------

Word registers at byte addresses. Accesses must be 32-bit (``hsize = 2``) and
word-aligned. Any other size or a misaligned address gets an ERROR response.
Writes to read-only registers are ignored. Unmapped addresses read 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - served by
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - register file
     - 0x494D_0100 + TAPS
     - block identifier, version 1, ``TAPS`` in bits 7:0
   * - 0x004
     - ``CTRL``
     - RW
     - register file, writes also estimator
     - 0
     - bit 0 ``AUTO`` (repeat updates), bit 1 ``START`` (write 1 to request one update, reads 0)
   * - 0x008
     - ``LOADING``
     - RW
     - register file, writes also estimator
     - 0x0001_0000
     - diagonal loading ``lambda``, unsigned, in centred Gram units
   * - 0x00C
     - ``STATUS``
     - RO
     - estimator
     - 0
     - bit 0 ``BUSY`` (update in progress), bit 1 ``COMPLETE`` (shadow set complete), bit 2 ``SAT`` (last solution clamped), bit 3 ``DROPPED`` (sticky until an estimator reset: a shadow write or swap was refused while busy), bits 16 to 15+R ``PIVOT`` (regressors dropped by the last solution)
   * - 0x010
     - ``UPDATES``
     - RO
     - estimator
     - 0
     - number of completed solutions, 16 bits, wraps
   * - 0x014
     - ``CAPTURE_STAMP``
     - RO
     - correction
     - 0
     - sample index of block sample 0 of the last complete capture
   * - 0x018
     - ``SWAP_STAMP``
     - RO
     - correction
     - 0
     - sample index of the first sample that used the current active set
   * - 0x01C
     - ``FIFO_STATUS``
     - RO, W1C
     - correction
     - 0
     - bits 3:0 ``PRIMED`` per carrier (live), bits 7:4 ``OVERFLOW`` (sticky), bits 11:8 ``UNDERFLOW`` (sticky); writing 1 to a sticky bit clears it. An overflow while the correction domain is stopped shows from its restart
   * - 0x020
     - ``SWAP``
     - WO
     - estimator, reads register file
     -
     - write bit 0 = 1 to set the shadow set's complete flag (manual swap)
   * - 0x100 + 4i
     - ``SHADOW[i]``
     - RW
     - estimator
     - none
     - shadow value i (i = 0 to 2R+1), signed 16-bit in bits 15:0, sign-extended on read
   * - 0x200 + 4i
     - ``ACTIVE[i]``
     - RO
     - correction
     - 0
     - active value i, signed 16-bit, sign-extended

The shadow values have no reset. An estimator reset keeps them, so a copy in
progress never sees them change, and after power-up they are undefined until
they are written or solved. Index ``i`` of the shadow and active sets: ``c[0][j]`` at ``i = j``,
``c[1][j]`` at ``i = R + j``, ``dc[0]`` at ``2R``, ``dc[1]`` at ``2R + 1``.

Bus behaviour
-------------

The bus front answers every transfer on ``hclk`` and passes each legal
transfer to the register file as a command. The front is reset by
``hresetn`` alone and the register file by ``ctl_rst_n``. The two meet only
through a four-phase handshake of their own (43 bits forward, and 33 bits
back: the read word and an error flag),
so the front never looks at the control reset or stop as they change, only at
what its own synchronizers show of them.

Edges below are rising ``hclk`` edges. The address phase of a transfer is the
edge on which ``hsel``, ``hready`` and ``htrans[1]`` are all high.

A legal transfer (``hsize = 2``, word-aligned) holds ``hreadyout`` low until
its command is answered. A read is issued on its address edge. A write is
issued at the end of the following cycle and carries ``hwdata`` of that
cycle, which the master holds through the wait states as AHB-Lite requires.
A command is issued only once the handshake has returned to idle after the
previous one.

The register file serves ``ID`` and the reads of ``CTRL``, ``LOADING`` and
``SWAP``, and keeps ``CTRL.AUTO`` and ``LOADING`` for those reads. Every other read and
write goes to the domain that the register map names, through that domain's
command channel, and a read waits for the domain's answer. Writes to
read-only registers and to unmapped addresses stay in the register file and
have no effect. A transfer to a register that the estimator or the
correction domain serves gets ERROR while the register file sees that
domain in reset (section *Transfers to a domain in reset*).

The register file answers a write on the edge on which it issues the write
into the destination's channel, before the destination has taken it, and the
bus transfer completes four edges later. The table gives the edges of a write
that follows an idle bus, counted from its address phase A0, with ``hclk``
at 50 MHz and ``rx_clk`` at 92.16 MHz.

.. list-table:: Edges of a single write
   :header-rows: 1
   :widths: 30 30 22 18

   * - write to
     - register file, edge A4
     - shown at the destination
     - response
   * - read-only register or unmapped address
     - answers, sends nothing
     -
     - OKAY, completes on A8
   * - ``CTRL``, ``LOADING``
     - writes its own copy, issues to the estimator and answers
     - after A4, before A6
     - OKAY, completes on A8
   * - ``SWAP``, ``SHADOW``
     - issues to the estimator and answers
     - after A4, before A6
     - OKAY, completes on A8
   * - ``FIFO_STATUS``
     - issues to the correction domain and answers
     - after A4, before A6
     - OKAY, completes on A8

A write that has been shown at its destination takes effect exactly once
unless the destination is reset before taking it (section *Commands*). The
destination takes it on its next edge, a stopped estimator once its root gate
has opened and a shadow write after the four cycles of the one before. In
simulation every write was taken on or after A5 and before A7.

The register file issues a write only once the destination's channel has
returned to idle after its previous command. A second write whose address
phase falls on the edge that completes the first is therefore never refused
or dropped because the first is still crossing. It waits and completes with
OKAY like the first. Back to back, the return to idle of the bus front's own
handshake sets the pace, and the estimator and correction channels are idle
again before it ends, so they add no wait state. They add some only after a
control or estimator reset, while the register file sends ``CTRL.AUTO`` and
``LOADING`` to the estimator again.

A stopped domain still answers, because its handshake ends are on the
ungated clock, and a write to a stopped estimator wakes it for the cycles
the write needs. ERROR responses follow section *Responses*.

Transfers to a domain in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file sees the estimator or the correction domain in reset from
edge F, the third ``hclk`` edge after the domain's reset pin falls, up to and
including edge L, the second ``hclk`` edge after the domain's own reset is
released (section *Cycle timing in simulation*). It decides a pending
command on edge D, the edge of its gated clock on which it issues, answers
or refuses the command. That is the first edge on which the command is
pending and no read is forwarded, unless the command waits there for a busy
channel or for the copies of ``CTRL.AUTO`` and ``LOADING`` after a reset, and
then the edge on which the wait ends. With the bus idle before (the front's
handshake back at idle too), D is A3 for a read and A4 for a write.

Each register belongs to the domain that serves it in the register map. The
estimator serves the writes of ``CTRL``, ``LOADING`` and ``SWAP`` and every
access to ``STATUS``, ``UPDATES`` and ``SHADOW``. The correction domain serves
every access to ``CAPTURE_STAMP``, ``SWAP_STAMP``, ``FIFO_STATUS`` and
``ACTIVE``. ``ID``, the reads of ``CTRL`` and ``LOADING`` and the unmapped
addresses belong to the register file alone and are served in every state
of the other domains. A write to a read-only register of a domain has no effect
while that domain runs, and gets ERROR while the register file sees it in
reset. So does a read of ``SWAP``, which the register file answers with 0,
and which follows the estimator's reset.

.. list-table:: Transfer to a register of the estimator or correction domain
   :header-rows: 1
   :widths: 34 33 33

   * - register file decides on D
     - read
     - write
   * - D before F
     - forwarded, OKAY with the word if the domain's acknowledge is seen on
       or before F, else ERROR
     - issued and answered on D, OKAY (lost if the domain is reset before
       it takes the write, section *Commands*)
   * - F up to L
     - ERROR, nothing sent
     - ERROR, nothing sent, the register file's copies unchanged
   * - D after L
     - forwarded as usual
     - issued as usual, after the copies of ``CTRL.AUTO`` and ``LOADING``
       for an estimator write

A transfer with ERROR has no effect anywhere. The register file's copies of
``CTRL.AUTO`` and ``LOADING`` keep the last value that a transfer completed
with OKAY, and the register file sends both to the estimator again after each
estimator reset. The register file answers a refused transfer on D, as it
answers a read of ``ID``, and the front then gives the two-cycle ERROR, so a
refused read ends on A8 and a refused write on A9. A read forwarded on D and
then withdrawn is answered on F, the edge on which the register file sees
the reset, and ends on F+5. ``hrdata`` carries no read word with ERROR.

The testbench measured the outcome of a reset pin edge in each ``hclk``
cycle of a transfer that follows an idle bus. The pin changes in cycle c,
between edges Ac and Ac+1. The correction domain gives the same edges for
``ACTIVE[1]`` and ``FIFO_STATUS``, except that its reads after a release get
OKAY one cycle earlier.

.. list-table:: Measured outcomes of an estimator reset against one transfer
   :header-rows: 1

   * - transfer
     - pin change in cycle c
     - outcome
   * - read of ``SHADOW[3]``
     - falls, c = -4 to 0 (F on A-1 to A3)
     - ERROR, refused
   * -
     - falls, c = 1 to 4 (F on A4 to A7)
     - ERROR, withdrawn
   * -
     - falls, c = 5 or later (F on A8 or later)
     - OKAY with the word
   * -
     - rises, c = -6 to 0 (L on A2 or earlier)
     - OKAY with the word
   * -
     - rises, c = 1 to 12 (L on A4 or later)
     - ERROR
   * - write of ``SHADOW[3]`` or ``LOADING``
     - falls, c = -4 to 1 (F on A4 or earlier)
     - ERROR, no effect
   * -
     - falls, c = 2 to 4 (F on A5 to A7; A8 once for ``LOADING``)
     - OKAY, lost in the reset
   * -
     - falls later
     - OKAY, taken
   * -
     - rises, c = -6 to 1 (L on A3 or earlier)
     - OKAY
   * -
     - rises later
     - ERROR

A transfer decided on L+1 completes normally. An estimator read or write
decided there waits for the two copies, and ended on A28 (read) and A24
(write) in simulation, against A11 and A8 for the correction domain.

Wait states
~~~~~~~~~~~

We measured the wait states (cycles with ``hreadyout`` low in the data
phase) in simulation of the RTL at commit ``a5d3cef``, with ``hclk`` at
20 ns, ``rx_clk`` at 10.851 ns and the phase between them swept over one
``hclk`` period. A single transfer follows an idle bus. Back to back means
that the next address phase is presented during the wait states and taken on
the edge that completes the transfer before it. The four-phase handshake
has to return to idle between two commands, which costs the back-to-back
transfers five more edges. The write row holds for every register class,
alone and back to back.

.. list-table:: Wait states
   :header-rows: 1

   * - access
     - single
     - back to back
   * - read of ``ID``, ``CTRL``, ``LOADING``, ``SWAP`` or an unmapped address
     - 6
     - 11
   * - write, any address
     - 7
     - 11
   * - estimator read
     - 10 or 11
     - 15 or 16
   * - correction read
     - 10
     - 15
   * - refused transfer
     - 1, then the second ERROR cycle
     - 1

A few cases add to these. After ``hresetn`` rises, a read waits two more
cycles when its address phase is on the first edge and one more on the
second, and a write one more on the first edge and none on the second. A
transfer refused for size or alignment waits no more, and one that ends in
ERROR because the control domain is in reset waits up to three more on the
first edge and up to two more on the second. A transfer served while the control domain is stopping waits one
more while the root gate opens for it. Reads from a stopped estimator take
one more. After a control reset the register file first sends ``CTRL.AUTO``
and ``LOADING`` to the estimator again, and a write to the estimator waits
for both (20 wait states for a write on the fifth edge after the release).

Responses
~~~~~~~~~

A transfer gets a two-cycle ERROR response (``hresp`` high with
``hreadyout`` low, then both high) and has no effect when, at its address
edge,

- its size or alignment is not legal,
- the front's synchronizer of the control reset shows the control domain in
  reset, or
- the front's own two-flop synchronizer of ``ctl_stop`` shows the stop.

A transfer whose command is withdrawn, because the control domain was reset
before the register file answered it, also completes with the two-cycle
ERROR. So does a transfer that the register file answers with its error
flag: a transfer to a register of the estimator or correction domain while
the register file sees that domain in reset, and a read forwarded to such a
domain and withdrawn by its reset (section *Transfers to a domain in
reset*). Every other transfer completes with OKAY, and a read returns the
word that the register file answered.

The edge rules follow. A pin changes between edges X0 and X1 of the table.

.. list-table:: Transfers around the control reset and stop
   :header-rows: 1

   * - pin change (edges X0, X1)
     - outcome
   * - ``hresetn`` rises (H0, H1)
     - an address phase on H1 is served
   * - ``ctl_rst_n`` falls (E0, E1)
     - address phases on E1 and later get ERROR and have no effect, until the release below
   * - ``ctl_rst_n`` rises (R0, R1)
     - address phases up to R4 get ERROR, and the first OKAY is on R5
   * - ``ctl_stop`` rises (S0, S1)
     - address phases on S1 and S2 are served, and from S3 on they get ERROR
   * - ``ctl_stop`` falls (T0, T1)
     - address phases up to T2 get ERROR, and from T3 on they are served

The ``ctl_rst_n`` rows hold with ``hresetn`` high. When ``hresetn`` rises,
the front's view of the control reset starts as released, so an address
phase on H1 or H2 is taken even while the control domain is in reset. It
completes with ERROR if the register file is still in reset when the command
is issued, and is served otherwise, possibly before R5.

Behind the ``ctl_rst_n`` rows, ``u_ctl_reset`` releases the register file on
R2, the front's synchronizer shows the release on R4, and the front decides
on R5. Address phases on E1 and E2 are still issued, because the front sees
the reset only on E2, and their commands are withdrawn with ERROR. From E3 on
the front refuses at once.

A transfer already in progress when ``ctl_rst_n`` falls gets OKAY only if the
register file had answered it in time for the front's synchronizer, which
means that its acknowledge was raised on E-1 or earlier. Otherwise it gets
ERROR. With the bus idle before, that is OKAY for a read whose address phase
was on E-4 or earlier and for a write on E-5 or earlier. A write that got
ERROR may still have been carried out, and then the reset clears what it
wrote. The register file holds nothing that outlives its own reset, except
what it had already sent on to the estimator or correction domain, which the
command rule below covers.

While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` low, and a
transfer in progress is abandoned. Its command follows the command rule.

Commands
~~~~~~~~

Three channels carry commands: bus front to register file, and register file
to estimator and to correction domain. Each carries one command at a time,
and for each the following holds.

- A command that the destination's request synchronizer has shown takes
  effect exactly once, unless the destination end is reset before taking it,
  in which case it is discarded.
- A reset of the source end after that point does not withdraw the command.
  The destination holds it, word included, from the edge on which its
  synchronizer first shows the request until it takes it.
- The source never changes the held command word while the destination may
  still hold it. After its own reset it issues nothing until it has seen the
  destination idle, which delays the first command by two edges of its clock.
- A command that was withdrawn before the destination showed it, or that was
  issued while the source already saw the destination in reset, has no
  effect. The register file then answers a read with ERROR. At the bus front
  such a command gets ERROR whether it is a read or a write.

At the bus front, both ends run on ``hclk``. A command issued on edge Hi is
carried out exactly once if ``hresetn`` falls after edge Hi+1, and dropped if
it falls between Hi and Hi+1.

Where two requests meet
~~~~~~~~~~~~~~~~~~~~~~~~

- Shadow write or ``SWAP`` while an update is in progress: refused, ``DROPPED``
  is set. The solver's results are never mixed with written values.
- ``START`` while an update is in progress: held, and served by the next
  update, also one that ``AUTO`` has already requested, so it adds no update
  of its own. While ``est_stop`` is high no update starts, and the ``AUTO``
  loop resumes after the restart.
- ``SWAP`` with bit 0 low, or a shadow write at an index beyond 2R+1: no
  effect, ``DROPPED`` unchanged.
- ``LOADING`` written during an update: the estimator's copy changes at once,
  but the solver uses the value it took when the solution started. The new
  value applies to the next solution.
- ``FIFO_STATUS`` write-1-to-clear in the cycle a sticky bit is set: the bit
  stays set.
- Swap against a sample being accepted: the sample uses the set that was
  active on its accept edge, as above.
- Capture request while the correction domain is stopped: capture starts
  after the restart.

Stops
-----

Each domain stops at a safe point, with its root clock gate closed, while the
others run:

- reference: at once. Envelopes stop, the FIFO read sides underflow and
  return to priming, and the delay lines are cleared. The first envelope
  after the restart carries a run mark.
- correction: ``rx_tready`` falls at once. The gate closes once every sample
  in flight and in the output buffer has been sent. The last gated edge is the
  edge after the last corrected transfer, and never earlier than the third
  ``rx_clk`` edge after ``cor_stop`` rises. On restart the FIFO read sides
  flush and prime again, and any capture starts again. The first gated edge
  after the gate has closed is the restart edge, and ``rx_tready`` stays low
  in the cycle before it. If ``cor_stop`` falls before the gate has closed,
  the domain resumes without a restart. Nothing is flushed then, and the delay
  lines keep their contents.
- estimator: only while no update is in progress. A request held for later
  waits until the restart.
- control: once no bus command is pending in the register file and no read
  is forwarded from it. The bus front refuses new transfers from the third
  edge after ``ctl_stop`` rises (section *Bus behaviour*), and the commands
  it has already issued are completed, because the root gate opens while a
  command is pending. The domain therefore stops under continuous traffic.
  With no transfer in the first two edges, the last gated edge is the third.

Resets
------

Each domain reset pin asserts asynchronously in its own domain and is
released through its own synchronizer. A reset pin reaches another domain
only through a synchronizer in that domain's clock, where it acts
synchronously. ``hresetn`` is the exception. It resets the bus front
directly, and its release must be synchronous to ``hclk``, as AHB-Lite
specifies for HRESETn, with the timing of an AHB input.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - bus front idle, ``hreadyout`` high, ``hresp`` low, a transfer in progress abandoned
   * - ``ctl_rst_n``
     - 8 ``hclk`` cycles
     - registers to reset values, a bus command pending in the register file dropped, the estimator and correction channels' sending ends cleared
   * - ``ref_rst_n``
     - 16 ``tx_clk`` cycles and 16 ``rx_clk`` cycles
     - builders empty, FIFO write sides restart (next envelope marked), read sides flush
   * - ``cor_rst_n``
     - 16 ``rx_clk`` cycles and 16 ``tx_clk`` cycles
     - pipeline, output buffer and active set cleared, sample index 0, FIFO read sides flush, capture abandoned (also a complete block that the estimator is still reading, so the update captures a new block after the reset, while a block already read is kept), write sides mark the next envelope, a command not yet taken dropped
   * - ``est_rst_n``
     - 16 ``rx_clk`` cycles and 8 ``hclk`` cycles
     - update abandoned, complete flag cleared, held request dropped, a command not yet taken dropped, shadow values kept, ``LOADING`` copy and ``AUTO`` taken again from the control domain

A correction reset clears the domain's view of ``cor_stop``. With
``cor_stop`` held high, the domain leaves reset running, can accept one sample
on the fourth ``rx_clk`` edge after ``cor_rst_n`` rises, and then stops as
after a rise of ``cor_stop``.

A command in flight when one end of its channel is reset follows the command
rule (section *Bus behaviour*). An AHB read forwarded to the estimator or
correction domain that is reset before it answers completes with ERROR.

The command handshakes lengthen none of these minimum low times. A source
end sees its far end's reset and withdraws its request within three edges of
its own clock, and a destination that had sampled a request just before its
source was reset shows and holds it within two edges of its own clock. Both
fit well inside every minimum above.

At power-up all reset pins must be asserted together, and they must be held
asserted across every change of ``test_mode``.
