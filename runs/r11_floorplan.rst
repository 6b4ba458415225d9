r11: a new floorplan for the rx_clk insertion delay
===================================================

Release 1.0 (commit ``510cb4f``, run r10) misses the 3.5 ns insertion limit in
both rx_clk domains. r11 measures what the floorplan must shrink, builds three
macro arrangements side by side, tries three held tops of the tree, and keeps
the arrangement "side columns" with the tree builder's own tree. Every run here
was built from synthesis to GDS in the working tree, measured with ``make
clock-report`` and ``make clock-geometry`` (on the clock report's extraction,
ss with OCV) and timed with ``make report-grt`` and ``make report-route``.

Baseline: release 1.0's tree
----------------------------

The banded layout was rebuilt from commit ``629c9b5`` (only documents changed
since ``510cb4f``) at eight threads, and its clock report is r10's to the
picosecond. ``make clock-geometry`` on it:

.. code-block:: text

   group (correction)         sinks   box (um)      far   early  n  route    late  n  route
   all sinks                   3096   1783 x 1839   2411  3.420  9  2043    3.782 10  1990
   root gate, no local gate     135   1725 x 663    2259  3.420  9  2043    3.672  9  2088
   u_capture.u_capture_gate     258   1579 x 884    2058  3.556  9  2647    3.634  9  2801
   u_coef_bank.u_set_gate       353    798 x 865    1933  3.635 10  1832    3.666 10  2701
   u_filter.g_lane[0..3]   4 x 450   348-505 x 321-400   1714-2162   3.598-3.639, 9 cells
   u_filter.u_total_gate         40    125 x 90     1791  3.776 10  1999    3.782 10  1990
   u_out_buffer.u_store_gate    224    113 x 231    2411  3.593  9  2381    3.604  9  2422
   ungated branch                94   1091 x 1607   2148  3.587  8  2214    3.670  8  2768

   group (estimator)
   all sinks                   2661   2108 x 1448   2463  3.537 10  2601    3.771 10  2567
   ungated branch                42   1098 x 1208   1934  3.661 12  1555    3.751 12  2779

   mean rx_clk arrival 3.649 ns; correction 3.622, estimator 3.681

"far" is the farthest sink from the pin at (0, 996) um, Manhattan. "n" counts
the cells from the pin to the earliest and latest sink, and "route" sums the
straight lengths of their stages. The estimator has no local gate, so its
whole domain is one group, 2.1 mm wide. The capture gate's sinks span the
carrier-memory row, 1.6 mm, and the correction domain reaches 2.4 mm from the
pin.

Arrangements at global routing
------------------------------

Each arrangement (``flow/arrangements``, selected by ``FLOORPLAN``) was built
at four threads with the stock tree. The clock figures below are taken at
global routing on placement estimates, which read 0.2 to 0.3 ns above the
routed trees, so they rank the arrangements rather than predict the report.

.. list-table::
   :header-rows: 1

   * - arrangement and reason
     - farthest sink, correction / estimator (um)
     - correction (ns)
     - estimator (ns)
     - overflow
     - setup ss (ns)
   * - banded (release 1.0)
     - 2,411 / 2,463
     - 3.678 - 4.009
     - 3.812 - 4.002
     - 154
     - +0.888
   * - east block: pin at the west centre, correction north of it and the
       estimator south, the macros in a block of two columns in the east half
     - 2,667 / 3,162
     - 3.427 - 3.596
     - 3.434 - 3.586
     - 3,607
     - -4.899
   * - side columns: pin at the south centre, rx_clk logic in the middle of
       the south half, capture memories in a west column and the receive and
       Gram memories in an east column
     - 2,452 / 2,867
     - 3.340 - 3.605
     - 3.350 - 3.565
     - 130
     - +0.715
   * - north cluster: pin at the south centre, all eight macros in one
       cluster of three rows under the reference strip, all rx_clk logic in
       the band below it
     - not reached
     - not reached
     - not reached
     - stopped (GRT-0232), 279% of capacity near (1325, 635) um
     - not reached

Pictures: ``doc/images/arrangement_east_block.png``,
``arrangement_side_columns.png`` (both routed) and
``arrangement_north_cluster.png`` (placed).

- East block: the Gram memories in the south-east rows are 1.5 mm from the
  accumulator, and the Gram read path (data after the falling edge) missed
  setup by 4.9 ns through a chain of repair buffers. The logic band beside the
  block overflowed.
