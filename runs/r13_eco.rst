r13: release 1.2, a functional ECO on release 1.1
=================================================

Release 1.2 makes a bus transfer to a register of the estimator or correction
domain end with ERROR while that domain is in reset, and mends the bench's
power-up for random start states (verification plan, section *Random start
states*). It is built as an ECO on release 1.1's routed database (r12), so
that the clock trees, with the correction domain 3 ps under its insertion
limit, are kept. The patch in ``eco/`` changes four RTL files, the bench, the
model, ``design.json`` and the interface document and specification.
``make eco`` applies it to a copy of the sources and runs the stages below on
``6_final.odb`` of release 1.1.

.. list-table:: ECO stages
   :header-rows: 1

   * - stage
     - what it does
     - result
   * - synthesis
     - the patched RTL, as release 1.1's
     - 40,307 cells, one register more (``u_bus_command.held_return[32]``)
   * - netlist mirror
     - the patched netlist with the release database's scan links, port cells
       and register masters; its own gates renamed
     - the new flop on chain 0 behind ``held_return[3]``; the mirror of
       release 1.1's own netlist gives no change
   * - netlist step
     - the changed cones brought in, dead gates swept, wires kept on nets
       that only gain pins
     - 29 cells added, 8 removed, 77 nets with other pins (32 extended, 20
       routed anew)
   * - placement
     - new cells start at the mean place of their nets; hold (shift, ff,
       0.1 ns) and slew (15% in hand) repaired on estimates with the release's
       cells held; legalized into room from fill with every other cell locked
     - 13 cells from repair, 531 fill cells taken out, none of the
       release's cells moved
   * - routing
     - the changed nets on met1 and met2, every clock net held as a special
       net but the hclk leaf that took the new flop
     - 62 nets routed, 0 violations, 0 antenna violations, 577 clock nets
       given back their own wires
   * - clock check
     - the clock report of the routed ECO beside release 1.1's, domain by
       domain, before fill
     - fails, see below
   * - fill, final, GDS
     - fill, then the flow's final report and GDS merge as its variant ``eco``
     - 534 fill cells placed

Sign-off
--------

``signoff run signoff/wryneck_im2c_eco.toml --record`` in the working tree at
commit ``c7975cd`` (views and pending list of that commit, 25 min 17 s on six
to eight threads):

.. code-block:: text

   PASS  lock rebuilt design size structure equiv crossings antenna frozen
         bench grid placement routing parasitics electrical slack corners
         coverage macros power clocks constrained exceptions sdc gatesim ir
         rtl mutants lvs drc goals
   SIGNOFF PASS wryneck_im2c-eco: 31 passed; not applicable: levels, faults, record

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 8 changes
   figures: cells_added=42 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=124

``signoff run --release`` on the same build and configuration, from the working
tree at ``486cded`` (no change to code since ``c7975cd``), passes too:

.. code-block:: text

   SIGNOFF PASS wryneck_im2c-eco: 32 passed; not applicable: levels, faults

The frozen check keeps release 1.1's ports, pins, pin order, outline, clock
trees and placement. Its exceptions are the new flop, which is a new sink of
the hclk tree, and the eight gates that the netlist step removed. The goals
allow 52 cells added, 10 removed and 130 nets rerouted. Equivalence proves the
ECO's netlist equal to the patched RTL as synthesized, and the rtl check
compares it with the patched RTL.

Before the ECO's layout was repaired, sign-off found two misses, which the
placement repair now covers: shift hold at ff from ``hready`` to
``u_ahb_front.error_first`` (-0.019 ns), and slew at ss on the net of a
release ``nor4_1`` that the netlist step gave a load 50 um away (1.41 ns,
then 0.776 ns with the repair at the limit, against 0.75 ns).

Clock report
------------

.. code-block:: text

   domain       figure     release      eco    moved
   correction   latest       3.497    3.502   +0.005
   correction   skew         0.524    0.529   +0.005
   correction   mean         3.308    3.310   +0.002
   control      latest       2.142    2.143   +0.001
   control      skew         0.261    0.262   +0.001
   control      mean         2.048    2.050   +0.002
   (reference and estimator unchanged to the last digit)
   ECO clock report: FAIL
   clock compare: FAIL (tolerance 0.005 ns)

