r14: release 1.2 with the correction domain's latest branch moved
==================================================================

Run r13 built release 1.2 as a functional ECO on release 1.1 and left the
correction domain's latest sinks, the 40 sum registers behind the filter's
total gate, at 3.502 ns against the 3.5 ns insertion limit. Run r14 adds a
clock stage to the ECO (``eco/branch.tcl``, database ``2_branch.odb``) that
moves the total gate's branch to a nearer node of the same tree, and it
includes the scan_en split, the narrower hold repair and the unit names that
the plan's revision 1.2a asks for. The layout was built in ``build/`` by
``make eco`` (``THREADS=8``) on the code of commit ``0228835``, and sign-off
and the project steps ran on it with the configuration and views of commit
``02ddaed``.

The branch in release 1.1
-------------------------

The branch leaves the rest of the correction tree at ``clkbuf_2_1__f__2756_``,
a clkbuf_16 at (793, 634) um on the 1.8 mm trunk ``clknet_leaf_0__2756_``.
Its net runs 279 um east on met3 at y = 605 um and 116 um down met4 at
x = 1066 um to ``clkbuf_leaf_2__2756_`` at (1070, 487) um, which drives the
total gate. That trunk itself passes 75 um west of the gate, on met4 at
x = 995 um. Stages at ss with OCV, counted from the clock pin (release 1.1's
layout extracted by the clock report):

.. list-table:: Release 1.1 (r12)
   :header-rows: 1

   * - driver
     - cell
     - net, length
     - layers (um)
     - load (fF)
     - input (ns)
     - stage (ns)
     - slew (ns)
   * - ``clkbuf_leaf_0__2756_``
     - clkinv_16
     - trunk, 1,822 um
     - met3 685, met4 1,111
     - 383
     - 1.349
     - 0.420
     - 0.410
   * - ``clkbuf_2_1__f__2756_``
     - clkbuf_16
     - ``clknet_2_1__f__2756_``, 793 um
     - met3 420, met4 374
     - 162
     - 1.783
     - 0.543
     - 0.266
   * - ``clkbuf_leaf_2__2756_``
     - clkbuf_8
     - 8 um to the gate
     - met1, met2
     - 5
     - 2.335
     - 0.303
     - 0.052
   * - ``u_filter.u_total_gate``
     - sdlclkp_4
     - 10 um
     - met1, met2
     - 21
     - 2.639
     - 0.376
     - 0.145
   * - ``clkbuf_0_u_filter__0273_``
     - clkinv_8
     - 245 um to the two leaves
     - met3 233
     - 120
     - 3.016
     - 0.258
     - 0.226
   * - ``clkbuf_leaf_0_u_filter__0273_``, ``clkbuf_leaf_1_u_filter__0273_``
     - clkinv_16
     - 434 and 355 um, 17 and 23 sum registers
     - met1, met2, met3
     - 101, 94
     - 3.278
     - 0.209, 0.206
     - 0.130, 0.123

The sum registers arrive at 3.491 to 3.497 ns (3.502 ns in r13). The detour is
the 400 um of ``clknet_2_1__f__2756_`` that serve only the branch: 0.566 ns
from the trunk's driver output to ``clkbuf_leaf_2__2756_``, and the slow slew
that it hands on (0.266 ns) costs the buffer behind it another 0.06 ns.

The branch change
-----------------

The tap net is the trunk ``clknet_leaf_0__2756_`` itself. It is driven by a
tree inverter two inversions below the root gate, so the branch keeps its
sense, and it passes where a tap needs no new wire on any other net. The stage
does the following, and writes ``branch.tsv`` for the clock check:

- It checks that the tap net lies below the root gate with an even number of
  inversions (2).
- It cuts ``clkbuf_leaf_2__2756_/A`` from ``clknet_2_1__f__2756_`` and takes
  off the 10 of 38 shapes that served only that pin (401.7 um of met3 and met4
  and the via stack at the pin). The rest of the net is written back and read
  again shape by shape.
