WRYNECK-IM2C verification plan
==============================

The block is verified against its specification at the ports. A reference
model predicts each corrected sample, coefficient set and register read, and a
self-checking testbench compares the design with it. Sign-off runs the
testbench on the RTL, on the synthesized netlist and on the routed netlist.
Project scripts cover the targets that sign-off does not measure.

Release 2.1 (commit ``b12df3d``, run r19) passes the full sign-off and every
project script. Its RTL mends three faults of release 2.0 at the correction
restart and the reference FIFOs, and the bench tests each (section *Restarts
and resets during a stop*). Release 1.2, a functional ECO on release 1.1's
routed layout, changed what the bus answers while the estimator or the
correction domain is in reset, and the testbench's power-up (sections
*Release 1.2 bench* and *Random start states*). The status table at the end
gives each item.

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
be exact. Most runs take a random ``tx_clk`` phase between one eighth and
seven eighths of the period. The synchronizer's one-cycle variation is
exercised by runs that place the ``tx_clk`` edge 25 or 30 ps after, or 25 ps
before, the ``rx_clk`` edge.

Testbench
---------

One self-checking top-level testbench drives all ports. It is written from
the specification, separately from the RTL. Each run is one plusargs entry
(``+test=NAME +seed=N``), has a watchdog, and ends with ``BENCH PASS`` or
``BENCH FAIL``. Sign-off allows twelve runs at most, and together they must
finish within 40 seconds, since gate-level runs and mutants repeat them.

Every run checks each corrected sample and ``rx_tready`` against the model in
every cycle, fails on an unknown ``rx_tready``, ``cor_tvalid``, ``hreadyout``
or ``hresp`` after reset, and at its end checks that the alignment from
carrier pin to tap 0 has taken at most two adjacent values. Alignment is
measured as the interface document defines it (section *Reference
alignment*), for each envelope that enters tap 0.

.. list-table:: Runs, named as sign-off prints them
   :header-rows: 1
   :widths: 24 40 36

   * - run
     - stimulus
     - checks
   * - ``test=workload,seed=1``
     - receive stream with ``rx_tvalid`` held high and ``cor_tready`` high,
       four carriers with samples at full scale in one of 64, receive samples
       correlated with the envelopes, ``AUTO`` updates until two swaps
     - coefficients, ``PIVOT`` and ``SAT`` of each update, the length of each
       solution, the samples around each swap and ``SWAP_STAMP``, and the
       three figures below
   * - ``test=stops,seed=1``, ``test=stops,seed=2,tx_phase_ps=30``
     - 100 stops and restarts within 50,000 cycles (30 reference, 30
       correction, 20 estimator, 20 control), many of the correction stops 1
       to 12 cycles long, random receive source and sink, a manual swap
       halfway, then the restart and reset series of *Restarts and resets
       during a stop*
     - no sample mismatch, the stopped control domain answering with ERROR
       and the first read after its restart, ``FIFO_STATUS``, and the checks
       of those series
   * - ``test=resets,seed=1``
     - each reset alone at its minimum length in mid-traffic, reference and
       correction resets in each cycle of an envelope crossing, estimator,
       control and correction resets in each cycle of a command or read
       crossing, reads of a domain in reset, all resets together at four
       offsets
     - the effect of each reset, no transfer accepted while in reset, the
       access in the first cycle after each reset ends, reads returning the
       value or 0
   * - ``test=random_start,seed=1``
     - every reset released at its minimum length at power-up. In release
       1.1 the RTL run starts from zeros and the gate-level runs supply the
       random start states. Release 1.2 runs it from ``+verilator+seed+3``.
     - register reset values, a manual swap, the corrected stream
   * - ``test=alignment,seed=1,tx_phase_ps=25``,
       ``test=alignment,seed=2,tx_phase_ps=10826``
     - late receive start with ``rx_tvalid`` held high, framer stalls of 1 to
       8 cycles and longer ones, carrier gaps of 1 to 4 samples, short
       reference and correction stops, two correction resets with every
       carrier primed, reference stops of 1 to 8 cycles at both phases of the
       carrier cadence
     - accepts exactly two cycles apart through stalls of up to 8 cycles,
       ``FIFO_STATUS`` after each phase
   * - ``test=bus,seed=1``
     - register map, unmapped addresses, sizes other than a word, writes at
       each edge around ``ctl_rst_n`` and ``ctl_stop``, handshake ends reset
       after three and four writes, a write-1-to-clear held across a control
       reset, writes to a stopped estimator, writes of every register class
       alone and back to back, then the cases of *Bus front and command
       cases* below
     - reset values, sign extension, two-cycle ERROR responses and no effect
       of refused transfers, no command invented or lost, the wait states and
       show edge of each class of write, and the checks of those cases
   * - ``test=swap,seed=1``
     - manual swaps followed, 0 to 20 cycles later, by a correction stop, a
       correction reset or an estimator reset
     - the active set is always the old or the new one, never a mix
   * - ``test=capture,seed=1``
     - two identical carriers with ``LOADING`` 0, receive gaps, a carrier gap
       and a correction stop during capture, a shadow write and ``START``
       during the update, twelve estimator stops, carrier shutdown, then a
       held update with ``LOADING`` 0x1000 and a correction reset while the
       block is read
     - capture restarts, ``PIVOT``, coefficients and solution length against
       the model, ``DROPPED``, the held ``START``, update time,
       ``FIFO_STATUS``
   * - ``test=idle,seed=1``
     - reference domain and estimator stopped, no carrier, DC-only set,
       receive stream for 6,000 cycles
     - DC correction of every sample
   * - ``test=scan_clock,seed=1``
     - first, every domain on ``scan_clk`` (``test_mode`` 1,
       ``scan_en`` 0) with the resets held across both changes of
       ``test_mode``, AHB transfers, a DC-only swap and 64 corrected samples
       on ``scan_clk``, then functional traffic
     - samples corrected on ``scan_clk``, ``FIFO_STATUS`` and ``STATUS``,
       shadow values kept through the resets that leave the phase

Restarts and resets during a stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ``stops`` runs end with three series on a stream that always has a
sample waiting (``rx_tvalid`` and ``cor_tready`` held high), four regular
carriers and a set installed by a manual swap. The series also run alone in
``make sim`` as ``test=correction_restarts`` (the first) and
``test=resets_during_stops`` (the other two). They have no entries of their
own in ``design.json``, because sign-off's bench takes twelve runs at most.

.. list-table:: Series at the end of ``test=stops``
   :header-rows: 1
   :widths: 20 42 38

   * - series
     - stimulus
     - checks
   * - correction restarts
     - one correction stop of 248 cycles, then 24 of 1 to 12 or 13 to 300
       cycles, each from a primed stream. Stops that end before the domain
       has drained resume without a restart.
     - with ``cor_stop`` falling between edges E0 and E1, the first receive
       transfer after a restart on E5, the edge after the restart edge, and
       every sample against the model. A sample accepted on the restart
       edge would be judged with zero taps, since that edge clears the delay
       lines.
   * - correction reset in a reference stop
     - a correction stop until every write side has dropped samples for
       about 100 cycles, then ``ref_stop`` high and ``cor_rst_n`` low for its
       minimum, with ``cor_stop`` falling inside the reset
     - ``FIFO_STATUS`` during the stop, after the reset and after the
       reference restart, with no ``OVERFLOW`` at any of them
   * - reference reset in a stop
     - the same stop, then ``ref_rst_n`` low across 17 ``rx_clk`` edges
       (so also 16 ``tx_clk`` cycles), with the restart edge swept from 4
       cycles before to 6 cycles after the release, eleven trials
     - ``FIFO_STATUS`` 0x0FF 300 cycles after the restart (every carrier
       primed again, ``OVERFLOW`` kept for the drops before the reset), and
       the design check of read pointer steps through the reset

An ``OVERFLOW`` that arises during a correction stop shows from the restart,
because the read side takes the write side's flag on its gated clock. The
model sets the bit on the third gated edge after the flag rises, and the
read during the stop checks that it is not yet set. While the correction
domain is stopped, the model moves only the read pointer across a reference
reset, to the synchronized write pointer. Priming, flushing and the delay
lines wait for the restart edge.

Bus front and command cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus front answers from registered and synchronized state only, and every
command between the front, the register file and the other domains obeys
one rule: a command that the destination's request synchronizer has shown
takes effect exactly once, unless the destination is reset before taking it,
and is otherwise discarded. ``test=bus`` checks the edge rules and the
command rule of the interface document (section *Bus behaviour*) in four
groups of directed cases. ``+bus_case=`` with some of the letters ``abcd``
runs only those groups after the register map, and each run prints the
errors and simulated time of every group (``bus case a: 0 errors in 444.0
us``). Edges are rising ``hclk`` edges, named as in the interface document
(E after ``ctl_rst_n`` falls, R after it rises, H after ``hresetn`` rises, S
and T after ``ctl_stop`` rises and falls). A trial starts only once neither
command channel has shown a request for 12 cycles, because the register file
sends ``CTRL.AUTO`` and ``LOADING`` to the estimator again after a control or
estimator reset.