No domain moved by more than 5 ps, but the correction domain's latest sink
(``u_filter.total[1]``, behind the filter's total gate) is now at 3.502 ns
against the limit of 3.5 ns. This is the one open item of release 1.2, listed
in ``signoff/pending``.

The clock paths show where it comes from. The rx_clk trunk to the filter's
total gate (``clknet_leaf_0__2756_``, 1,822 um) runs on met4 through the
control block at x = 995 um, and the gate and its leaves sit at y = 460 to
490 um in the middle of the ECO's cells. Release 1.1's extraction and the
ECO's differ on these nets only in what the ECO's wires add: crossings of the
trunk (1.6 fF of ground capacitance on a total of 338 fF) and a few tenths of
a fF on the gate's nets. Each stage of the path is 1 to 2 ps later, and the
slews grow by 1 to 4 ps. The trunks themselves do not move: every clock net's
wires are handed back unchanged.

.. list-table:: Attempts at the correction domain's insertion delay (latest sink, ss with OCV; release 1.1 3.497 ns)
   :header-rows: 1

   * - attempt
     - what changed, and why
     - correction latest
   * - 1
     - every clock net held as a special net, the changed nets routed on met1 to met4
     - 3.504 ns (stand-in patch), 3.507 ns (patch)
   * - 2
     - the ECO's nets at double spacing, since held trunks lose their own rule's spacing
     - 3.509 ns (stand-in)
   * - 3
     - nets that only gain pins keep their wires, so as not to route them anew beside a trunk
     - 3.511 ns (stand-in)
   * - 4
     - the ECO's nets kept to met1 and met2, off the trunks' layers (a new net had run 84 um on met4 beside the trunk, 7 fF)
     - 3.501 ns (stand-in), 3.507 ns (patch)
   * - 5
     - fifteen signal nets that ran beside the latest branch routed again at three times the spacing
     - 3.512 ns
   * - 6
     - the global router given no room for the ECO in the gcells of held clock wires
     - 3.515 ns
   * - 7
     - the ECO's nets, and those that gain pins, at three times the spacing, with and without the layer rule
     - 3.510 to 3.516 ns
   * - 8
     - new cells start at the mean place of their nets, and placement repairs hold and slew (a nor4_1 of the release drove 50 um to a new inverter)
     - 3.500 ns (just over 3.5), 3.502 ns once the repair kept 15% of the slew limits in hand
   * - 9
     - new cells kept from under every clock wire, since a cell under the trunk put 9 fF of its pins on it
     - 3.501 ns
   * - 10
     - four release nets that ran on met4 two tracks beside the trunk moved to met1 and met2
     - 3.503 ns (their coupling turned into 12.6 fF of crossings)

Attempt 8 with the slew margin of the repair is the ECO as built. Moving the
neighbours off the trunk (attempt 10) turned their coupling into as much
ground capacitance, and keeping cells from under every clock wire (attempt 9)
gave nothing, so the 2 to 5 ps of crossings look like the least that an ECO
of this size in the control block can add. Closing it would take a change of
the clock tree (its cells or wires), which the ECO is there to avoid.

Checks on the ECO's layout
--------------------------

Run in the working tree on the same build as the sign-off above:

.. code-block:: text

   fail eco-clock-check         the correction domain's 3.502 ns, as above
   fail eco-clock-report        the same
   pass eco-clock-paths
   pass eco-timing-classes      every class passes at ss and ff in both modes
   fail eco-check-floorplan     scan_en tree fanout 34 (plan 32), as on release 1.1's routed layout
   pass eco-check-constraints
   pass eco-scan-sim            SCAN SHIFT PASS, chain 0 of 232 flops
   pass eco-xcheck-final        BENCH PASS
   pass eco-handoff-check       LEF, four model checks and both chip reads
   pass eco-power-ratio         idle 5.1013 mW / full load 47.9805 mW = 10.63%

The floorplan check was written for the placed design. On a routed layout it
now traces the chains through the repair's hold, delay and buffer-pair cells,
and the only miss left, on both releases' routed layouts, is the fanout of 34
in the scan_en tree after the flow's repairs. The check passes on release
1.1's placed design as before. The chains are as the ECO's chain report gives
them.

The timing classes move by a few ps at most, except where the ECO works: the
control domain's register setup at ss (10.835 to 9.398 ns), the AHB inputs
(4.501 to 4.184 ns), and the hold of carrier 3's input (0.048 to 0.325 ns in
shift, 0.151 to 0.427 ns in func), where the placement repair's 0.1 ns
margin put two hold cells of its own.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.1)
     - r13 (release 1.2)
   * - setup at ss (func)
     - +0.979 ns
     - +0.979 ns
   * - hold at ff (shift, func)
     - +0.059, +0.111 ns
     - +0.063, +0.111 ns
   * - correction insertion, skew
     - 3.232 to 3.497 ns, 0.524 ns
     - 3.232 to 3.502 ns, 0.529 ns
   * - estimator, reference, control latest
     - 3.319, 2.625, 2.142 ns
     - 3.319, 2.625, 2.143 ns
   * - placed cells
     - 50,723
     - 50,757
   * - power ratio at ss
     - 10.51%
     - 10.63%
   * - IR drop
     - 0.22%
     - 0.22%
   * - mutants, all and control
     - 86.7%, 85.0%
     - 86.7%, 85.0%
   * - line and branch coverage
     - 99.1%, 98.0%
     - 99.0%, 98.3%
   * - DRC, LVS, antennas
     - 0, pass, 0
     - 0, pass, 0

