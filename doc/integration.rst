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
receives and what it must provide.

Revision 1.1 places the macros in two columns at the west and east edges
(specification, section *Floorplan*) to shorten the ``rx_clk`` trees.
``rx_clk`` now enters at the middle of the south edge, the receive pins sit
in the lowest channel of the west column and the corrected-out pins in the
east channel above the receive memory. The outline, the north pins, the
supply straps and the obstructions are as in release 1.0. Every other pin
has moved, so the views of release 1.0 and revision 1.1 cannot be swapped at
the chip.

Release 1.2 is a functional ECO on release 1.1's routed layout (runs r13 to
r15). It keeps the outline, the pins and their order, the supply straps and
the place of every cell of release 1.1, so its LEF and the chip's floorplan
are those of release 1.1. The clock trees are release 1.1's but for one
branch of the correction tree: the filter's total gate hangs on a new tap
buffer under the rx_clk trunk, so its 40 sum registers arrive 0.110 ns
earlier, and the eight other sinks of the buffer that it left (among them the
capture registers of ``rx_tvalid``) 0.152 ns earlier. The tap's load makes
the 2,954 sinks under the trunk 6 to 8 ps later. The correction domain's
insertion delay is 3.232 to 3.417 ns (release 1.1 3.232 to 3.497 ns). The
timing models change with the ECO's cells and this branch (section *Timing
model*). Release 1.2's views are at commit ``b34ca2d`` (run r15).

Release 2.0 (run r17) was a new layout of release 1.2's function with one
``rx_clk`` mux and no port buffer (section *Clocks*). Release 1.2's bus
behaviour below is release 2.0's and release 2.1's too.

Release 2.1 (run r18) is the current release: the hand-off views in the
repository are release 2.1's, and release 2.0's are at commit ``cc88e86``. It
is a new layout from synthesis that keeps the outline, the pins and their
order, the supply straps and the obstructions of release 1.1, so the chip's
floorplan stays as it is, but every timing model changes, and the chip's
clock trees must be balanced again against release 2.1's insertion delays
(tables below). Views of different releases must not be mixed. Release 2.1
mends three faults of release 2.0's RTL at the correction restart and the
reference FIFOs. The chip sees these differences at the ports:

- After a correction restart (``cor_stop`` falling after the root gate has
  closed), the first receive transfer can take place on the fifth ``rx_clk``
  edge after the fall, one edge later than in release 2.0. A sample waiting
  at the port is no longer corrected with envelopes from before the stop.
- A reference reset during a correction stop empties the carrier FIFOs while
  the reference domain is still in reset, so the write sides have room for
  8 envelopes after the release.
- An ``OVERFLOW`` of samples dropped before a reference reset is still
  reported after it, and one from before a correction reset is never
  reported after that reset, also while the reference domain is stopped.

Release 1.2 changes what software sees on the bus. A driver written for
release 1.1 sees these differences:

- A transfer to a register of the estimator (the writes of ``CTRL`` and
  ``LOADING``, and ``STATUS``, ``UPDATES``, ``SWAP``, ``SHADOW``) or of the
  correction domain (``CAPTURE_STAMP``, ``SWAP_STAMP``, ``FIFO_STATUS``,
  ``ACTIVE``) while that domain is in reset ends with the two-cycle ERROR.
  Release 1.1 answered OKAY, with 0 for a read.
- A write of ``CTRL.AUTO`` or ``LOADING`` during an estimator reset no longer
  changes the register file's copy, which release 1.1 wrote and sent to the
  estimator after the reset. A driver must write both after the release.
- A read that a domain reset withdraws on its way ends with ERROR, where
  release 1.1 gave OKAY and 0.
- ``ID`` and the reads of ``CTRL`` and ``LOADING`` are served in every state,
  as before, and a stopped domain still answers.

A driver that resets a domain therefore waits for its release before it
touches the domain's registers, and treats ERROR from them as "in reset". The
interface document gives the edges (section *Transfers to a domain in
reset*).

Every figure below is from run r11, the routed layout of revision 1.1, its
hand-off views and its sign-off, unless another run is named. Figures still
taken from r10, the layout of release 1.0 (commit ``510cb4f``), say so, and
so do the r10 figures given for comparison.

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the routed
layout, and ``make handoff-check`` holds them to it (runs r10 and r11 in the
run records).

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