.. list-table:: Bus cases in ``test=bus``
   :header-rows: 1
   :widths: 6 34 36 24

   * - case
     - stimulus
     - checks
     - rule
   * - a
     - ``ctl_rst_n`` falls in every cycle from the one before the address
       phase to the one after the response, against a write of
       ``CTRL.START``, a read of ``SHADOW[2]`` (estimator) and a read of
       ``ACTIVE[1]`` (correction). In the cycle before the address phase,
       the address cycle and the last three cycles it falls 0.5, 1.5 and so
       on to 19.5 ns after the edge, and in the other cycles at two offsets
       10 ns apart that move by 3 ns from cycle to cycle. The reset is held
       8 cycles and the next access is on R5.
     - an address phase on E1 or later gets a two-cycle ERROR and sends no
       command, a transfer answered before the fall gets OKAY, one in
       progress gets ERROR, or OKAY with the register's value for a read
       and with its command shown at the estimator for the write, an update
       runs after the reset exactly when the command was shown, the access
       on R5 completes with the value
     - ERROR from E1, OKAY to a transfer in progress only when answered,
       first OKAY on R5, command rule
   * - b
     - ``hresetn`` low for 4 cycles and released 0.5 to 9.5 ns after an
       edge, then a read of ``ID`` or a write of ``CTRL.AUTO`` on H1.
       ``hresetn`` falling in each cycle of a ``LOADING`` write, a
       ``SHADOW[2]`` read and an ``ACTIVE[1]`` read.
     - the access on H1 is served (``ID`` value, ``CTRL`` reads back),
       ``hreadyout`` high and ``hresp`` low while in reset, an abandoned
       write leaves ``LOADING`` old or new, and the next reads return their
       own registers
     - first address phase after ``hresetn`` rises served, transfer in
       progress abandoned
   * - c
     - back-to-back writes and reads of ``LOADING``, each address phase
       driven as soon as the one before is taken, with ``ctl_stop`` rising
       in cycle 1 to 14 of the traffic, so over a whole transfer, held 40
       or 41 cycles, then falling
     - OKAY up to S2, two-cycle ERROR from S3 to T2, OKAY from T3, reads
       return the last write that got OKAY, address phases met on S1, S2,
       S3, T2 and T3, the control gated clock quiet for the last 16 cycles
       of the stop and running again within 12 cycles of the restart
     - control stop edges, the domain stops under continuous traffic
   * - d
     - a control reset, and separately the destination's own reset, in each
       ``hclk`` cycle from the one before the address phase to three cycles
       after a shadow write's response, of a ``SWAP``, ``START``, shadow
       write and ``FIFO_STATUS`` write-1-to-clear. The estimator reset meets
       the first three and the correction reset the last, in the first or
       the second half of the cycle in turn.
     - the bus response as in case a for a control reset and OKAY
       otherwise, the effect (``ACTIVE`` entry and ``SWAP_STAMP``,
       ``STATUS.BUSY``, the ``SHADOW`` entry, the ``UNDERFLOW`` bit) against
       the model's command rule, ``STATUS.COMPLETE``, no second effect later,
       and the whole shadow and active sets at the end
     - command rule

Every case also checks that ``hreadyout``, ``hresp`` and the ``hrdata`` of a
completed read are known, that ``hreadyout`` is low only in a data phase,
that an ERROR response is exactly two cycles, and that every corrected
sample matches the model.

Only the position against the ``rx_clk`` edges differs between two offsets of
one ``hclk`` cycle in simulation, and that position moves by 1.7 ns from one
``hclk`` cycle to the next, so the sparse cycles of case a still meet the
estimator and correction synchronizers at every phase.

Command rule and design probes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model applies the command rule in its class ``command_crossing``, one for
the estimator channel and one for the correction channel. Two facts that no
port shows decide the outcome exactly:

- the output of the destination's request synchronizer
  (``u_est_command.u_request_sync.q`` and ``u_cor_command.u_request_sync.q``),
  sampled after each ``rx_clk`` edge. A rise while the trial is open counts
  as the command shown.
- the control domain's gated clock (``u_ctl_clock.clk_gated``), whose edges
  show that the root gate has closed and opened again.

Sign-off does not let the bench reach inside the design, and its gate-level
runs would not find these names, so the module ``design_probes``
(``tb/design_probes.sv``) reads them and is bound into the bench only by the
project's own runs (``make sim``, ``make sim-all`` and the four-state
targets). With the probes the model expects no effect from a command that
was never shown and exactly one from a command shown with no reset of the
destination after it. A destination reset after the show leaves the take
edge unknown at the ports, so the model then expects:

- no effect where the reset clears it anyway (the update of ``START``, the
  sticky bits after a correction reset),
- one effect for a shadow write whose bus transfer was answered before the
  reset, and either outcome for one that was not,
- either outcome for ``SWAP``, because the estimator reset clears the
  complete flag whether or not the correction domain had copied the set.

Without the probes, in the sign-off runs, the model judges from the bus
response alone: a write that got OKAY must take effect, one that got ERROR
may or may not, and a destination reset is handled as above with the answer
standing in for the show. The gate check of case c is then left out, and
the run prints so. A command shown twice fails, as does an effect that comes
back after a later write.

A write that got OKAY must take effect even though the register file answers
it before the destination has taken it. The register file answers on the
edge on which it issues the write into the channel, and the front completes
the transfer four edges later. The destination's synchronizer shows the
request within two ``rx_clk`` edges, so before the transfer completes, and a
control reset after that can no longer withdraw it. The bus run checks the
show against the response of every class of write (interface document,
section *Bus behaviour*). With ``rx_clk`` slowed to 45 ns that check fails,
and the back-to-back writes to the estimator and correction domain wait 16
to 19 cycles instead of 11.

Results against the unfixed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the fixed front and channels were merged, we ran the cases on the
RTL of commit ``ba935cd``, in both simulators with the same counts (a 283,
b 55, c 40, d 12 errors). The cases were then fitted to the wait states of
the new front, and we ran the final bench once more on the files of
``ba935cd``, copied into a scratch folder outside the checkout, in the
four-state simulator. Every group fails in both builds.

.. list-table:: Final cases on the RTL of commit ``ba935cd``
   :header-rows: 1
   :widths: 6 8 8 78

   * - case
     - with probes
     - without
     - what failed
   * - a
     - 124
     - 141
     - A read in progress at the fall completed OKAY with 0 (84). A
       ``CTRL.START`` write completed OKAY with its command never shown at
       the estimator, a lost write (25), and a command shown at the
       estimator had no effect (15).
   * - b
     - 53
     - 53
     - Reads of ``ID`` on H1 returned 0 and writes of ``CTRL`` on H1 were
       lost, because the front left reset two edges after ``hresetn``. The
       read of ``ID`` after each mid-transfer reset failed the same way.
   * - c
     - 70
     - 56
     - Address phases from S3 on completed OKAY (56), and the control gated
       clock never stopped under back-to-back traffic (14).
   * - d
     - 11
     - 10
     - ``SWAP``, ``START``, shadow writes and ``FIFO_STATUS`` clears
       completed OKAY with their command never shown (posted and then
       withdrawn by the control reset), and shadow writes answered before an
       estimator reset were lost.

In the same runs the edge counts of the single-transfer trials failed four
times (OKAY on R3 and R4, OKAY on S3, ERROR on T3), and ``test=resets``
failed seven times, on the first read after ``hresetn`` (H1) and on reads in
progress at a control reset that completed OKAY with 0.

Figures
~~~~~~~

The workload run prints the figures that the sign-off goals read.

.. list-table:: Figures
   :header-rows: 1

   * - line printed
     - figure
     - limit
     - measured, commit ``50b6641``
   * - ``FIGURE cycles_per_sample``
     - ``bench_cycles_per_sample``
     - at most 2.0
     - 2.000
   * - ``FIGURE latency_cycles``
     - ``bench_latency_cycles``
     - at most 11
     - 7
   * - ``FIGURE update_cycles``
     - ``bench_update_cycles``
     - at most 36,000
     - 17,742

At commit ``b1304a5`` with ``TAPS`` set to 3 the update takes 34,342 cycles.
The workload and idle runs also print the start and end of their steady
windows (``FIGURE workload_start_ns``, ``workload_end_ns``, ``idle_start_ns``
and ``idle_end_ns``), which the power-ratio script reads.

Solution length
~~~~~~~~~~~~~~~

The interface document gives the length of each solution as a rule of the
scale shift and the dropped regressors (section *Estimation*), and the model
computes it from its own shift and ``PIVOT``. The ports do not show the
solver's start. A ``STATUS`` read takes more than ten ``hclk`` cycles, and
the swap follows an accumulation whose start the documents do not fix to the
cycle. The length is therefore measured through the design probes, which
count the estimator cycles with ``u_solver.solver_busy`` high and keep the
count of each solution that ends with the complete flag set, by its
``UPDATES`` value. The bench compares it with the model's length whenever it
checks a solution. The sign-off bench has no probes and prints the length as
not probed.

In ``make sim-all`` at commit ``f550df0`` the two solutions of
``test=workload`` take 1,427 cycles each (shift 4, nothing dropped), and
those of ``test=capture`` take 1,380 and 1,377 (shifts 3 and 0, regressors
6 and 7 dropped), as the model predicts.

We derived the rule from the solver's schedule and checked it with a sweep
of the solver alone, ``make sim-solver-length`` (``tb/solver_length_tb.sv``).
The sweep loads the Gram store from blocks whose dropped regressors are zero
or copies of a kept one, with loadings and amplitudes that give every shift
from 0 to 10, and compares the length and the dropped set of each solution
with the model. At commit ``46bb143`` it gives:

.. list-table:: Solver length sweep
   :header-rows: 1

   * - TAPS
     - solutions
     - drop sets
     - cycles
     - errors
   * - 2
     - 265
     - all 256
     - 1,128 to 1,433
     - 0
   * - 3 (``SOLVER_TAPS=3``)
     - 4,109
     - all 4,096
     - 2,406 to 2,807
     - 0
   * - 4 (``SOLVER_TAPS=4``)
     - 2,017
     - 1,535 at random
     - 4,372 to 4,869
     - 0

