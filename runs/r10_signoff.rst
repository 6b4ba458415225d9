r10: closing sign-off of commit 510cb4f
=======================================

r10 is ``make signoff`` on a clean checkout of commit ``510cb4f`` with eight
threads: synthesis to GDS, the supplies' feed points, the hand-off views, the
whole sign-off command and every project check on that one build. It carries
the bus front fix (the four review cases T1 to T4), hresetn timed as an AHB
input, and the layout fixes below.

.. code-block:: text

   PASS  rebuilt design size structure bench equiv crossings grid coverage
         antenna parasitics electrical corners slack placement power
         constrained clocks exceptions sdc macros routing gatesim ir rtl lvs
         mutants drc goals record
   SIGNOFF PASS wryneck_im2c: 30 passed; not applicable: lock, frozen,
         levels, faults

The lock check is not applicable in the clean checkout's folder, which has no
copy of the locked limits beside it. It passes in the working tree
(``signoff run --only lock``, same commit). ``record`` compares the figures
with ``runs/signoff.csv``, which was written with ``--record`` from the same
layout built at commit ``3eba570``.

The project's steps on the same build:

.. code-block:: text

   pass  final                   153 s
   pass  power-sources            19 s
   pass  handoff                 160 s
   pass  signoff-full           1434 s
   FAIL  clock-report             46 s
   pass  clock-paths              54 s
   pass  timing-classes          119 s
   pass  power-ratio             748 s    idle 5.6709 mW / full load 48.3956 mW = 11.72%
   pass  scan-sim-final            1 s
   pass  sim-xcheck                1 s
   pass  sim-xcheck-final          1 s
   pass  check-floorplan          23 s
   pass  check-constraints        15 s
   pass  handoff-check           215 s
   13 passed, 1 failed     (49 min 49 s on eight threads)

The clock report is the one failing step:

.. code-block:: text

   domain      clock    sinks macros insert min insert max     skew check
   reference   tx_clk    1526      0      2.177      2.430    0.425 PASS
   correction  rx_clk    3096      5      3.420      3.782    0.526 FAIL
   estimator   rx_clk    2661     11      3.537      3.771    0.504 FAIL
   control     hclk       257      0      2.271      2.452    0.317 PASS

Layout misses on the way
------------------------

The bus front fix moved the placement, and each layout of it showed a miss of
its own. Each was read from the reports before the next run. The trial runs
were built in the working tree at eight threads and judged with ``signoff run
--only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - miss
     - cause and fix
   * - r09b
     - shift hold -0.44 ns, ``held_data`` to ``u_solver.loading_value``
     - the functional setup repair after global routing sized up the hold
       cells of the shift repair. Those cells are now held once added.
   * - r09b, r09c
     - ``port_buffers``: up to 13 input ports without a buffer
     - setup repair after the tree took them out. Holding them through that
       repair (r09c) kept them at drive 1 and cost ``rx_tvalid`` 0.342 ns of
       setup. Each input whose net meets logic now gets a held buf_4 beside
       its pin before the repair on the global routes.
   * - r09d
     - setup -0.914 ns, ``accept_toggle`` to ``loading_value``
     - a 0.5 ns hold margin on every crossing's capturing register: the delay
       cells that it needs at ff cost about 4 ns at ss on a path shared with
       in-domain logic. The margin was dropped.
   * - r09d
     - slew 1.31 ns at ``u_cor_stop._06_/D_N``
     - an inverter of the repair stood 1.2 mm from its loads after
       legalization (2.5 mm of wire). Gone with the next placement.
   * - r09e to r09j
     - slew 0.82 to 0.97 ns on ``u_rx_mem`` ``din0`` pins
     - the write data climbs from the west pins to the memory's north edge.
       The global router runs up to 30 nets through the 10 um die margin
       west of the macro, where the detailed router fits fewer and takes the
       rest round the macro (1.6 mm for 0.65 mm planned). A load gate of the
       stock antenna repair, placed 700 um away, made one net worse; antennas
       are now repaired with bridges and diodes only. A capacity cut in the
       margin had no effect, a blockage of all layers left the memory's west
       pins unreachable (GRT-1285), and a met2 blockage let the repair's
       Steiner estimate place buffers that the route then passed the long
       way (2.3 mm, setup +0.384 ns). None of the three was kept.
   * - r09k, r09l
     - estimator skew 0.681 ns (clock report), slew 0.92 ns in the solver,
       shift hold -0.094 ns at ff
     - the receive memory moved 10 um in from the west edge with its rows
       cut. The margin congestion went, but the new placement brought these
       three misses. Reverted.
   * - r09n, r09p
     - setup -3.60 ns, then -0.55 ns
     - repair on extracted wires after detailed routing. The first try kept
       the placed design's port delays (1,551 hold buffers); the constraints
       are now read again against the tree. The second repaired shift after
       the functional mode, and its hold cells cost the ``held_data`` to
       ``loading_value`` crossing its setup. Shift now comes first and its
       cells are held.
   * - r09q
     - none (slack, electrical and clocks pass)
     - kept: this is r10's flow.