At r11 the LEF matches the GDS (outline, 466 pin shapes, 319 pin names, pin
sides and obstructions), and each model agrees with STA of the routed block
within 6.7 ps against a tolerance of 10 ps (func and shift at ss, 6.2 ps at
ff, 1,170 figures in func and 1,225 in shift at each corner). A chip netlist
with two instances reads the LEF and each mode's models at all three corners
with all 317 signal pins connected and timed. In func 297 pins have their
arcs and in shift 311, as at r10. The tt models are read but not compared
with STA. At r10 the largest difference was 5.7 ps.

Outline and placement
---------------------

The block is 2,254.0 x 2,053.6 um (LEF, r11, as at r10), with its core from
(10.12, 10.88) to (2,243.88, 2,042.72) um. The outline has been fixed since
RTL freeze. Pins lie on the die edge, 0.28 x 1.0 um on met2 (north and south)
and 1.0 x 0.3 um on met3 (west and east). The positions below are pin
centres, from the LEF of r11.

.. list-table:: Pin sides at r11
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span along the edge (um)
   * - west
     - ``rx_tdata``, ``rx_tvalid``, ``rx_tready``, in the channel between
       ``u_ref_mem0`` and ``u_ref_mem1``
     - met3
     - 451.2 to 497.4, 34 pins
   * - east
     - ``cor_tdata``, ``cor_tvalid``, ``cor_tready``, in the channel above
       ``u_rx_mem``
     - met3
     - 470.2 to 525.3, 34 pins
   * - north
     - ``car0_*`` to ``car3_*``, each over its own quarter (38.0 to 540.7,
       596.4 to 1,099.2, 1,154.8 to 1,657.6 and 1,713.3 to 2,216.1),
       ``tx_clk`` (at 1,127.2)
     - met2
     - 38.0 to 2,216.1, 133 pins, unchanged from r10
   * - south
     - ``hclk`` (at 552.7), AHB-Lite, ``hresetn``, ``ctl_rst_n``,
       ``ctl_stop``, ``ref_rst_n``, ``ref_stop``
     - met2
     - 552.7 to 1,094.1, 92 pins
   * - south
     - ``rx_clk``
     - met2
     - 1,127.2, the centre
   * - south
     - ``cor_rst_n``, ``cor_stop``, ``est_rst_n``, ``est_stop``,
       ``scan_clk`` (at 1,224.3), ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - met2
     - 1,164.5 to 1,493.4, 23 pins

The south edge thus carries 116 pins from 552.7 to 1,493.4 um, between the
two macro columns, and the west edge 34. At r10 ``rx_clk`` was the lowest
west pin (at 995.9 um), the receive pins ran up to 1,467.8 um, the
corrected-out pins lay from 1,214.8 to 1,892.8 um and the south pins from
1,592.3 to 2,221.1 um.

Orientation:

- R0 keeps every pin side as planned and is the orientation to use.
- MX (mirrored about the x axis) keeps receive in on the west and corrected
  out on the east, but puts the carriers on the south edge and AHB and
  ``rx_clk`` on the north. The receive pins then lie from 1,556.2 to
  1,602.4 um and the corrected-out pins from 1,528.3 to 1,583.4 um. It can
  serve if the chip wants the two north edges, or the two south edges, to
  face one channel.
- MY and R180 swap west and east, against the direction of the receive
  chain.

The block's width is 4,900 met2 pitches (0.46 um) and its height 3,020 met3
pitches (0.68 um) and 755 rows (2.72 um). An origin on the 0.46 x 2.72 um
site grid therefore keeps the pins on the routing tracks in R0 and in either
mirror. Every signal pin centre of r11 lies on a met2 track (0.23 um plus a
multiple of 0.46 um) or a met3 track (0.34 um plus a multiple of 0.68 um)
of the block. This follows from the LEF and the kit's track pitches, and the
chip must check it against its own track offsets.

Spacing and halo are planning figures, since no chip was placed or routed
with the block:

- The 10.12 and 10.88 um margins between the die edge and the core hold no
  cells, so the block needs no halo of its own for its pins.
- OpenROAD's tap-cell insertion leaves rows narrower than about 14 um beside
  a macro without taps. Leave at least 14 um between the block and another
  macro or the core edge, or keep rows out of the gap.
- Stacked in R0, the channel between the two instances carries the upper
  one's 116 south pins and the lower one's 133 north pins. If all 249 nets
  leave the channel along met3 with half its tracks free, it needs about
  249 x 0.68 / 0.5 = 339 um. Nets that cross the channel straight need
  less.