The sweep is not part of ``make sim-all`` or CI. Once built it runs in about
a second at TAPS 2, and a run at TAPS 3 takes about 30 s with its build.

Design checks
~~~~~~~~~~~~~

Some rules of the specification concern clock gates, clock pins and pointers
that no port shows. ``tb/design_checks.sv`` checks them in every run, bound
into the block by the project's own simulations (``make sim-all`` and
``make sim-xcheck``). The sign-off bench leaves the file out, because the
sign-off command's bench may not reach inside the design, and its mutant and
gate-level runs work on flat netlists. A failed check ends the run with an
error. The checks refer only to the signals in the table, and the twelve runs
took 12.3 s at commit ``f550df0`` with them and the probes.

.. list-table:: Design checks
   :header-rows: 1
   :widths: 16 40 22 22

   * - check
     - rule
     - defined in
     - signals
   * - lane gates
     - a lane gate is closed once its carrier is not primed, its delay line
       holds zeros and more than four gated correction edges have passed,
       except on a copy cycle
     - *WRYNECK-IM2C specification*, section *Idle power*
     - enables of the four lane gates, ``primed``, the taps, the copy pulse,
       the correction root gate and reset synchronizer
   * - memory clocks
     - port 0 of each capture memory follows the correction domain's gated
       clock, and port 1 and both ports of each Gram memory the estimator's
     - *WRYNECK-IM2C specification*, sections *Clock roots* and *Memories*
     - clock pins of the eight macros, the two root gates
   * - FIFO read pointers
     - a read pointer moves by one entry at a time, except while the
       reference domain is in reset or the write side sees the correction
       reset
     - *WRYNECK-IM2C interface*, section *Reference alignment*, and
       *WRYNECK-IM2C specification*, section *Reset rules*
     - ``read_gray`` of each read side, the write side's synchronizer of the
       correction reset, the reference reset synchronizer

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic. The
runs must catch 26 of the first 30 and 14 of the other 20. At commit
``50b6641`` they catch 26 of 30 (86.7%) and 17 of 20 (85.0%), so both bars
are met. All runs together must cover 90% of the RTL's lines and 90% of its
branches, and at commit ``50b6641`` they cover 98.9% of the lines and 98.0%
of the branches. Each exclusion needs a written reason.

The draw at commit ``ba935cd`` leaves the same seven survivors as at
``50b6641``. The table keys them by module and change, because the numbers
follow the draw and move when other RTL changes. Four are now caught by
checks that only the project's own runs carry, three by the design checks
and one by the solution length check. We saw each fail on a copy of the RTL
with the mutation applied by hand, outside the repository, while the
unchanged RTL passed all twelve runs. The sign-off count stays at 26 of 30
and 17 of 20, since the sign-off bench runs without the design checks and
the probes.

The closing run r10 (commit ``510cb4f``, after the bus front fix) draws anew
and catches 26 of 30 (86.7%) and 16 of 20 (80.0%), with 99.1% of the lines and
98.0% of the branches covered. Its eight survivors are the seven of the table
below under new numbers (16, 22, 29 and 90 caught by the project's own
checks, 17, 106 and 110 indistinguishable) and one new one, 104
(``command_address == ADDR_LOADING`` inverted in the write decode of
``loading_value`` in ``ldl_solver``).

Mutant 104 survived on the stimulus, not for want of a run. Sign-off gave it
all twelve runs in full, with their listed seeds, but from an all-ones start
(``+verilator+rand+reset+1``), which draws other carrier and receive samples
than a start of zeros. The mutation drops every ``LOADING`` write and lets the
value of any other estimator command through, so the solver used 2, from the
last ``CTRL`` write, where ``test=capture`` had written 0. From the all-ones
start that left both solutions as they were, and from zeros one coefficient
moved by 1 LSB, which is what the project's own run caught. ``test=capture``
now writes ``LOADING`` 0x1000 before the held update, whose shift is 0, so
every coefficient moves and the twin regressors are no longer dropped. The
first update keeps ``LOADING`` 0 for the pivot test. Sign-off's mutant step
on commit ``f97f65b`` (``signoff run --only mutants -j 4``, 300 s) draws the
same 50 mutants as r10 and fails 104 in ``test=capture,seed=1`` on 16 of the
18 shadow values and on ``PIVOT``. It catches 26 of 30 (86.7%) and 17 of 20
(85.0%), against 26 and 16 before. All twelve runs pass on the unchanged RTL
(``signoff run --only design,bench``, 6.7 s of simulation), and coverage
stays at 99.1% of the lines and 98.0% of the branches.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 18 18 34 30

   * - module (instance)
     - change (number at ``ba935cd``)
     - effect
     - caught by, or why nothing can catch it
   * - ``corr_lane`` (``u_filter.g_lane[1].u_lane``)
     - ``nonzero`` inverted (15)
     - lane 1's gate stays open while its delay line holds zeros, so the lane
       is clocked in idle. Only power changes.
     - lane gate check, fails in all twelve runs
   * - ``sram_256x32`` (``u_ref_mem3``)
     - clock pin ``clk0`` of the macro inverted (21)
     - carrier 3's capture writes land on the falling edge with the address
       and data of the rising edge before, half a cycle early. Without
       delays no output changes.
     - memory clock check, fails in all twelve runs
   * - ``env_fifo_read`` (``u_env_fifo2.u_read``)
     - bit 2 of the constant 0 in ``active ? 4'd0 : ...`` of ``reset_age``
       (29)
     - in a correction reset the read pointer takes the write pointer on the
       second edge instead of the fifth. Where the ``tx_clk`` edge follows the
       ``rx_clk`` edge closely, that is before the write side sees the reset,
       so the Gray code jumps while the write side compares against it. A
       simulation without delays samples the jump cleanly.
     - FIFO pointer check, with the correction resets added to the alignment
       run. Fails in ``test=alignment,seed=1,tx_phase_ps=25``
       (pointer 2 to 6). At the other phases the write side sees the reset
       first.
   * - ``stop_ctrl`` (``u_ref_stop``)
     - ``restart_pulse`` never reset (16)
     - the pulse keeps its value from the assertion of ``ref_rst_n`` to the
       next ``tx_clk`` edge, which clears it because the enable is held high
       in reset
     - none. Its only readers, the builders and the FIFO write sides, are
       held by the same reset, which lasts at least 16 ``tx_clk`` cycles.
       All runs pass with the mutation applied.
   * - ``solver_core`` (``u_solver.u_core``)
     - ``product_valid`` never reset (107)
     - the three valid bits of the multiplier drain within three edges of an
       estimator reset instead of at once
     - none. Their readers are either reset with them or data registers
       loaded again before use, and the reset lasts at least 16 cycles. All
       runs pass with the mutation applied.
   * - ``solver_core`` (``u_solver.u_core``)
     - ``post_tag.post != POST_DC`` inverted in ``row_pending`` (110)
     - the post stage's term of the read hazard is dropped for results that
       are written and added for DC results, which are never written
     - none. Wherever the term matches a read, the item order or the write,
       hold and divider terms hold that read as well. A count over all twelve
       runs found no cycle whose issue would change (12 matches in each of
       the workload and capture runs), and the solution lengths stay the
       same.
   * - ``solver_core`` (``u_solver.u_core``)
     - ``wait_count == 5'd4`` stuck at 1 before the first read (90)
     - the solution starts reading four cycles earlier, with the same
       results, and ends four cycles earlier
     - solution length check, fails in ``test=workload,seed=1`` and
       ``test=capture,seed=1`` (see below), and in the solver sweep

Mutant 90 leaves every result as it was and only moves the solution's end.
With it applied to a copy of the RTL outside the repository, the solution
length check fails on every solution that the bench checks, and the other
ten runs pass:

.. list-table:: Solution lengths with mutant 90
   :header-rows: 1

   * - run
     - shift, dropped
     - measured
     - model
   * - ``test=workload,seed=1``, updates 1 and 2
     - 4, none
     - 1,423
     - 1,427
   * - ``test=capture,seed=1``, update 1
     - 3, regressors 6 and 7
     - 1,376
     - 1,380
   * - ``test=capture,seed=1``, update 2
     - 0, regressors 6 and 7
     - 1,373
     - 1,377

The solver sweep fails on all 265 of its solutions with the same mutation.

Gate-level runs
~~~~~~~~~~~~~~~

Sign-off repeats each run on the synthesized netlist and on the final
netlist, from three random start states and from all ones, with the memories
filled likewise. The SRAMs use behavioural models kept with the testbench,
which give read data 3 ns after the falling edge and print nothing.
``test_mode`` and ``scan_en`` are held at 0. The stop and restart run on the
routed netlist is the one that the exit criteria name. Every run passes on
both netlists at r08.

Release 1.2 bench
-----------------

In release 1.2 a transfer to a register of the estimator or the correction
domain, while the register file sees that domain in reset, gets the two-cycle
ERROR and has no effect. So does a read that the register file forwarded and that the
domain's reset then withdraws. The interface document of release 1.2 gives the
rule and its edges (section *Transfers to a domain in reset*), and we use its
names below. The register file decides a transfer on edge D, and sees the
domain in reset from edge F up to and including edge L.

