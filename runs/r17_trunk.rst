r17: a trunk below each root gate, a guarded slew split, release 2.0
=====================================================================

Run r17 starts from run r16's candidate flow (trees by region, layout b20) and
its open bars: six detour paths among the correction domain's 50 latest, the
build from another placement start at 3.465 ns (limit 3.40 ns), 11 clock pins
at 151.15 ps of slew at tt (limit 150 ps) and one model 12.2 ps off the routed
block (limit 10 ps). Every layout below was built from a snapshot of the
working tree, from b20's placed design (the placement does not depend on the
clock stage), in a build folder of its own at 8 threads; ``make spread`` builds
its three perturbed layouts from synthesis at 4 threads each. Figures are the
clock report's at ss with OCV on the routed layout extracted with the maximum
rules (latest sink, skew), unless the row says otherwise. The release run is
given at the end.

What the paths showed
---------------------

- b20's detours are sinks on the near side of a large region: the capture
  request synchronizer at 886 um from the pin sits 290 um south of its
  region's centre (the region spans 350 x 395 um), and the region's tree,
  grown from that centre, turns back to it. The feed lines themselves run
  straight (951 + 317 um of hops for a centre 1,268 um out).
- b20's root gates drive some twenty feed drivers each: 0.596 ns (correction)
  and 0.693 ns (estimator) in the gate, with 0.5 ns of slew that made a
  driver on that net 0.24 ns slower than one behind a delay cell.
- b20's tt slew miss is one net of a local gate's tree from the first build:
  an inv_16 driving five clkinv_16 leaves (0.27 pF, 0.37 ns of slew at ss on
  routed wires), which put the 44 registers of one leaf at up to 151.2 ps of
  fall slew at tt.
- In the perturbed builds the balance target (the latest head that has no
  delay cell) is set by a local gate's tree from the first build: the capture
  gate reads 3.04 ns in one placement and 3.33 to 3.53 ns in others, with its
  clock pin 945 to 1,347 um from the root on one unbuffered net.

Layouts
-------

