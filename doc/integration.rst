WRYNECK-IM2C integration
========================

WRYNECK-IM2C is one flat hardened block, ``wryneck_im2c``, placed twice on the
front-end chip, one instance for each receive chain. Both instances use the
same views. The block sits between the down-converter (receive in, west) and
the fronthaul framer (corrected out, east), takes the four transmit carriers
on its north edge and is controlled over AHB-Lite from the south.

The behaviour at the ports is specified in the interface document
(*WRYNECK-IM2C interface*), and the structure, floorplan and budgets in the
specification (*WRYNECK-IM2C specification*). This note lists what the chip
receives and what it must provide.

Views
-----

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block with the SRAM macros merged
   * - LEF
     - abstract with pins, met5 supply straps as pins, obstruction of met1 to met4 over the block
   * - timing model
     - Liberty, one file per corner: ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   * - netlist
     - final Verilog netlist, with scan stitched
   * - SPEF
     - parasitics of the routed block at the slow and fast corners, for flat timing at the chip
   * - SDC
     - one file per mode, ``func`` and ``shift``

``make handoff`` writes every view into ``build/handoff`` from the routed
layout, which is that of r08 (commit ``50b6641``). The views are not yet
checked against the layout. Paths through the SRAMs rest on their
typical-only timing model, derated by 10% at each corner, so those arcs in the
timing model are estimates.

Placement
---------

The block is characterized in R0. The core follows from the synthesized area
as the specification derives it. At r08 (``TAPS = 2`` with scan, commit
``50b6641``) the core is 2,233.8 x 2,031.8 um and the die, with margins of
about 10.1 um east and west and 10.9 um north and south, is 2,254.0 x
2,053.6 um.
These sizes change whenever the synthesized area does. A mirrored copy (MY)
keeps its timing but swaps the west and east edges, and its pins must be
checked to land on the chip's routing tracks.

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``rx_tdata``, ``rx_tvalid``, ``rx_tready``, ``rx_clk`` (at the height of the carrier-memory row, near the middle of the edge)
   * - east
     - ``cor_tdata``, ``cor_tvalid``, ``cor_tready``
   * - north
     - ``car0_*`` to ``car3_*``, ``tx_clk`` at the centre
   * - south
     - AHB-Lite, ``hclk``, ``hresetn``, domain resets and stops, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_clk``

Keep-outs:

- The block uses met1 to met4 for signals everywhere inside its outline, so
  the chip routes no signal across it. Met5 over the block holds only the
  block's supply straps.
- All four edges carry pins, so the chip leaves a routing channel along
  each.
- The west and east channels also carry the chip's supply connections to the
  ends of the block's met5 straps.

Power
-----

The block's supply pins are its met5 straps (``VDD`` and ``VSS``), which run
west to east across the block at a 27.2 um pitch. The chip joins each strap at
both its west and its east end. The block's static IR drop is to be held to 3%
per rail from those strap ends inward, with 5 mW taken for each active SRAM
(eight per instance). Sign-off measures 0.29% (5.2 mV) at r08 with the
supplies fed at the strap ends, an estimate because the SRAMs' view is
typical-only.

In a hierarchy the IR-drop limit is shared out between the levels, since their
drops add. The 3% is the block's share only. The chip must budget its own drop
from its supply pads to the strap ends separately, for both instances, and
keep the sum within the chip's total.

Clocks
------

.. list-table:: Clocks at the block pins
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``rx_clk``
     - 92.16 MHz
     - receive clock of the instance's receive chain
   * - ``tx_clk``
     - 92.16 MHz
     - same reference as ``rx_clk``, unknown phase, timed as asynchronous
   * - ``hclk``
     - 50 MHz
     - AHB fabric clock, asynchronous
   * - ``scan_clk``
     - 25 MHz
     - shift mode only

The chip must not relate ``rx_clk`` and ``tx_clk`` in its constraints. Inside
the block, insertion delay is to be at most 3.5 ns from each clock pin, root
gates included, and the timing model carries the latency. At r08 the
correction domain reaches 3.562 ns, 62 ps over that limit, and the estimator,
reference and control domains 3.479, 2.425 and 2.164 ns. Each domain stops and
restarts at its own root gate inside the block. The chip keeps all clocks
running, because the ungated branches must answer AHB requests and release
resets while a domain is stopped.

Resets and stops
----------------

- All reset pins (``hresetn``, ``ref_rst_n``, ``cor_rst_n``, ``est_rst_n``,
  ``ctl_rst_n``) must be asserted together at power-up.
- They must be held asserted across every change of ``test_mode``.
- Each reset may also be asserted alone, at any time. The minimum low time of
  each is given in the interface document, section *Resets*.