The RTL, testbench, model and document changes of the release are one patch
in ``eco/``, which ``make eco-source`` applies to a copy of the sources in
``build/eco/source``. Release 1.1's sources stay as they are.
``make eco-sim-all`` and ``make eco-sim-random`` build the patched bench with
the design checks and probes and run it as ``make sim-all`` and
``make sim-random`` do, and sign-off reads the copy's ``design.json`` through
the ECO's own configuration. The patch also changes the bench's power-up and
starts six of sign-off's twelve runs from a random state (section *Random
start states*).

The patch is now applied to the mainline's sources, where ``make sim-all`` and
``make sim-random`` run release 1.2's bench. The ``eco/`` folder and the
``eco-*`` targets named in this plan are those of commit ``b34ca2d``, where
``make signoff`` rebuilds releases 1.1 and 1.2.

Model and bench changes
~~~~~~~~~~~~~~~~~~~~~~~

The model has two new classes:

- ``far_reset_view``, one for each of the two domains, follows ``hclk`` edge
  by edge whether the register file sees the domain in reset, and gives the
  answer that the interface document allows to a transfer decided on D.
- ``control_copies`` holds the register file's copies of ``CTRL.AUTO`` and
  ``LOADING``. A copy changes only with a write that completes with OKAY, and
  both copies are sent to the estimator again after its reset.

A read decided before F is forwarded, and it gets OKAY only if the domain's
acknowledge is seen on or before F. No port shows that, so two new probes read
the acknowledge synchronizer of each command channel
(``u_est_command.u_acknowledge_sync.q`` and
``u_cor_command.u_acknowledge_sync.q``). Like the other probes they are bound
only in the project's own runs. Without them the model accepts either answer
for such a read.

The existing runs now follow the new rule:

- ``test=resets`` judges each read across an estimator or correction reset by
  D, F and L, including the edge on which its ERROR ends, and expects ERROR
  for a read of a domain in reset. The first access after each estimator or
  correction reset is decided on the edge after L and must complete with OKAY
  (the release trial below).
- Bus case d judges each command by the new rule, and a command refused for a
  domain in reset must have no effect.

New cases
~~~~~~~~~

Bus case e runs in ``test=bus`` by default after case d (``+bus_case=`` now
takes the letters ``abcde``). It has four parts, and ``test=capture`` gains
one trial.

.. list-table:: Cases of release 1.2
   :header-rows: 1
   :widths: 16 42 42

   * - case
     - stimulus
     - checks
   * - e, class trials
     - a read and a write of each of twelve register classes (``ID``,
       ``CTRL``, ``LOADING``, ``STATUS``, ``UPDATES``, ``SWAP``,
       ``SHADOW[2]``, ``CAPTURE_STAMP``, ``SWAP_STAMP``, ``FIFO_STATUS``,
       ``ACTIVE[2]`` and an unmapped address) with the estimator alone, the
       correction domain alone and both held in reset. Then ``CTRL.AUTO`` set,
       an estimator reset and a write of 0 to it in the reset.
     - OKAY from the register file's own registers and the rule's answer from
       the others, the two-cycle ERROR and its end edge, the read word. After
       the release the ``CTRL`` and ``LOADING`` copies, ``SHADOW[2]``,
       ``ACTIVE[2]``, ``STATUS`` (0 after an estimator reset, so no
       ``START``, ``SWAP`` or ``AUTO`` took effect and ``DROPPED`` is clear),
       ``UPDATES``, the stamps and ``FIFO_STATUS`` against the model. ``AUTO``
       survives the refused write, and updates run again after the release.
   * - e, reset edge sweep
     - ``est_rst_n`` or ``cor_rst_n`` falling in every ``hclk`` cycle from
       c = -4, or rising from c = -6, up to the transfer's length plus one,
       against a read of ``SHADOW[3]``, writes of ``SHADOW[3]`` and
       ``LOADING``, a read of ``ACTIVE[1]`` and a write of ``FIFO_STATUS``,
       ten sweeps in all
     - each answer against D, F and L, the effect of each write (``SHADOW[3]``
       old or new, the ``LOADING`` copy, the ``FIFO_STATUS`` clear), and with
       the probes that a refused transfer sends nothing and that an estimator
       release sends exactly the two copies. Each sweep prints its windows.
   * - e, release trial
     - the reset pin raised as late as it can be for the transfer to be
       decided on L+1, and then for it to be decided on L, with a read and a
       write of ``SHADOW[0]``, a read of ``CAPTURE_STAMP`` and a write of
       ``FIFO_STATUS``. ``test=resets`` runs it too.
     - decided on L+1, OKAY with the word or the effect (an estimator write
       after the two copies). Decided on L, ERROR.
   * - e, stopped domains
     - the estimator stopped while ``SHADOW[1]`` and ``STATUS`` are read and
       ``LOADING`` and ``SWAP`` written, then the correction domain stopped
       while ``ACTIVE[1]``, ``SWAP_STAMP`` and ``FIFO_STATUS`` are read and
       ``FIFO_STATUS`` is cleared
     - every transfer is answered, the reads return their values, and the
       clear made during the stop is seen after the restart
   * - refused ``LOADING`` in ``test=capture``
     - a write of ``LOADING`` 0x0400_0000 and a ``START``, both in an
       estimator reset before the first update
     - both refused, the ``LOADING`` copy still 0 and ``STATUS`` 0 after the
       reset, and the first update solved with the ``LOADING`` of the last
       write that got OKAY (0). The run prints what the refused value would
       have given.

Working through these cases settled points that the interface document of
release 1.2 now states: D for a transfer that waits, ERROR for the read-only
registers and the ``SWAP`` reads of a domain in reset, the edge that answers a
withdrawn read, the end edges of refused transfers, and no read word on
``hrdata`` with ERROR. The windows that the sweeps measured are given there
too, and are not repeated here.

Results on release 1.1's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the final bench of release 1.2 on release 1.1's RTL, with the design
checks and probes. Every new case fails there except two, which are
explained after the table.

.. list-table:: Release 1.2's bench on release 1.1's RTL
   :header-rows: 1
   :widths: 18 14 68

   * - run
     - errors
     - typical messages
   * - ``test=bus``
     - 252 (case d 12, case e 240)
     - In case d, ``SWAP``, ``START``, shadow writes and ``FIFO_STATUS``
       clears met by the destination's reset report ``OKAY, but the register
       file saw the estimator domain in reset``. In case e the reads and
       writes of every class in reset complete with OKAY, reads in reset
       report ``OKAY with 00000000``, and the effects fail with ``CTRL copy
       after a refused write``, ``STATUS reads 00000001`` (the refused
       ``AUTO`` took effect) and ``the transfer decided on L completed``.
   * - ``test=resets``
     - 26
     - ``SHADOW read with an estimator reset k cycles in: OKAY with
       00000000``
   * - ``test=capture``
     - fails
     - ``LOADING copy after a refused write reads 04000000, expected
       00000000``, and then the first update differs from the model on 18
       shadow values

The release trial decided on L+1 and the stopped domains pass on release
1.1's RTL by their nature, because that RTL answers more transfers than the
rule allows. We saw each fail on a copy of the RTL with one change, kept
outside the repository:

.. list-table:: Cases that pass on release 1.1
   :header-rows: 1
   :widths: 24 40 36

   * - case
     - change in the copy
     - result
   * - release trial, decided on L+1
     - the register file's view of the domain's reset one ``hclk`` edge
       longer
     - ``first transfer after the release got ERROR`` for all four transfers
   * - stopped domains
     - the far end of the correction channel on the gated clock
     - ``transfer to 204 stalled``

Results on the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the patched RTL every case passes, in ``make eco-sim-all`` with the design
checks and probes, and in sign-off's bench without them. The ERROR of a
refused transfer ends on D+5 and that of a withdrawn read on F+5, as the
interface document gives them. In sign-off's bench ``test=bus`` simulates
about 1.7 ms against its watchdog of 2.17 ms.

.. list-table:: ``make eco-sim-all``, release 1.2
   :header-rows: 1
   :widths: 75 25

   * - run
     - time
   * - ``test=workload,seed=1``
     - 0.93 s
   * - ``test=stops,seed=1``
     - 1.41 s
   * - ``test=stops,seed=2,tx_phase_ps=30,verilator+seed+7,verilator+rand+reset+2``
     - 1.24 s
   * - ``test=resets,seed=1,verilator+seed+6,verilator+rand+reset+2``
     - 1.00 s
   * - ``test=random_start,seed=1,verilator+seed+3,verilator+rand+reset+2``
     - 0.06 s
   * - ``test=alignment,seed=1,tx_phase_ps=25``
     - 0.30 s
   * - ``test=alignment,seed=2,tx_phase_ps=10826,verilator+seed+3,verilator+rand+reset+2``
     - 0.30 s
   * - ``test=bus,seed=1``
     - 3.96 s
   * - ``test=swap,seed=1,verilator+seed+6,verilator+rand+reset+2``
     - 1.83 s
   * - ``test=capture,seed=1,verilator+seed+3,verilator+rand+reset+2``
     - 0.96 s
   * - ``test=idle,seed=1``
     - 0.16 s
   * - ``test=scan_clock,seed=1``
     - 0.13 s

The twelve runs take 12.3 s together, and the workload run prints the same
three figures as before (section *Figures*). The simulator's build of this bench takes about 14 minutes on four
threads of a loaded machine, most of it in the new tasks (the largest
generated file is 11.6 MB).

Random start states
-------------------

