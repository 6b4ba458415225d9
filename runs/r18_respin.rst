r18: three RTL mends, a new layout, release 2.1
===============================================

Run r18 is the respin of release 2.0 for three faults that its RTL showed at
the ports in simulation. The mends move 40 registers of the envelope FIFOs
from the gated to the ungated clocks and add a term to ``rx_tready``, so the
respin is a new layout from synthesis with release 2.0's flow, not an ECO on
release 2.0's routed layout. Layouts were built from the mended RTL's
placement (the placement does not depend on the clock stage) in build folders
of their own at 8 threads, and each was judged with ``make clock-report``
and ``make spread`` (three perturbed builds from synthesis at 4 threads
each). Figures are the clock report's at ss with OCV on the routed layout
extracted with the maximum rules, unless the row says otherwise.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend (commit)
     - test, and how it failed on release 2.0's RTL
   * - a sample waiting at the port is taken on the correction restart edge,
       with the taps frozen at the stop
     - ``rx_tready`` is high in the cycle before the restart edge, on which
       the delay lines clear
     - ``rx_tready`` also needs the restart pulse low (``2267aac``)
     - ``test=correction_restarts``: all 21 restarts fail (first receive
       transfer on E4, sample mismatches)
   * - a FIFO read pointer jumps by up to eight entries while the write side
       compares
     - the load that a reference reset asks for ran on the gated correction
       clock, so during a stop it came on the restart edge
     - read pointer and its Gray copy on the ungated ``rx_clk`` with the root
       gate's enable (``32c9fc6``)
     - ``test=resets_during_stops``: the design check of read pointer steps
       fails (``FIFO 0 read pointer went from 10 to 2``), and without the
       design checks five or six samples mismatch after each such restart
   * - ``OVERFLOW`` of drops during a correction stop is lost at a reference
       reset
     - the write side's own reset cleared its overflow flag
     - the handshake runs on the ungated ``tx_clk`` with the root gate's
       enable, cleared only by the correction reset (``030615c``)
     - ``test=resets_during_stops``: ``FIFO_STATUS 00f, model 0ff`` for
       restarts from 4 cycles before to 1 after the reference release
   * - (same cause, opposite direction) with the reference domain stopped, a
       correction reset left a pending flag set
     - the write side's gated clock never acted on the correction reset
     - as above
     - ``test=resets_during_stops``: ``FIFO_STATUS 0f0, model 000``

The model and bench were changed from the interface document's statements
by a different author from the RTL's. On release 2.0's RTL seven of the
twelve sign-off runs fail with the new model, since every correction restart
under a continuous stream now meets a waiting sample. On the mended RTL
``make sim-all`` passes 12 of 12 and ``make sim-random`` 108 of 108. Sign-off
allows twelve bench runs, so the new trials run at the end of both
``test=stops`` entries and alone under their own names.

Layouts
-------

