Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 with 5%
OCV, 10% on the SRAMs' typical-only view and the specification's setup
uncertainty. Before the clock tree the clocks are ideal, so these figures are
estimates of the placed design only. Overflow at placement is the router's
estimate from the placed cells, not a global route.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - standard cells
     - cell area (um2)
   * - r01
     - TAPS 3, working tree before the first commit of the RTL
     - detailed placement
     - -0.054
     - -0.054
     - +0.216
     - 318 (estimate)
     - not routed
     - 59,305 placed (48,414 synthesized)
     - 510,625 synthesized
   * - r02
     - TAPS 2, ``rx_tready`` reset term registered
     - detailed placement
     - +0.535
     - 0
     - +0.209
     - 119 (estimate)
     - not routed
     - 49,133 placed (40,108 synthesized)
     - 423,248 synthesized

   * - r03
     - commit ``c641a60``: scan chains, FIFO resets out of the data path
     - detailed placement
     - +0.627
     - 0
     - +0.198
     - 117 (estimate)
     - not routed
     - 50,485 placed (40,497 synthesized)
     - 470,357 synthesized with scan flops

   * - r04
     - commit ``33f3436``: clock trees, routing, fill, GDS
     - GDS, full sign-off
     - +1.050 (func, ss)
     - 0
     - +0.081 (func, ff); -0.629 (shift removal, ss)
     - 0 (704 edges over the adjusted capacity, all with free tracks)
     - 0 (router and DRC deck)
     - 51,833 placed
     - 566,182 placed

   * - r06
     - scan_en repair, scan port buffers, shift hold pass, estimator branch (before the event gates)
     - GDS, sign-off of slack, electrical, clocks and constraints
     - +0.862 (sign-off)
     - 0
     - +0.089 func ff, -0.468 shift ss
     - 0 (routed)
     - 0
     - not counted
     - not counted

   * - r07
     - tree of clock cells of drive 4 and up, scan_clk nets held
     - GDS, sign-off of slack, electrical and clocks
     - +0.100 (sign-off)
     - 0
     - +0.095 func ff, -0.175 shift ss (2 endpoints)
     - 0 (routed)
     - not counted
     - not counted
     - not counted

   * - r08
     - commit ``50b6641``: event clock gates, drive-4 clock cells, shift constraints of the stop pins
     - GDS, full sign-off, SIGNOFF PASS
     - +0.100 (func, ss)
     - 0
     - +0.084 (func, ff); +0.075 (shift, ff)
     - 0
     - 0 (router and DRC deck)
     - 51,198 placed
     - 559,127 placed

   * - r09
     - commits ``ba935cd`` to ``4449d97``: reading of the rx_clk tree, attempts A1 to A6
     - GDS, clock report and sign-off slack, electrical and clocks
     - see the record
     - 
     - 
     - 
     - 
     - 
     - 

   * - r10
     - commit ``510cb4f``: bus front fix, repair on routed wires, hand-off views
     - GDS, full sign-off, SIGNOFF PASS; clock report fails
     - +0.871 (func, ss)
     - 0
     - +0.090 (func, ff); +0.049 (shift, ff)
     - 0
     - 0 (router and DRC deck)
     - 51,805 placed
     - 573,748 placed

   * - r11
     - commits ``ff24a65`` to ``99873fc``: macro arrangements, held tops, side columns
     - GDS, clock report, stage reports, sign-off subsets
     - +0.963 (func, ss, stage report)
     - 0
     - +0.113 (func, ff, stage report)
     - 44
     - 0 (router and DRC deck, ``--record`` run)
     - 50,723 placed
     - 575,140 placed

   * - r12
     - commit ``f26bf2a``: release 1.1, side columns
     - GDS, full sign-off, SIGNOFF PASS, ``--release`` passes; every project check passes
     - +0.979 (func, ss)
     - 0
     - +0.111 (func, ff); +0.059 (shift, ff)
     - 44
     - 0 (router and DRC deck)
     - 50,723 placed
     - 575,140 placed

   * - r13
     - commit ``c7975cd`` (working tree), then a clean checkout of ``486cded``: release 1.2, functional ECO on r12
     - GDS of the ECO, its sign-off SIGNOFF PASS; clock report misses by 2 ps (listed)
     - +0.979 (func, ss)
     - 0
     - +0.111 (func, ff); +0.063 (shift, ff)
     - not run (incremental route of 62 nets, 0 violations)
     - 0 (router and DRC deck)
     - 50,757 placed (42 added, 8 removed)
     - 575,357 placed

   * - r14
     - layout from commit ``0228835``, sign-off with the views of ``02ddaed``: release 1.2, functional ECO on r12 with the clock branch moved
     - GDS of the ECO, its sign-off SIGNOFF PASS; clock check fails on 48 sinks outside the branch (listed)
     - +0.979 (func, ss)
     - 0
     - +0.110 (func, ff); +0.060 (shift, ff)
     - not run (incremental route of 60 nets, 0 violations)
     - 0 (router and DRC deck)
     - 50,756 placed (41 added, 8 removed)
     - 575,351 placed
   * - r15
     - release run: ``make signoff`` on a clean checkout of commit ``b34ca2d``: release 1.2 with the clock check by class
     - GDS of both releases, SIGNOFF PASS for both configurations, ``--release`` passes, every project step passes
     - +0.979 (func, ss)
     - 0
     - +0.111 (func, ff); +0.060 (shift, ff)
     - not run (incremental route of 62 nets, 0 violations)
     - 0 (router and DRC deck)
     - 50,758 placed (43 added, 8 removed)
     - 575,363 placed
   * - r16
     - release 1.2's function with one rx_clk mux; ``make signoff`` on clean clones of ``0473c7d`` (builder's tree, b3) and ``c4b2b4e`` (trees by region, b20), and 20 exploratory layouts
     - GDS; b20: sign-off fails clocks (slew at tt, 1.15 ps over) and record, clock report (6 detours) and spread (3.465 ns) fail; not a release
     - +0.453 (b20); +0.422 (b3)
     - 0
     - +0.025 (b20); +0.039 (b3)
     - not run
     - 0 (router and DRC deck)
     - 40,043 logic cells (b20)
     - 558,430 (b20)
   * - r17
     - release 2.0: a trunk buffer below each root gate, a guarded slew split, halved correction regions, scan_en nets bounded to 32 loads; ``make signoff`` on clean clones of ``fb767b5`` (x4, failed the routed floorplan check) and ``faab6e3`` (z1, the release), and 21 exploratory layouts
     - GDS, full sign-off; SIGNOFF PASS with ``--release`` (release 2.0)
     - +0.742
     - 0
     - +0.033 (shift, ff); +0.089 (func, ff)
     - not run
     - 0 (router and DRC deck)
     - 51,131 placed, 40,043 logic cells
     - 569,541

   * - r18
     - release 2.1: three RTL mends, tests for them, a new layout with estimator regions halved at 600 um, small regions' deep trees taken down, feed lines of the largest cells, a buffer at every SRAM clock pin and a routed repair to 0.62 ns of slew; ``make signoff`` on clean clones of ``97ec8fd`` (a13, failed the antenna check) and ``6ba7f4f`` (a15, the release), and 14 exploratory layouts
     - GDS, full sign-off; ``--release`` fails the lock alone; with the locked bench and model restored, the sign-off bench fails on the mended RTL; not signed off
     - +0.895
     - 0
     - +0.035 (shift, ff); +0.084 (func, ff)
     - not run
     - 0 (router and DRC deck)
     - 52,107 placed, 40,495 logic cells
     - 578,683

   * - r19
     - release 2.1 with the locked bench and model that expect its mends in ``tb/`` and ``signoff/pending`` empty; ``make signoff`` on a clean clone of ``b12df3d``, which rebuilt r18's layout a15 byte for byte
     - GDS, full sign-off; SIGNOFF PASS with ``--release`` (release 2.1)
     - +0.895
     - 0
     - +0.035 (shift, ff); +0.084 (func, ff)
     - not run
     - 0 (router and DRC deck)
     - 52,107 placed, 40,495 logic cells
     - 578,683

