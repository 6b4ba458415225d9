WRYNECK-IM2C integration
========================

WRYNECK-IM2C is one flat hardened block, ``wryneck_im2c``, placed twice on the
front-end chip, one instance for each receive chain. Both instances use the
same views. The block sits between the down-converter (receive in, west) and
the fronthaul framer (corrected out, east), takes the four transmit carriers
on its north edge and is controlled over AHB-Lite from the south.

The behaviour at the ports is specified in the interface document
(*WRYNECK-IM2C interface*), and the structure, floorplan and budgets in the
specification (*WRYNECK-IM2C specification*). These notes give what the chip
receives and what it must provide. Every figure below is from run r10, the
layout of release 1.0 (commit ``510cb4f``, built alike at ``3eba570`` for the
hand-off record), unless another run is named.

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the routed
layout, and ``make handoff-check`` holds them to it (run r10 in the run
records).

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block with the SRAM macros merged
   * - LEF
     - abstract with the signal pins, the met5 supply straps as pins, and
       met1 to met4 obstructed over the whole block
   * - timing model
     - Liberty for each mode (func, shift) and corner (ss_100C_1v60,
       tt_025C_1v80, ff_n40C_1v95), each with an early twin
       (``*_early.lib``) for read_liberty -min
   * - netlist
     - final Verilog netlist with scan stitched and supply pins, for LVS at
       the chip, and a logic netlist without fill, decap and tap cells
   * - SPEF
     - the routed block at ss, tt and ff, for flat timing at the chip
   * - SDC
     - one file for each mode and corner, standing alone

At r10 the LEF matches the GDS, each model agrees with STA of the routed
block within 5.7 ps (func and shift, ss and ff), and a chip netlist with two
instances reads the LEF and each mode's models at all three corners with
every pin connected and timed. The tt models are read but not compared
with STA.

Outline and placement
---------------------

The block is 2,254.0 x 2,053.6 um (LEF, r10), with its core from (10.12,
10.88) to (2,243.88, 2,042.72) um. The outline has been fixed since RTL
freeze. Pins lie on the die edge, 0.28 x 1.0 um on met2 (north and south)
and 1.0 x 0.3 um on met3 (west and east).

.. list-table:: Pin sides at r10
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span along the edge (um)
   * - west
     - ``rx_tdata``, ``rx_tvalid``, ``rx_tready``, ``rx_clk`` (at 995.9)
     - met3
     - 995.9 to 1,467.8, 35 pins
   * - east
     - ``cor_tdata``, ``cor_tvalid``, ``cor_tready``
     - met3
     - 1,214.8 to 1,892.8, 34 pins
   * - north
     - ``car0_*`` to ``car3_*`` in carrier order, ``tx_clk`` (at 1,127.2)
     - met2
     - 38.0 to 2,216.1, 133 pins
   * - south
     - AHB-Lite, ``hclk`` (at 1,592.3), ``hresetn``, domain resets and
       stops, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``scan_clk`` (at 2,121.8)
     - met2
     - 1,592.3 to 2,221.1, 115 pins

Orientation:

- R0 keeps every pin side as planned and is the orientation to use.
- MX (mirrored about the x axis) keeps receive in on the west and corrected
  out on the east, but puts the carriers on the south edge and AHB on the
  north. It can serve if the chip wants the two north edges, or the two
  south edges, to face one channel.
- MY and R180 swap west and east, against the direction of the receive
  chain.

The block's width is 4,900 met2 pitches (0.46 um) and its height 3,020 met3
pitches (0.68 um) and 755 rows (2.72 um). An origin on the 0.46 x 2.72 um
site grid therefore keeps the pins on the routing tracks in R0 and in either
mirror. This follows from the LEF and the kit's track pitches, and the chip
must check it against its own track offsets.

Spacing and halo are planning figures, since no chip was placed or routed
with the block:

- The 10.12 and 10.88 um margins between the die edge and the core hold no
  cells, so the block needs no halo of its own for its pins.