- In that stack the upper instance's ``rx_clk`` also arrives through the
  channel, at the middle of its south edge. The lower instance's
  ``rx_clk`` arrives at its own south edge, in the channel below the
  stack.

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

The block's supply pins are its met5 straps (LEF, r11, the same shapes as
at r10):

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
SRAM (eight per instance). Sign-off measured 0.22% (3.99 mV on VDD, 3.96 mV
on VSS) on the r11 layout, against 0.29% at r10, an estimate because the
SRAMs' view is typical-only. Its power analysis gives 132.1 mW per instance
at tt on the workload test, 70.0 mW of it in the SRAMs, an estimate for the
same reason.

In a hierarchy the IR-drop limit is shared out between the levels, since their
drops add. The 3% is the block's share only. The chip must budget its own drop
from its supply pads to the strap ends separately, for both instances, and
keep the sum within the chip's total.

Clocks
------

.. list-table:: Clock pins, r11
   :header-rows: 1

   * - clock
     - frequency
     - place (um)
     - reason
   * - ``rx_clk``
     - 92.16 MHz
     - south edge, centre (x 1,127.2)
     - The edge point nearest the middle of the sinks of both its domains.
       The one ``rx_clk`` mux, both root gates and both heads are placed
       beside it, with no port buffer. In release 1.2 the port buffer, a
       root mux for each domain and both root gates sit there.
   * - ``tx_clk``
     - 92.16 MHz
     - north edge, centre (x 1,127.2)
     - Over the reference builders in the north strip. The reference root
       is placed beside it.
   * - ``hclk``
     - 50 MHz
     - south edge, west end of the AHB group (x 552.7)
     - With the AHB pins that it times. The control root is placed beside
       it.
   * - ``scan_clk``
     - 25 MHz
     - south edge, in the group east of ``rx_clk`` (x 1,224.3)
     - With the test ports on the south edge, as in release 1.0.

.. list-table:: Clock insertion delay in the timing model, release 2.1 (run r18; ns, rising edge, no OCV)
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``rx_clk``
     - 2.591 to 2.874
     - 1.397 to 1.584
     - 0.926 to 1.069
   * - ``tx_clk``
     - 2.164 to 2.340
     - 1.184 to 1.276
     - 0.804 to 0.864
   * - ``hclk``
     - 1.530 to 1.687
     - 0.808 to 0.940
     - 0.533 to 0.635
   * - ``scan_clk`` (shift)
     - 3.887 to 4.911
     - 2.111 to 2.684
     - 1.387 to 1.778

In release 2.0 (r17) the same figures were ``rx_clk`` 2.661 to 3.038 ns at
ss, ``tx_clk`` 2.271 to 2.521 ns, ``hclk`` 1.552 to 1.804 ns and ``scan_clk``
4.144 to 4.710 ns. In release 1.1 (r11) they were ``rx_clk`` 2.932 to 3.284 ns at ss,
``tx_clk`` 2.154 to 2.475 ns, ``hclk`` 1.863 to 2.006 ns and ``scan_clk``
4.261 to 4.997 ns.

These are the earliest and latest arrivals at the block's registers and
macro clock pins, written into each model as its min and max clock tree
path. The top balances its own tree against them. At r10 the ``rx_clk``
arrivals were 3.209 to 3.557 ns at ss. ``scan_clk`` now enters beside the
``rx_clk`` roots, and its arrivals at ss are 4.261 to 4.997 ns against 5.654
to 6.908 ns at r10.

The specification limits insertion delay to 3.5 ns at ss with 5% OCV, and
revisions 1.1 and 2.0 aim at 3.30 ns for both ``rx_clk`` domains. Release
2.1's clock report (run r18) measures its routed trees with OCV:

.. list-table:: Clock report, release 2.1 (run r18), ss with OCV (ns)
   :header-rows: 1

   * - domain
     - clock
     - insertion
     - skew
     - mean
     - ungated branch
   * - reference
     - ``tx_clk``
     - 2.302 to 2.484
     - 0.372
     - 2.397
     - 2.430 to 2.484
   * - correction
     - ``rx_clk``
     - 2.750 to 3.044
     - 0.458
     - 2.902
     - 2.867 to 2.934
   * - estimator
     - ``rx_clk``
     - 2.755 to 3.037
     - 0.442
     - 2.954
     - 2.921 to 2.963
   * - control
     - ``hclk``
     - 1.644 to 1.807
     - 0.276
     - 1.763
     - 1.644 to 1.807