Records:

- ``r01_first_synthesis.rst``: first synthesis and placement at full size, the
  choice of ``TAPS``.
- ``r03_scan.rst``: scan insertion and the reset term of the FIFO pointers.
- ``r04_first_signoff.rst``: the first layout to GDS and the first whole sign-off run.
- ``r05_idle_power.rst``: the idle-to-full-load power ratio, and clock gates on the registers that only load on events.
- ``r06_layout_misses.rst``: the layout misses of the first full sign-off, and what closed them.
- ``r07_rx_clk_padding.rst``: the rx_clk tree's padding cells, and the scan_clk nets held after the tree.
- ``r08_signoff.rst``: the first SIGNOFF PASS, at RTL freeze.
- ``r09_clock_tree.rst``: the rx_clk tree read stage by stage, and six attempts at its insertion delay.
- ``r10_signoff.rst``: the closing run, the layout misses on the way to it, and the worst path of each timing class.
- ``r10_handoff_views.rst``: the hand-off views checked against the same layout.
- ``r11_floorplan.rst``: the tree geometry of release 1.0, three macro arrangements, three held
  tops, and the side columns chosen for revision 1.1.
- ``r12_release.rst``: the sign-off of release 1.1. The README's figures come from it.
- ``r13_eco.rst``: release 1.2 as an ECO on r12, its sign-off, the clock report beside r12's and ten
  attempts at the correction domain's insertion delay.
- ``r14_branch.rst``: the clock branch to the filter's total gate moved to a tap under the trunk,
  the sink-by-sink clock check, the moved sinks' timing and four attempts at the sinks that the
  functional ECO moves.
- ``r15_classes.rst``: one attempt at the coupling of the ECO's wires into held clock wires (not
  kept), the branch-only reference, the clock check by class, both sides of the moved sinks'
  timing, and the release run of release 1.2.
- ``r16_root.rst``: one rx_clk root mux for release 1.2's function, the builder's tree against
  trees grown by region below designed feeds, the detour rule, the spread builds and the two
  candidates' clean ``make signoff`` runs.
- ``r17_trunk.rst``: release 2.0, the trunk buffer, the slew split and the halved correction
  regions against 21 exploratory layouts, each judged with three perturbed builds, the first
  release run's floorplan miss, and the release run.
- ``r18_respin.rst``: release 2.1, the three RTL faults and their tests, 15 layouts judged with the
  clock report and three perturbed builds, the routed repair's slew and shift hold, the first
  release run's antenna miss, and the release run.
- ``r19_signoff.rst``: the sign-off of release 2.1 with the locked bench and
  model that expect its mends.
