WRYNECK-IM2C design review
==========================

The plan of the block was reviewed twice, the second time after the first
review's fixes had been folded in. Both reviews had only the requirements and
the plan, and worked concrete cases through it step by step: area and pins
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. They reasoned on the plan
alone, since nothing had been built or run.

Each finding that held is listed below with its severity, the fix in the
specification, and what covers it. Rows R1 to R17 come from the first review
and rows S1 to S6 are cases 1 to 6 of the second. Bench runs are named as
sign-off prints them. At commit ``50b6641`` (r08) the bench runs pass on the
RTL and, in the sign-off gate-level runs, on the synthesized and final
netlists. Where the table names a check that has not run, it says so.

Since the reviews, the build has changed three mechanisms of the plan:

- The command channels are four-phase handshakes with held data instead of
  toggles, and the capture request and capture done are held levels.
- The fence that was to place the shadow registers beside ``coef_bank`` was
  dropped, because it raised the overflow estimate at placement from about
  100 to 3,198.
- ``TAPS`` is 2.

These changes were later reviewed by reading against the requirements and the
specification, with the resets worked through the bus front on the way. That
review found no fault in the dropped fence or in ``TAPS`` 2, and four cases in
the bus front and the command channels, which are rows T1 to T4 at the end of
the table. Each was run as a directed case of ``test=bus`` on the design as it
stood (commit ``ba935cd``), where all four failed, and again after the fix.

Revision 1.1 (floorplan and the top of the rx_clk tree) was reviewed the same
way, by reading the requirements, the plan with its revision, the run records
of r09 and r10, the flow scripts, the constraints and the SRAM abstracts. Its
findings are rows D1 to D6. The revision was built as run r11, and the rows
give what the routed layout of r11 shows.

Revision 1.2 (a functional ECO on release 1.1's routed layout for bus
transfers to a domain in reset and for the random start state) was reviewed
by reading the requirements, the plan with its revision, the interface
document, the verification plan's open points, the records of r11 and r12,
the bus front, register file, handshake and capture RTL and the sign-off
configuration. Its findings are rows E1 to E6, and the rows give what the
ECO's build (run r13) shows.

Revision 1.2a (a clock change on the correction domain's latest branch, inside
the same ECO) was reviewed by reading the requirements, the plan, run r13,
release 1.1's clock records and the ECO's scripts and sign-off configuration.
Its findings are rows F1 to F6, and the rows give what run r14 shows.