Not done or weak
----------------

- The insertion limit of the correction domain is missed by 2 ps (listed).
- The netlist mirror renames the patched netlist's gates with an ``eco_``
  prefix, so the power report and the cell count by unit put the ECO's gates
  under units of their own (``eco_u_ahb_front`` and so on), a few µW.
- The placement repair's hold margin also padded two release paths that met
  hold narrowly (carrier 3's input), which the ECO did not need.

Clean checkout
--------------

``make signoff THREADS=8`` on a clean checkout of commit ``486cded`` (113 min
46 s, with the ECO's ``--release`` run and a CI run beside it for the first
half hour) rebuilds release 1.1, runs its sign-off and checks, applies the
ECO and runs the ECO's sign-off and checks:

.. code-block:: text

   pass  final                    148 s
   pass  power-sources             26 s
   pass  handoff                  183 s
   pass  signoff-full            1500 s
   pass  clock-report              42 s
   pass  clock-paths               78 s
   pass  timing-classes           129 s
   pass  power-ratio              735 s
   pass  scan-sim-final             1 s
   pass  sim-xcheck                 0 s
   pass  sim-xcheck-final           1 s
   pass  check-floorplan           22 s
   pass  check-constraints         13 s
   pass  handoff-check            175 s
   pass  eco                      121 s
   pass  eco-handoff               76 s
   pass  eco-signoff             1131 s
   FAIL  eco-clock-check            0 s
   FAIL  eco-clock-report          42 s
   pass  eco-clock-paths           60 s
   pass  eco-timing-classes       107 s
   pass  eco-power-ratio         1179 s
   pass  eco-scan-sim               2 s
   pass  eco-sim-all              804 s
   pass  eco-sim-random            26 s
   pass  eco-xcheck                 1 s
   pass  eco-xcheck-final           1 s
   FAIL  eco-check-floorplan       44 s
   pass  eco-check-constraints     27 s
   pass  eco-handoff-check        151 s

   SIGNOFF PASS wryneck_im2c: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS wryneck_im2c-eco: 31 passed; not applicable: lock, levels, faults

Release 1.1's final DEF from this run has the same hash as r12's, and the
ECO's final DEF and views equal those of the working tree. The three failing
steps are the listed items. The lock check is not applicable in the clean
checkout's folder; it passes in the working tree.

