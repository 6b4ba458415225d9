r09: reading the rx_clk tree and five attempts at its insertion delay
=====================================================================

The layout of r08 (commit ``50b6641``, rebuilt byte for byte from commit
``ba935cd``) was read with ``make clock-paths`` on the clock report's
parasitics, at ss with OCV. Every figure below is an arrival at a register or
macro clock pin counted from the clock pin.

Where the time goes
-------------------

rx_clk is one tree from a single port buffer into the two root muxes. The
builder put 534 cells in it, 9 to 12 deep, with 120 mm of wire, and balanced
both domains to a common latency (3.298 to 3.473 ns by its own figures).
Even the earliest sink of the correction domain takes 3.316 ns:

.. code-block:: text

   earliest u_capture.ref_mem_addr0[2]/CLK            cell   wire  route um
     rx_clk_port     clkbuf_16   port buffer         0.232  0.000     32
     u_cor_clock.u_mux          mux2_4             0.313  0.000     13
     u_cor_clock.u_gate         sdlclkp_4 (root)   0.458  0.001      2
     clkbuf_0, clkbuf_leaf_0    clkinv_16 x2       0.596  0.055   2301
     u_capture.u_capture_gate   sdlclkp_4          0.522  0.002     30
     four levels                clkinv_16 x4       1.104  0.033   2557
     insertion 3.316 ns: 10 cells 3.225 ns, wires 0.091 ns; sink 711 um from the pin

So about 1.0 ns goes to the port buffer, mux and root gate, 0.5 ns to a second
gate, and the rest to six to eight tree cells of 0.2 to 0.7 ns each, each
driving several hundred microns. Wire delay is under 0.1 ns on every path.

.. list-table:: r08, routed, ss with OCV
   :header-rows: 1

   * - domain
     - gated branch
     - ungated branch
     - padding cells on the ungated branch
     - farthest sink from rx_clk
   * - correction
     - 3002 sinks, 3.316 - 3.482 ns
     - 93 sinks, 3.414 - 3.562 ns
     - 10 single-load cells, 3.09 ns in all
     - 2223 um, ``u_filter.g_lane[3].u_lane.product``, 3.429 ns
   * - estimator
     - 2619 sinks, 3.237 - 3.458 ns
     - 41 sinks, 3.353 - 3.479 ns
     - 11 single-load cells, 2.95 ns in all
     - 2459 um, ``u_solver.u_core.u_multiplier``, 3.438 ns

The latest correction sink (``u_env_fifo0.u_read.g_write_sync[0]``, 3.562 ns)
is on the ungated branch: a clkbuf_16 drives 1739 um (0.690 ns), then a
clkbuf_4 pad with a 5 um load (0.417 ns) and two more levels. The latest
estimator sink (``u_est_stop.enable``, 3.479 ns) sits behind three clkbuf_4
pads in a row (0.712 ns). The farthest sinks of the correction domain, the
filter lanes, pass two gates in series (root gate 0.458 ns and lane gate 0.503
ns); those of the estimator are the solver's multiplier registers in the
south-east, behind seven levels.

Attempts
--------

Each attempt was built from synthesis to GDS and measured with the clock
report after routing. A1 and A5 ran at eight threads, A2 at five, A3 at six and
A4 at four; the thread count changes the placement. The first runs of A2 and
A3 stopped in detailed placement after global routing, because the 30 x 15 um
region of the rx_clk synchronizers had no room for a cell that repair had
sized up, and were run again with the region widened to 40 x 20 um. That
change alone moved A3's tree from 3.137 - 3.382 ns to 3.803 - 3.969 ns by the
builder's figures, at the same thread count, so a single run of each attempt
says little about a change smaller than about 0.3 ns.