- It places a clkbuf_4, ``clkbuf_tap_0__2756_``, at (995.44, 492.32) um in the
  room of two fill cells, beside the met4 trunk. Its input is drawn into the
  trunk's own wiring: a via to met3, a 2.6 um met3 stub, and a via stack down
  to the pin. The site is the nearest one to the branch where none of these
  shapes comes within a layer's spacing of another net.
- It hangs ``clkbuf_leaf_2__2756_`` on the tap through the new net
  ``clknet_tap_0__2756_``. The routing stage routes that net on met3 and met4
  with the clock rule (CTS_NDR_0, double spacing), beside the functional ECO's
  nets on met1 and met2, and holds every other clock net, the cut and the
  tapped ones included, as special nets.

No cell of release 1.1 moves or changes size. The total gate and its leaves
keep their cells, places and wires.

.. list-table:: Release 1.2 (r14), before fill
   :header-rows: 1

   * - driver
     - cell
     - net, length
     - layers (um)
     - load (fF)
     - input (ns)
     - stage (ns)
     - slew (ns)
   * - ``clkbuf_leaf_0__2756_``
     - clkinv_16
     - trunk, 1,825 um
     - met3 687, met4 1,111
     - 388
     - 1.350
     - 0.423
     - 0.415
   * - ``clkbuf_tap_0__2756_``
     - clkbuf_4
     - ``clknet_tap_0__2756_``, 99 um
     - met3 85, met4 20
     - 25
     - 1.800
     - 0.466
     - 0.142
   * - ``clkbuf_leaf_2__2756_``
     - clkbuf_8
     - 8 um to the gate
     - met1, met2
     - 5
     - 2.267
     - 0.245
     - 0.051
   * - ``u_filter.u_total_gate``
     - sdlclkp_4
     - 10 um
     - met1, met2
     - 21
     - 2.512
     - 0.376
     - 0.145
   * - ``clkbuf_0_u_filter__0273_``
     - clkinv_8
     - 245 um
     - met3 233
     - 121
     - 2.889
     - 0.259
     - 0.228
   * - ``clkbuf_leaf_0_u_filter__0273_``, ``clkbuf_leaf_1_u_filter__0273_``
     - clkinv_16
     - 434 and 355 um
     - met1, met2, met3
     - 102, 94
     - 3.152
     - 0.210, 0.207
     - 0.131, 0.123

The sum registers now arrive at 3.366 to 3.375 ns, which meets the aim of
3.45 ns. The tap adds 5 fF to the trunk (the clkbuf_4's input, the stub and
its vias), and every sink under the trunk is 4 to 8 ps later for it. The old
parent's net falls from 154 to 71 fF of extracted capacitance, so its other
eight sinks arrive 0.153 ns earlier.

Clock check, sink by sink
-------------------------

``make eco-clock-check`` compares the routed ECO's clock report with release
1.1's, sink by sink (``eco/clock_compare.py``). Excerpt:

.. code-block:: text

   correction   latest       3.497    3.417   -0.080
   correction   skew         0.524    0.443   -0.081
   correction   mean         3.308    3.313   +0.005
   rx_clk register means: correction 3.313, estimator 3.230, 0.083 ns apart (at most 0.100)

   Branch below clkbuf_tap_0__2756_/X: 40 sinks, 40 of the 40 that the gate drives in the release
   u_filter.u_total_gate.u_cell/CLK                    2.639    2.512   -0.127
   u_filter.total[0]$_DFF_P_/CLK                       3.497    3.373   -0.124
   latest branch sink: release 3.497 ns, ECO 3.375 ns

   Old parent clkbuf_2_1__f__2756_/X: sinks later by at most the tolerance (0.005 ns)
   clkbuf_3_6_0__2756_/X                                 1   -0.095   -0.153   -0.153
   clkbuf_3_7_0__2756_/X                                 7   -0.095   -0.154   -0.153

   New parent clkbuf_leaf_0__2756_/Y: sinks within the tolerance of their node's shift (0.005 ns)
   clkbuf_leaf_1__2756_/X                              418   +0.004   +0.006   +0.006
   u_filter.g_lane[2].u_gate.u_cell/GCLK               450   +0.004   +0.005   +0.008
   (nine groups, 2,954 sinks)

   Leaf of a new register clkbuf_leaf_0_u_bus_command__001_/Y
   clkbuf_leaf_0_u_bus_command__001_/Y                  32   +0.005   +0.008   +0.008

   Other sinks: 4506, moved -0.001 to +0.010 ns, 48 beyond 0.005 ns or in another domain
   clock compare: FAIL (48 other sinks moved)