Both ``rx_clk`` domains meet the aim, and their means lie 0.052 ns apart
(plan 0.1 ns). The clock report of r11 measured release 1.1's trees. Every domain is within the limit,
the correction domain by 3 ps, and both ``rx_clk`` domains miss the aim
(3.497 ns correction, 3.319 ns estimator).

.. list-table:: Clock report, r11, ss with OCV (ns)
   :header-rows: 1

   * - domain
     - clock
     - insertion
     - skew
     - mean
     - ungated branch
     - limit
   * - reference
     - ``tx_clk``
     - 2.291 to 2.625
     - 0.524
     - 2.345
     - 2.515 to 2.625
     - pass
   * - correction
     - ``rx_clk``
     - 3.232 to 3.497
     - 0.524
     - 3.308
     - 3.232 to 3.356
     - pass, 3 ps under 3.5 ns
   * - estimator
     - ``rx_clk``
     - 3.130 to 3.319
     - 0.437
     - 3.230
     - 3.286 to 3.319
     - pass
   * - control
     - ``hclk``
     - 1.995 to 2.142
     - 0.261
     - 2.048
     - 1.995 to 2.142
     - pass

The mean is taken over the domain's registers, and the ungated branch holds
the synchronizers and handshake ends that run while the domain is stopped.
At r10 the correction domain reached 3.782 ns and the estimator 3.771 ns,
both over the limit.

``rx_clk``, ``tx_clk`` and ``hclk`` are asynchronous to each other inside the
block, so the chip need hold no skew between the clock pins of one
instance. ``rx_clk`` and ``tx_clk`` share a reference but have an unknown
phase, and the chip must not relate them in its constraints. No path runs
between the two instances in functional mode.

What the chip must hold is the skew between each clock pin and its own
registers on that interface. The port budgets below count from the clock's
arrival at the block's port registers. Sign-off puts the mean of that
arrival at 2.828 ns for ``rx_clk`` (412 port registers), 2.321 ns for
``tx_clk`` (140) and 1.734 ns for ``hclk`` (100) at ss, with every port
register within 0.100 ns of it (release 2.1, run r18; release 2.0 at r17:
2.902, 2.441 and 1.751 ns, within 0.172 ns). A chip register on an interface should see its clock at
about the same time, so the clock reaches the block pin that much earlier
than the chip's own flops.

Each domain stops and restarts at its own root gate inside the block. The
chip keeps all clocks running, because the ungated branches must answer AHB
requests and release resets while a domain is stopped.

Release 2.0's root: ``rx_clk`` drives one scan clock mux (``u_rx_clock_mux``, mux2_4) directly,
and the pin sees that mux's input only (interface document, section *Ports*).
The mux drives the root gate of each ``rx_clk`` domain and the head of each
domain's ungated branch. In shift mode ``test_mode`` selects ``scan_clk`` at
this mux, so ``scan_clk`` reaches both ``rx_clk`` domains through one delay
cell (clkdlybuf4s50_2) and the one mux, where release 1.2 had a delay cell
ahead of each of its two muxes. The ``tx_clk`` and ``hclk`` roots are
unchanged. Release 2.1's sign-off slack check passes in both modes (setup
+0.895 ns, hold +0.035 ns, run r18).

The ``rx_clk`` tree is shorter at ss than release 1.2's. The block's port
budgets count from the mean arrival at the port registers, so they do not
show the shift, but the chip sees it in the timing model. The hand-off check
sets the functional models beside release 1.2's: the ``rx_clk`` insertion in
the ss model falls from 2.932 to 2.591 ns (earliest) and from 3.495 to 3.302
ns (latest), and the port figures move as follows (release 2.0 at r17: 2.661
and 3.266 ns).