.. list-table:: Correction and estimator: latest sink / skew (ns), detour paths among the 50 latest, perturbed builds (register, rows, seed; correction / estimator)
   :header-rows: 1

   * - layout
     - change
     - correction
     - estimator
     - detours
     - perturbed builds
   * - a1
     - release 2.0's flow
     - 3.145 / 0.582
     - 3.197 / 0.502
     - 1 (estimator, 671 um)
     - 3.255 / 3.435, 3.251 / 3.195, 3.473 / 3.429
   * - a2
     - estimator regions halved at 450 um (30 regions)
     - 3.472 / 0.638
     - 3.424 / 0.627
     - 0
     -
   * - a3
     - 24 estimator regions by count
     - 3.487 / 0.579
     - 3.454 / 0.504
     - 5 (estimator, 681 um)
     -
   * - a4
     - estimator regions halved at 600 um (24 regions)
     - 3.227 / 0.555
     - 3.228 / 0.486
     - 0
     - 3.235 / 3.225, 3.494 / 3.476, 3.497 / 3.556
   * - a5
     - halved at 700 um (22 regions)
     - 3.188 / 0.456
     - 3.253 / 0.547
     - 32 (correction, 1,819 um)
     - 3.192 / 3.347, 3.494 / 3.476, 3.469 / 3.521
   * - a6
     - a4, regions of at most 250 sinks (28)
     - 3.222 / 0.514
     - 3.319 / 0.572
     - 0
     - 3.239 / 3.314, 3.235 / 3.261, 3.523 / 3.584
   * - a7
     - a4, regions of 8 sinks or fewer driven by their feed
     - 3.190 / 0.550
     - 3.269 / 0.515
     - 32 (correction, 1,804 um)
     - 3.220 / 3.244, 3.494 / 3.531, 3.258 / 3.387; with split drivers
       beside their originals 3.203 / 3.237, 3.229 / 3.372, 3.256 / 3.371
   * - a8
     - a4, a deep tree over 8 sinks or fewer taken down, split drivers
       beside their originals
     - 3.227 / 0.555 (a4's DEF)
     - 3.228 / 0.486
     - 0
     - 3.248 / 3.232, 3.161 / 3.191, 3.216 / 3.407
   * - a9
     - a8, feed lines of the largest cells
     - 3.035 / 0.457
     - 3.069 / 0.452
     - 0
     - 3.180 / 3.175, 3.192 / 3.215, 3.237 / 3.172

What the builds showed
----------------------

- a1's detour is a Gram memory's clock pin on the near side of a large
  estimator region. Halving the estimator's regions as the correction
  domain's are (a2, a5) moved the balance target, and at 700 um the capture
  gate's tree, whose ``capture_stamp`` registers lie 600 um on the root's
  side of the gate, came among the 50 latest. That tree is the builder's
  first one in every layout here. It passes the detour rule in a4, a8 and
  a9 because those sinks arrive earlier than the 50 latest.
- a4's perturbed builds set their balance target at one slow head each: in
  the seed build a region of two SRAM clock pins and two registers, below
  which the builder grew seven levels; in the rows build an estimator region
  whose slew split had placed its new driver among its loads, 823 um from
  the net above. In the seed build of a8 the latest head was one feed line
  of clkinv_4 pairs (0.39 ns a stage, against 0.28 and 0.30 ns for clkinv_8
  and clkinv_4 elsewhere).
- a9 removes the three causes: it takes down a tree of more than three
  levels over a region of 8 sinks or fewer, places a split driver beside
  its original, and makes every builder cell on a feed line the largest of
  its kind. Both ``rx_clk`` domains come 0.16 to 0.19 ns earlier than in a4
  and their means lie 0.048 ns apart (a4: 0.099 ns).

Routed repair
-------------

a9 failed sign-off's slew check at ss on one net: a port buffer that the
hold repair had made a clkdlybuf4s25_2, at the west edge, driving 537 um to
one inverter, 0.798 ns against 0.75 ns. The routed repair reads the layout
before metal fill and saw it within the limit.

.. list-table::
   :header-rows: 1

   * - layout
     - routed repair
     - sign-off
   * - a9
     - to the constraint file's 0.75 ns
     - slew fails on 4 pins (0.798 ns)
   * - a10
     - to 0.70 ns
     - slew fails on 2 pins (0.798 ns)
   * - a11
     - 15% more wire capacitance through the fill share, which also keeps
       0.16 ns of setup in hand
     - slew passes, shift hold at ff fails by 0.049 ns (a control-to-
       correction path that the setup repair had made faster)
   * - a12
     - to 0.62 ns
     - slew passes, the same shift hold miss
   * - a13
     - to 0.62 ns, then shift hold alone once more
     - slack and slew pass (setup +0.740 ns, hold +0.035 ns)

Antennas
--------

The first release run (``make signoff`` on a clean clone of commit
``97ec8fd``, layout a13) failed one sign-off check. Its antenna check read a
capture SRAM's ``clk1`` pin (``u_ref_mem2``) at a met4 side-area ratio of
1,190 against 400, with no diffusion credited on the pin's piece, while the
flow's own antenna check passed the net with one piece and a diode for both
SRAM pins on it. The net's driver reaches that pin only through a 6.8 um met4
jog. Every other sign-off check and project step that ran passed (the run
was stopped after the floorplan check, once the cause was known).

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 201 s
           fail nets: 1 nets break an antenna rule: clknet_leaf_0_u_est_clock_gated_region13723
           on met4 at u_ref_mem2.u_macro/clk1 (ratio 1189.87, at most 400.00)

- a14: a diode_2 just outside the macro edge at each of the 16 SRAM clock
  pins, joined below met4 by the router. Sign-off read the same ratio
  (1,190.67) against the same 400.
- a15: a clkbuf_8 just outside the macro edge at each SRAM clock pin, placed
  with the regions before the trees are grown, so that each pin's wire is
  short and starts at a driver. The antenna check passes, setup is +0.895 ns
  and hold +0.035 ns, and the clock report passes: correction 3.044 / 0.458
  ns, estimator 3.037 / 0.442 ns, means 2.902 and 2.954 ns, no detour.

Release run (commit ``6ba7f4f``, layout a15)
--------------------------------------------

``make signoff`` on a clean clone of commit ``6ba7f4f`` (88 min 23 s) built
a15's layout again byte for byte and passed all 18 steps (final, feed
points, hand-off views, sign-off, clock report, clock paths, spread, timing
classes, power ratio, scan shift on the final netlist, random starts,
four-state runs, floorplan checks on the placed and routed layouts, the
floorplan probe, constraint checks and the hand-off check). Its sign-off
passed 28 checks, with the record and the views' comparison open in
``signoff/pending``; its clone had no lock folder beside it, so the lock check
did not apply there. Commit ``e90ef3e`` then took the views that this run's
``make handoff`` wrote and emptied ``signoff/pending``. ``signoff run
--record`` on that commit with the release run's build wrote
``runs/signoff.csv`` (SIGNOFF PASS, 29 checks; record not compared in that run, 32 min 19 s), and ``signoff run --release`` in a worktree
of the repository beside the lock folder, on commit ``fb6b84e``, gave
SIGNOFF FAIL on the lock alone, 30 checks passing, in 23 min 54 s. The lock
holds release 2.0's bench and model, which expect the faults that this
release mends: ``2 of 8 locked files are missing or changed:
tb/im2c_model.sv, tb/wryneck_tb.sv``. The lock can't be left open in
``signoff/pending``. Commit ``494f21d`` restored the two files to their
locked form and moved the project's bench to ``tests/bench`` (kept there as
patches on the locked files since). On commit
``c80657b`` with the release run's build, sign-off's lock and design checks
pass, and its bench, gate-level, coverage and mutant checks fail on the
mended RTL: 7 of 12 bench runs (``stops``, ``alignment``, ``bus``, ``swap``,
``capture``) stop at ``rx_tready low with 0 samples outstanding``, the locked
model's expectation of a transfer on the correction restart edge. Those
items stand in ``signoff/pending`` with that reason, and release 2.1 is not
signed off.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   FAIL  lock         2 of 3 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  crossings    11 of 11 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  parasitics   3 of 3 items passed, 406 s
   PASS  electrical   19 of 19 items passed, 407 s
   PASS  slack        45 of 45 items passed, 409 s
   PASS  corners      12 of 12 items passed, 410 s
   PASS  grid         7 of 7 items passed, 441 s
   PASS  placement    4 of 4 items passed, 455 s
   PASS  antenna      1 of 1 items passed, 474 s
   PASS  clocks       16 of 16 items passed, 632 s
   PASS  constrained  19 of 19 items passed, 632 s
   PASS  exceptions   3 of 3 items passed, 632 s
   PASS  sdc          23 of 23 items passed, 632 s
   PASS  routing      6 of 6 items passed, 664 s
   PASS  bench        18 of 18 items passed, 677 s
   PASS  power        6 of 6 items passed, 712 s
   PASS  coverage     3 of 3 items passed, 723 s
   PASS  ir           2 of 2 items passed, 817 s
   PASS  macros       11 of 11 items passed, 867 s
   PASS  gatesim      24 of 24 items passed, 945 s
   PASS  rtl          7 of 7 items passed, 952 s
   PASS  lvs          11 of 11 items passed, 966 s
   PASS  mutants      2 of 2 items passed, 1185 s
   PASS  drc          3 of 3 items passed, 1426 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL wryneck_im2c (not signed off): 30 passed; failed: lock; not applicable: frozen, levels, faults