Revision 1.2b (the clock check split into changes of the tree and coupling of
the ECO's own wires) was reviewed by reading the requirements, the plan, run
r14's record, the ECO's clock compare script and the pending list. Its
findings are rows G1 to G6, and the rows give what run r15 shows.

Revision 2.0 (a new layout of release 1.2's function, with one ``rx_clk`` mux
in place of the port buffer and the two domain muxes, to leave room under the
insertion limit) was reviewed by reading the requirements, the plan with its
revision, this review, the records of runs r09 to r15, the clock root RTL, the
constraints, the clock scripts and the scan stitching. Its findings are rows
H1 to H7. The rows give what runs r16 and r17 show: run r16 on layout b3 (the
builder's own tree) and layout b20 (the trees by region), run r17 on its
release run, whose layout (z1) adds a trunk buffer below each root gate,
halves the correction domain's larger regions and splits the builder's three
slowest nets. Release 2.0 is that layout. Its ``make signoff`` on a clean clone
of commit ``faab6e3`` (run r17) ends both ``rx_clk`` domains at 3.138 and
3.216 ns, with no detour on the 50 latest paths of any domain and the three
perturbed builds by 3.364 ns. The two domains' means lie 0.108 ns apart,
8 ps over the plan's 0.1 ns (row H5).

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 32 8 27 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Envelopes were popped once per accepted receive sample. A framer stall
       of about four samples overflowed the FIFOs, a short carrier gap or
       reference stop shifted the pairing for good, and carriers running
       before the first receive sample gave a pairing that depended on the
       receive start time.
     - serious
     - Pairing by time. The read side delivers on a fixed cadence whatever the
       receive stream does, the write side marks the first envelope of each
       run, and the read side primes again on that mark. ``out_buffer``
       absorbs the longest stated framer stall.
     - ``test=alignment,seed=1,tx_phase_ps=25`` and
       ``test=alignment,seed=2,tx_phase_ps=10826``: late receive start,
       framer stalls of 1 to 8 cycles with regular accepts checked and
       longer ones, carrier gaps of 1 to 4 samples, short reference and
       correction stops. Every run checks that the alignment spans at most
       two adjacent values.
   * - R2
     - An AHB transfer whose address phase met a control reset or stop
       completed as OKAY on release, so a write was lost and a read returned
       the reset value.
     - serious
     - ``ahb_front`` runs on ungated ``hclk`` with ``hresetn`` and answers
       such a transfer with a two-cycle ERROR.
     - ``test=bus,seed=1``: writes at each edge from before to after
       ``ctl_rst_n`` and ``ctl_stop`` change, both ways.
       ``test=resets,seed=1``: the first transfer after ``ctl_rst_n`` and
       ``hresetn`` rise. ``test=stops,seed=1``: a read of the stopped control
       domain and the first read after its restart.
   * - R3
     - After an odd number of writes, a control reset alone returned the
       toggle to 0 and the estimator took its held data again. A receiver
       behind a closed root gate could not acknowledge, and the bus stalled.
     - serious
     - Four-phase handshakes with held data. A reset of either end drives only
       its own level low, so it can withdraw a request but never raise one,
       and receivers sit on the ungated branch.
     - ``test=bus,seed=1``: control and estimator resets after three and four
       writes at six offsets, a write-1-to-clear held across a control reset,
       writes to a stopped estimator. ``test=resets,seed=1``: estimator,
       control and correction resets in each cycle of a command or read
       crossing.
   * - R4
     - A correction stop or reset during the shadow load dropped part of the
       set while the swap was still requested, so a mixed set stayed active
       for a whole update.
     - serious
     - The shadow set and its complete flag live in the estimator, and
       ``coef_bank`` copies the whole set in one cycle only while the flag is
       set and the correction domain runs.
     - ``test=swap,seed=1``: correction stops, correction resets and
       estimator resets at 0 to 20 cycles after a manual swap, checking that
       the active set is the old or the new one. No run resets a domain in
       each cycle of the solver's own shadow load.
   * - R5
     - ``ref_rst_n`` cleared the FIFO read side asynchronously in the running
       correction domain, so a multiplier register could take a mix of old
       and zero bits and the netlist simulation went unknown.
     - serious
     - A reset acts asynchronously only in its own domain and reaches another
       only through a synchronizer in that domain's clock.
     - ``test=resets,seed=1``: reference and correction resets in each cycle
       of an envelope crossing, on the RTL and on the synthesized and final
       netlists. The sign-off crossing check passes at r08.
   * - R6
     - IM2 coefficients enter four stages before the DC terms, so two samples
       per update took old IM2 and new DC terms.
     - serious
     - A set-select bit travels with each sample, and the DC terms of the two
       latest sets are kept.
     - Every run checks each corrected sample against the model.
       ``test=workload,seed=1`` and ``test=capture,seed=1`` check the samples
       around each automatic swap and ``SWAP_STAMP``.
   * - R7
     - Four carrier memories with five 60 um gaps need 2,219 um, more than the
       core width once standard cells fall below 0.44 mm2, which TAPS 2 gives.
     - serious
     - 30 um outer channels with the end macros turned (R180 west, MX east) so
       the outer side holds only four pins, and 60 um inner gaps, 2,159 um in
       all.
     - Floorplan check in CI (orientations, 60 um inner gaps, outer channels
       of at least 30 um). At r03 the outer channels are 68.2 um.
   * - R8
     - The correction root gate stays open for DC correction, so about 3,400
       of 5,900 flop equivalents stayed clocked at idle, against about 890
       that 15% allows.
     - serious
     - Lane clock gates on the IM2 path and its coefficients, closed once
       zeros have flushed.
     - ``test=idle,seed=1`` checks DC correction with the reference domain
       and the estimator stopped and no carrier active. The power ratio is
       10.75% at ss (5.19 / 48.30 mW) on the final netlist of r08, against
       15%.
   * - R9
     - With ``rx_clk`` in the correction band the farthest sink was 3.5 mm
       away, and the lower bound of insertion at ss was already 3.3 to
       3.5 ns.
     - serious
     - ``rx_clk`` enters on the west edge at the carrier-memory row's height,
       the Gram row moves west, trunks use met4 with a wide rule, and the
       budget is split into root, trunk and leaf.
     - Floorplan check in CI (``rx_clk`` beside the carrier-memory row, each
       clock root within 60 um of its pin). The clock report at r08 gives
       3.479 ns for the estimator but 3.562 ns for the correction domain,
       which misses the limit by 62 ps and is open.
   * - R10
     - Envelopes are unsigned and I/Q signed, so a 16x16 multiply-accumulate
       read 0xFFFF as -1.
     - minor
     - Signed 17x17 multiply-accumulators and 17x16 filter multipliers.
     - ``test=workload,seed=1``: carrier samples at full scale (one in 64,
       I at -32768 in one in 256), which drive envelopes to saturation, with
       receive samples of both signs and the coefficients checked bit for
       bit.
   * - R11
     - The Gram write lands three edges after the read address, not two, so a
       row read too soon after its update returns the old sum.
     - minor
     - Rows inner in the loop order, products formed two stages ahead, and a
       read-after-write distance of four cycles stated for mean removal and
       the solver.
     - Assertions at the Gram store's ports in ``gram_acc``, in the runs that
       accumulate (``test=workload,seed=1``, ``test=capture,seed=1``), and the
       bit-exact coefficients of those runs.
   * - R12
     - Mean removal G - S_i S_j / 512 needs more than 48 bits to be exact.
     - minor
     - The rounding is fixed in the interface document, and the model follows
       it bit for bit.
     - ``test=workload,seed=1`` and ``test=capture,seed=1``: ``SHADOW``,
       ``PIVOT`` and ``SAT`` of each solution against the model.
   * - R13
     - The plan had some SRAM pin sides wrong (``addr1[7:4]`` on the south,
       ``clk0`` on different sides of the two macros).
     - minor
     - Pin sides taken from the LEF into the floorplan.
     - Floorplan check in CI (macro orientations). Pin access is covered by
       the routed layout of r08, with 0 router violations, 0 DRC markers and
       LVS passing.
   * - R14
     - The SRAM address and mask pins allow only 0.04 ns of slew.
     - minor
     - Planned as a clkinv_8 or inv_16 within about 30 um of each pin. As
       built, the flow reads a copy of the SRAM Liberty without that limit,
       and the design's 0.75 ns transition limit applies there.
     - Sign-off holds the SRAM address and mask pins to the 0.75 ns design
       limit under ``[[timing.macro_pin]]``, and the electrical check passes
       at r08.
   * - R15
     - A pivot test against zero missed rank deficiency when the loading was
       0.
     - minor
     - Threshold pivot test, loading register that resets to a value other
       than zero, saturation with a status bit.
     - ``test=capture,seed=1``: two identical carriers with ``LOADING`` 0,
       ``PIVOT`` against the model.
   * - R16
     - Leaving shift mode with resets released could skip the reset
       synchronizers.
     - minor
     - Resets are held across every change of ``test_mode``, and
       synchronizer stages stay off the chains.
     - Scan shift simulation on the placed and final netlists, with its mode
       changes. ``test=scan_clock,seed=1``: every domain on
       ``scan_clk`` with the resets held across both changes of
       ``test_mode``. Floorplan check in CI: synchronizer stages off the
       chains.
   * - R17
     - ``est_stop`` in mid-update could push the update past 36,000 cycles.
     - minor
     - ``est_stop`` is honoured only between updates.
     - ``test=capture,seed=1``: twelve estimator stops during an update, with
       the update time checked against 36,000 cycles.
   * - S1
     - ``tx_clk`` edges near the pointer synchronizer's sampling point make
       pushes two cycles apart visible 3 and 1 cycles apart. Delivery at a
       fixed delay after each push paired samples with e0, e0, e2, e2 and
       moved the alignment by two cycles after a restart.
     - serious
     - Fixed. Delivery on a cadence from priming, with no per-push timing.
       Alignment is fixed while a carrier is primed and varies by at most one
       cycle between primings.
     - ``test=alignment,seed=1,tx_phase_ps=25``,
       ``test=alignment,seed=2,tx_phase_ps=10826`` and
       ``test=stops,seed=2,tx_phase_ps=30``, with ``tx_clk`` 25 or 30 ps
       after or 25 ps before the ``rx_clk`` edge. Every run checks that the
       alignment spans at most two adjacent values.
   * - S2
     - ``est_rst_n`` falling just before the copy edge cleared the complete
       flag asynchronously inside the setup window of about 400 copy
       enables, so part of the set could load.
     - serious
     - Fixed. The flag passes a two-flop synchronizer in the correction
       domain, and the shadow data is held four cycles after the flag is
       cleared.
     - ``test=swap,seed=1``: estimator resets at each of 0 to 20 cycles after
       a manual swap, on the RTL and both netlists. The sign-off crossing
       check passes at r08.
   * - S3
     - A missed sample slot during capture gave the estimator regressors
       rebuilt from the stored envelopes that differ from the filter's
       time-based taps, and a wrong fit was loaded as valid.
     - serious
     - Fixed. Capture restarts on any sample that is not consecutive, on a
       correction stop or reset, and when a carrier enters or leaves the
       primed state.
     - ``test=capture,seed=1``: receive gaps, a carrier gap and a correction
       stop during capture, and a correction reset while the block is read,
       each followed by a solution checked against the model.
   * - S4
     - A correction stop of a few cycles left extra envelopes in the FIFOs
       with no mark, overflow or underflow, so references arrived four cycles
       late until some later flush.
     - serious
     - Fixed. The read sides flush and prime again on each correction
       restart.
     - ``test=alignment`` runs: correction stops of 1 to 6 cycles.
       ``test=stops`` runs: correction stops of 1 to 12 cycles. Each corrected
       sample and the alignment span are checked.
   * - S5
     - Carrier shutdown stopped deliveries, so the older taps kept their last
       envelopes and added a false DC offset, and the lane gates never closed.
     - serious
     - Fixed. The delay line is cleared when its carrier returns to priming,
       so the lane flushes zeros and its gate closes.
     - ``test=capture,seed=1``: carrier shutdown with the receive stream
       running, each corrected sample against the model, and
       ``FIFO_STATUS``. That the lane gates close in idle is covered by the
       power ratio, 10.75% at ss at r08.
   * - S6
     - A source holding ``rx_tvalid`` high after a restart got two samples in
       consecutive cycles, one more than the one-in-two rate that the
       pipeline and the envelope cadence assume.
     - serious
     - Fixed. ``rx_tready`` is low in the cycle after each accepted sample,
       as the interface document states.
     - Every run checks ``rx_tready`` against the model in every cycle.
       ``test=workload,seed=1`` holds ``rx_tvalid`` high, and the
       ``test=alignment`` runs start the receive stream late with it held
       high.
   * - T1
     - The bus front ran on the bus reset but took the control reset's
       asynchronous assertion into the D inputs of ``hreadyout``, ``hresp``
       and ``hrdata`` with no synchronizer. A reset falling in the setup and
       hold window of an address phase could give OKAY with the write lost,
       a stray ERROR or a metastable bus output.
     - serious
     - Fixed. The front and the register file meet only through a
       four-phase handshake (``u_bus_command``), and the front decides OKAY
       or ERROR from its own registers and synchronizers. An address phase on
       the first edge after ``ctl_rst_n`` falls or later gets ERROR, and a
       transfer in progress gets OKAY only if the register file had answered
       it.
     - ``test=bus`` case a: the reset falls at 0.5 ns steps through every
       cycle of a write, an estimator read and a correction read.
   * - T2
     - The front left reset two ``hclk`` edges after ``hresetn`` rose, so the
       first two transfers were taken by the register file while the front
       still answered from reset (a read of ``ID`` returned 0).
     - serious
     - Fixed. The front is reset by ``hresetn`` directly, whose release
       AHB-Lite makes synchronous to ``hclk``, and its recovery and removal
       are timed as those of a bus input. An address phase on the first edge
       after the release is served.
     - ``test=bus`` case b: a read of ``ID`` and a write of ``CTRL`` on the
       first edge after releases at 0.5 ns steps, and ``hresetn`` falling in
       each cycle of three transfers.
   * - T3
     - The control gate could close only after a cycle with no address
       phase, so back-to-back transfers kept the domain running and got OKAY
       after the stop.
     - serious
     - Fixed. The front refuses new transfers from its own synchronizer of
       ``ctl_stop`` (ERROR from the third edge after it rises), and the gate
       closes once the register file and its channel are idle.
     - ``test=bus`` case c: continuous traffic with the stop rising in each
       of eight cycles, the gated control clock checked quiet during the stop.
   * - T4
     - A control reset cleared a command's request after the destination's
       synchronizer had shown it, and the command could still take effect
       with no acknowledge, against the rule that it was discarded.
     - minor
     - Fixed. A command that the destination's synchronizer has shown is
       held there and takes effect exactly once, unless the destination
       itself is reset first; the interface document states the rule.
     - ``test=bus`` case d: a control reset in each cycle, and an estimator
       or correction reset in each half cycle, of a ``SWAP``, ``START``,
       shadow write and ``FIFO_STATUS`` write-1-to-clear, against the
       model's command rule.
   * - D1
     - A held top built to the revision's depth list would put the estimator,
       which has no local gates, about 0.5 ns ahead of the correction domain.
       The common mean that the port budgets count from would then fall 0.23
       ns below the correction domain, and its port registers, the
       coefficient copy and the shift balance would lose that margin.
     - serious
     - Already handled. The held tops were dropped (run r11) and the tree
       builder balances every rx_clk sink together. The domain means are
       3.308 and 3.230 ns, 0.078 ns apart, and the port registers lie 0.004
       to 0.059 ns after the common mean of 3.272 ns.
     - ``make clock-report`` (each domain's mean) and ``make clock-geometry``
       (port registers against the common mean) on r11; sign-off's clocks
       check and ``make timing-classes`` at ss and ff in both modes in the
       release run.
   * - D2
     - A top held from the root gates down leaves the net below the mux to
       the builder. The ungated branch then either arrives about 1.6 ns early
       and releases resets early at ff, or is padded with chains of
       single-load cells as in r08.
     - serious
     - Fixed in release 2.0 (run r17). In release 1.1 the ungated branch arrives within
       its domain's range (3.232 to 3.356 ns correction, 3.286 to 3.319 ns
       estimator, r11), but through the builder's padding (five to ten
       single-load cells of about 0.2 ns). Two held delay cells in place of
       the gate stages (attempt v3) did not stop the padding and put the
       branch at 4.10 ns.

       Revision 2.0 designs the branch (H2). On layout b3 a held delay cell
       below each head set its delay, but it stayed fixed while the gated
       trees moved, so the perturbed builds' correction skew reached 0.88 to
       0.98 ns. The flow now grows the branch by region below a held buffer
       and balances it with the gated feeds of both ``rx_clk`` domains by held
       delay cells (layout b20: skews 0.567 and 0.548 ns, 0.54 to 0.63 ns in
       the perturbed builds). In release 2.0 the correction branch's 94
       sinks arrive at 2.962 to 3.138 ns (domain mean 2.955 ns) and the
       estimator's 42 at 2.925 to 3.012 ns (3.063 ns), with no padding of the
       builder's on the branch; the domains' skews are 0.552 and 0.556 ns.
       Release 1.1 and 1.2 keep the padding.
     - The clock report names each domain's ungated earliest and latest sink
       and every delay or padding cell on the branch (run r16, layout b3 and
       the spread builds). Removal at ff in ``make timing-classes`` (+0.108
       and +0.312 ns on the routed candidate b20, +0.104 and +0.293 ns in
       run r17's release run).
   * - D3
     - The 3.30 ns aim is 0.2 ns under the limit, while single builder runs
       moved by up to 0.3 ns, so arrangements compared once each cannot be
       ranked finely.
     - minor
     - Already handled in part. The arrangements were compared at one thread
       count to global routing and routed. The chosen one came out the same
       at four and eight threads, but small floorplan changes moved the
       correction domain from 3.41 to 3.84 ns. The aim is missed (3.497 ns).
     - runs r11 (a2d at four and eight threads, a2e, a2h, a2i).
   * - D4
     - A capture memory's ``clk0`` and ``clk1`` sit at opposite corners (818
       um apart on the 1 KB macro, 1,028 um on the 2 KB), so they cannot be
       brought together.
     - minor
     - Fixed. The side columns group the correction clock pins on the inner
       side of the west column and turn the east column's memories so that
       their nearer clock corners face the pin.
     - floorplan check (orientations); ``make clock-geometry``.
   * - D5
     - Port 1's read address has pins on the port-0 edge (``addr1[7:4]`` on
       the 1 KB macro), so that edge needs a channel.
     - minor
     - Fixed. Every macro edge has a channel: 40 um at the die edges, 50 um
       or more between macros, with soft blockages over the inner ones.
     - floorplan check (channels), sign-off's routing and electrical checks.
   * - D6
     - The revision both kept the test ports' side and moved ``scan_clk``.
     - minor
     - Fixed. ``scan_clk`` stays on the south edge with the test ports.
     - floorplan check (pin sides).
   * - E1
     - The revision kept ``FIFO_STATUS`` and the writes of ``CTRL`` and
       ``LOADING`` in the register file, although it sends them to the
       correction domain and the estimator. With ``cor_rst_n`` low a read of
       ``FIFO_STATUS`` still returned 0 with OKAY, and a write of
       ``CTRL.AUTO`` with ``est_rst_n`` low fell under two rules.
     - serious
     - Fixed. Only ``ID``, the reads of ``CTRL`` and ``LOADING`` and the
       unmapped addresses stay with the register file. Every other register
       belongs to the domain that serves it, and a transfer to it gets ERROR
       while the register file sees that domain in reset, with the copies
       unchanged (interface document, section *Transfers to a domain in
       reset*).
     - Bus case e, class trials: every register class read and written with
       each domain alone and both in reset. They fail on release 1.1's RTL
       and pass on the patched RTL.
   * - E2
     - A read forwarded before the register file saw the reset and then
       withdrawn by the channel completed with OKAY and 0, for example a read
       of ``SHADOW[3]`` with ``est_rst_n`` falling the cycle after its
       address phase.
     - serious
     - Fixed. A withdrawn or refused read is answered with the error flag,
       which the bus handshake carries back as a 33rd bit, and the front
       gives the two-cycle ERROR. The interface document gives the window's
       edges in terms of the register file's view of the reset, with the
       measured pin edges beside them.
     - Bus case e, reset edge sweep: a fall and a rise of each domain reset in
       every ``hclk`` cycle of a read and a write, judged by the window rule.
       It fails on release 1.1's RTL and passes on the patched RTL.
   * - E3
     - New flops of the ECO would stay off the scan chains, which the
       floorplan and scan check fails.
     - serious
     - Fixed. The netlist mirror swaps the one new flop
       (``u_bus_command.held_return[32]``) for its scan twin and puts it on
       the control chain behind ``held_return[3]``, which shares its clock.
       The chain report is written again, and placement repairs shift hold
       on the ECO's cells.
     - ``make eco-check-floorplan`` (chains traced in the ECO's layout
       against its chain report), ``make eco-scan-sim`` on the ECO's final
       netlist, shift hold in sign-off's slack check.
   * - E4
     - The incremental route can move clock trunks, which the frozen
       clock-tree comparison does not see, while the correction domain met
       its insertion limit by 3 ps.
     - serious
     - Fixed. Every clock net is held as a special net while the ECO routes
       and comes back with its own wires, and the branch to the filter's
       total gate is moved to a nearer node of the tree (F1 to F6). The
       correction domain's latest sink is 3.417 ns (a macro), the sum
       registers 3.376 to 3.387 ns. The clock check judges sinks by class
       (G1 to G5). In r14 it failed on 48 sinks moved 5.3 to 10 ps by the
       functional ECO's wires, under a rule that did not tell coupling from
       a change of the tree. In r15 the same 48 sinks move 7.1 to 9.3 ps
       against the branch-only reference, each with its path's capacitance
       up by 3.3 to 4.6 fF, and pass as coupling. No held clock net changes
       beyond the branch stage's record and the new register's joint.
     - ``make eco-clock-check`` in runs r14 and r15.
   * - E5
     - One random start per test added to sign-off's bench would break both
       of its bounds (twelve runs, 40 s).
     - serious
     - Fixed. Sign-off's bench keeps twelve entries, six of them from a
       random start that failed before the bench fix, and every run goes
       from eight random starts beside the zero start in the project's own
       runs.
     - ``make eco-sim-random`` (108 runs), sign-off's bench check of
       release 1.2 (twelve runs, about 15 s).
   * - E6
     - Committed views replaced by the ECO's would fail release 1.1's
       comparison of its views.
     - minor
     - Fixed. The comparison is in the ECO's configuration, against the
       views that ``make eco-handoff`` writes. Release 1.1's configuration no
       longer compares views, and its views are written by ``make handoff``
       from a checkout of its commit.
     - The ``rebuilt`` check of the ECO's configuration, and release 1.1's
       run without it.
   * - F1
     - Both ends of the changed branch sat on nets that the ECO holds, and the
       ECO's layer rule would have put the branch on met1 and met2. The old
       parent would keep the wire that lands on the branch's pin, and a tap
       on a held net would stay open or be routed by the ECO.
     - serious
     - Fixed. The branch stage takes off the 10 shapes (402 um) that served
       only the cut pin and writes the old parent's wire back, draws the tap
       as a via, a 2.6 um met3 stub and a via stack into the trunk's own
       wire, and leaves only the new net to the router, on met3 and met4 with
       the clock rule. Both changed nets are held as special nets while the
       ECO routes.
     - The branch's stages in run r14 (new net 99 um, met3 85 um and met4
       20 um), sign-off's LVS, and ``make eco-clock-paths``.
   * - F2
     - The ECO's clock check failed any domain whose figures moved by more
       than 5 ps, so any fix of the branch would have stopped the ECO.
     - serious
     - Fixed. The check compares sinks one by one: the branch against the aim
       and the limit, the old parent's sinks never later, the new parent's and
       the new flop's leaf within 5 ps of their node's shift, every other
       sink within 5 ps. It fails today on 48 other sinks (see E4).
     - ``make eco-clock-check``, and ``make eco-clock-check-probes``, which
       shows it failing on a sink outside the branch moved by 6 ps.
   * - F3
     - Every tap adds load to a node of the domain, and a tap on the root
       gate's output would move every gated correction sink by about 24 ps.
     - serious
     - Fixed. The tap is a clkbuf_4 on the trunk two inversions below the
       root gate, with the clkbuf_8 of the branch behind it. It adds 5 fF to
       the trunk, and the sinks under it move 4 to 8 ps. The old parent loses
       83 fF and its 8 sinks arrive 0.153 ns earlier. The rx_clk means are
       0.083 ns apart.
     - The clock check's lists, and ``make eco-timing-classes`` at ss and ff.
   * - F4
     - A branch of the wrong sense passed the clock report, which took the
       earlier of the rise and fall arrivals at each pin.
     - minor
     - Fixed. The branch stage checks for an even number of inversions from
       the root gate, and the clock report fails any sink whose rising edge
       comes from the clock pin's falling edge. Release 1.1 has none.
     - ``make eco-clock-check-probes`` (the branch buffer swapped for an
       inverter gives 40 sinks on the falling edge), and sign-off's
       gate-level stop and restart run.
   * - F5
     - The ECO's only hold repair ran at placement on estimates, before the
       branch was routed.
     - minor
     - Fixed. The moved sinks' paths are timed on the routed and extracted
       layout before fill, at ss and ff in both modes. The worst hold is
       0.115 ns, so no second pass was needed.
     - ``make eco-moved-timing``, ``make eco-timing-classes`` and sign-off's
       slack check.
   * - F6
     - Adding or moving clock buffers contradicted "no cell of release 1.1
       moves", and the exceptions named only added or resized cells.
     - minor
     - Fixed. No release cell moves or changes size. The tap goes into the
       room of two fill cells, and the exceptions name it and the rewired
       ``clkbuf_leaf_2__2756_``.
     - Sign-off's frozen check (clock tree, placement).
   * - G1
     - A shift with no physical cause could pass as coupling, since the rule
       listed aggressors without tying them to the shift. A sink given 6 ps
       in a copy of the listing passed on a path with some coupling.
     - serious
     - Fixed. A branch-only reference (release 1.1 with only the branch
       stage, routed and extracted as the ECO is) gives each sink's arrival
       without the functional change. The functional ECO's shift is the ECO
       arrival minus that, with its sign, and a shift over 5 ps passes as
       coupling only when the extracted capacitance of the sink's clock path
       changes by 0.1 fF or more with the same sign.
     - Run r15: the branch-only layout is within 0.8 ps of r12 outside the
       branch and its parents. ``make eco-clock-check-probes`` rejects a
       sink given 6 ps on a path whose capacitance moved by 0.01 fF.
   * - G2
     - A rule that fails on any changed shape or pin of a held clock net
       fails every correct ECO, and exempting the changed nets would leave
       the 1.8 mm trunk and its 2,954 sinks unchecked.
     - serious
     - Fixed. Every clock net of the ECO and of the branch-only layout is
       compared shape by shape and pin by pin with release 1.1, and may
       differ only by the lines that the branch stage records (the cut pin,
       ten removed shapes, the tap pin and five stub shapes) and by the new
       register's pin with its joint. The ECO's own nets keep to met1 and
       met2, so none takes a track beside a held met3 or met4 clock wire.
     - Run r15: no held clock net changed beyond the record, the joint is 5
       shapes (14.5 um). The check rejects a held leaf lengthened by 3 um in
       a copy of the layout.
   * - G3
     - 15 ps was given as a hold margin, which it is not, and as a bound it
       sat inside the spread of routings (7 to 13 ps in r14, up to 19 ps in
       r13), so the release would have passed or failed on routing noise.
     - serious
     - Fixed. 15 ps is written in the check and the verification plan as a
       detector limit for an ECO net laid along a clock wire, and the timing
       step guards hold and setup. The ECO's stages run at 8 threads
       whatever the session's thread count, so that the release run gives
       the recorded routing.
     - Run r15's release run, whose clock check equals the recorded one.
   * - G4
     - The timing step checked hold only on the paths that moved sinks
       launch, while a sink that moves later loses hold on the paths it
       captures, its scan predecessor's included.
     - minor
     - Fixed. Every sink moved by more than 1 ps (3,117 in r15) has both
       sides of its paths timed, hold at ff and setup at ss in both modes,
       on release 1.1 and on the routed ECO before fill.
     - ``make eco-moved-timing`` in run r15 (worst hold +0.098 ns, worst
       setup +1.013 ns), and ``make eco-moved-timing-probe``, which shows it
       failing on 1 ns of hold uncertainty at one moved sink.
   * - G5
     - A sink made earlier by a removed net had no aggressor and would have
       failed as a change of the tree.
     - minor
     - Fixed. Removed nets count as aggressors, and every shift is judged
       with its sign against the branch-only layout.
     - The clock check's aggressor lists in run r15 (for example net9099,
       removed, -0.38 fF on clknet_leaf_0__2755_).
   * - G6
     - A keep-out beside held clock wires cannot hold for the new
       register's clock pin or the tap, which must join held clock wiring.
     - minor
     - Fixed in run r15's attempt, which applied the keep-out to the ECO's
       signal cells and repair buffers only. The attempt did not lower the
       shifts and was not kept (see the run record).
     - Run r15's placement log of the attempt (209 keep-out areas, one
       exempt register).
   * - H1
     - The detour rule compared each driver's whole routed net with the step
       to its next load. r12's trunk ``clknet_leaf_0__2756_`` (1,822 um of
       net against a 138 um step) read as a detour although it serves 2,954
       sinks, while the 400 um net in r14 that fed only the total gate's
       branch, with the gate 75 um from the trunk, read 793 against 421 um
       and passed.
     - serious
     - Fixed in run r17. The clock report now measures each stage from its
       driver to the path's own load, and over the 50 latest sinks of each domain it fails a
       path whose summed direct steps exceed the sink's distance from the pin
       by more than 500 um. On r12 it rejects the latest correction path
       (``u_filter.total[1]``, 1,906 um of steps to a sink 764 um from the
       pin, 1,672 um of them up to the total gate) and not the trunk's own
       stage (142 um routed against 142 um direct). It rejects 91 of r12's
       200 paths.

       Layout b3 of run r16 fails the rule on 26 paths, none in the control
       domain:

       - reference, 4: ``u_env_fifo2`` write entries, 535 to 563 um over,
       - correction, 10: seven sum registers behind the total gate (510 to
         643 um) and three capture request synchronizer registers (565 to
         616 um),
       - estimator, 12: the four ungated synchronizers beside the pin (868
         to 921 um), reached through the ungated tree's first node 450 um
         north, and eight ``gram_acc.ref_read_data`` registers (1,598 to
         1,655 um).

       The builder starts every tree at the middle of its sinks. The
       correction trunk runs 631 um north of the pin before it branches, the
       estimator's 703 um and then 423 and 1,065 um. Sinks between the pin and
       that node, and sinks clustered with far ones, pay for the trunk twice.

       Tried in r16 and not kept: a held clkbuf_16 feeding the correction
       domain's 14 local gates (b5, the builder put two inverters ahead of it
       and the domain ended at 3.504 ns), a held chain of two delay cells from
       each head to the four synchronizers (b6, the whole tree changed, skew
       0.817 ns and 45 detours), regional feeds with the builder growing each
       region alone (b8 and b9, 104 detours, correction skew 1.558 ns, because
       each region's tree again starts at its centre), and moving each
       detour's branch onto an earlier node after the tree (b10, 96 moves,
       correction 5.98 ns, since the moved branches were not buffered again).
       The flow now grows the trees by region (layout b20): below each root
       gate, each ``rx_clk`` head, the reference root gate and the control
       mux, the builder's tree is taken down, every clock gate and every
       k-means region of the other sinks is fed from a driver beside the
       start, the builder grows only the feeds and the regions, and held delay
       cells at the drivers balance them. The reference, estimator and control
       domains have no detour path left. Still open: six correction paths to
       the capture block's request synchronizer and ``ref_mem_csb0``
       registers, 789 to 870 um over, whose feeds the builder buffered with
       two hops of 800 to 950 um that do not head for the region's feed.
       Held repeater lines every 450 um in their place (b14, b21) were slower
       (4.07 ns).

       Run r17 found the six paths on the near side of one large region
       (350 x 395 um, its centre 290 um north of the capture request
       synchronizer), with straight feed lines. Halving such regions removed
       them but added heads and moved the latest sinks later (layouts e2 to
       e5, x3). A layout with a trunk buffer below each root gate and no
       halved regions (x4) passed the rule only because those paths were just
       earlier than the 50 latest, and a small later change brought four back
       (x7, 882 um). Release 2.0's layout (z1) halves the correction domain's
       gated regions where the estimate from start through centre to sink
       exceeds 450 um (8 regions in place of 4). Its 50 latest paths of every
       domain pass the rule, the largest excess 298 um (correction), 370 um
       (reference), 310 um (estimator) and 291 um (control). Weak point: over
       every sink, not only the 50 latest, 396 paths still run more than 500 um
       over (204 correction, up to 1,480 um to the receive memory's
       ``clk0``; 106 estimator; 86 reference), near-side sinks and macro
       pins among them; they arrive earlier than the 50 latest (a scratch
       copy of the report, run r17).
     - ``make clock-report`` (detour lines) on r12, on layouts b3 and b20
       and in run r17's release run, and ``make clock-detour-probe``, which
       passes (the report fails on r12 with the total gate's path as a
       detour). A scratch copy of the report over every sink (run r17) gave
       the count of the weak point.
   * - H2
     - The ungated branch is not as deep as the gated tree. With the port
       buffer gone, a tied-on clock gate would bring the ``rx_clk``
       synchronizers, 40 to 80 um from the pin, in at about 1.1 ns against
       gated means of about 3.08 and 3.00 ns, 1.9 ns early under a 0.6 ns skew
       limit, and the builder padded on top of held cells before (r09 A5,
       r11 v3).
     - serious
     - Fixed in design. First, on layout b3, a held delay cell below each
       head stood for the root gate and the gated tree's extra depth
       (correction clkdlybuf4s25_1, 0.575 ns, estimator clkdlybuf4s50_2,
       0.974 ns), sized from the routed clock paths. The first sizes put the branches about 0.2 ns before
       their gated means, and two clkdlybuf4s50_2 each put them 0.9 ns late.
       After the main tree the builder's cells on the ungated branch are taken
       out and the branch's tree is built alone below the delay cell, because
       the builder counted each held cell as one level and padded below it
       with detours of up to 2.1 ns. In layout b3 the correction branch's 94
       sinks arrive at 2.880 to 2.921 ns (gated mean 2.902 ns) and the
       estimator's 42 at 2.997 to 3.040 ns (domain mean 2.858 ns). The cells
       stayed fixed while the gated trees moved in the perturbed builds, so
       the flow now grows each ungated branch by region below a held buffer
       and balances it in one group with both domains' gated feeds. On b20
       the correction branch arrives at 3.068 ns and later (domain mean
       3.061 ns) and the estimator's at 3.079 ns and later (3.138 ns), and the
       perturbed builds' skews stay at 0.54 to 0.63 ns.
     - The clock report's ungated-branch lines (layouts b3 and b20). Removal
       at ff is covered by ``make timing-classes``, which times it from the
       ungated branches' synchronizers: on the routed candidate b20 (clean
       ``make signoff`` of commit ``c4b2b4e``) it passes with +0.108 ns on
       the correction reset tree and +0.312 ns on the estimator's, and in
       run r17's release run with +0.104 and +0.293 ns. There the correction
       branch arrives at 2.962 to 3.138 ns (domain mean 2.955 ns) and the
       estimator's at 2.925 to 3.012 ns (3.063 ns).
   * - H3
     - With one mux for both ``rx_clk`` domains, nothing on an ungated path
       told the domains apart. The estimator's latest sink at r12
       (``u_est_command.held_return[4]``, 3.319 ns, ungated) would trace back
       only to the shared mux, so walks started at each wrapper's mux would
       fail, a walk from the shared mux would take the estimator into the
       correction domain, and scan stitching could put that flop on a
       correction chain.
     - serious
     - Fixed. Each ``rx_clk`` wrapper holds its root gate and a head of its
       own below the shared mux. ``domain_roots`` in the clock scripts gives
       every walk those two pins (the mux output for the other domains and on
       a release 1.x layout), and the clock report, clock paths, clock
       geometry, timing classes and floorplan check start from them. Scan
       stitching stops at the first cell inside a wrapper, the gate or the
       head, and never reaches the shared mux. On the new layout's tree the
       walks find 3,096 correction and 2,661 estimator sinks, 94 and 42 of
       them ungated, and every register clock pin lies on a domain tree.
     - ``make check-floorplan-probe``: on run r16's placed design, a copy
       with ``u_est_command.acknowledge`` (ungated estimator) on correction
       chain 2 and a correction flop on chain 5 fails the floorplan check on
       exactly those two flops.
   * - H4
     - A second thread count measures no spread, since r11 and r12 came out
       the same at four and eight threads, while small floorplan changes moved
       the correction domain by 0.4 ns (r12) and a larger synchronizer region
       by 0.6 ns (r09).
     - serious
     - Fixed in run r17. ``make spread`` builds the kept layout again three
       times (a register added on a correction leaf, the ``rx_clk`` synchronizer
       region one row higher, another placement start), routes each and sets
       the four clock reports side by side (table below). Layout b3 meets the
       aim, but the register build ends at 3.424 ns in the correction domain
       (``u_env_fifo1.u_read.reset_age[0]``), over 3.40 ns. There the builder
       put the domain's 14 local gates at the fifth to seventh level of its
       tree instead of the second, their clock pins 0.55 ns later, and the
       whole tree three levels deeper. The ``tx_clk`` tree, whose sinks did
       not change, moved by 0.2 ns as well. The perturbed builds have 77,
       65 and 84 detour paths. With the trees by region (b20, second table
       below) the register and rows builds end by 3.263 ns with their skews
       under 0.6 ns, but the other placement start puts the estimator at
       3.465 ns (``u_solver.u_core.u_multiplier.partial_high[25]``), so the
       spread still fails.

       In the perturbed builds of r17's first layouts the balance target was
       set by the capture gate's tree from the builder's first run, 3.04 ns in
       one placement and 3.33 to 3.53 ns in others. Splitting every slow
       builder net loaded the first stages below the local gates and made it
       worse (layouts x2 and e6, up to 3.67 ns). With the trunk buffer and the
       split only on the three slowest nets, release 2.0's perturbed builds
       end at 3.249, 3.144 and 3.364 ns (correction) and 3.252, 3.218 and
       3.302 ns (estimator), and ``make spread`` passes. The seed build's
       correction skew is 0.639 ns; the spread table judges insertion only,
       as the plan sets it, and the kept layout's skews are 0.552 and
       0.556 ns.
     - ``make spread`` on layouts b3 and b20 (both fail) and in run r17's
       release run (passes), and the spread tables below and in runs r16's
       and r17's records.
   * - H5
     - The aim's base did not add up. Release 1.2 less the port buffer gives
       3.185 and 3.087 ns, but a new layout has no ECO tap, so the total
       gate's branch starts from r12's 3.497 ns, 3.265 ns without the buffer,
       35 ps under the aim, and the ungated sinks do not share the gated root.
     - minor
     - Bases given; the plan's bound of 0.1 ns between the two ``rx_clk``
       means, missed by 8 ps in release 2.0, is met in release 2.1 (0.052
       ns, run r18). In release 1.2 every gated ``rx_clk`` sink started with
       1.013 ns of root (port buffer 0.232 ns, mux 0.317 ns, root gate
       0.464 ns), and the new root has no port buffer. In layout b3 the
       ``rx_clk`` domains end at 3.080 ns (correction,
       ``u_capture.ref_mem_csb0[1]``) and 3.040 ns (estimator, the ungated
       ``u_est_command.engaged``) against release 1.2's 3.417 and 3.319 ns.
       Their means are 2.902 and 2.858 ns, 0.044 ns apart. The total gate's
       branch is no longer the latest, but seven of its sum registers are
       detour paths, so it stays tied to H1. With the trees by region (b20)
       the domains end at 3.232 and 3.282 ns, their means 3.061 and 3.138 ns,
       and the total gate's registers are no detour paths. Release 2.0 (run
       r17) ends them at 3.138 ns (correction, the ungated
       ``u_env_fifo2.u_read.g_write_sync[3].u_sync.stage[0]``) and 3.216 ns
       (estimator, ``u_solver.u_core.multiplicand[29]``), means 2.955 and
       3.063 ns, 0.108 ns apart: 8 ps over the plan's 0.1 ns, which is not
       met. The balance aligns each feed's latest sink, and the estimator's
       regions are deeper on average than the correction lanes' trees. The
       port budgets that the bound protects pass in sign-off (rx_clk port
       registers within 0.172 ns of their mean, limit 0.5 ns), and so does
       hold at ff. The root to the trunk buffer's output takes 1.03
       to 1.06 ns (mux 0.358, root gate 0.347 to 0.353, trunk 0.325 to
       0.346 ns). Release 2.1 (run r18) ends them at 3.044 and 3.037 ns,
       means 2.902 and 2.954 ns, with every builder cell on a feed line
       made the largest of its kind.
     - ``make clock-report`` and ``make clock-paths`` on layouts b3 and b20
       and in the release runs of r17 and r18, against r12 and r15.
   * - H6
     - The block's port checks count every ``rx_clk`` budget from the mean
       arrival at the port registers, so a uniform shift of the tree cancels
       there. It shows only in the hand-off model, where setup of
       ``rx_tdata`` to the pin grows and clock-to-output of ``cor_tdata``
       shrinks by about the port buffer's 0.23 ns.
     - minor
     - Fixed. The hand-off check sets the functional models of every corner
       beside release 1.2's, read from commit ``b34ca2d``: ``rx_clk``
       insertion, setup and hold of ``rx_tdata`` and ``rx_tvalid``, and
       clock-to-output of ``cor_tdata`` and ``cor_tvalid``. It judges no
       shift, which sign-off's port budgets do, and fails on a missing
       figure. On the candidate b20 of run r16 at ss, the latest ``rx_clk``
       insertion goes from 3.495 to 3.286 ns, setup of ``rx_tdata`` grows by
       0.478 ns and clock-to-output of ``cor_tdata`` shrinks by 0.128 ns
       (tt +0.254 and -0.059 ns, ff +0.154 and -0.043 ns). The insertion falls
       by 0.21 to 0.24 ns, and the rest of the setup change comes from the
       new layout's port paths, which the report does not split (on layout
       b2 setup grew by 0.445 ns). In release 2.0 (run r17) the latest
       insertion goes from 3.495 to 3.266 ns, setup of ``rx_tdata`` grows by
       0.650 ns, and the latest ``cor_tdata`` bit leaves 0.170 ns later
       (the earliest 0.154 ns earlier), since the new layout's output paths
       differ. The integration notes give the table.
     - The hand-off check's port shift report (layouts b2 and b20, and run
       r17's release run).
   * - H7
     - The flow held only the port buffer's output net, which goes with the
       buffer, and r09 found the builder adding a clkbuf_4 of 0.210 ns on a
       free net into the muxes.
     - minor
     - Fixed. The pin's net to the mux and the mux's net to the two root
       gates and two heads are both held before the tree is built. With only
       the pin's net held, run r16's first build got three buffers (0.73 ns)
       from the builder ahead of the heads. The mux
       (0.35 ns at ss on four pins and about 50 um) is the first cell after
       the pin on every ``rx_clk`` path.
     - ``make clock-paths`` on layout b3 (the mux first on every ``rx_clk``
       path).