- ``ref_stop`` carries the radio's carrier shutdown.

The domain reset pins and the stop pins are asynchronous. They enter the
block through synchronizers, and each path from a pin to its synchronizer is
bounded by a maximum delay of 10.851 ns, one period of the fastest clock, with
hold not checked. ``hresetn`` is different. It reaches the bus front without a
synchronizer, so the bus master must release it synchronously to ``hclk``, as
AHB-Lite specifies, and it is timed like the other AHB inputs. The pins are on the south edge and the reference synchronizers about
2 mm north of them, so a bound of 5 ns could not be met (it missed by 0.5 ns).
In shift mode the same pins are bounded to one ``scan_clk`` period (40 ns).
``test_mode`` and ``scan_en`` are static in each mode.

Port budgets
------------

The budgets below are the specification's, apart from the rows marked as
planning choices. Each counts from the mean clock arrival at the block's own
port registers, so the chip's path must fit within it against the clock as it
arrives inside the block.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``rx_tdata``, ``rx_tvalid``
     - ``rx_clk``
     - input delay 4.9 ns max, 0 ns min
   * - ``rx_tready``
     - ``rx_clk``
     - output delay 4.9 ns (planning choice)
   * - ``cor_tdata``, ``cor_tvalid``
     - ``rx_clk``
     - output delay 4.3 ns max, 0 ns min
   * - ``cor_tready``
     - ``rx_clk``
     - input delay 4.3 ns (planning choice)
   * - ``car0_*`` to ``car3_*``
     - ``tx_clk``
     - input delay 6.0 ns max, 0 ns min (the sources sit across the die)
   * - AHB inputs
     - ``hclk``
     - input delay 10 ns
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - output delay 10 ns
   * - ``scan_in``, ``scan_out``, and every other port in shift mode
     - ``scan_clk``
     - input and output delay 8.0 ns, shift mode only (planning choice)

Each input is taken as driven by sky130_fd_sc_hd__buf_2 and each output as
loaded by 20 fF (planning choices). A stronger load or a weaker driver at the
chip needs a buffer outside the block.

Scan
----

Each instance has eight chains, each within one domain. The lengths below
are from r03 (commit ``c641a60``). The flow orders the chains by placement,
so lengths and order can change with every run.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bit
     - domain
     - flops
   * - 0
     - control
     - 221
   * - 1
     - reference
     - 1,474
   * - 2, 3, 4
     - correction
     - 1,011, 1,011, 1,010
   * - 5, 6, 7
     - estimator
     - 881, 880, 880

In shift mode (``test_mode`` and ``scan_en`` both 1) every flop is clocked by
``scan_clk``, the root gates are open and the reset synchronizers pass the pins
through. Both stages of every synchronizer (132 flops) are plain flops and off
the chains. Scan capture is not a signed-off mode, so the block's views give no
capture timing.

Each ``scan_in`` and ``scan_out`` bit passes an AND gate with ``scan_en`` beside
its pin, so ``scan_out`` reads 0 in functional mode and ``scan_in`` is not
read. ``scan_en`` drives every scan enable through a buffer tree (265 buffers
at r03), so the tester sees one input load. The chain order is written by the
flow to ``build/reports/scan_chains.rpt`` (chain, position from ``scan_in``,
domain, instance). The scan shift simulation shifts a pattern through every
chain and passes on the placed netlist (``make scan-sim``) and on the final
netlist of r08 (``make scan-sim-final``).

The tester must keep every reset pin asserted while ``test_mode`` changes, and
release all of them (``hresetn``, ``ref_rst_n``, ``cor_rst_n``, ``est_rst_n``,
``ctl_rst_n``) before shifting. In shift the pins reach the flops directly, and
an asserted reset holds its flops instead of letting them shift. Each release must
come at least one ``scan_clk`` period (40 ns) before the first shift edge. The
shift constraints time the reset and stop pins as asynchronous inputs within
that bound, with no hold or removal check.

Open items
----------

The layout of commit ``50b6641`` (r08, ``TAPS = 2``) is routed to GDS and
passes the sign-off command, gate-level simulation of the synthesized and
final netlists included. The RTL is frozen at that commit. The block is not
signed off, because the correction domain's insertion delay is 3.562 ns
against the 3.5 ns limit.

- Pins are spread evenly over each side's span, west and east on met3, north
  and south on met2, so their offsets move with the core size.
- The hand-off views are written by ``make handoff`` but not checked against
  the layout.
- Timing of the SRAM paths rests on their typical-only view, so those figures
  and the matching arcs of the timing model are estimates.