The requirements ask for the resets to be tested from a random start state,
so every bench run also runs from random starts. ``make sim-random`` runs
each entry of ``design.json`` from a start of zeros and from the starts
``+verilator+seed+N +verilator+rand+reset+2`` with N = 1 to 8
(``SIM_STARTS``), four at a time (``SIM_JOBS``), each pinned to a CPU of its
own. It prints the run, the start, the time and the verdict of each, and
fails on a failed run or design check, a crash, a time-out or a missing
result. ``SIM_ROOT`` names the tree whose ``rtl/files.f``, ``design.json``
and ``tb/`` the bench build reads, so ``make eco-sim-all`` and
``make eco-sim-random`` run the same targets on release 1.2's copy
(``SIM_ROOT=build/eco/source``, in a build folder of its own). With the
default root ``make sim-all`` runs exactly as before.

Cause of the failing starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.1's bench ``test=capture,seed=1`` fails from
``+verilator+seed+3``, where a read of ``CAPTURE_STAMP`` at ``rx_clk`` edge
664 names samples that the model has not seen. The cause is a fault of the
testbench's power-up, not of the design.

In a two-state simulation an ``always_ff @(posedge clk or negedge rst_n)``
flop is reset only by an event, a fall of ``rst_n`` or a clock edge while it
is low. From some starts the output of a reset synchronizer (``stage[1]`` of
``reset_sync``) is 0 from time 0, so the domain's reset never falls. Flops on
the domain clock are still reset at its first edge, but a flop behind a local
clock gate that stays closed through reset keeps its start value. From seeds 3
and 6 the correction domain's reset never falls, and four such registers keep
their start values: ``sample_index`` (gate enabled by ``accept_pulse``),
``capture_stamp`` and ``last_slot`` (enabled by ``wanted``) in
``capture_ctrl``, and ``swap_stamp`` (enabled by ``copy_pulse``) in
``coef_bank``. In silicon their asynchronous clear acts on the level of the
reset, so they are cleared and the RTL needs no change. The four-state runs
start from X, whose change to 0 is a falling edge, so they never showed this.