.. list-table:: Spread of layout b3, run r16 (insertion max / skew, ns, ss with OCV)
   :header-rows: 1

   * - domain
     - kept
     - register
     - rows
     - seed
   * - correction
     - 3.080 / 0.444
     - 3.424 / 0.983
     - 3.332 / 0.881
     - 3.093 / 0.520
   * - estimator
     - 3.040 / 0.537
     - 3.286 / 0.598
     - 3.378 / 0.655
     - 3.124 / 0.584
   * - reference
     - 2.265 / 0.456
     - 2.459 / 0.428
     - 2.616 / 0.462
     - 2.443 / 0.480
   * - control
     - 2.031 / 0.162
     - 1.905 / 0.149
     - 2.112 / 0.210
     - 1.885 / 0.142

The kept layout must end both ``rx_clk`` domains by 3.30 ns and no perturbed
build by 3.40 ns. The spread table judges insertion only. The correction skew
of the register and rows builds (0.983 and 0.881 ns) is over the 0.6 ns limit
as well, because the ungated branch's delay cell stays fixed while the gated
tree moves (D2), and so is the rows build's estimator skew (0.655 ns).

.. list-table:: Spread of layout b20, run r16 (insertion max / skew, ns, ss with OCV)
   :header-rows: 1

   * - domain
     - kept
     - register
     - rows
     - seed
   * - correction
     - 3.232 / 0.567
     - 3.181 / 0.542
     - 3.195 / 0.568
     - 3.372 / 0.562
   * - estimator
     - 3.282 / 0.548
     - 3.263 / 0.569
     - 3.250 / 0.552
     - 3.465 / 0.628
   * - reference
     - 2.516 / 0.521
     - 2.471 / 0.317
     - 2.551 / 0.471
     - 2.526 / 0.434
   * - control
     - 1.857 / 0.287
     - 1.825 / 0.290
     - 1.888 / 0.289
     - 1.784 / 0.303