The branch, both parents and the leaf that took the new flop meet their rules.
The clock report passes in every domain, and no sink takes the falling edge.
The check fails on 48 sinks outside them, which move 5.3 to 10 ps:

- 32 ``u_cor_command.held_return`` registers under
  ``clkbuf_leaf_0_u_cor_command__0001_`` (+8 to +10 ps), and 9 synchronizer
  and reset registers of the correction domain's ungated branch under
  ``clkbuf_leaf_10/11/12__2755_`` (+7 to +9 ps). All of them hang on
  ``clknet_leaf_0__2755_``, whose extracted load grows from 41.3 to 45.3 fF.
  That leaf runs 19 um on met1 at y = 493 um through the ECO's cells, and the
  functional ECO's nets (routed on met1 and met2 by its layer rule) cross and
  run beside it.
- 7 control registers under ``clkbuf_leaf_11__2752_`` (+5.3 to +6 ps), for the
  same reason on an hclk leaf.

The extracted coupling of ``clknet_leaf_0__2755_`` against release 1.1 names
the nets: ``net16828`` (+3.0 fF) and ``net16829`` (+2.6 fF), the outputs of
the placement repair's slew buffers ``u_bus_command.eco_load_slew18166`` and
``eco_load_slew18167``, which run about 30 um beside the leaf's met1 to the new
flop's D pin and to ``u_bus_command.eco__160_``, and ``eco_net16809``,
``_2794_`` and ``net16827`` (+0.6 to +1.1 fF). ``net16829`` also adds 1.0 fF
to ``clknet_leaf_11__2752_``. A next attempt would place those buffers, or the
new flop's cone, off the leaf's row rather than route around it.

These shifts are the functional ECO's and were in r13 too (80 sinks beyond
5 ps there, 7 to 10 ps, hidden by the domain-figure rule that r13 used). The
branch change does not cause them. Four attempts to remove them were made
and are recorded below. None closed it, so the check stays failed, and the row
``eco_clock_check`` stays in ``signoff/pending``. The moved sinks are timed
with everything else (below). The widest move is 10 ps, against 80 ps of
margin to the insertion limit.

.. list-table:: Attempts at the 48 sinks (correction latest 3.417 ns in each)
   :header-rows: 1

   * - attempt
     - what changed, and why
     - result
   * - 1
     - every net that the ECO routes at twice the spacing on met1 and met2, to
       take its wires off the tracks next to the leaf
     - 48 sinks, up to +13 ps: the nets moved to the next tracks and their
       crossings grew
   * - 2
     - the tracks on either side of each held clock wire on met1 and met2
       blocked near the ECO's nets during routing
     - the router does not close (6,307 violations), since the blockages lie
       on the release's own wires
   * - 3
     - a second route of the 20 nets that ran more than 1 um beside a held
       clock wire, at three times the spacing
     - 48 sinks, up to +12 ps: the load comes from crossings, not from the
       parallel runs
   * - 4
     - a second route of the 14 nets that ran more than 5 um within 0.7 um of
       a held clock wire on met1 or met2, on met2 and met3, after the
       coupling above had named the repair's nets
     - 41 sinks, up to +7 ps: ``net16830`` (+1.8 fF) and ``_2794_``
       (+1.0 fF) remain on ``clknet_leaf_0__2755_``, and the branch's new net
       adds 0.5 fF to ``clknet_0_u_cor_command__0001_``. Not taken into the
       ECO: it came too late in the session to run sign-off and the project
       steps on it again

The clock check's own two probes (``make eco-clock-check-probes``) fail as
they should: a copy of the ECO's sink listing with one sink outside the branch
moved by 6 ps is rejected, and release 1.1's layout with
``clkbuf_leaf_2__2756_`` swapped for a clkinv_8 gives 40 sinks on the falling
edge and a failed clock report. That probe times on placement estimates,
because the inverter's output pin does not lie where the routed wire ends.

