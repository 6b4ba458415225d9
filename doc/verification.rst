WRYNECK-IM2C verification plan
==============================

The block is verified against its specification at the ports. A reference
model predicts each corrected sample, coefficient set and register read, and a
self-checking testbench compares the design with it. Sign-off runs the
testbench on the RTL, on the synthesized netlist and on the routed netlist.
Project scripts cover the targets that sign-off does not measure.

Nothing has run yet. This is the plan for the first landing, and the status
table at the end says what has run.

Reference model
---------------

The model is written from the interface document (*WRYNECK-IM2C interface*)
and not from the RTL. It follows the cycle timing given there (section *Cycle
timing in simulation*): the envelope write on ``tx_clk`` edge T+4, the
two-edge pointer synchronizer, priming and delivery on the cadence, flushes,
and the delays of stops and resets. Estimation follows the integer arithmetic
of section *Estimation* bit for bit, the centring rounding included.

The model gives, for each accepted receive sample, the corrected sample and
the set it used, and it gives the coefficient set of each update, the values
of ``CAPTURE_STAMP`` and ``SWAP_STAMP``, and each register read. The testbench
never lets a ``tx_clk`` edge coincide with an ``rx_clk`` edge, so the model can
be exact. The synchronizer's one-cycle variation is exercised by placing the
``tx_clk`` phase close to either side of the ``rx_clk`` edge.

Testbench
---------

One self-checking top-level testbench drives all ports. It is written from
the specification, separately from the RTL. Each run is one plusargs entry
(``+test=NAME +seed=N``), has a watchdog, and ends with ``BENCH PASS`` or
``BENCH FAIL``. The twelve runs below are the most that sign-off allows, and
together they must finish within 40 seconds, since gate-level runs and mutants
repeat them.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - stimulus
     - checks
   * - ``test=workload``
     - sustained receive stream at one sample every two cycles, four active
       carriers including saturated envelopes and full-scale negative I/Q,
       automatic updates, ``cor_tready`` high
     - each corrected sample, coefficients bit-exact after each update,
       samples around each swap and ``SWAP_STAMP``, throughput, latency and
       update time
   * - ``test=stops``
     - random stops and restarts of every domain, up to 100 in 50,000 cycles,
       including correction stops of a few cycles, ``est_stop`` during an
       update, and ``tx_clk`` phases on both sides of the ``rx_clk`` edge
     - no sample mismatch, alignment takes at most two adjacent values, update
       time within 36,000 cycles
   * - ``test=resets``
     - each reset alone at its minimum length in mid-traffic, at random phases
       against the other clocks and in each cycle of a transfer between
       clocks, then all together
     - the effect of each reset as specified, no port accepting a transfer
       while the logic behind it is in reset, an access in the first cycle
       after each reset ends
   * - ``test=random_start``
     - random values on all inputs before and during reset, resets released
       at minimum length in random order and phase
     - correct behaviour from the first transfer after release
   * - ``test=framer``
     - ``cor_tready`` stalls up to the stated 8 cycles and beyond, receive
       start late after the carriers
     - no sample lost or reordered, ``rx_tready`` high between accepts for
       stalls up to 8 cycles, alignment repeats within one cycle
   * - ``test=carriers``
     - carrier gaps of 1 to 4 samples, short reference stops, carrier
       shutdown, two identical carriers, ``LOADING`` 0
     - run marks and repriming, zero taps after shutdown, dropped regressors
       and status bits, alignment
   * - ``test=ahb``
     - transfers in every cycle around ``ctl_rst_n`` and ``ctl_stop`` and in
       the first cycle after release, wrong sizes, write-1-to-clear against a
       sticky bit being set
     - two-cycle ERROR responses, no effect of refused transfers, register
       reset values, the outcomes listed where two requests meet
   * - ``test=handshake``
     - each end of each command channel reset alone in each phase of a
       handshake, after odd and after even counts of earlier writes
     - no command invented or lost, a read in flight completing with 0
   * - ``test=swap``
     - correction stop and reset, and estimator reset, in every cycle of the
       shadow load and of the copy, manual swaps, shadow writes while busy
     - never a mixed set, the swap sample, ``DROPPED``
   * - ``test=capture``
     - a missed sample slot, ``rx_tvalid`` low, a correction stop and a
       priming change during capture
     - capture restarts, ``CAPTURE_STAMP``, coefficients equal to the model's
   * - ``test=stream``
     - a source holding ``rx_tvalid`` high, also in the first cycles after a
       restart
     - ``rx_tready`` low in the cycle after each accept, no sample lost
   * - ``test=idle``
     - carrier shutdown and ``est_stop`` with the receive stream running
     - DC correction correct, IM2 lanes flushed to zero, gives the idle
       activity for the power ratio

