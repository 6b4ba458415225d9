r16: one rx_clk root mux and clock trees by region
==================================================

Run r16 builds release 1.2's function with the root of revision 2.0 (one
``rx_clk`` mux at the pin, a root gate and an ungated head in each ``rx_clk``
domain) and looks for a tree that meets the 3.30 ns aim with no detour on the
latest paths and a spread under 3.40 ns. Every layout was built from a
snapshot of the working tree in a build folder of its own, named below, at 8
threads (b3 and b20 among them) or 6 (b12 to b17). Figures are the
clock report's at ss with OCV on the routed layout extracted with the maximum
rules, unless the row says otherwise. No release run was made. The
candidate's ``make signoff`` from a clean clone is given at the end.

The root
--------

r12's clock paths start every gated ``rx_clk`` sink with 1.013 ns of root:
the port buffer (clkbuf_16, 0.232 ns), the domain's mux (mux2_4, 0.317 ns) and
the root gate (sdlclkp_4, 0.464 ns). With one mux the pin meets one cell and
the port buffer has no place. The first build (b1) left the mux's net free,
and the builder put three buffers (0.73 ns) ahead of the two heads, so the
mux's net is held as well as the pin's. Since then the mux is the first cell
after the pin on every ``rx_clk`` path, at 0.35 ns.

The builder's own tree (b1 to b3, b5, b6)
-----------------------------------------

The ungated branches got a held delay cell below each head and, after the main
tree, a tree of their own, because the builder counted held cells as levels
and padded below them with detours of up to 2.1 ns. Sized from the routed
paths (clkdlybuf4s25_1 and clkdlybuf4s50_2), they landed at their domains'
means. The kept layout of this form, b3, passes every clock limit:

.. list-table:: Layout b3, the builder's tree
   :header-rows: 1

   * - domain
     - insertion (ns)
     - skew (ns)
     - mean (ns)
     - detour paths of the 50 latest
   * - reference
     - 1.969 to 2.265
     - 0.456
     - 2.065
     - 4
   * - correction
     - 2.811 to 3.080
     - 0.444
     - 2.902
     - 10
   * - estimator
     - 2.732 to 3.040
     - 0.537
     - 2.858
     - 12
   * - control
     - 1.971 to 2.031
     - 0.162
     - 1.999
     - 0