Timing of the moved sinks
-------------------------

``make eco-moved-timing`` times, on release 1.1 and on the routed ECO before
fill, the paths of the 40 branch sinks and the old parent's 8 other sinks,
extracted at ss for setup and at ff for hold (``eco/moved_timing.tcl``):

.. code-block:: text

   layout   mode  check group      paths      sinks    slack  startpoint -> endpoint
   release  func  setup branch     captured      40    1.312  u_filter.g_lane[1].u_lane.lane_sum[42] -> u_filter.total[39]
   eco      func  setup branch     captured      40    1.194  (same path)
   release  func  setup branch     launched      40    1.427  u_filter.total[1] -> u_filter.result[11]
   eco      func  setup branch     launched      40    1.552
   release  func  setup gate       enable         1    1.528  u_env_fifo2...g_write_sync[3].stage[1] -> u_filter.u_total_gate/GATE
   eco      func  setup gate       enable         1    1.413
   release  func  setup old_parent captured       8    1.845  rx_tvalid -> u_capture.ref_mem_csb0[3]
   eco      func  setup old_parent captured       8    1.700
   release  func  hold  branch     launched      40    0.164  u_filter.total[11] -> u_filter.g_lane[2].u_lane.part_high[0]/SCD
   eco      func  hold  branch     launched      40    0.115
   release  func  hold  old_parent launched       8    0.169  u_env_fifo0.u_read.read_gray[0] -> read_gray[1]/SCD
   eco      func  hold  old_parent launched       8    0.118
   (shift mode: the same hold paths and slacks, the branch's scan successors
   included; setup 17.6 ns or more)
   moved timing: PASS

Every path that the move touches keeps at least 0.115 ns of hold and 1.19 ns
of setup, so no second placement and routing pass was needed. The common clock
path of a branch sink and the rest of the domain now ends at the trunk's
driver, as before. Only the old parent's sinks share less with the branch than
they did, and their paths are in the table.