- OpenROAD's tap-cell insertion leaves rows narrower than about 14 um beside
  a macro without taps. Leave at least 14 um between the block and another
  macro or the core edge, or keep rows out of the gap.
- Stacked in R0, the channel between the two instances carries the upper
  one's 115 south pins and the lower one's 133 north pins. If all 248 nets
  leave the channel along met3 with half its tracks free, it needs about
  248 x 0.68 / 0.5 = 340 um. Nets that cross the channel straight need
  less.

Over the block
--------------

The LEF obstructs met1 to met4 over the whole block, because the block uses
them for its own signals everywhere inside its outline. The chip routes no
signal across the block. Met5 over the block carries only the block's own
supply straps, and it is left free in the LEF so that the chip can reach
their ends. The chip puts no met5 of its own over the block except where it
joins those ends.

Supplies
--------

The block's supply pins are its met5 straps (run r10, LEF):

.. list-table:: Supply straps
   :header-rows: 1

   * - net
     - straps
     - first strap (centre, um)
     - width, pitch
     - extent
   * - ``VDD``
     - 74
     - y = 38.08
     - 1.6 um, 27.2 um
     - x = 10.12 to 2,243.88 um
   * - ``VSS``
     - 75
     - y = 24.48
     - 1.6 um, 27.2 um
     - x = 10.12 to 2,243.88 um

The straps run west to east and end at the core's edges, 10.12 um inside
the outline. The chip joins each strap at both its west and its east end,
which gives 148 ``VDD`` and 150 ``VSS`` feed points, from its own supply
trunks in the west and east channels. Sign-off's IR-drop analysis places its
sources at exactly these points.