.. list-table:: Port shift of release 2.1 (run r18) against release 1.2, func (ns)
   :header-rows: 1

   * - figure
     - release 1.2, ss
     - release 2.1, ss
     - change, ss
     - change, tt
     - change, ff
   * - ``rx_tdata`` setup to the pin, worst bit
     - -0.884
     - -0.448
     - +0.436
     - +0.235
     - +0.135
   * - ``rx_tdata`` hold to the pin, worst bit
     - 2.194
     - 1.712
     - -0.482
     - -0.290
     - -0.212
   * - ``rx_tvalid`` setup to the pin
     - 0.863
     - 0.952
     - +0.089
     - +0.165
     - +0.001
   * - ``cor_tdata`` clock-to-output, latest
     - 4.946
     - 4.684
     - -0.261
     - -0.123
     - -0.084
   * - ``cor_tdata`` clock-to-output, earliest
     - 4.129
     - 3.765
     - -0.364
     - -0.210
     - -0.141
   * - ``cor_tvalid`` clock-to-output, latest
     - 5.313
     - 4.772
     - -0.542
     - -0.333
     - -0.210

The figures count the whole port path, not only the tree, and the chip must
take the new models whole. The models match STA of the routed block within 10 ps at ss and ff in
both modes (hand-off check).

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

.. list-table:: Block's share of the reset and stop paths, r11 (ns, rise / fall)
   :header-rows: 1

   * - pins
     - clock
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``ref_rst_n``, ``ref_stop``
     - ``tx_clk``
     - 0.25 / 0.28, 1.06 / 1.28
     - 0.10 / 0.10, 0.35 / 0.43
   * - ``cor_rst_n``, ``cor_stop``
     - ``rx_clk``
     - 0.28 / 0.23, 0.30 / 0.43
     - 0.12 / 0.08, 0.09 / 0.12
   * - ``est_rst_n``, ``est_stop``
     - ``rx_clk``
     - 0.30 / 0.24, 0.28 / 0.42
     - 0.12 / 0.08, 0.09 / 0.12
   * - ``ctl_rst_n``, ``ctl_stop``
     - ``hclk``
     - 0.26 / 0.22, 0.35 / 0.46
     - 0.11 / 0.08, 0.11 / 0.14

``hresetn`` is different. It reaches the bus front without a synchronizer,
so the bus master must release it synchronously to ``hclk``, as AHB-Lite
specifies, and it is timed like the other AHB inputs. In the functional
models it has setup and hold arcs against ``hclk``. In shift mode it is
bounded like the domain resets.

The pins are on the south edge. The ``rx_clk`` reset and stop synchronizers
are fenced beside the ``rx_clk`` pin and the control reset synchronizer
stands about 40 um from its pin. The reference reset synchronizer is placed
about 0.2 mm north of its pin, and the reference stop synchronizer about
1.1 mm north, in the middle of the die (DEF, r11). ``ref_stop`` therefore
has the longest share, 1.28 ns at ss, against 2.32 ns at r10, when the
reference synchronizers lay about 2 mm from the pins.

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

The arrivals are taken at the register nearest the mean clock arrival,
early and late with the constraints' derates, so each corner has its own
SDC. Its header lists the arrivals. Everything else in it (clocks,
uncertainty, case analysis, drivers, loads, derates, exceptions) is as in
the block's constraints.

.. list-table:: Port budgets and the hand-off SDC, func at ss_100C_1v60, r11
   :header-rows: 1

   * - ports
     - clock
     - budget (block constraints)
     - hand-off SDC, -max / -min (ns)
   * - ``rx_tdata``, ``rx_tvalid``
     - ``rx_clk``
     - input 4.9 ns
     - 8.252 / 3.031
   * - ``rx_tready``
     - ``rx_clk``
     - output 4.9 ns (planning choice)
     - 1.548 / -3.031
   * - ``cor_tdata``, ``cor_tvalid``
     - ``rx_clk``
     - output 4.3 ns
     - 0.948 / -3.031
   * - ``cor_tready``
     - ``rx_clk``
     - input 4.3 ns (planning choice)
     - 7.652 / 3.031
   * - ``car0_*`` to ``car3_*``
     - ``tx_clk``
     - input 6.0 ns (the sources sit across the die)
     - 8.377 / 2.147
   * - AHB inputs, ``hresetn`` included
     - ``hclk``
     - input 10 ns
     - 12.121 / 1.915
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - output 10 ns
     - 7.879 / -1.915

.. list-table:: Clock arrival at the reference register in the hand-off SDC headers, r11 (ns, early / late)
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``rx_clk``
     - 3.031 / 3.352
     - 1.654 / 1.829
     - 1.109 / 1.227
   * - ``tx_clk``
     - 2.147 / 2.377
     - 1.172 / 1.296
     - 0.788 / 0.871
   * - ``hclk``
     - 1.915 / 2.121
     - 1.013 / 1.120
     - 0.673 / 0.744
   * - ``scan_clk`` (shift)
     - 4.320 / 4.777
     - 2.350 / 2.598
     - 1.554 / 1.718