Timing classes of the final layout (``make eco-timing-classes``, all pass):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at ss (ns)
     - hold at ff (ns)
   * - func
     - +1.000 (input carrier 0)
     - +0.111 (register correction)
   * - shift
     - +16.825 (SRAM read ``u_rx_mem``)
     - +0.056 (input carrier 3, release 1.1's own path)

The rest of the ECO
-------------------

- Scan enable tree. The net of ``load_slew17554`` had 34 loads. The placement
  stage gives its 17 nearest loads to a new buf_8,
  ``u_filter.eco_scan_enable_buffer_0``, in room from fill. The floorplan
  check now passes on the routed ECO (fanout at most 29, eight chains as
  reported). Release 1.1's routed layout keeps its 34, a known miss of that
  release (its placed design passes).
- Scope of repair. During the placement stage's hold and slew repair, every net
  that the ECO did not make or change is held. The r13 hold cells on carrier
  3's input (``hold18159`` to ``hold18161``, release paths) are gone. Carrier
  3's shift hold is release 1.1's own again (+0.056 ns). One hold cell remains,
  on the ECO's own path from ``hready`` to ``u_ahb_front.error_first``, which
  is now at +0.325 ns in shift at ff.
- Names. The netlist mirror keeps a gate's unit (``u_ahb_front.eco__094_``).
  A top-level new gate, repair cell or buffer is put in the unit that most of
  its drivers and loads belong to. The tap is a cell of the correction clock
  tree, and like every tree cell it sits at the top level.
- Power ratio. 10.61% at ss (5.09 / 47.97 mW, ``make eco-power-ratio``; r13
  10.63%).
- Frozen check. The exceptions name ``clkbuf_tap_0__2756_`` (added) and
  ``clkbuf_leaf_2__2756_`` (the same cell and place on a new net), with the
  new flop and the eight removed gates. The goals are at most 52 cells added,
  10 removed and 165 nets rerouted, about a quarter over this run's 41, 8 and
  132.

Sign-off
--------

``signoff run signoff/wryneck_im2c_eco.toml`` in the working tree (25 min 26 s
on eight threads), with the views that ``make eco-handoff`` wrote from this
layout:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 3 changes
           note: placement: frozen.except allows 8 changes
   PASS  goals        7 of 7 items passed
   PASS  record       22 of 22 items passed
   figures: setup_slack_ns=0.97868 hold_slack_ns=0.060007 cell_area_um2=5.7535e+05
   SIGNOFF PASS wryneck_im2c-eco: 32 passed; not applicable: levels, faults

   cells_added=41 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=132
   placed_cells=50756 drc_violations=0 router_violations=0 ir_drop_pct=0.22
   lines_percent=99.0 branches_percent=98.3 mutants_percent=86.7 control_mutants_percent=85.0

The run with ``--record`` (25 min 4 s) gave SIGNOFF PASS (31 checks, the
record check writing instead of comparing), and ``signoff run --release`` on
the same build afterwards (24 min 56 s):

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS wryneck_im2c-eco: 32 passed; not applicable: levels, faults

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r12 (release 1.1)
     - r13
     - r14
   * - correction insertion, latest sink
     - 3.497 ns (sum registers)
     - 3.502 ns (sum registers)
     - 3.417 ns (``u_ref_mem2`` clock pin); sum registers 3.375 ns
   * - correction skew
     - 0.524 ns
     - 0.529 ns
     - 0.443 ns
   * - rx_clk means, correction and estimator
     - 3.308, 3.230 ns
     - 3.310, 3.230 ns
     - 3.313, 3.230 ns
   * - setup at ss, hold at ff (sign-off)
     - +0.979, +0.059 ns
     - +0.979, +0.063 ns
     - +0.979, +0.060 ns
   * - cells added, removed, nets rerouted
     - -
     - 42, 8, 124
     - 41, 8, 132
   * - scan_en fanout on the routed layout
     - 34
     - 34
     - 29
   * - hold cells on release paths
     - -
     - 3
     - 0

Project steps
-------------

Each ECO step of ``make signoff`` was run on its own in the working tree, on
the layout above (``ECO_CLOCK_GATE=0``, as ``make signoff`` sets it):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``eco``, ``eco-handoff``, ``eco-signoff``
     - built; SIGNOFF PASS (above)
   * - ``eco-clock-check``
     - **fails**: 48 other sinks moved (listed)
   * - ``eco-clock-check-probes``
     - passes: both probes rejected
   * - ``eco-moved-timing``
     - passes
   * - ``eco-clock-report``, ``eco-clock-paths``
     - pass: correction 3.232 to 3.417 ns, skew 0.443 ns; no sink on the falling edge
   * - ``eco-timing-classes``
     - pass, every class
   * - ``eco-power-ratio``
     - passes, 10.61%
   * - ``eco-scan-sim``, ``eco-xcheck-final``
     - pass: eight chains shift, four-state run of the final netlist
   * - ``eco-check-floorplan``, ``eco-check-constraints``
     - pass
   * - ``eco-handoff-check``
     - passes: LEF equal to the GDS, four model checks, both chip reads; the rebuilt views equal the committed ones
   * - ``eco-sim-all``, ``eco-sim-random``, ``eco-xcheck``
     - not run again: RTL runs of r13's patch, which did not change

Not run or weak
---------------

- ``make signoff`` from a clean checkout was not run for r14. Release 1.1 did
  not change (r13's clean run rebuilt its DEF byte for byte), but the release
  run of the issue's exit is still to be made. The ECO's steps were run one by
  one in ``build/``, as listed in the README.
- The RTL runs of release 1.2 (``make eco-sim-all``, ``make eco-sim-random``)
  were not repeated: the patch, bench and design are r13's.
- The routing stage's antenna check warns that the tapped trunk's new pin lies
  outside its route guides, so it does not see the stub. Sign-off's antenna
  check reads the final layout and passes.
- The branch stage looks for a tap site under vertical met4 segments only, and
  keeps clear of other nets' wires and special wires but not of other cells'
  pins on met1.
- ``make eco`` rebuilt the final DEF byte for byte once during this run (same
  MD5, ``19e5b177``), when a stale report made it run fill and the final
  report again.