- North cluster: the placer put the solver in the north-east corner beside
  the Gram memories and the rest of the rx_clk logic in the 600 um band under
  the cluster, which could not be routed.
- Side columns: the correction and estimator logic sit either side of the pin.
  The farthest sinks are the Gram accumulator's address registers beside the
  top Gram memory and the capture registers beside the top capture memory.

Side columns, routed
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - correction (ns)
     - estimator (ns)
     - other
   * - a2
     - first build
     - 3.138 - 3.463
     - 3.035 - 3.304
     - setup -3.587: the FIFO write sides pulled the reference builders
       into the middle of the die
   * - a2b
     - each reference builder fenced under its carriers' quarter
     - 3.139 - 3.412
     - 3.159 - 3.370
     - setup -2.515: shift hold repair put 5 ns of delay cells on
       ``car0_tvalid``
   * - a2d
     - scan_clk delay cells derived again (below)
     - 3.135 - 3.411
     - 3.164 - 3.335
     - setup +0.730, hold ff +0.122; same figures at eight threads
   * - a2e
     - capture memories MY instead of R180
     - 3.490 - 3.841
     - 3.439 - 3.676
     - dropped
   * - a2h
     - both columns 40 um above the south core edge
     - 3.229 - 3.502
     - 3.113 - 3.310
     - electrical passes (28 read-data pins of ``u_ref_mem0`` were over
       their capacitance limit at the edge)
   * - a2i
     - tree cells at most 700 um apart
     - 3.516 - 3.771
     - 3.571 - 3.807
     - dropped
   * - a2j
     - a2h with the tree evened out after it is built
     - 3.232 - 3.497
     - 3.130 - 3.319
     - kept

The scan_clk balance had to be derived again. scan_clk now enters beside the
rx_clk roots, and in a2b the shift-mode arrivals were 3.77 and 3.75 ns for
the rx_clk domains, 5.29 ns for the reference domain (mux 2 mm away at the
north edge, one delay cell) and 5.69 ns for control (three delay cells). One
delay cell ahead of each rx_clk mux, none for reference and two for control
put every domain within about 0.3 ns of the mean, and the carrier inputs lost
their shift hold cells.

Held tops of the tree
---------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - structure
     - result (ns)
     - what the paths showed
   * - v1
     - held clkbuf_16 beside each root gate driving one held clkbuf_16 for
       each cluster of loads (k-means, 700 um half-perimeter), a delay cell
       for the sinks of each cluster in place of a local gate, the builder on
       the leaf nets only (banded floorplan)
     - 3.05 - 4.96 on placement estimates
     - the trunk cell drove about 6 mm of wire to 16 clusters (0.92 and
       1.56 ns) and the slew it passed on slowed every cell below
   * - v2
     - the same delay cells, the leaf trees built first, then the stock tree
       step for the trunks with the leaf nets skipped (banded floorplan)
     - 4.05 - 6.51 routed
     - the trunks were balanced against the slowest leaf tree
   * - v3
     - two held delay cells beside each mux in place of the root gate and a
       local gate on the ungated branch, the stock tree below (side columns)
     - 3.10 - 4.10 routed
     - the builder still padded the ungated branch, now on top of the delay
       cells
   * - v4
     - on the side columns, sixteen builds: a clkbuf_16 beside each root
       gate, feeds of clkbuf_16 to clusters within 250 um, a half-way cell
       for clusters over 700 um away, clkinv_16 pairs to the four filter lanes
       and the capture gate, gates of 32 sinks or fewer moved beside their
       sinks behind a delay cell, the estimator on a held inverter tree of
       five levels to hubs over 500 um clusters, delay cells on the ungated
       branches and on the memory clock pins by distance
     - correction 2.873 - 3.339, skew 0.692; estimator 2.527 - 3.071, skew
       0.622; domain means 0.36 ns apart
     - every sink under the limit, but both rx_clk domains over the skew
       limit. The latest correction sinks are filter lane 2's own subtree
       (one gate of 450 sinks over 411 x 974 um, 3.13 to 3.34 ns), and the
       builder's subtrees under the estimator's hubs differ by about 0.4 ns
       and moved by 0.3 ns between builds with the same held top. Not kept.