The detour rule fails on 26 paths: ``u_env_fifo2`` write entries (535 to
563 um over), the total gate's sum registers (510 to 643 um) and the capture
request synchronizer (565 to 616 um), the estimator's synchronizers beside the
pin (868 to 921 um, through the ungated tree's first node 450 um north) and
``gram_acc.ref_read_data`` (1,598 to 1,655 um). The builder starts every tree
at the middle of its sinks, so sinks between the pin and that node pay for
the trunk twice. The spread builds failed as well: with one register added the
builder put the correction domain's 14 local gates at the fifth to seventh
level of its tree instead of the second, and the domain ended at 3.424 ns
(skew 0.983 ns). The tx_clk tree, whose sinks did not change, moved by 0.2 ns.
A held feed for those 14 gates (b5: 3.504 ns, the builder put two inverters
ahead of it) and a held chain to the synchronizers beside the pin (b6: a
different tree, skew 0.817 ns, 45 detours) were not kept.

Trees by region (b8 to b21)
---------------------------

The builder's tree below each start is taken down after the first tree, and
each clock gate and each k-means region of the other sinks gets a feed from a
driver beside the start, with the builder growing only the feeds and the
regions. The forms tried:

.. list-table:: Regional forms
   :header-rows: 1

   * - layout
     - form
     - correction / estimator (ns)
     - skew (ns)
     - detour paths
   * - b8
     - regions on unbuffered held feeds, no balance
     - 3.483 / 3.158
     - 1.558 / 1.181
     - 104
   * - b11
     - builder-buffered feeds, delay cells at the pin balance on placement
     - 3.446 / 3.278
     - 0.826 / 0.563
     - 7
   * - b12
     - the same, local gates fed alone
     - 3.104 / 3.297
     - 0.531 / 0.602
     - 4
   * - b13
     - the same, one target for both rx_clk domains, reference by region
     - 3.238 / 3.328
     - 0.617 / 0.609
     - 8
   * - b17
     - the same, control by region
     - 3.318 / 3.368
     - 0.615 / 0.641
     - 11
   * - b14, b21
     - held repeater lines every 450 um in place of the builder's
     - 4.07 / 4.01
     - over 0.6
     - 12
   * - b20
     - ungated branches by region in the rx_clk group, balance in both
       directions after the tree and again on the global routes
     - 3.232 / 3.282
     - 0.567 / 0.548
     - 6
   * - b22
     - b20 with 8 regions for the correction domain's gated sinks in place
       of 4
     - 3.301 / 3.336
     - 0.575 / 0.594
     - 3

The first balance on placement estimates always read the slowest feed about
0.3 ns late, and a balance that could only add delay then padded every other
feed to it. The balance of b20 steps a cell down or drops it where a feed comes
late, and runs again on the global routes, whose estimates land within about
0.1 ns of the routed layout. b13 is kept in the history as commit ``b191e6d``
and its revert, and b20's form is the flow's from commit ``c0ef135``.

.. list-table:: Layout b20, trees by region
   :header-rows: 1

   * - domain
     - insertion (ns)
     - skew (ns)
     - mean (ns)
     - detour paths of the 50 latest
   * - reference
     - 2.177 to 2.516
     - 0.521
     - 2.447
     - 0
   * - correction
     - 2.876 to 3.232
     - 0.567
     - 3.061
     - 6
   * - estimator
     - 2.911 to 3.282
     - 0.548
     - 3.138
     - 0
   * - control
     - 1.683 to 1.857
     - 0.287
     - 1.781
     - 0

Sign-off on b20 (``--only slack,electrical``): slack passes (45 of 45) and
electrical passes. The six detour paths go to the capture block's request
synchronizer and ``ref_mem_csb0`` registers, 789 to 870 um over, through
feeds that the builder buffered with two hops of 800 to 950 um that do not
head straight for the region's feed. Smaller correction regions (b22) left
three of them but put both rx_clk domains over the aim.

Spread of b20
-------------

.. list-table:: ``make spread`` figures of b20 (insertion max / skew, ns)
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

The register and rows builds stay under 3.30 ns and their skews hold, where
the builder's own tree went to 3.424 ns with 0.983 ns of skew. The other
placement start puts the estimator at 3.465 ns, over the 3.40 ns limit, so
``make spread`` fails. The perturbed builds have 16 to 37 detour paths.

Flow rules carried over from the ECO
------------------------------------

- Hold repair passes the router's missed-only option at every stage, and
  ``reports/hold_pads_STAGE_MODE.tsv`` lists each added cell with the ends it
  feeds. b20: 97 after the tree and 17 on the global routes in the functional
  mode, 43 and 0 in shift, and 20 after routing in shift. With the margin
  alone, release 1.1's flow padded about 110 functional ends that met hold.
- The shift repair on routed wires extracts with the minimum rules, since with
  the maximum ones nine synchronizer crossings missed shift hold at ff in
  sign-off by up to 0.023 ns (b2).
- The floorplan check runs on the routed layout as well (scan_en buffers at
  most 32 loads).
- The flow's cells that serve one unit are renamed into it after the last
  repair (b20: 5,922 into 15 units).

The candidates' make signoff
----------------------------

Two clean clones ran ``make signoff`` at 8 threads. Both rebuilt their layout
byte for byte as the working tree had (the DEF of ``c4b2b4e``'s run has b20's
hash).

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - step
     - ``0473c7d``, builder's tree (b3)
     - ``c4b2b4e``, trees by region (b20)
   * - sign-off command
     - every check but ``record`` (28 passed)
     - every check but ``clocks`` and ``record`` (27 passed)
   * - clock report
     - fails, 26 detour paths
     - fails, 6 detour paths
   * - spread
     - fails, 3.424 ns
     - fails, 3.465 ns
   * - hand-off check
     - passes
     - fails: the models differ from the routed block's timing by 12.2 ps on
       the fall of ``cor_tdata[5]`` at ss in both modes (10 ps allowed); the
       port shift report passes
   * - every other project step
     - passes
     - passes
   * - time
     - 73 min 33 s
     - 71 min 49 s

Lines of the sign-off report of ``c4b2b4e``'s run::

    PASS  slack        45 of 45 items passed, 329 s
    FAIL  clocks       14 of 16 items passed, 467 s
            fail slew/func/tt_025C_1v80: 151.15 ps (at most 150), u_filter.g_lane[1].u_lane.part_low[62]$_DFF_P_/CLK; 11 of 7525 pins over
    PASS  lvs          11 of 11 items passed, 781 s
    PASS  drc          3 of 3 items passed, 1311 s
    FAIL  record       19 of 22 items passed, 0 s
    SIGNOFF FAIL wryneck_im2c (not signed off): 27 passed; failed: clocks, record

and of its clock report and spread::

    correction  rx_clk    3096      5      2.876      3.232    0.567 PASS  u_ref_mem3.u_macro/clk0
    estimator   rx_clk    2661     11      2.911      3.282    0.548 PASS  u_solver.u_core.multiplicand[29]$_DFF_P_/CLK
    correction  50 latest sinks: 6 detours, largest excess 870 um (u_capture.u_request_sync.stage[0]$_DFF_PP0_/CLK)
    over: seed estimator 3.465 ns over 3.40 ns (u_solver.u_core.u_multiplier.partial_high[25]$_DFF_P_/CLK)

The ``record`` check compares the figures with release 1.2's recorded ones
(on b20: cell area 558,430 against 575,140 um2, setup slack +0.453 against
+0.979 ns, 3,686 excepted ends against 3,690). On b20 the ``clocks`` check
fails on slew at tt: 11 of 7,525 clock pins, behind the filter's lane gates,
reach 151.15 ps against 150 ps. Both rows are in ``signoff/pending``, with
the clock report's detours, the spread and the hand-off models as the
project's own rows.
Timing classes pass at ss and ff in both modes on b20, with removal at ff
+0.108 ns on the correction reset tree and +0.312 ns on the estimator's.

Before and after
----------------

.. list-table:: Release 1.2 (r15) against the candidate of release 2.0 (b20)
   :header-rows: 1

   * - figure
     - r15
     - b20
   * - correction insertion, latest (ns)
     - 3.417
     - 3.232
   * - estimator insertion, latest (ns)
     - 3.319
     - 3.282
   * - reference, control latest (ns)
     - 2.625, 2.144
     - 2.516, 1.857
   * - skew, worst (ns)
     - 0.444 (correction)
     - 0.567 (correction)
   * - rx_clk means (ns)
     - 3.308, 3.230 (r12)
     - 3.061, 3.138
   * - detour paths of the 50 latest
     - not counted (the rule is new)
     - 6
   * - setup slack (ns)
     - +0.979
     - +0.453
   * - hold slack (ns)
     - +0.060 (shift, ff)
     - +0.025
   * - idle power over full load at ss
     - 10.61%
     - 11.75%
   * - cell area (um2)
     - 575,363
     - 558,430
   * - sign-off
     - SIGNOFF PASS
     - clocks (slew at tt) and record fail

What is open
------------

- Six detour paths in the correction domain of b20 (H1).
- Clock slew at tt on b20, 1.15 ps over on 11 pins, and the hand-off models'
  12.2 ps on ``cor_tdata[5]``.
- The seed build's estimator at 3.465 ns (H4).
- No release run has been made, so release 1.2 stays the current release.