Against r10, the late ``rx_clk`` arrival at ss is 0.37 ns earlier (3.352
against 3.725 ns) and the early one 0.34 ns earlier, so the ``rx_clk`` input
delays are smaller and the output delays larger by about that much.
``tx_clk`` arrives about 0.1 ns later, ``hclk`` about 0.25 ns earlier and
``scan_clk`` 2.2 to 2.4 ns earlier.

Read as a chip constraint, an input must not change before the early arrival
after the clock edge at the pin. That is the hold side of a chip register
clocked at the same time as the block's port registers, and it is why the
chip's tree must be balanced against the insertion delay above.

In shift mode every data port is timed against ``scan_clk`` with an input
and output delay of 8.0 ns against the port registers (planning choice),
written out in the same way (12.777 / 4.320 ns and 3.223 / -4.320 ns at ss).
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

.. list-table:: Scan chains, r11 (as at r10)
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
  the earliest ``scan_out`` at ff comes 2.132 ns after the ``scan_clk``
  edge at the pin, and ``scan_in`` needs 1.197 ns of hold. The second
  instance's ``scan_clk`` pin may therefore trail the first one's by up to
  0.93 ns at ff, less the chip's hold uncertainty and plus the wire delay
  between them. At ss the margin is 2.78 ns. These are derived from the r11
  models, not from a chip timing run (1.13 and 3.42 ns at r10).

``test_mode``, ``scan_en`` and ``scan_clk`` can be shared by both instances.
The tester must keep every reset pin asserted while ``test_mode`` changes,
and release all of them (``hresetn``, ``ref_rst_n``, ``cor_rst_n``,
``est_rst_n``, ``ctl_rst_n``) before shifting. In shift the pins reach the
flops directly, and an asserted reset holds its flops instead of letting
them shift. Each release must come at least one ``scan_clk`` period (40 ns)
before the first shift edge.

The scan shift simulation shifts a pattern through every chain and passes on
the placed netlist (``make scan-sim``) and on the final netlist of r10
(``make scan-sim-final``, all eight chains). It has not yet been run on the
final netlist of r11.

Figures on the SRAMs' typical-only model
----------------------------------------

The SRAM macros have a typical Liberty only. It is used at every corner, with
their cell delays derated by 10% early and late. These figures rest on it and
are estimates:

- the slack of every path inside the block that starts or ends at an SRAM,
  and the sign-off results built on them,
- the load of the SRAMs' clock pins in the insertion delays above,
- the IR drop, which takes 5 mW for each active SRAM.

No port path of the model starts or ends at an SRAM pin (traced for func at
ss on r10 and again on r11), so the setup, hold and clock-to-output arcs do
not rest on that view.

Open items
----------

- Release 2.1 (layout of run r18, signed off in run r19) is current and its
  views are the committed ones.
- Release 2.0 (run r17, commit ``cc88e86``) is signed off. Its two
  ``rx_clk`` domains' means lie 0.108 ns apart, 8 ps over the plan's 0.1 ns,
  and its RTL has the three faults that release 2.1 mends (section at the
  top).
- Release 1.2 is signed off (run r15, commit ``b34ca2d``). Its correction
  domain's insertion delay is 3.232 to 3.417 ns at ss with OCV. The timing
  models are written from the ECO's layout and carry its clock arrivals.
  The ECO is no longer part of the mainline. ``make signoff`` in a checkout
  of commit ``b34ca2d`` rebuilds release 1.1 and the ECO, views included.
- Release 1.1 is signed off (run r12). Its views are written by
  ``make handoff`` from a checkout of commit ``f26bf2a``, and must not be
  mixed with release 1.2's, whose timing models differ.
- Release 1.0's layout is rebuilt from commit ``510cb4f``. Its views (r10)
  are not kept beside those of revision 1.1, and a chip that still uses
  them must not mix them with these.
- No chip was built with the views. The spacing, halo, track alignment and
  scan hookup margins above are planning figures.
- Pins are spread evenly over the span of each group (each carrier's
  quarter, the two south groups either side of ``rx_clk``, the west and east
  channels), so their offsets move if the spans change.
