r12: release 1.1, sign-off of commit f26bf2a
============================================

r12 is ``make signoff`` on a clean checkout of commit ``f26bf2a`` with eight
threads (43 min 44 s, with a CI run going on beside it for the first 12
minutes): synthesis to GDS on the side columns, the supplies' feed points, the
hand-off views, the whole sign-off command and every project check on that
one build. It carries the layout chosen in run r11 and no RTL change.

.. code-block:: text

   PASS  rebuilt design size structure equiv crossings antenna placement
         bench grid parasitics electrical corners slack coverage constrained
         clocks exceptions sdc routing macros power gatesim ir rtl mutants
         lvs drc goals record
   SIGNOFF PASS wryneck_im2c: 30 passed; not applicable: lock, frozen,
         levels, faults

The lock check is not applicable in the clean checkout's folder. ``signoff
run --release`` on the same build, from the working tree at ``e929912`` (no
change to code since ``f26bf2a``), passes with the lock check too:

.. code-block:: text

   SIGNOFF PASS wryneck_im2c: 31 passed; not applicable: frozen, levels, faults
 ``record`` compares the figures with ``runs/signoff.csv``, written
with ``--record`` from the same layout built in the working tree at commit
``99873fc``. The figures agree to the last digit.

The project's steps on the same build:

.. code-block:: text

   pass final                 162 s
   pass power-sources          18 s
   pass handoff               128 s
   pass signoff-full         1173 s
   pass clock-report           49 s
   pass clock-paths            78 s
   pass timing-classes        107 s
   pass power-ratio           661 s    idle 5.0981 mW / full load 48.5125 mW = 10.51%
   pass scan-sim-final          2 s    SCAN SHIFT PASS, eight chains
   pass sim-xcheck              0 s    BENCH PASS
   pass sim-xcheck-final        1 s    BENCH PASS
   pass check-floorplan        28 s
   pass check-constraints      16 s
   pass handoff-check         200 s    largest model difference 6.7 ps (cor_tdata, late)

Clock report:

.. code-block:: text

   domain      clock    sinks macros insert min insert max     skew check
   reference   tx_clk    1526      0      2.291      2.625    0.524 PASS
   correction  rx_clk    3096      5      3.232      3.497    0.524 PASS
   estimator   rx_clk    2661     11      3.130      3.319    0.437 PASS
   control     hclk       257      0      1.995      2.142    0.261 PASS

   correction  mean 3.308 ns over 3091 registers; ungated branch 94 sinks,
               earliest 3.232 ns, latest 3.356 ns
   estimator   mean 3.230 ns over 2650 registers; ungated branch 42 sinks,
               earliest 3.286 ns, latest 3.319 ns

The latest correction sink, from ``make clock-paths``:

.. code-block:: text

   latest u_filter.total[1]/CLK                 cell      in    cell   wire  route direct
     rx_clk_port                clkbuf_16    0.000  0.232  0.000    22    21
     u_cor_clock.u_mux          mux2_4       0.232  0.317  0.001    33    24
     u_cor_clock.u_gate         sdlclkp_4    0.550  0.464  0.002    17    16
     clkbuf_0                   clkinv_16    1.016  0.294  0.039  1048  1044
     clkbuf_leaf_0              clkinv_16    1.349  0.420  0.014  1822   138
     clkbuf_2_1__f              clkbuf_16    1.783  0.543  0.010   793   421
     clkbuf_leaf_2              clkbuf_8     2.335  0.303  0.000     8     7
     u_filter.u_total_gate      sdlclkp_4    2.639  0.376  0.001    10     9
     two leaf levels            clkinv_8, clkinv_16      0.467  0.014
     insertion 3.497 ns: 10 cells 3.416 ns, wires 0.082 ns; sink 760 um from rx_clk

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r10 (release 1.0)
     - r12 (release 1.1)
   * - insertion, correction / estimator
     - 3.782 / 3.771 ns (miss)
     - 3.497 / 3.319 ns
   * - skew worst
     - 0.526 ns
     - 0.524 ns
   * - setup ss, hold ff (func), hold ff (shift)
     - +0.871, +0.090, +0.049 ns
     - +0.979, +0.111, +0.059 ns
   * - power ratio
     - 11.72%
     - 10.51%
   * - IR drop
     - 0.29%
     - 0.22% (estimate)
   * - placed cells, cell area
     - 51,805, 573,748 um2
     - 50,723, 575,140 um2
   * - wire length
     - 2.77 m
     - 2.62 m
   * - mutants, all and control
     - 86.7%, 80.0%
     - 86.7%, 85.0%
   * - largest model difference
     - 5.7 ps
     - 6.7 ps

Not checked or weak: the correction domain meets the insertion limit by 3 ps,
and the plan's aim of 3.30 ns is missed. The layout came out the same at four
and eight threads (run r11), and the clean checkout reproduced the working
tree's figures exactly, but small floorplan changes moved the builder's tree
by up to 0.4 ns. The SRAM-related figures rest on the typical-only view.

Known miss, found later (run r13): the floorplan and scan check, written for
the placed design and passing there, reads release 1.1's routed layout with a
scan_en net of 34 loads against the plan's 32 per buffer, after the flow's
repairs. Release 1.2 splits that net (run r14). Release 1.1 keeps it.