.. list-table:: Release 2.1, clock report at ss with OCV (ns)
   :header-rows: 1

   * - domain
     - insertion
     - skew
     - mean
     - ungated branch
     - latest sink
   * - reference
     - 2.302 to 2.484
     - 0.372
     - 2.397
     - 2.430 to 2.484
     - ``u_ref_reset.stage[0]`` (ungated)
   * - correction
     - 2.750 to 3.044
     - 0.458
     - 2.902
     - 2.867 to 2.934
     - ``u_filter.g_lane[2].u_lane.snapshot[31]``
   * - estimator
     - 2.755 to 3.037
     - 0.442
     - 2.954
     - 2.921 to 2.963
     - ``u_gram_acc.envelope_window[53]``
   * - control
     - 1.644 to 1.807
     - 0.276
     - 1.763
     - 1.644 to 1.807
     - ``u_bus_command.held_return[21]``

No detour on the 50 latest paths of any domain (largest excess 341 um
correction, 444 estimator, 478 reference, 116 control). Spread: register
3.231 / 3.269 ns, rows 3.215 / 3.239 ns, seed 3.240 / 3.222 ns (correction /
estimator), ``spread: PASS``. Sign-off: setup +0.895 ns (func, ss), hold
+0.035 ns (shift, ff) and +0.084 ns (func, ff), clock slew at tt 129.2 ps at
most, rx_clk port registers within 0.100 ns of their mean, cell area
578,683 um2, 52,107 cells placed (40,495 logic), IR drop 0.23%, power on the
workload 137.6 mW at tt, mutants 86.7% and 90.0%, coverage 99.3% of lines and
98.5% of branches. Timing classes: removal at ff +0.294 ns (correction reset
tree) and +0.111 ns (estimator). Idle power ratio 12.65% (6.62 / 52.29 mW at ss), against 12.57% in release 2.0.

Not run or not read
-------------------

- The scratch count of every sink's detour, which run r17 made, was not
  repeated.
- a2 and a3 were judged by the kept layout alone, since their kept layouts
  already missed the aim; the spread of a1 to a9 ran with each layout's own
  flow, the routed repair of a10 to a13 left the clock nets as they were
  (the spread of a10 equals a9's).
- Why sign-off's antenna check and the flow's read the SRAM pin's piece
  differently was not found.
