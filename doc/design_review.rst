WRYNECK-IM2C design review
==========================

The plan of the block was reviewed twice, the second time after the first
review's fixes had been folded in. Both reviews had only the requirements and
the plan, and worked concrete cases through it step by step: area and pins
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. They reasoned on the plan
alone, since nothing had been built or run.

Each finding that held is listed below with its severity, the fix now in the
specification, and the test or run that covers it. Rows R1 to R17 come from
the first review and rows S1 to S6 from the second. The covering runs are
named as in the verification plan. None of them has run yet, so the table
records what each case is covered by, not a result.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 36 8 30 20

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
     - ``test=framer``, ``test=carriers``, each asserting that the alignment
       repeats within one cycle
   * - R2
     - An AHB transfer whose address phase met a control reset or stop
       completed as OKAY on release, so a write was lost and a read returned
       the reset value.
     - serious
     - ``ahb_front`` runs on ungated ``hclk`` with ``hresetn`` and answers
       such a transfer with a two-cycle ERROR.
     - ``test=ahb``, transfers in every cycle around ``ctl_rst_n`` and
       ``ctl_stop`` and in the first cycle after release
   * - R3
     - After an odd number of writes, a control reset alone returned the
       toggle to 0 and the estimator took its held data again. A receiver
       behind a closed root gate could not acknowledge, and the bus stalled.
     - serious
     - Both ends of a handshake are cleared when either is reset, held data
       is kept, and receivers sit on the ungated branch.
     - ``test=handshake``, each end reset alone in each phase, after odd and
       even write counts
   * - R4
     - A correction stop or reset during the shadow load dropped part of the
       set while the swap was still requested, so a mixed set stayed active
       for a whole update.
     - serious
     - The shadow set and its complete flag live in the estimator, and
       ``coef_bank`` copies all 26 values in one cycle only while the flag is
       set and the correction domain runs.
     - ``test=swap``, stops and resets of the correction and estimator
       domains in every cycle of a load and copy
   * - R5
     - ``ref_rst_n`` cleared the FIFO read side asynchronously in the running
       correction domain, so a multiplier register could take a mix of old
       and zero bits and the netlist simulation went unknown.
     - serious
     - A reset acts asynchronously only in its own domain and reaches another
       only through a synchronizer in that domain's clock.
     - ``test=resets`` and ``test=random_start`` at random phases against the
       other clocks, on RTL and on the routed netlist
   * - R6
     - IM2 coefficients enter four stages before the DC terms, so two samples
       per update took old IM2 and new DC terms.
     - serious
     - A set-select bit travels with each sample, and the DC terms of the two
       latest sets are kept.
     - ``test=workload``, model check of the samples around each swap and of
       ``SWAP_STAMP``
   * - R7
     - Four carrier memories with five 60 um gaps need 2,219 um, more than the
       core width once standard cells fall below 0.44 mm2, which TAPS 2 gives.
     - serious
     - 30 um outer channels with the end macros turned (R180 west, MX east) so
       the outer side holds only four pins, and 60 um inner gaps, 2,159 um in
       all.
     - floorplan check, recomputed after the first synthesis
   * - R8
     - The correction root gate stays open for DC correction, so about 3,400
       of 5,900 flop equivalents stayed clocked at idle, against about 890
       that 15% allows.
     - serious
     - Lane clock gates on the IM2 path and its coefficients, closed once
       zeros have flushed.
     - power-ratio script with the ``test=idle`` and ``test=workload``
       activity
   * - R9
     - With ``rx_clk`` in the correction band the farthest sink was 3.5 mm
       away, and the lower bound of insertion at ss was already 3.3 to
       3.5 ns.
     - serious
     - ``rx_clk`` enters on the west edge at the carrier-memory row's height,
       the Gram row moves west of centre, trunks use met4 with a wide rule,
       and the budget is split into root, trunk and leaf.
     - skew and insertion script at the first clock tree, per domain
   * - R10
     - Envelopes are unsigned and I/Q signed, so a 16x16 multiply-accumulate
       read 0xFFFF as -1.
     - minor
     - Signed 17x17 multiply-accumulators and 17x16 filter multipliers.
     - ``test=workload`` with saturated envelopes and full-scale negative I/Q
   * - R11
     - The Gram write lands three edges after the read address, not two, so a
       row read too soon after its update returns the old sum.
     - minor
     - Rows inner in the loop order, products formed two stages ahead, and a
       read-after-write distance of four cycles stated for mean removal and
       the solver.
     - assertion on the Gram store, active in each run that accumulates
   * - R12
     - Mean removal G - S_i S_j / 512 needs more than 48 bits to be exact.
     - minor
     - The rounding is fixed in the interface document, and the model follows
       it bit for bit.
     - ``test=workload``, bit-exact comparison of the coefficients
   * - R13
     - The plan had some SRAM pin sides wrong (``addr1[7:4]`` on the south,
       ``clk0`` on different sides of the two macros).
     - minor
     - Pin sides taken from the LEF into the floorplan.
     - floorplan check of macro pin access
   * - R14
     - The SRAM address and mask pins allow only 0.04 ns of slew.
     - minor
     - A clkinv_8 or inv_16 within about 30 um of each pin, tried before any
       listed exception.
     - electrical check of sign-off
   * - R15
     - A pivot test against zero missed rank deficiency when the loading was
       0.
     - minor
     - Threshold pivot test, loading register that resets to a value other
       than zero, saturation with a status bit.
     - ``test=carriers`` with two identical carriers and with ``LOADING`` 0
   * - R16
     - Leaving shift mode with resets released could skip the reset
       synchronizers.
     - minor
     - Resets are held across every change of ``test_mode``, and
       synchronizer first stages stay off the chains.
     - scan shift simulation, with its mode changes
   * - R17
     - ``est_stop`` in mid-update could push the update past 36,000 cycles.
     - minor
     - ``est_stop`` is honoured only between updates.
     - ``test=stops``, which asserts the update time
   * - S1
     - ``tx_clk`` edges near the pointer synchronizer's sampling point make
       pushes two cycles apart visible 3 and 1 cycles apart. Delivery at a
       fixed delay after each push paired samples with e0, e0, e2, e2 and
       moved the alignment by two cycles after a restart.
     - serious
     - Fixed. Delivery on a cadence from priming, with no per-push timing.
       Alignment is fixed while a carrier is primed and varies by at most one
       cycle between primings.
     - ``test=carriers`` and ``test=stops`` with ``tx_clk`` phases on both
       sides of the ``rx_clk`` edge, asserting at most two adjacent alignment
       values
   * - S2
     - ``est_rst_n`` falling just before the copy edge cleared the complete
       flag asynchronously inside the setup window of about 400 copy
       enables, so part of the set could load.
     - serious
     - Fixed. The flag passes a two-flop synchronizer in the correction
       domain, and the shadow data is held four cycles after the flag is
       cleared.
     - ``test=swap`` (estimator reset during the copy, swap sample), and the
       crossing listed as a synchronizer in sign-off
   * - S3
     - A missed sample slot during capture gave the estimator regressors
       rebuilt from the stored envelopes that differ from the filter's
       time-based taps, and a wrong fit was loaded as valid.
     - serious
     - Fixed. Capture restarts on any sample that is not consecutive, on a
       correction stop or reset, and when a carrier enters or leaves the
       primed state.
     - ``test=capture``, a receive gap during capture
   * - S4
     - A correction stop of a few cycles left extra envelopes in the FIFOs
       with no mark, overflow or underflow, so references arrived four cycles
       late until some later flush.
     - serious
     - Fixed. The read sides flush and prime again on each correction
       restart.
     - ``test=stops``, short correction stops, asserting the alignment
   * - S5
     - Carrier shutdown stopped deliveries, so the older taps kept their last
       envelopes and added a false DC offset, and the lane gates never closed.
     - serious
     - Fixed. The delay line is cleared when its carrier returns to priming,
       so the lane flushes zeros and its gate closes.
     - ``test=carriers`` (carrier shutdown), ``test=idle``, power-ratio script
   * - S6
     - A source holding ``rx_tvalid`` high after a restart got two samples in
       consecutive cycles, one more than the one-in-two rate that the
       pipeline and the envelope cadence assume.
     - serious
     - Fixed. ``rx_tready`` is low in the cycle after each accepted sample,
       as the interface document states.
     - ``test=stream``, a source holding ``rx_tvalid`` high