The clock tree is not changed by any of these. Its insertion delay is read in
run r09 and stays a listed miss.

Worst paths by class
--------------------

``make timing-classes`` gives the worst path of each class at ss and ff in
both modes (``build/reports/timing_classes.rpt``). Every class passes. The
functional setup slack of +0.871 ns at ss is the bounded crossing from the
bus command's held data into the solver's loading register, timed against the
10.851 ns bound of the crossing:

.. code-block:: text

   crossing hclk to rx_clk   func ss  max_delay  0.878  u_est_command.held_data[33]/Q -> u_solver.loading_value[24]/D
   register estimator        func ss  setup      0.975  u_solver.u_core.multiplier[15]/Q -> u_solver.u_core.u_multiplier.partial_low[56]/D
   register correction       func ss  setup      1.046  u_filter.g_lane[2].u_lane.part_low[56]/Q -> u_filter.g_lane[2].u_lane.product[84]/D
   input rx stream           func ss  setup      1.077  rx_tvalid -> u_capture.capture_stamp[16]/D
   sram read u_rx_mem        func ss  setup      2.864  u_rx_mem.u_macro/dout1[2] -> u_gram_acc.rx_read_data[2]/D
   reset tree est            func ss  recovery   3.236  u_est_reset.stage[1]/Q -> u_solver.loading_value[16]/SET_B
   input carrier 0           func ff  hold       0.085  car0_tdata[10] -> u_ref_builder0.sample_i[10]/D
   input rx stream           shift ff hold       0.082  rx_tdata[0] -> u_capture.rx_mem_din0[0]/D
   reset tree ctl            func ff  removal    0.102  u_ctl_reset.stage[1]/Q -> u_ctl_stop.u_stop_sync.stage[1]/RESET_B

The fall from +0.768 to +0.100 ns in r07 came from the drive-4 clock cells on
the estimator's register paths. With the repair on extracted wires those
paths are at +0.975 ns, and the bounded crossing is now the worst.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (``50b6641``)
     - r10 (``510cb4f``)
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (with ``rebuilt``)
   * - setup slack, func, ss / tt / ff (ns)
     - +0.100 / +3.071 / +3.633
     - +0.871 / +3.082 / +3.624
   * - hold slack, func, ss / tt / ff (ns)
     - +0.368 / +0.177 / +0.084
     - +0.363 / +0.173 / +0.090
   * - setup / hold slack, shift, ss (ns); hold at ff
     - +16.762 / +0.297; +0.075
     - +17.363 / +0.347; +0.049
   * - insertion delay, correction / estimator (ns)
     - 3.562 / 3.479
     - 3.782 / 3.771
   * - placed cells, utilization after routing
     - 51,198, 49.1%
     - 51,805, 49.4%
   * - idle over full load, ss
     - 10.75%
     - 11.72%
   * - mutants, all / control
     - 86.7% / 85.0%
     - 86.7% / 80.0%
   * - line / branch coverage
     - 98.9% / 98.0%
     - 99.1% / 98.0%
   * - IR drop per rail
     - 0.29%
     - 0.29% (5.2 mV)

What was not run or stays open
------------------------------

- The clock report fails: both rx_clk domains miss the 3.5 ns insertion
  limit (listed in ``signoff/pending``).
- The sign-off command's mutant draw still counts the three survivors that
  only the project's bound design checks and probes catch, since its bench
  may not reach inside the design.
- The SRAM paths, the power and the IR drop rest on the SRAMs' typical-only
  view and are estimates.
- Each trial run above was judged on slack, electrical and clocks only. Only
  r10 ran every check.