The block's static IR drop is to be held to 3% per rail from those strap ends
inward (54 mV at the typical corner's 1.80 V), with 5 mW taken for each active
SRAM (eight per instance). Sign-off measured 0.29% (5.22 mV on VDD, 5.20 mV
on VSS) at r10, an estimate because the SRAMs' view is typical-only.

In a hierarchy the IR-drop limit is shared out between the levels, since their
drops add. The 3% is the block's share only. The chip must budget its own drop
from its supply pads to the strap ends separately, for both instances, and
keep the sum within the chip's total.

Clocks
------

.. list-table:: Clock insertion delay in the timing model, r10 (ns, rising edge, no OCV)
   :header-rows: 1

   * - clock
     - frequency
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``rx_clk``
     - 92.16 MHz
     - 3.209 to 3.557
     - 1.732 to 1.947
     - 1.147 to 1.306
   * - ``tx_clk``
     - 92.16 MHz
     - 2.045 to 2.288
     - 1.106 to 1.247
     - 0.743 to 0.816
   * - ``hclk``
     - 50 MHz
     - 2.133 to 2.309
     - 1.153 to 1.247
     - 0.771 to 0.832
   * - ``scan_clk`` (shift)
     - 25 MHz
     - 5.654 to 6.908
     - 3.101 to 3.726
     - 2.029 to 2.399

These are the earliest and latest arrivals at the block's registers and
macro clock pins, written into each model as its min and max clock tree
path. The top balances its own tree against them.

The specification limits insertion delay to 3.5 ns at ss with 5% OCV. The
clock report of r10 measures it with OCV and finds the two ``rx_clk``
domains over the limit. This is a listed miss of the block:

.. list-table:: Clock report, r10, ss with OCV
   :header-rows: 1

   * - domain
     - clock
     - insertion (ns)
     - skew (ns)
     - limit
   * - reference
     - ``tx_clk``
     - 2.177 to 2.430
     - 0.425
     - pass
   * - correction
     - ``rx_clk``
     - 3.420 to 3.782
     - 0.526
     - fails, 3.5 ns
   * - estimator
     - ``rx_clk``
     - 3.537 to 3.771
     - 0.504
     - fails, 3.5 ns
   * - control
     - ``hclk``
     - 2.271 to 2.452
     - 0.317
     - pass

``rx_clk``, ``tx_clk`` and ``hclk`` are asynchronous to each other inside the
block, so the chip need hold no skew between the clock pins of one
instance. ``rx_clk`` and ``tx_clk`` share a reference but have an unknown
phase, and the chip must not relate them in its constraints. No path runs
between the two instances in functional mode.

What the chip must hold is the skew between each clock pin and its own
registers on that interface. The port budgets below count from the clock's
arrival at the block's port registers. Sign-off puts the mean of that
arrival at 3.551 ns for ``rx_clk``, 2.169 ns for ``tx_clk`` and 2.271 ns for
``hclk`` at ss, with every port register within 0.089 ns of it (r10). A
chip register on an interface should see its clock at about the same time,
so the clock reaches the block pin that much earlier than the chip's own
flops.

Each domain stops and restarts at its own root gate inside the block. The
chip keeps all clocks running, because the ungated branches must answer AHB
requests and release resets while a domain is stopped.

Resets and stops
----------------

- All reset pins (``hresetn``, ``ref_rst_n``, ``cor_rst_n``, ``est_rst_n``,
  ``ctl_rst_n``) must be asserted together at power-up.
- They must be held asserted across every change of ``test_mode``.
- Each reset may also be asserted alone, at any time, with its clocks
  running.
- ``ref_stop`` carries the radio's carrier shutdown. Each stop pin may rise
  and fall at any time, and the domain stops at its own safe point (interface
  document, section *Stops*).

.. list-table:: Minimum reset length (interface document, section *Resets*)
   :header-rows: 1

   * - reset
     - minimum low time
     - at the nominal clocks
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - 80 ns
   * - ``ctl_rst_n``
     - 8 ``hclk`` cycles
     - 160 ns
   * - ``ref_rst_n``
     - 16 ``tx_clk`` and 16 ``rx_clk`` cycles
     - 174 ns
   * - ``cor_rst_n``
     - 16 ``rx_clk`` and 16 ``tx_clk`` cycles
     - 174 ns
   * - ``est_rst_n``
     - 16 ``rx_clk`` and 8 ``hclk`` cycles
     - 174 ns

The domain resets and the stops are asynchronous. Each enters the block
through a synchronizer in its domain, and the block's constraints bound the
path from the pin to its synchronizer to one period of the fastest clock
(10.851 ns), with no hold check. In the timing model each domain reset has a
recovery arc and each stop a setup arc against its domain's clock, whose
value is the block's part of that path from the pin. A chip that bounds its
own reset and stop nets in the same way, with the clock latency ignored,
thus reads the whole path. Hold and removal are not checked on these pins.

.. list-table:: Block's share of the reset and stop paths, r10 (ns, rise / fall)
   :header-rows: 1

   * - pins
     - clock
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``ref_rst_n``, ``ref_stop``
     - ``tx_clk``
     - 1.18 / 1.27, 2.17 / 2.32
     - 0.41 / 0.42, 0.73 / 0.78
   * - ``cor_rst_n``, ``cor_stop``
     - ``rx_clk``
     - 0.96 / 0.94, 0.80 / 1.01
     - 0.36 / 0.34, 0.28 / 0.34
   * - ``est_rst_n``, ``est_stop``
     - ``rx_clk``
     - 1.04 / 1.00, 0.81 / 1.05
     - 0.38 / 0.36, 0.29 / 0.35
   * - ``ctl_rst_n``, ``ctl_stop``
     - ``hclk``
     - 0.91 / 0.91, 1.03 / 1.11
     - 0.32 / 0.32, 0.35 / 0.34

``hresetn`` is different. It reaches the bus front without a synchronizer,
so the bus master must release it synchronously to ``hclk``, as AHB-Lite
specifies, and it is timed like the other AHB inputs. In the functional
models it has setup and hold arcs against ``hclk``. In shift mode it is
bounded like the domain resets.

The pins are on the south edge and the reference synchronizers about 2 mm
north of them. ``ref_stop`` has the longest share, 2.32 ns at ss.

Port budgets
------------

The block's own constraints give each budget against the clock's arrival at
the block's port registers, through a helper of the sign-off command. The
SDC handed off stands alone. It names no file and no helper, and writes
every port delay against the clock edge at the clock pin, as figures the
chip can read directly:

- input delay -max = budget + late arrival at the port registers,
- input delay -min = minimum budget (0) + early arrival,
- output delay -max = budget - late arrival,
- output delay -min = -(early arrival).

The arrivals are taken at the port register nearest the mean clock arrival,
early and late with the constraints' derates, so each corner has its own
SDC. Its header lists the arrivals. Everything else in it (clocks,
uncertainty, case analysis, drivers, loads, derates, exceptions) is as in
the block's constraints.

.. list-table:: Port budgets and the hand-off SDC, func at ss_100C_1v60, r10
   :header-rows: 1

   * - ports
     - clock
     - budget (block constraints)
     - hand-off SDC, -max / -min (ns)
   * - ``rx_tdata``, ``rx_tvalid``
     - ``rx_clk``
     - input 4.9 ns
     - 8.625 / 3.367
   * - ``rx_tready``
     - ``rx_clk``
     - output 4.9 ns (planning choice)
     - 1.175 / -3.367
   * - ``cor_tdata``, ``cor_tvalid``
     - ``rx_clk``
     - output 4.3 ns
     - 0.575 / -3.367
   * - ``cor_tready``
     - ``rx_clk``
     - input 4.3 ns (planning choice)
     - 8.025 / 3.367
   * - ``car0_*`` to ``car3_*``
     - ``tx_clk``
     - input 6.0 ns (the sources sit across the die)
     - 8.276 / 2.057
   * - AHB inputs, ``hresetn`` included
     - ``hclk``
     - input 10 ns
     - 12.384 / 2.153
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - output 10 ns
     - 7.616 / -2.153

.. list-table:: Clock arrival at the port registers in the hand-off SDC, r10 (ns, early / late)
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``rx_clk``
     - 3.367 / 3.725
     - 1.831 / 2.025
     - 1.220 / 1.349
   * - ``tx_clk``
     - 2.057 / 2.276
     - 1.112 / 1.229
     - 0.745 / 0.824
   * - ``hclk``
     - 2.153 / 2.384
     - 1.152 / 1.274
     - 0.769 / 0.850
   * - ``scan_clk`` (shift)
     - 6.517 / 7.207
     - 3.482 / 3.850
     - 2.213 / 2.446

Read as a chip constraint, an input must not change before the early arrival
after the clock edge at the pin. That is the hold side of a chip register
clocked at the same time as the block's port registers, and it is why the
chip's tree must be balanced against the insertion delay above.

In shift mode every data port is timed against ``scan_clk`` with an input
and output delay of 8.0 ns against the port registers (planning choice),
written out in the same way (15.207 / 6.517 ns and 0.793 / -6.517 ns at ss).
The reset and stop pins are bounded to one ``scan_clk`` period (40 ns).

Each input is taken as driven by sky130_fd_sc_hd__buf_2 and each output as
loaded by 20 fF (planning choices). A stronger load or a weaker driver at the
chip needs a buffer outside the block. The SDC's derate lines for the SRAM
cells match nothing when it is read with the timing model alone, and STA
warns about them. They apply when the chip times the block flat from its
netlist and SPEF.

Timing model
------------

Each model is written in a session of its own with one corner loaded, from
that corner's hand-off SDC without its set_driving_cell lines, so its arcs
start at the pins. It carries:

- setup and hold of every synchronous input against its clock,
- clock to output of every output, the latest in the model and the
  earliest in its early twin, which differs from the model only in those
  tables,
- the min and max clock tree path of each clock pin (the insertion delay
  above),
- a recovery arc on each domain reset and a setup arc on each stop, as
  described under *Resets and stops*, and setup and hold on ``hresetn`` in
  func.

The shift models time every port against ``scan_clk`` in a mode of their
own. ``test_mode`` and ``scan_en`` have no arcs, and in func neither do
``scan_clk``, ``scan_in``, ``scan_out`` and ``htrans[0]``, which tells SEQ
from NONSEQ and which the block answers alike. A chip that reads one model
per corner gets hold at outputs from the latest clock-to-output. Read the
early twin with read_liberty -min to see hold at the chip.

Scan
----

Each instance has eight chains, each within one domain. The flow orders the
chains by placement, so lengths and order can change with every run. It
writes the order to ``build/reports/scan_chains.rpt`` (chain, position from
``scan_in``, domain, instance).

.. list-table:: Scan chains, r10
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bit
     - domain
     - flops
   * - 0
     - control
     - 231
   * - 1
     - reference
     - 1,474
   * - 2, 3, 4
     - correction
     - 1,011 each
   * - 5, 6, 7
     - estimator
     - 881, 881, 880

In shift mode (``test_mode`` and ``scan_en`` both 1) every flop is clocked by
``scan_clk``, the root gates are open and the reset synchronizers pass the pins
through. Both stages of every synchronizer (132 flops) are plain flops and off
the chains. Scan capture is not a signed-off mode, so the views give no
capture timing.

Each ``scan_in`` and ``scan_out`` bit passes an AND gate with ``scan_en`` beside
its pin, so ``scan_out`` reads 0 in functional mode and ``scan_in`` is not
read. ``scan_en`` drives every scan enable through a buffer tree (265 buffers
at r03), so the tester sees one input load.

Both instances can be hooked up for test in two ways:

- In parallel, each instance on eight chains of its own (16 chip chains,
  1,474 flops the longest). Since the two instances hold the same chains in
  the same order, one set of ``scan_in`` pins can also feed both, with the
  two sets of outputs compared.
- In series, ``scan_out[i]`` of one instance into ``scan_in[i]`` of the
  other (8 chip chains, 2,948 flops the longest). From the shift models,
  the earliest ``scan_out`` at ff comes 2.934 ns after the ``scan_clk``
  edge at the pin, and ``scan_in`` needs 1.808 ns of hold. The second
  instance's ``scan_clk`` pin may therefore trail the first one's by up to
  1.13 ns at ff, less the chip's hold uncertainty and plus the wire delay
  between them. At ss the margin is 3.42 ns. These are derived from the r10
  models, not from a chip timing run.

``test_mode``, ``scan_en`` and ``scan_clk`` can be shared by both instances.
The tester must keep every reset pin asserted while ``test_mode`` changes,
and release all of them (``hresetn``, ``ref_rst_n``, ``cor_rst_n``,
``est_rst_n``, ``ctl_rst_n``) before shifting. In shift the pins reach the
flops directly, and an asserted reset holds its flops instead of letting
them shift. Each release must come at least one ``scan_clk`` period (40 ns)
before the first shift edge.

The scan shift simulation shifts a pattern through every chain and passes on
the placed netlist (``make scan-sim``) and on the final netlist of r10
(``make scan-sim-final``, all eight chains).

Figures on the SRAMs' typical-only model
----------------------------------------

The SRAM macros have a typical Liberty only. It is used at every corner, with
their cell delays derated by 10% early and late. These figures rest on it and
are estimates:

- the slack of every path inside the block that starts or ends at an SRAM,
  and the sign-off results built on them,
- the load of the SRAMs' clock pins in the insertion delays above,
- the IR drop, which takes 5 mW for each active SRAM.

No port path of the model passes an SRAM pin (traced for func at ss on r10),
so the setup, hold and clock-to-output arcs do not rest on that view.

Open items
----------

- The block is not signed off. The two ``rx_clk`` domains' insertion delay
  is 3.782 ns (correction) and 3.771 ns (estimator) at ss with OCV (clock
  report, r10), against the specification's 3.5 ns.
- Full sign-off of the r10 layout is not given in these notes. Its slack,
  clock and electrical checks pass (sign-off ``--only``, r10).
- No chip was built with the views. The spacing, halo, track alignment and
  scan hookup margins above are planning figures.
- Pins are spread evenly over each side's span, so their offsets move if the
  spans change.