The paths explain why no held top has beaten the builder. A clkbuf_16 at
ss takes about 0.3 ns on 1 mm of wire, and a star from one cell to clusters
spread over 2 mm carries several times that. A held trunk has to be a tree of
its own, with its branches balanced by hand against leaf trees of one to
three levels, and every trial left either an overloaded net or a skew over
the limit. v4 shows that a held top can take the latest sink to 3.34 ns, but
not with both domains balanced within 0.6 ns and their means together. The builder's own tree on the side columns is therefore
kept. The revision's other items were derived again for it:

- scan_clk delay cells ahead of the root muxes (above), set in the
  arrangement;
- the rx_clk reset and stop synchronizers in a 40 x 20 um region beside the
  pin, and each reference builder fenced under its carriers' quarter of the
  north edge;
- channels of 40 um at the die edges and 50 um or more between macros, with
  soft blockages over the inner ones;
- the estimator's held branch north of the carrier-memory row and the port
  buffer placement of release 1.0 do not apply and are left to the banded
  floorplan.

Chosen layout
-------------

The side columns with the tree evened out once after it is built, commit
``99873fc``, built in the working tree at eight threads:

.. code-block:: text

   domain      clock    sinks macros insert min insert max     skew check
   reference   tx_clk    1526      0      2.291      2.625    0.524 PASS
   correction  rx_clk    3096      5      3.232      3.497    0.524 PASS
   estimator   rx_clk    2661     11      3.130      3.319    0.437 PASS
   control     hclk       257      0      1.995      2.142    0.261 PASS

   correction  mean 3.308 ns over 3091 registers; ungated branch 94 sinks,
               earliest 3.232 ns, latest 3.356 ns (u_coef_bank.overflow_sticky[3])
   estimator   mean 3.230 ns over 2650 registers; ungated branch 42 sinks,
               earliest 3.286 ns, latest 3.319 ns (u_est_command.held_return[4])

   global-route overflow 44; routed setup ss +0.963 ns, hold ff +0.113 ns

.. list-table:: Before and after, routed, ss with OCV
   :header-rows: 1

   * - figure
     - r10 (banded)
     - r11 (side columns)
   * - correction insertion
     - 3.420 - 3.782 ns
     - 3.232 - 3.497 ns
   * - estimator insertion
     - 3.537 - 3.771 ns
     - 3.130 - 3.319 ns
   * - farthest sink, correction / estimator
     - 2,411 / 2,463 um
     - 2,483 / 2,670 um
   * - capture gate's sink box
     - 1,579 x 884 um
     - 849 x 1,561 um
   * - filter lane gates' boxes
     - 348 - 505 x 321 - 400 um
     - 356 - 502 x 373 - 1,009 um
   * - domain means, correction / estimator
     - 3.622 / 3.681 ns
     - 3.308 / 3.230 ns
   * - port registers from the common mean
     - -0.093 to -0.026 ns
     - +0.004 to +0.059 ns
   * - routed setup ss, hold ff
     - +0.871, +0.090 ns (r10 sign-off)
     - +0.963, +0.113 ns (stage report)

The farthest sinks did not come closer. The plan's 1.6 mm cannot hold for
every macro clock pin: each SRAM's two clock pins are 818 or 1,028 um apart,
and the eight macros take 1.62 mm2 of a 4.54 mm2 core, so some pin always lies
about 2.4 mm out. What the side columns bring is the logic: every filter,
capture and estimator register but the macros' own address and data registers
lies within about 1.5 mm of the pin, the builder's trunk is shorter, and the
latest sinks sit 9 cells deep instead of 10 to 12.

The latest correction sinks are the 40 sum registers behind
``u_filter.u_total_gate`` (3.487 to 3.497 ns). The builder reaches that gate
through a trunk that runs 1 mm out to the middle of the domain's sinks and
then 1.8 mm and 0.8 mm back, while the gate lies 0.78 mm from the pin. Every
other correction sink arrives by 3.41 ns. A scripted move of that gate's
clock pin to the net of the nearest gate at the median arrival, before the
repairs, made the placement-time figures agree but the routed tree 0.1 ns
later elsewhere (3.600 ns), and was dropped. The aim of 3.30 ns is missed, and
the correction domain meets the limit by 3 ps.

Not run here: the RTL option of one rx_clk root mux,
which would save the port buffer's 0.23 ns on every rx_clk sink, was not made.