The trace of the failing start (``+verilator+seed+3``, release 1.1's bench):

.. code-block:: text

         0.000 ns  dut.u_cor_reset.stage          0
         0.000 ns  dut.u_capture.rst_n            0
         0.000 ns  dut.u_capture.sample_index     2535267454
         0.000 ns  dut.u_capture.capture_stamp    1752062251
         0.000 ns  dut.u_coef_bank.swap_stamp     2185089045
       245.504 ns  cor_rst_n                      1
       265.850 ns  dut.u_capture.rst_n            1
       493.721 ns  dut.u_capture.index_clk        1   (first edge of the index gate)
       493.721 ns  dut.u_capture.sample_index     2535267455
      7183.137 ns  hrdata                         1752062251   (CAPTURE_STAMP, rx_clk edge 664)

and of a passing start (``+verilator+seed+1``):

.. code-block:: text

         0.000 ns  dut.u_cor_reset.stage          3
         0.000 ns  dut.u_capture.rst_n            1
         0.000 ns  dut.u_capture.sample_index     733819098
         5.426 ns  dut.u_capture.rst_n            0   (first rx_clk edge)
         5.426 ns  dut.u_capture.sample_index     0
       265.850 ns  dut.u_capture.rst_n            1
       493.721 ns  dut.u_capture.sample_index     1

``index_clk``, ``capture_clk`` and ``set_clk`` have no edge between time 0
and 493.721 ns in the failing start. With the same start and the fixed bench,
the traced state at 260 ns, with every reset asserted, differs from that of
release 1.1's bench in exactly these four registers, apart from port data and
the output buffer's store, which have no reset. After the release the first
of them to move is ``sample_index``, at the first accepted sample, and its
start value runs into ``CAPTURE_STAMP`` and ``SWAP_STAMP``. The first complete
capture reads 2535268432, the start value plus 978, where the start of zeros
reads 978.

From ``+verilator+seed+7`` every run stops at the first estimator edge
(5.426 ns) on the divider's assertion (``solver_divider.sv`` line 85). There
``est_rst_n`` is 0 from the start while ``u_est_reset.stage`` starts at 2, so
the synchronizer is cleared only by that edge, and the assertion samples the
start state (``u_divider.state`` 1, run) in the same edge. The assertion is
right in silicon, where the reset would have acted since power-up.

The FIFO read pointer check of the design checks also failed every random
start at time 0, before any reset had acted, so the project's own runs stopped
there on every random start.

Fixes
~~~~~

Both fixes are in the testbench and are part of release 1.2's patch. No RTL
changed and no register was added in any domain.

- Testbench power-up. At time 0, before any clock edge, the bench raises
  ``test_mode``, in which the reset synchronizers pass the pins straight
  through, raises and then lowers every reset pin, and returns ``test_mode``
  to 0 with the pins held low, as the interface document requires for every
  change of ``test_mode``. Every reset then falls at every flop. Runs from a
  start of zeros print exactly as before (``workload``, ``capture`` and
  ``bus`` compared line by line).
- Design checks. The FIFO read pointer check waits until the reference reset
  has acted once. It still fails on the ``reset_age`` mutant (constant 4 in
  place of 0, applied to a copy of the sources) in
  ``test=alignment,seed=1,tx_phase_ps=25`` and ``test=bus,seed=1``, from each
  of the starts tried (zeros, 1, 2 and 3). Without the wait the new power-up
  fails the check at time 0 in 96 of the 108 runs.

The four-state run (``make sim-xcheck``) passes with the new power-up.

Results
~~~~~~~

``make sim-random`` on release 1.1's RTL, first with release 1.1's bench and
the design check fix, and then with both fixes:

.. list-table:: Runs from random start states
   :header-rows: 1
   :widths: 30 22 22 26

   * - run
     - release 1.1's bench, failing starts
     - first error
     - fixed bench, zeros and starts 1 to 8
   * - ``test=workload,seed=1``
     - 3, 6, 7
     - ``CAPTURE_STAMP`` names samples the model has not seen (edge 686)
     - 9 of 9 pass, 0.84 to 1.37 s
   * - ``test=stops,seed=1``, ``test=stops,seed=2,tx_phase_ps=30``
     - 3, 6, 7
     - a sample before ``SWAP_STAMP`` 2535267759 did not use the old set
     - 18 of 18 pass, 1.11 to 2.12 s
   * - ``test=resets,seed=1``, ``test=swap,seed=1``, ``test=idle,seed=1``,
       ``test=random_start,seed=1``
     - 3, 6, 7
     - as for ``stops``
     - 36 of 36 pass, 0.04 to 2.07 s
   * - ``test=alignment,seed=1,tx_phase_ps=25``,
       ``test=alignment,seed=2,tx_phase_ps=10826``
     - 3, 6, 7
     - sample 0 corrected by the new set, placed by the model after the
       ``SWAP_STAMP`` of the start value
     - 18 of 18 pass, 0.17 to 0.32 s
   * - ``test=bus,seed=1``
     - 3, 6, 7
     - ``CAPTURE_STAMP`` reads 686e592b, reset value 0
     - 9 of 9 pass, 1.98 to 2.60 s
   * - ``test=capture,seed=1``
     - 3, 6, 7
     - ``CAPTURE_STAMP`` 1752062251 names samples the model has not seen
       (edge 664)
     - 9 of 9 pass, 0.85 to 1.52 s
   * - ``test=scan_clock,seed=1``
     - 7
     - the divider's assertion at 5 ns
     - 9 of 9 pass, 0.08 to 0.13 s

From seed 7 every run failed on the divider's assertion. From seeds 3 and 6
the ``scan_clock`` run passed, because leaving its scan phase lowers the reset
pins with ``test_mode`` high, which is the fixed power-up's own sequence. From
the starts of zeros, 1, 2, 4, 5 and 8 every run passed. With
``+verilator+seed+3`` alone, from a start of zeros, ``test=capture,seed=1``
passes, so the seed's stimulus is not the cause. With both fixes 108 of 108
runs pass in about 30 s, and ``make sim-all`` passes with the same figures as
before.

Random starts in sign-off's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's bench keeps its twelve entries (design review, finding E5), and
every run from eight random starts is left to ``make sim-random``. A random
start adds no measurable time to a run. Without the design checks and probes
the twelve runs took 8.4 s together from zeros and 11.0 s with each run at its
slowest of the nine starts, so any entry could take one. Release 1.2 starts the
six entries below from random state, each from a start that failed on release
1.1's bench. ``workload`` and ``idle`` stay at a start of zeros for their
figures and power windows, ``bus`` for its directed edge cases, and
``scan_clock`` because it enters ``test_mode`` itself. One entry each of
``stops`` and ``alignment`` also stays at zeros.

.. list-table:: Entries of ``design.json`` with a random start
   :header-rows: 1

   * - entry
   * - ``+test=stops +seed=2 +tx_phase_ps=30 +verilator+seed+7 +verilator+rand+reset+2``
   * - ``+test=resets +seed=1 +verilator+seed+6 +verilator+rand+reset+2``
   * - ``+test=random_start +seed=1 +verilator+seed+3 +verilator+rand+reset+2``
   * - ``+test=alignment +seed=2 +tx_phase_ps=10826 +verilator+seed+3 +verilator+rand+reset+2``
   * - ``+test=swap +seed=1 +verilator+seed+6 +verilator+rand+reset+2``
   * - ``+test=capture +seed=1 +verilator+seed+3 +verilator+rand+reset+2``

Each of the six fails on release 1.1's bench. Sign-off's bench check passed
with all twelve runs of release 1.2, in 69 s with the simulator's build and
7.7 s of simulation, far under sign-off's bound. The run names now carry the
start, as in the table of ``make eco-sim-all`` above. A random start also
reseeds the bench's stimulus, so coverage was taken again with these entries
(see the status table), and release 1.2's mutant step draws with them too.
Sign-off's gate-level runs add their own three random starts and all ones on
both netlists.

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
     - ``make scan-sim`` on the placed netlist and ``make scan-sim-final`` on
       the final netlist, in shift mode: enters shift with resets held across
       the ``test_mode`` change, releases them, shifts a random pattern of twice
       the longest chain through all eight chains, and leaves shift with the
       resets asserted again
     - each ``scan_out`` returns the pattern, with no unknown bit, after
       exactly its chain's length from the chain report
   * - four-state run
     - ``make sim-xcheck`` on the RTL and ``make sim-xcheck-final`` on the
       final netlist, the ``random_start`` run in the four-state simulator
       from an unknown state, with all resets asserted together and released
     - the run passes, and ``rx_tready``, ``cor_tvalid``, ``hreadyout`` and
       ``hresp`` are known after reset
   * - clock report
     - ``make clock-report``, on the routed database with extracted
       parasitics at ss with 5% OCV, the latency from each clock pin to each
       sink of each domain, the ungated branch and the macro clock pins
       included. Each domain is walked from its roots (the root gate and
       head of an ``rx_clk`` domain, the mux of the others), and its ungated
       branch is listed with every delay or padding cell on it. For the 50
       latest sinks of each domain every stage is listed with its routed
       length to the path's own load and its direct step.
     - insertion at most 3.5 ns and skew at most 0.6 ns in each domain, and
       no detour: on none of the listed paths do the direct steps, summed
       from the first cell after the pin, exceed the sink's distance from the
       pin by more than 500 um
   * - clock detour probe
     - ``make clock-detour-probe``, the clock report on release 1.1's routed
       layout (r12) and its extracted SPEF, given as ``DETOUR_PROBE_DEF`` and
       ``DETOUR_PROBE_SPEF``
     - the report fails, its skew, insertion, sense and coverage checks pass,
       and the latest correction sink is listed as a detour through the
       filter's total gate
   * - power ratio
     - ``make power-ratio``, standard-cell power of the final netlist with
       parasitics at ss, from the gate-level activity of ``test=idle`` and
       ``test=workload`` over their windows (see *Power ratio*)
     - idle power at most 15% of full-load power, with activity on at least
       90% of the pins
   * - floorplan check
     - ``make check-floorplan``, on the placed DEF and the flow's settings,
       and ``make check-floorplan-routed``, the same check on the routed
       DEF, since repairs after placement load the ``scan_en`` buffers
     - utilization 46% and aspect 1.1 at the floorplan, macro places,
       orientations, keep-outs and channels, pin sides, the ``rx_clk`` and
       ``tx_clk`` pins, clock roots within 60 um of their pins, the
       synchronizer region, every supply pin on its net, top routing layer
       met4, and eight chains traced from port to port as the chain report
       gives them, each within one domain (control 1, reference 1,
       correction 3, estimator 3) and balanced within it, every flop on a
       chain but the synchronizer stages, and ``scan_en`` on a buffer tree
       of fanout 32 at most. Macros, channels, ``rx_clk`` and regions are
       held to the floorplan that the build folder was made with. The banded
       one keeps its two rows and ``rx_clk`` beside the carrier-memory row.
       ``side_columns`` keeps both columns 40 um from the west, east and
       south core edges with channels of 50 um or more under soft blockages, ``rx_clk`` within 2%
       of the south centre, and all cells of the synchronizers and of each
       reference builder in their regions. Each scan flop's clock is traced
       to its domain's roots, and the shared ``rx_clk`` mux, both root gates
       and both heads must lie within 60 um of ``rx_clk``.
   * - floorplan check probe
     - ``make check-floorplan-probe``, on a copy of the placed design and its
       chain report in which an ungated estimator scan flop and a correction
       scan flop change chains
     - the floorplan check fails on exactly those two flops
   * - spread
     - ``make spread``, after ``make clock-report``: the kept layout is built
       again with a register added on a correction leaf, with the ``rx_clk``
       synchronizer region one row higher and from another placement start,
       each routed and reported, and the four clock reports are tabled side
       by side
     - both ``rx_clk`` domains of the kept layout end by 3.30 ns, and those
       of every perturbed build by 3.40 ns
   * - constraint check
     - ``make check-constraints``, each mode's SDC on the placed design at ss
     - the SDC reads without a warning (a pattern that matches nothing
       fails), every endpoint and register clock is constrained, and every
       input that reaches a timing check has an input delay

The block is flat, so sign-off's timing is already flat timing and no script
is needed for it.

Four-state run on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-xcheck-final`` runs ``test=random_start,seed=1`` on ``6_final.v``
with the PDK's functional cell models, the testbench's SRAM models and
``-nospecify``. Every flop starts unknown, and the bench goes in without the
design checks, which name the RTL's hierarchy. On the routed netlist that
``make final`` built from commit ``ba935cd`` it passes in about 3 s, with 617
samples accepted, 614 checked, one swap and no unknown control output. We saw
it fail on a copy of that netlist with one reset net of ``out_buffer`` tied
high (``net15779``, which resets seven flops, that of ``cor_tvalid`` among
them). The bench then reports ``rx_tready or cor_tvalid unknown`` from the
second ``rx_clk`` edge and ends with ``BENCH FAIL``.

Power ratio
~~~~~~~~~~~

The script runs the two tests on the routed netlist in Verilator, with the
PDK's cell models and the SRAM models of the testbench, and records the
switching activity of every net over each run's window as SAIF.

.. list-table:: Activity windows
   :header-rows: 1
   :widths: 20 30 30 20

   * - run
     - window opens
     - window closes
     - length
   * - ``test=workload,seed=1``
     - after ``AUTO`` is set, with the four carriers primed and the receive
       stream at one sample every two cycles
     - when the second swap has been checked
     - about 36,100 cycles, two captures and updates
   * - ``test=idle,seed=1``
     - once the DC-only set is active, with the reference domain and the
       estimator stopped and no carrier
     - 6,000 cycles later
     - 6,000 cycles

A plain run gives the window, and a traced run of the same netlist, seed and
start state records it. The traced run must print the same window and pass
as well. OpenROAD then reads the netlist, the SPEF and the ss Liberty (1.60 V,
100 C), since the specification states its targets at ss, and reports power
for each run. Standard-cell power is the sum of the sequential,
combinational, clock and pad groups, so the SRAM macros are left out. Their
Liberty is the typical one, which is read only to link the netlist.

The script fails when a run fails or prints no window, when a file is
missing, when less than 90% of the pins are annotated, when a report line is
not understood, and when idle power exceeds 15% of full-load power. It also
lists idle power by unit, with the clock tree and the other cells that the
layout flow added at the top level on lines of their own.

Note these points:

- The PDK's table primitives let every flop pass its new ``D`` straight
  through in Verilator, so the cell models run on behavioural primitives
  (``tools/verilator_primitives.v``).
- A net that is high when the window opens counts one transition too many.
  On the idle window that is at most one in 6,000 cycles.
- The leakage is the same in both runs and weighs most at ss, so the ratio
  is higher at ss than at the typical corner.

Hand-off checks
~~~~~~~~~~~~~~~

``make handoff-check`` holds the views that ``make handoff`` writes to the
routed layout they came from. It runs four scripts:

- ``scripts/check_lef_gds.py`` compares the LEF with the GDS: outline, pin
  shapes layer by layer, pin labels, the planned side and layer of every pin,
  met1 to met4 obstructed over the whole block and met5 left free.
- ``scripts/check_model.tcl`` times the routed block on its SPEF and the
  timing model in a holder netlist, both with the hand-off SDC of the mode
  and corner, in func and shift at ss and ff. Every port check,
  clock-to-output and insertion delay must agree within 10 ps, and a figure
  that only one side has fails. The early model must equal the late one
  outside the outputs' clock-to-output tables.
- ``scripts/check_chip_read.tcl`` reads the LEF and one mode's models at all
  three corners as a chip would, with the block placed twice. Pins must
  match in netlist, LEF and Liberty, every pin must have its arcs, and both
  instances must be fully connected.
- ``scripts/port_shift.py`` sets the functional models of every corner beside
  release 1.2's, read from commit ``b34ca2d``, and prints the ``rx_clk``
  insertion, the setup and hold of ``rx_tdata`` and ``rx_tvalid`` and the
  clock-to-output of ``cor_tdata`` and ``cor_tvalid`` before and after, at
  the constraints' output load. A uniform shift of the ``rx_clk`` tree
  cancels in the port budgets, which count from the mean arrival at the port
  registers, and shows only here. The report judges no shift and fails only
  when the old models cannot be read or a bit lacks a figure.

Each was seen to fail on the bad inputs below, made from copies of the r10
views in a scratch folder outside the checkout. None of them was committed.

.. list-table:: Hand-off check probes
   :header-rows: 1
   :widths: 16 34 50

   * - check
     - bad input
     - result
   * - LEF against GDS
     - the pin of ``rx_tvalid`` moved up by one met3 track (0.68 um)
     - 3 failures, first ``LEF pin rx_tvalid on met3 at (0, 1460830, 1000,
       1461130) has no equal GDS pin shape``
   * - LEF against GDS
     - ``cor_tready`` renamed ``cor_ready`` in the LEF
     - 4 failures, first ``GDS label cor_tready on met3 lies on the LEF pins
       ['cor_ready']``
   * - model against STA
     - func at ss, the setup arc of ``rx_tvalid`` (rise) raised by 50 ps in
       the late model
     - ``rx_tvalid setup rise: block 1.4656 ns, model 1.4156 ns``
   * - model against STA
     - func at ss, the hold arc of ``rx_tvalid`` (rise) raised by 50 ps in
       the late model only
     - passed at first (1170 figures, 0 failures), since hold is read from
       the early model. After the fix: ``rx_tvalid differs in the early model
       outside the clock-to-output tables``
   * - model against STA
     - the same hold change in the early model
     - ``rx_tvalid hold rise: block 1.5751 ns, model 1.5251 ns``
   * - chip read
     - the logic netlist without the declaration of ``cor_tready``, so both
       instances leave that pin unconnected
     - 8 failures: ``cor_tready (netlist, LEF)`` unmatched at every corner,
       and ``u_chain0: 317 pins, unconnected cor_tready``
   * - chip read
     - func, the tt late model without the setup arc of ``rx_tvalid``
     - ``tt_025C_1v80 late: 1 pins lack arcs: rx_tvalid (setup or
       recovery)``

The model check took setup from the late model and hold from the early one,
so a hold arc of the late model was never compared, although a chip that
reads one model per corner takes its hold checks from it. It now holds the
two models to each other line by line. The moved pin also showed that the
LEF check printed its pass line for the pin names beside a failed label.
It now prints it only when every label lies on its own pin. With both fixes
the unchanged r10 views pass every check again.

Checks of release 2.0
~~~~~~~~~~~~~~~~~~~~~

Hold repair in the flow now works only on ends that miss hold, and the flow
lists every cell it adds with the ends that the cell feeds, one file for each
stage and mode (``reports/hold_pads_STAGE_MODE.tsv``, with STAGE ``cts``,
``grt`` or ``route`` and MODE ``func`` or ``shift``). The listing is not a
check.

The new checks have run only on the layouts of run r16, which is not a
release run. Two candidate layouts went through ``make signoff`` on clean
clones: the builder's own tree (layout b3, commit ``0473c7d``, 73 min 33 s)
and the trees by region that the flow now grows (layout b20, commit
``c4b2b4e``, 71 min 49 s, which built b20 again byte for byte). Nothing below is a release
figure.

- On r12's routed layout the clock report's skew, insertion, sense and
  coverage checks pass, and the detour rule rejects 91 of the 200 listed
  paths (reference 28, correction 44, estimator 18, control 1).
  ``make clock-detour-probe`` passes there, with ``u_filter.total[1]``
  rejected. The probe is in neither CI nor ``make signoff``, and takes release
  1.1's routed DEF and SPEF as given files.
- The clock report fails on b3 (26 detour paths) and on b20 (6, all in the
  correction domain). Both pass skew and insertion in every domain
  (*WRYNECK-IM2C design review*, rows H1 and H5).
- ``make spread`` fails on both: b3's register build ends the correction
  domain at 3.424 ns, b20's seed build the estimator at 3.465 ns, over
  3.40 ns (*WRYNECK-IM2C design review*, row H4, which gives both tables).
- ``make check-floorplan-probe`` passes on both candidates, where the
  floorplan check names the moved estimator flop and the correction flop and
  nothing else.
- ``make check-floorplan-routed`` passes on b3 and b20. No ``scan_en``
  buffer on b3 drives more than 29 loads. Release 1.1's routed layout fails the check with
  a buffer of 34 loads.
- The hand-off check and its port shift report pass on b3 (every bit of
  ``rx_tdata``, ``rx_tvalid``, ``cor_tdata`` and ``cor_tvalid`` read in both
  models at three corners). On b20 the port shift report passes, but the
  model check fails on the fall of ``cor_tdata[5]`` at ss in both modes, where
  model and routed block differ by 12.2 ps against 10 ps.
- The sign-off command passes every check on b3 but ``record``, which
  compares the figures with release 1.2's. On b20 the clock check fails as
  well: 11 of 7,525 clock pins reach 151.15 ps of slew at tt against 150 ps.
  Both rows are in the sign-off's list of open items.
- ``sim-random``, the scan shift on the final netlist, the four-state runs on
  the RTL and the final netlist, timing classes and the power ratio pass on
  both (b20: 11.75%, removal at ff +0.108 and +0.312 ns on the rx_clk reset
  trees).
- Hold repair added 92 cells after the tree and 5 on the global routes in
  func, and 153 after the tree and 20 after routing in shift, on b3 (97, 17,
  43 and 20 on b20). It added none on the global routes in shift or after
  routing in func. Release 1.1's flow padded about 110 functional ends that
  already met hold.

Release 2.0's release run (run r17) made every check above on its own
layout (z1), from a clean clone of commit ``faab6e3``:

- The clock report passes in every domain: skew, insertion, sense and
  coverage, and the detour rule finds no path over 500 um among each
  domain's 50 latest (largest excess 310 um). Over every sink, a scratch
  copy of the report counts 396 such paths, all earlier than the 50 latest;
  that count is no project check.
- ``make spread`` passes: the perturbed builds end by 3.364 ns (table in the
  design review, row H4).
- ``make check-floorplan-routed`` passes: the flow now bounds every
  ``scan_en`` net to 32 loads after its last slew repair. The first release
  run (commit ``fb767b5``) failed this check on a buffer of 35 loads, the
  only step it failed.
- The hand-off check passes at ss and ff in both modes, and its port shift
  report reads every bit (integration notes, section *Clocks*).
- Every other step of ``make signoff`` passes as well (18 of 18, 75 min 51 s):
  timing classes (removal at ff +0.104 and +0.293 ns on the rx_clk reset
  trees), power ratio (12.57%), the scan shift on the final netlist, random
  starts, the four-state runs and the constraint checks. The sign-off
  command passed 28 checks there, with the record and the views open until
  release 2.0's were committed; ``signoff run --record`` then passed 29, and
  ``signoff run --release`` passed 31 (SIGNOFF PASS).

No project check measures the two ``rx_clk`` domains' means; release 2.0's
lie 0.108 ns apart against the plan's 0.1 ns, read from the clock report's
mean lines.

Continuous integration
----------------------

``make ci``, run through ``.ci/run`` from a clean checkout, took four to seven
minutes before the bench runs with the design checks joined it. Those take
4 min 32 s on three threads, most of it the simulator's build, and have not
yet been timed inside CI. It runs each step whatever an earlier one gave:

- the bench, the mutants and coverage through the sign-off command
  (``signoff run --only lock,design,bench,mutants,coverage``),
- every bench run with the design checks (``make sim-all``),
- synthesis and the flow through detailed placement, scan included,
- the constraint check of both modes on the placed design,
- equivalence checking of the synthesized and the placed netlists against
  the RTL,
- ``signoff run --early`` on the placed DEF,
- the floorplan and scan check.

Equivalence covers functional mode only, with ``test_mode`` and ``scan_en``
held at 0, because the proof with them free gave no answer in 540 s.
``make signoff`` rebuilds the block from a clean checkout to GDS, checks the
supplies' feed points, and runs sign-off and every project script, each step
whatever an earlier one gave. It runs outside CI. Its steps include the
spread builds, the random starts on the mainline's bench
(``make sim-random``, which ran only in the ECO's steps before), the
floorplan check on the routed layout and the floorplan check probe. For releases 1.1 and 1.2
it also applied release 1.2's ECO to that layout and ran the same steps on the
ECO's layout, release 1.2's runs with the design checks and from random starts
among them (``make eco-sim-all`` and ``make eco-sim-random``). That flow is
kept in commit ``b34ca2d``.

Open points
-----------

- The solution length check needs the probes, so it runs only in the
  project's own RTL runs. Sign-off's bench and mutant runs do not carry it,
  and sign-off still counts mutant 90 as a survivor.
- The edges of a write in the interface document hold at the specified
  clocks. The destination shows a write before its transfer completes only
  while two ``rx_clk`` edges take less than about four ``hclk`` cycles, and
  with ``rx_clk`` at 45 ns it does not.
- The interface document does not say whether an estimator reset clears
  ``UPDATES``, and the class trials leave it unchecked after an estimator
  reset.
- A read decided before F gets OKAY only if the domain's acknowledge is seen
  on or before F, and only the probes show that. Sign-off's bench accepts
  either answer in that window, so only the project's own runs check it.
- The random-start fix is in the testbench. In a two-state simulation in
  which a domain's reset never falls, the four registers behind closed clock
  gates (``sample_index``, ``capture_stamp``, ``last_slot`` and
  ``swap_stamp``) still keep their start values. Silicon clears them on the
  level of the reset, so the RTL is unchanged.

Release 1.1 still answers a transfer to a register of an estimator or
correction domain in reset with OKAY (a read returns 0 and a write has no
effect), and release 1.2 settles this with the two-cycle ERROR. Release 1.1's
bench still fails ``test=capture,seed=1`` from ``+verilator+seed+3``, and
release 1.2's bench power-up settles this (section *Random start states*).

Status
------

.. list-table:: Status
   :header-rows: 1

   * - item
     - status
   * - reference model and testbench runs on RTL
     - pass at commit ``f550df0``, 12.3 s together in Verilator with the
       design checks and probes, ``test=bus`` the longest at 3.6 s
   * - bus front and command cases
     - every group fails on the RTL of ``ba935cd``, as expected, and passes
       with the front and channels of ``dfa0448`` merged. All twelve runs
       then pass in Verilator (14.6 s together, ``test=bus`` 3.4 s) and in
       the four-state simulator.
   * - bench runs of release 1.2 on the patched RTL
     - all twelve pass in ``make eco-sim-all``, 12.3 s together with the
       design checks and probes, ``test=bus`` the longest at 3.96 s
   * - bus cases of release 1.2
     - fail on release 1.1's RTL (``test=bus`` 252 errors, ``test=resets``
       26, ``test=capture`` fails) and pass on the patched RTL. The release
       trial decided on L+1 and the stopped domains pass on release 1.1 and
       fail on copies of the RTL with one change each.
   * - restart and reset series at the end of ``test=stops``
     - pass with the mended RTL of commit ``030615c``: all twelve runs in
       ``make sim-all`` (14.4 s together, ``stops`` 2.4 s each), 108 of 108
       runs in ``make sim-random``, and ``test=correction_restarts`` and
       ``test=resets_during_stops`` alone at seeds 1 to 9, at ``tx_clk``
       phases of 25, 30, 5400 and 10826 ps and from a random start. On
       release 2.0's RTL (``82f704b``) the two tests fail at every seed, and
       so do ``stops``, ``alignment``, ``bus``, ``swap`` and ``capture``,
       whose correction restarts meet a waiting sample.
   * - random-start runs
     - with release 1.1's bench ``make sim-random`` fails from starts 3, 6
       and 7 (``scan_clock`` from 7 only). With both bench fixes 108 of 108
       runs pass in about 30 s.
   * - sign-off bench and coverage, release 1.2
     - PASS through ``make signoff-eco-function`` (lock, design, bench,
       coverage). All twelve runs pass, six from random starts, in 69 s with
       the build and 7.7 s of simulation. Coverage 99.0% of lines and 98.3%
       of branches, 72 s.
   * - design probes in sign-off runs
     - not run. Sign-off's bench has no probes, so it checks the command
       rule from the bus response only and leaves out the control gate
       check of case c. Both run with the probes in ``make sim-all`` and in
       the four-state simulator's runs of ``tools/sim.mk``.
   * - mutants
     - 26 of 30 (bar 26) and 17 of 20 (bar 14) at commits ``50b6641`` and
       ``ba935cd``. Of the seven survivors, three fail the design checks, one
       fails the solution length check and three change nothing that can be
       seen. At r10 (``510cb4f``) 26 of 30 and 16 of 20, with one new
       survivor (104). With ``LOADING`` 0x1000 in ``test=capture``
       (``f97f65b``) 26 of 30 and 17 of 20, and 104 is caught. The same at
       r12 (``f26bf2a``).
   * - design checks
     - pass in all twelve runs, and fail on the three survivors they target
   * - solution length
     - the check passes in all twelve runs at ``f550df0`` and fails with
       mutant 90 in the workload and capture runs. The solver sweep passes
       at TAPS 2, 3 and 4 (``46bb143``) and fails with mutant 90.
   * - write classes on the bus
     - pass in ``test=bus`` at ``f550df0``, fail with ``rx_clk`` at 45 ns
   * - coverage
     - 98.9% of lines and 98.0% of branches at commit ``50b6641``
   * - gate-level runs
     - every run passes on the synthesized and final netlists (r08, r12)
   * - equivalence, synthesized and placed netlists
     - in CI, functional mode only
   * - scan shift simulation
     - passes on the placed netlist and on the final netlist (r08, r12), and fails
       on a copy with one link of chain 2 skipping a flop
   * - four-state run
     - passes on the RTL (r08, r12) and on the final netlists built from
       ``ba935cd`` and at r12. It fails on a netlist with one reset net tied
       high.
   * - clock report
     - fails at r08 on the correction domain only, insertion 3.316 to
       3.562 ns against 3.5 ns, skew 0.513 ns, and at r10 on both rx_clk
       domains. Passes at r12 (correction 3.497 ns, estimator 3.319 ns,
       skew 0.524 ns worst), where it also gives each domain's mean and
       ungated branch. With the detour rule of release 2.0 it fails at r12
       on 91 paths, as ``make clock-detour-probe`` expects, and at run
       r16's layout b3 on 26 (section *Checks of release 2.0*)
   * - power-ratio script
     - 10.75% at ss (5.19 / 48.30 mW) at r08, 10.51% at r12. It fails with the limit set to
       1% and with the workload's activity given for idle.
   * - floorplan check
     - passes at r08 and r12, and its scan part fails on a copy with one link of
       chain 2 skipping a flop. A ``side_columns`` placement passes, and fails
       on a copy with ``u_gram_mem1`` turned R0, on one with ``rx_clk``
       moved 100 um west of the centre, and on one with ``u_ref_mem0``
       lowered onto the south core edge.
   * - constraint check
     - passes for both modes at r08 and r12
   * - full sign-off
     - SIGNOFF PASS at r08 (29 checks), r10 and r12 (30 checks each)
   * - hand-off views
     - checked at r10 and r12 by ``make handoff-check``: the LEF matches the
       GDS, the four model checks pass (largest difference 5.7 ps at r10 and
       6.7 ps at r12, against 10 ps), and both chip reads pass. Each check
       fails on its bad inputs, and the LEF check fails on the side-columns
       LEF checked as banded.
   * - release 1.2, sign-off of the ECO
     - SIGNOFF PASS (31 checks) in the working tree at ``c7975cd`` (r13):
       gate-level runs on the patched synthesis and the ECO's final netlist,
       mutants 26 of 30 and 17 of 20, equivalence of the ECO's netlist with
       the patched synthesis, the rtl check, and the frozen check against
       release 1.1's layout
   * - release 1.2, scan shift and four-state run on the ECO's netlist
     - both pass (r13). Chain 0 has 232 flops with the new flag flop, as the
       ECO's chain report gives it.
   * - release 1.2, clock check before fill
     - compares the routed ECO's clock report sink by sink with release 1.1
       (r12) and with a branch-only reference, which is release 1.1's
       database with only the clock branch stage applied, routed and
       extracted as the ECO is. The branch below the tap is held to the aim
       of 3.45 ns and the 3.5 ns limit. The parents' sinks are judged in the
       branch-only layout, since the branch stage alone moves them: the old
       parent's never later by more than 5 ps, the new parent's and those of
       the new register's leaf within 5 ps of their node's shift, and every
       other sink within 5 ps of r12. The functional ECO's shift of a sink is
       its ECO arrival minus its branch-only arrival, with its sign. Up to
       5 ps passes. Over 5 ps and up to 15 ps passes as coupling only when
       the extracted capacitance of the sink's clock path changes by 0.1 fF
       or more with the same sign, and the report lists the nets made,
       rerouted or removed beside the path with their fF. Any other shift
       over 5 ps fails, and so do every shift over 15 ps and any sink outside
       the branch and its parents more than 15 ps from r12. The 15 ps is a
       detector limit for an ECO net laid along a clock wire, not a timing
       margin, because sign-off and the moved sinks' timing time every shift
       on the extracted layout. Every held clock net must keep release 1.1's
       shapes and pins, but for the lines that the branch stage records and
       the new register's pin with its joint. The rx_clk means stay within
       0.1 ns.

       The rule changed after r14, whose 5 ps bound on every other sink could
       not tell a change of the tree from the coupling of the ECO's own
       wires and failed on 48 sinks. At r15 the branch is at 3.376 to
       3.387 ns, the branch-only layout is within 0.8 ps of r12 outside the
       branch and its parents, and 80 sinks on 6 leaf nets pass as coupling
       (+7.1 to +9.3 ps, 32 of them on the new register's leaf). No held
       clock net changes beyond the record. ``make eco-clock-check-probes``
       shows the check failing on a held leaf lengthened by 3 um in a copy
       of the layout, a sink given 6 ps with no change of its path's
       capacitance, a coupling shift of 16 ps, and an inverted branch.
   * - clock report, falling edge
     - fails any sink whose rising edge comes from the clock pin's falling
       edge. Release 1.1 and r14 have none. It fails on release 1.1's layout
       with ``clkbuf_leaf_2__2756_`` swapped for a clkinv_8 (40 sinks, on
       placement estimates, in ``make eco-clock-check-probes``).
   * - release 1.2, timing of the moved sinks
     - ``make eco-moved-timing`` times every sink that the clock check lists
       as moved by more than 1 ps, by class and direction, on release 1.1
       and on the routed ECO before fill. It covers the paths that each sink
       launches and those that it captures (its scan predecessor's in shift
       mode), setup at ss and hold at ff in both modes, and the total gate's
       enable. A later sink loses hold on what it captures and setup on what
       it launches, an earlier one the reverse. It fails on any negative
       slack of the ECO. At r15 (3,117 moved sinks) the worst ECO hold is
       +0.098 ns (release +0.101 ns) and the worst setup +1.013 ns. ``make
       eco-moved-timing-probe`` shows it failing with 1 ns of hold
       uncertainty at one moved sink's clock pin.
   * - release 1.2, floorplan check on the routed ECO
     - passes at r14 with the scan_en split (fanout at most 29, every chain
       traced as reported). At r13 it failed on a fanout of 34, as release
       1.1's routed layout still does.
   * - release 1.2, power ratio, timing classes, constraints, hand-off checks
     - 10.61% at ss; every class passes; both modes pass; LEF, model checks and
       chip reads pass (r14; r13 10.63% and the same passes)
   * - release 2.0
     - signed off in run r17 (commit ``cc88e86``). The new checks of section
       *Checks of release 2.0* failed on run r16's layouts (the detour rule
       and ``make spread``) and pass on r17's.
   * - release 2.1
     - signed off in run r19 (commit ``b12df3d``). Sign-off's bench, gate-level
       runs, coverage (99.3% of lines, 98.5% of branches) and mutants (26 of
       30 overall and 18 of 20 in control, 86.7% and 90.0%) pass with the restart and
       reset series, and so does every project script of ``make signoff``.