.. list-table:: Spread of release 2.0, run r17's release run (insertion max / skew, ns, ss with OCV)
   :header-rows: 1

   * - domain
     - kept
     - register
     - rows
     - seed
   * - correction
     - 3.138 / 0.552
     - 3.249 / 0.548
     - 3.144 / 0.554
     - 3.364 / 0.639
   * - estimator
     - 3.216 / 0.556
     - 3.252 / 0.549
     - 3.218 / 0.505
     - 3.302 / 0.591
   * - reference
     - 2.674 / 0.462
     - 2.613 / 0.453
     - 2.565 / 0.358
     - 2.670 / 0.571
   * - control
     - 1.923 / 0.378
     - 1.834 / 0.270
     - 1.911 / 0.307
     - 1.793 / 0.297

.. list-table:: Spread of release 2.1, run r18's release run (insertion max / skew, ns, ss with OCV)
   :header-rows: 1

   * - domain
     - kept
     - register
     - rows
     - seed
   * - correction
     - 3.044 / 0.458
     - 3.231 / 0.490
     - 3.215 / 0.535
     - 3.240 / 0.533
   * - estimator
     - 3.037 / 0.442
     - 3.269 / 0.496
     - 3.239 / 0.496
     - 3.222 / 0.533
   * - reference
     - 2.484 / 0.372
     - 2.566 / 0.462
     - 2.513 / 0.386
     - 2.500 / 0.371
   * - control
     - 1.807 / 0.276
     - 1.868 / 0.325
     - 1.823 / 0.291
     - 1.869 / 0.306