.. list-table:: Correction and estimator: latest sink (ns), skew (ns), detour paths of the 50 latest, perturbed builds (register, rows, seed)
   :header-rows: 1

   * - layout
     - change against b20
     - correction
     - estimator
     - detours
     - perturbed builds
   * - e1
     - regions halved until no sink's estimated excess is over 300 um (50
       estimator regions), a balance by measured steps, every builder net
       over 0.25 ns split
     - balance target 3.63 on the global routes, not kept
     -
     -
     -
   * - e2
     - regions halved at 450 um (correction 8, estimator 25, reference 9),
       split at 0.25 ns
     - 3.396 / 0.756
     - 3.293 / 0.609
     - 1
     -
   * - e3
     - as e2 at 400 um and 1.15 times the direct reach inside a region
     - 3.429 / 0.747
     - 3.466 / 0.677
     - 6
     -
   * - e4
     - e2 with clkbuf_8 region drivers
     - 3.420 / 0.702
     - 3.354 / 0.649
     - 0
     -
   * - e5
     - e4 with the balance by measured steps
     - 3.423 / 0.671
     - 3.439 / 0.660
     - 0
     -
   * - e6
     - e2 with one clkbuf_16 trunk below each root gate
     - 3.173 / 0.551
     - 3.184 / 0.531
     - 2
     - 3.347, 3.649, 3.465 / 3.324, 3.670, 3.543
   * - e7
     - e6 with the balance by measured steps
     - 3.263 / 0.668
     - 3.329 / 0.645
     - 0
     -
   * - e8
     - e6 with every local gate's tree grown again in the second build
     - 3.760 / 0.754
     - 3.640 / 0.584
     - 2
     -
   * - e9
     - e6 with the coefficient gate's tree as four regions off the gate (3
       threads)
     - 3.626 / 0.629
     - 3.550 / 0.575
     - 1
     -
   * - e10
     - local gates moved beside the root with regions of their own
     - balance target 3.53 on placement estimates, stopped
     -
     -
     -
   * - e11
     - e6 with a held clkbuf_16 beside every gate over 600 um from the root
     - 3.313 / 0.706
     - 3.320 / 0.594
     - 0
     - 3.566, 3.760, 3.731 / 3.488, 3.694, 3.656
   * - x1
     - the trunk alone
     - 3.148 / 0.556
     - 3.163 / 0.534
     - 5
     - 3.156, 3.181, 3.352 / 3.107, 3.263, 3.291
   * - x2
     - x1 with every builder net over 0.25 ns split
     - 3.096 / 0.685
     - 3.190 / 0.581
     - 1
     - 3.298, 3.539, 3.436 / 3.234, 3.512, 3.415
   * - x3
     - x1 with the correction domain's gated regions halved at 450 um
     - 3.158 / 0.564
     - 3.199 / 0.480
     - 0
     - 3.219, 3.141, 3.402 / 3.282, 3.234, 3.345
   * - x4
     - x1 with builder nets over 0.30 ns split only where the net above has
       0.15 ns of slew or less (7 nets)
     - **3.164 / 0.531**
     - **3.148 / 0.512**
     - **0**
     - **3.275, 3.135, 3.294 / 3.182, 3.261, 3.320**
   * - x5
     - x4 with x3's halved regions
     - 3.140 / 0.550
     - 3.189 / 0.555
     - 2
     -
   * - x6
     - commit ``0213d73`` (x4's settings as committed)
     - final DEF byte for byte x4's
     -
     -
     -
   * - x7
     - x4 with every scan_en net bounded to 32 loads after the last slew
       repair (2 buffers)
     - 3.166 / 0.531
     - 3.143 / 0.509
     - 4 (up to 882 um)
     -
   * - y1
     - x7 with x3's halved regions (the same layout as x5)
     - 3.140 / 0.550
     - 3.189 / 0.555
     - 2 (up to 524 um)
     -
   * - y2
     - y1 with regions halved at 350 um (13 correction regions)
     - 3.181 / 0.543
     - 3.245 / 0.539
     - 1 (506 um, a macro's feed)
     - 3.319, 3.180, 3.433 / 3.277, 3.293, 3.424
   * - y3
     - y2 with each region's centre from the clock pins' shapes in place of
       the cells' centres
     - 3.258 / 0.651
     - 3.236 / 0.497
     - 26
     -
   * - z1
     - x7 with the correction domain's regions halved at 450 um and the slew
       split over 0.35 ns only (3 nets)
     - **3.138 / 0.552**
     - **3.216 / 0.556**
     - **0**
     - **3.249, 3.144, 3.364 / 3.252, 3.218, 3.302**
   * - z2
     - x7 with regions halved at 400 um and the split over 0.30 ns (7 nets)
     - 3.218 / 0.569
     - 3.221 / 0.575
     - 0
     - 3.319, 3.186, 3.433 / 3.277, 3.222, 3.424

Reading of the table:

- The trunk is the change that pays: 0.06 to 0.13 ns on the latest sinks
  (x1 against b20, e6 against e2), and it does not widen the spread (x1).
- Halving regions removes the near-side detours it aims at but adds heads,
  and the latest of more heads is later (e2 to e5). On the correction domain
  alone it left the seed build 2 ps over the limit (x3).
- Splitting every slow builder net loads the first stages below the local
  gates and slows the gates in other placements (x2, e6's spread). With the
  guard it splits seven nets, clears the tt slew miss and keeps every
  perturbed build under 3.32 ns (x4).
- A balance that steps by measured delays (e1, e5, e7) was worse than run
  r16's: a delay cell's effect on the driver behind it (input slew) is not in
  its own measured delay.
- Regrowing local gates' trees in the second build (e8, e9), moving gates to
  the root (e10) or giving far gates a buffered line (e11) all came out later.
  The capture gate's tree stays the builder's from the first build.

- The first release run (on x4's flow) failed one project step, and its
  fix moved the correction domain's near-side paths back among the 50
  latest (x7): x4 had passed the detour rule because those paths were just
  earlier than the 50 latest, not because their cause was gone. The halved
  correction regions remove them at their cause, and with the split held to
  the three slowest nets the spread passes (z1).
- Every change in this run moved the latest sinks by 0.02 to 0.1 ns in
  directions that its cause did not predict. The layouts are judged by the
  kept build and three perturbed ones together, never by one.

Layout x4 (commit ``0213d73``)
------------------------------

Clock report: reference 2.420 to 2.667 ns (skew 0.451), correction 2.803 to
3.164 (0.531), estimator 2.802 to 3.148 (0.512), control 1.690 to 1.920
(0.346). The rx_clk means are 2.978 and 3.007 ns, 0.029 apart. No detour on
the 50 latest paths of any domain; the largest excess is 414 um (correction,
``u_env_fifo2.u_read.u_overflow_sync.stage[0]``). The ungated branches:
correction 94 sinks at 2.938 to 3.091 ns, estimator 42 sinks at 2.941 to
2.980 ns.

Sign-off on x4 (``signoff run --only clocks,slack``): clocks pass every item,
tt slew included (its pending row was the only complaint); slack passes, setup
+0.777 ns and hold +0.048 ns. ``make handoff-check`` on x4: the model checks
pass at ss and ff in both modes and the chip read passes; the port shift
report needs the repository's history and was left to the release run.

First release run (commit ``fb767b5``, layout x4)
-------------------------------------------------

``make signoff`` on a clean clone of commit ``fb767b5`` (63 min 50 s) built
x4's layout again byte for byte. The sign-off passed 28 checks, with the
record and the views' comparison open as listed in ``signoff/pending``: tt
clock slew 123.1 ps at most, setup +0.777 ns, hold +0.048 ns, DRC, LVS,
antennas, IR drop (0.22%) and gatesim among them. 17 of 18 project steps
passed: clock report (no detour), clock paths, spread (3.320 ns at most),
timing classes (removal at ff +0.113 and +0.299 ns), power ratio (11.70%),
the hand-off check (models within 10 ps, port shift read) and the rest. The
routed floorplan check failed: one scan_en buffer of the slow-net repair
(``load_slew19596``, buf_16) drove 35 loads against the plan's 32. That run
was not recorded and is not a release.

Release run (commit ``faab6e3``, layout z1)
-------------------------------------------

``make signoff`` on a clean clone of commit ``faab6e3`` (75 min 51 s) built z1's
layout again byte for byte and ran every step: all 18 passed (final, feed points, hand-off views, sign-off, clock report, clock paths, spread, timing classes, power ratio, scan shift on the final netlist, random starts, four-state runs, floorplan checks on the placed and routed layouts, the floorplan probe, constraint checks and the hand-off check). The sign-off in it
passed 28 checks, with only the record and the views' comparison open, both
listed in ``signoff/pending``; its clone had no lock folder beside it, so the
lock check did not apply there. Commit ``a70e511`` then took the views that this
run's ``make handoff`` wrote and emptied ``signoff/pending``. ``signoff run
--record`` on that commit with the release run's build wrote
``runs/signoff.csv`` (SIGNOFF PASS, 29 checks; record not compared in that run), and ``signoff run --release`` in the
repository's own checkout (a worktree of commit ``cc88e86``, so that the
lock is compared) gave SIGNOFF PASS with 31 checks, 23 min 7 s:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  crossings    11 of 11 items passed, 133 s
   PASS  placement    4 of 4 items passed, 150 s
   PASS  antenna      1 of 1 items passed, 220 s
   PASS  grid         7 of 7 items passed, 316 s
   PASS  bench        18 of 18 items passed, 364 s
   PASS  parasitics   3 of 3 items passed, 379 s
   PASS  electrical   19 of 19 items passed, 380 s
   PASS  corners      12 of 12 items passed, 384 s
   PASS  slack        45 of 45 items passed, 385 s
   PASS  coverage     3 of 3 items passed, 415 s
   PASS  power        6 of 6 items passed, 517 s
   PASS  macros       11 of 11 items passed, 532 s
   PASS  routing      6 of 6 items passed, 536 s
   PASS  constrained  19 of 19 items passed, 579 s
   PASS  clocks       16 of 16 items passed, 579 s
   PASS  exceptions   3 of 3 items passed, 579 s
   PASS  sdc          23 of 23 items passed, 580 s
   PASS  rtl          7 of 7 items passed, 597 s
   PASS  gatesim      24 of 24 items passed, 605 s
   PASS  ir           2 of 2 items passed, 629 s
   PASS  mutants      2 of 2 items passed, 828 s
   PASS  lvs          11 of 11 items passed, 963 s
   PASS  drc          3 of 3 items passed, 1379 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wryneck_im2c: 31 passed; not applicable: frozen, levels, faults


.. list-table:: Release 2.0, clock report at ss with OCV (ns)
   :header-rows: 1

   * - domain
     - insertion
     - skew
     - mean
     - ungated branch
     - latest sink
   * - reference
     - 2.415 to 2.674
     - 0.462
     - 2.522
     - 2.481 to 2.674
     - ``u_env_fifo1.u_write.u_far_sync.stage[0]``
   * - correction
     - 2.823 to 3.138
     - 0.552
     - 2.955
     - 2.962 to 3.138
     - ``u_env_fifo2.u_read.g_write_sync[3].u_sync.stage[0]`` (ungated)
   * - estimator
     - 2.828 to 3.216
     - 0.556
     - 3.063
     - 2.925 to 3.012
     - ``u_solver.u_core.multiplicand[29]``
   * - control
     - 1.661 to 1.923
     - 0.378
     - 1.793
     - 1.661 to 1.923
     - ``u_ahb_regs.cor_read_in_flight``

The rx_clk means lie 0.108 ns apart, 8 ps over the plan's 0.1 ns; no project
check measures them, and this bar is listed as missed. No detour on the 50
latest paths of any domain (largest excess 298 um correction, 370 reference,
310 estimator, 291 control). Spread: register 3.249 / 3.252 ns, rows 3.144 /
3.218 ns, seed 3.364 / 3.302 ns (correction / estimator), ``spread: PASS``.
Sign-off: setup +0.742 ns (func, ss), hold +0.033 ns (shift, ff) and +0.089 ns
(func, ff), clock slew at tt 124.5 ps at most, rx_clk port registers within
0.172 ns of their mean, cell area 569,541 um2, 51,131 cells placed, IR drop
0.23%, power on the workload 135.8 mW at tt. Timing classes: removal at ff
+0.104 ns (correction reset tree) and +0.293 ns (estimator). Idle power ratio
12.57% (6.38 / 50.74 mW at ss), against 11.70% on x4: the correction domain,
clocked in idle, has 8 gated regions in place of 4.

Clock paths of the latest sinks (``make clock-paths``):

.. code-block:: text

   correction latest u_env_fifo2.u_read.g_write_sync[3].u_sync.stage[0]$_DFF_P_/CLK
     stage                                                          cell                             in     cell     wire  routed  direct
     u_rx_clock_mux.u_cell/X                                        mux2_4           0.000    0.358    0.000       2       2
     u_cor_clock.u_head.u_cell/X                                    clkbuf_4         0.358    0.265    0.000      22      20
     u_cor_clock_free_delay13826/X                                  clkbuf_4         0.624    0.326    0.002      58      46
     u_cor_clock_free_region_delay14024/X                           clkdlybuf4s25_2    0.952    0.545    0.000      19      14
     u_cor_clock_free_region_delay14055/X                           clkdlybuf4s18_2    1.498    0.380    0.001      25      25
     u_cor_clock_free_region_driver13910/X                          clkbuf_16        1.878    0.251    0.001      15      14
     clkbuf_0_u_cor_clock_free_region_feed13902/Y                   clkinv_8         2.131    0.267    0.036     908     892
     clkbuf_leaf_0_u_cor_clock_free_region_feed13902/Y              clkinv_4         2.433    0.315    0.004     316     318
     u_cor_clock_free_region_feed13909/X                            clkbuf_16        2.752    0.382    0.004      88      74
     insertion 3.138 ns: 9 cells 3.089 ns, wires 0.049 ns; sink 1225 um from rx_clk

   correction latest of the gated branch u_filter.flush_count[7]$_DFFE_PP0P_/CLK
     stage                                                          cell                             in     cell     wire  routed  direct
     u_rx_clock_mux.u_cell/X                                        mux2_4           0.000    0.358    0.000      10      12
     u_cor_clock.u_gate.u_cell/GCLK                                 sdlclkp_4        0.358    0.347    0.000      10      11
     u_cor_clock_gated_region_trunk13858/X                          clkbuf_16        0.706    0.325    0.003      41      38
     u_cor_clock_gated_region_delay13980/X                          clkbuf_2         1.035    0.235    0.000      18      18
     u_cor_clock_gated_region_delay14058/X                          clkbuf_4         1.269    0.246    0.000       8       9
     u_cor_clock_gated_region_driver13857/X                         clkbuf_16        1.516    0.249    0.001      54      53
     clkbuf_0_u_cor_clock_gated_region_feed13849/Y                  clkinv_8         1.766    0.275    0.023     860     859
     clkbuf_leaf_0_u_cor_clock_gated_region_feed13849/Y             clkinv_4         2.064    0.321    0.005     324     324
     u_cor_clock_gated_region_feed13856/X                           clkbuf_16        2.390    0.343    0.003      20      22
     clkbuf_0_u_cor_clock_gated_region13848/Y                       clkinv_16        2.735    0.184    0.004      90      71
     clkbuf_leaf_0_u_cor_clock_gated_region13848/Y                  clkinv_16        2.924    0.141    0.004      92      71
     insertion 3.069 ns: 11 cells 3.024 ns, wires 0.045 ns; sink 1276 um from rx_clk

   estimator latest u_solver.u_core.multiplicand[29]$_DFF_P_/CLK
     stage                                                          cell                             in     cell     wire  routed  direct
     u_rx_clock_mux.u_cell/X                                        mux2_4           0.000    0.358    0.001      26      28
     u_est_clock.u_gate.u_cell/GCLK                                 sdlclkp_4        0.359    0.353    0.001      20      20
     u_est_clock_gated_region_trunk13899/X                          clkbuf_16        0.712    0.346    0.005      81      59
     u_est_clock_gated_region_delay14069/X                          clkbuf_4         1.063    0.300    0.000       0       2
     u_est_clock_gated_region_driver13890/X                         clkbuf_16        1.363    0.257    0.002      90      89
     clkbuf_0_u_est_clock_gated_region_feed13882/Y                  clkinv_8         1.621    0.296    0.027     996     987
     clkbuf_leaf_0_u_est_clock_gated_region_feed13882/Y             clkinv_4         1.943    0.318    0.004     312     313
     u_est_clock_gated_region_feed13889/X                           clkbuf_16        2.265    0.504    0.006     185     160
     clkbuf_leaf_8_u_est_clock_gated_region13881/X                  clkbuf_16        2.775    0.438    0.003     147      99
     insertion 3.216 ns: 9 cells 3.167 ns, wires 0.049 ns; sink 1638 um from rx_clk