.. list-table::
   :header-rows: 1

   * - attempt
     - change, aimed at
     - builder (ns)
     - correction, routed (ns)
     - estimator, routed (ns)
   * - r08
     -
     - 3.298 - 3.473
     - 3.316 - 3.562
     - 3.237 - 3.479
   * - A1
     - every local gate of the correction domain on the ungated clock, root
       enable folded in (RTL), at the two gates in series
     - 3.455 - 3.550
     - 3.451 - 3.647
     - 3.322 - 3.599
   * - A2
     - A1 with a buf_8 port buffer and mux2_8 root muxes, at the 0.55 ns ahead
       of the root gate
     - 3.449 - 3.633
     - 3.383 - 3.722
     - 3.438 - 3.688
   * - A3
     - A2 with the 14 local gates held beside the rx_clk pin, at the tree
       levels between the two gates
     - 3.803 - 3.969
     - 3.824 - 4.067
     - 3.663 - 3.984
   * - A4
     - A3 with the solver held in the estimator channel, at the farthest sinks
     - 3.433 - 4.232
     - not routed
     - not routed
   * - A5
     - r08's RTL, A2's cells and a clkdlybuf4s25_2 delay cell at the head of
       each ungated branch, at the padding
     - 3.221 - 3.853
     - 3.241 - 3.934
     - 3.180 - 3.916

What the reports showed:

- A1: with the local gates on the ungated clock, the mux drives 2960 sinks
  through them, and the builder made the root gate a leaf of that tree, five
  levels down. The gated paths grew rather than shrank.
- A3: gates beside the pin are still leaves of the tree that the builder grows
  from the centre of the mux's loads, so each lane gate was reached through
  six cells and then drove its own tree of three: 14 to 16 cells.
- A4: the solver's 11,400 cells in the 265 um channel with the accumulator
  overflowed global routing (518% of capacity near (1159, 800) um), and the
  tree reached 4.2 ns.
- A5: the builder still padded the branch behind the delay cell, and the
  ungated sinks came last by 0.4 ns; skew rose to 0.94 ns.
- A scripted trim of single-load buffers within 30 um on the latest paths,
  run on r08's clock-tree database, found the latest correction sink had no
  such buffer at that stage (3.609 ns by estimate), and took the estimator's
  ungated latest from 3.644 to 3.523 ns, already the gated branch's latest.
  It was not carried into a routed run.

None of the attempts A1 to A5 was kept. The first layout of the bus front's
handshake (commit ``4449d97``, same flow as r08) came out at 3.865 ns
(correction) and 3.838 ns (estimator), with the builder at 3.566 - 3.709 ns.
Its clock paths showed one cause that r08 did not have: the builder had put a
clkbuf_4 (0.210 ns) on the net from the port buffer to the two muxes, ahead of
every rx_clk sink. That net is now held as inserted (A6), and the tree was
built again on the same placement:

.. list-table::
   :header-rows: 1

   * - layout
     - builder (ns)
     - correction, routed (ns)
     - estimator, routed (ns)
   * - handshake RTL, r08 flow
     - 3.566 - 3.709
     - 3.542 - 3.865, skew 0.561
     - 3.600 - 3.838, skew 0.533
   * - A6, root net held
     - 3.491 - 3.640
     - 3.416 - 3.780, skew 0.522
     - 3.539 - 3.779, skew 0.515

A6 is kept. Its latest correction sinks are the filter's sum registers behind
``u_filter.u_total_gate``, reached through the root gate, four tree levels,
the local gate and two more levels (12 cells). The
insertion delay is set by the depth of a tree that reaches 2.2 to 2.5 mm from
a pin on the west edge through cells of 0.2 to 0.7 ns at ss, and not by wire
or by one branch. What is left to try is in the floorplan (a core that keeps
the solver and the lanes within about 1.8 mm of the pin, which the estimator
channel of this outline does not), and the outline is fixed. The row stays in
``signoff/pending``.

The closing layout (r10, commit ``510cb4f``) keeps A6 and changes only the
repairs around the tree. Its clock report gives 3.420 to 3.782 ns for the
correction domain (skew 0.526 ns) and 3.537 to 3.771 ns for the estimator
(skew 0.504 ns). A trial that moved the receive memory 10 um in from the west
edge (r09l in the r10 record) gave 3.360 to 3.674 ns and 3.220 to 3.643 ns, but
the estimator's skew rose to 0.681 ns, over its limit, and the trial was not
kept. Both domains stay over the limit by about 0.28 ns.
