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

The Makefile builds all views from a clean checkout. Paths through the SRAMs
rest on their typical-only timing model, derated by 10% at each corner, so
those arcs in the timing model are estimates.

Placement
---------

The block is characterized in R0. The core size follows from the first
synthesis as the specification derives it, about 2,181 x 1,983 um to 2,225 x
2,022 um for the planned sizes, and the die adds the core margin. A mirrored
copy (MY) keeps its timing but swaps the west and east edges, and its pins
must be checked to land on the chip's routing tracks.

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

The block's supply pins are its met5 straps, which run west to east across the
block (planned names ``VDD`` and ``VSS``). The chip joins each strap at both
its west and its east end. The block's static IR drop is held to 3% per rail
from those strap ends inward, with 5 mW taken for each active SRAM (eight per
instance).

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
the block, insertion delay is at most 3.5 ns from each clock pin, root gates
included, and the timing model carries the latency. Each domain stops and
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

Reset and stop pins are asynchronous. They enter the block through
synchronizers, and their paths inside the block are bounded by a maximum delay
of 5.0 ns (a planning choice).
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
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - input and output delay 8.0 ns, shift mode only (planning choice)

Each input is taken as driven by sky130_fd_sc_hd__buf_2 and each output as
loaded by 20 fF (planning choices). A stronger load or a weaker driver at the
chip needs a buffer outside the block.

Scan
----

Each instance has eight chains, each within one domain.

.. list-table:: Scan chains (planned order)
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bit
     - domain
   * - 0
     - control
   * - 1
     - reference
   * - 2 to 4
     - correction
   * - 5 to 7
     - estimator

In shift mode (``test_mode`` and ``scan_en`` both 1) every flop is clocked by
``scan_clk``, the root gates are open and the reset synchronizers pass the pins
through. Both stages of every synchronizer are plain flops and off the chains.
Scan capture is not a signed-off mode, so the block's views give no capture
timing.

Each ``scan_in`` and ``scan_out`` bit passes an AND gate with ``scan_en`` beside
its pin, so ``scan_out`` reads 0 in functional mode and ``scan_in`` is not
read. The chain order is written by the flow to ``build/reports/scan_chains.rpt``
(chain, position from ``scan_in``, domain, instance).

The tester must keep every reset pin asserted while ``test_mode`` changes, and
release all of them (``hresetn``, ``ref_rst_n``, ``cor_rst_n``, ``est_rst_n``,
``ctl_rst_n``) before shifting. In shift the pins reach the flops directly, and
an asserted reset holds its flops instead of letting them shift.

Open items
----------

This is the first landing. The block is not yet synthesized, placed, routed or
signed off, and no view exists yet. Each figure in this note is a planning
figure.

- ``TAPS`` (2 or 3) is set after the first synthesis, and the core size with
  it.
- Pin offsets along each edge, pin layers and the die margin come with the
  first floorplan.
- The supply net names are planned, not final.
- The scan port budgets and the maximum delay on the asynchronous pins are
  planning choices and may still change with the constraints.
- Insertion delay, skew, IR drop and idle power are budgets until the first
  routed run measures them.