Alignment is measured as the interface document defines it (section
*Reference alignment*), for each envelope that enters tap 0.

Figures
~~~~~~~

The workload run prints the figures that the sign-off goals read:

.. list-table:: Figures
   :header-rows: 1

   * - line printed
     - figure
     - limit
   * - ``FIGURE cycles_per_sample``
     - ``bench_cycles_per_sample``
     - at most 2.0
   * - ``FIGURE latency_cycles``
     - ``bench_latency_cycles``
     - at most 11
   * - ``FIGURE update_cycles``
     - ``bench_update_cycles``
     - at most 36,000

The idle run prints the start and end of its idle window in ns, which the
power-ratio script uses.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic. The
runs must catch 26 of the first 30 and 14 of the other 20. This applies from
the first landing whose testbench passes, and each survivor is answered with a
better test. From RTL freeze on, all runs together must cover 90% of the RTL's
lines and 90% of its branches. Each exclusion needs a written reason.

Gate-level runs
~~~~~~~~~~~~~~~

Sign-off repeats each run on the synthesized netlist and on the final
netlist, from three random start states and from all ones, with the memories
filled likewise. The SRAMs use behavioural models kept with the testbench, which
give read data 3 ns after the falling edge and print nothing. ``scan_en`` is
held at 0. The stop and restart run on the routed netlist is the one that the
exit criteria name.

Project scripts
---------------

These cover the targets that sign-off does not measure. Each must be seen to
fail once on a bad input before it counts, and a script that cannot run
fails.

.. list-table:: Project scripts
   :header-rows: 1
   :widths: 22 48 30

   * - script
     - what it does
     - passes when
   * - scan shift simulation
     - ``make scan-sim``, on the placed netlist (the final netlist once
       routed) in shift mode: enters shift with resets held across the
       ``test_mode`` change, releases them, shifts a random pattern of twice
       the longest chain through all eight chains, and leaves shift with the
       resets asserted again
     - each ``scan_out`` returns the pattern, with no unknown bit, after
       exactly its chain's length from the chain report
   * - four-state run
     - a short simulation of the final netlist in four-state mode, from an
       unknown state, with all resets asserted together and released
     - ``rx_tready``, ``cor_tvalid``, ``hreadyout``, ``hresp`` and
       ``scan_out`` are known after reset
   * - skew and insertion
     - on the routed database with extracted parasitics at ss with 5% OCV,
       the latency from each clock pin to each sink of each domain, the
       ungated branch and the macro clock pins included
     - insertion at most 3.5 ns and skew at most 0.6 ns in each domain
   * - power ratio
     - standard-cell power of the final netlist with parasitics, from the
       gate-level activity of ``test=idle`` (its idle window) and of
       ``test=workload``
     - idle power at most 15% of full-load power
   * - floorplan check
     - in CI, on the placed design and the flow's settings
     - utilization 46% and aspect 1.1 at the floorplan, macro places,
       orientations and channels, pin sides, signals on met1 to met4 and met5
       for power only; eight chains traced from port to port as the chain
       report gives them, each within one domain (control 1, reference 1,
       correction 3, estimator 3) and balanced within it, every flop on a
       chain but the synchronizer stages, and ``scan_en`` on a buffer tree of
       fanout 32 at most

The block is flat, so sign-off's timing is already flat timing and no script
is needed for it.

Continuous integration
----------------------

Every landing runs ``signoff run --only lock,design,bench`` (with mutants and,
from RTL freeze, coverage as above), the flow through global placement,
equivalence checking of the last netlist of that flow against the RTL,
``signoff run --early`` on the placed database, and the floorplan check. A
full ``make signoff`` rebuilds the block from a clean checkout to GDS and runs
sign-off and all project scripts. It runs outside CI, and its failures are
the next work.

Status
------

.. list-table:: Status at the first landing
   :header-rows: 1

   * - item
     - status
   * - reference model
     - planned, not run
   * - testbench runs on RTL
     - planned, not run
   * - coverage and mutants
     - planned, not run
   * - gate-level runs
     - planned, not run (no netlist yet)
   * - scan shift simulation
     - passes on the placed netlist; fails on a copy with one link of
       chain 2 skipping a flop
   * - four-state run
     - planned, not run
   * - skew and insertion script
     - planned, not run (no clock tree yet)
   * - power-ratio script
     - planned, not run (no routed netlist yet)
   * - floorplan check
     - passes on the placed design; its scan part fails on a copy with one
       link of chain 2 skipping a flop
