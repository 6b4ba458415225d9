r07: rx_clk padding and the scan_clk nets
=========================================

Both rx_clk domains missed the 3.5 ns insertion limit on the layout of
``d5249b7``, at skew well inside the 0.6 ns limit:

.. code-block:: text

   correction  rx_clk  3095 sinks  3.305 - 3.651 ns  skew 0.542  FAIL  u_capture.pre_taps[41]
   estimator   rx_clk  2660 sinks  3.400 - 3.623 ns  skew 0.466  FAIL  u_solver.u_core.pivot_value[27]

The tree builder put the rx_clk tree at 3.41 - 3.52 ns, and its shortest
path was already 3.41 ns, so the spread of 0.35 ns came from routing. We
walked both trees on the extracted layout and listed the tree cells on the
way to each sink. Of the 1,372 sinks behind a buffer of drive 1 or 2 (buf_1,
buf_2, clkbuf_1, clkbuf_2), 1,369 arrived after 3.6 ns (the walk's own
scale, without the report's reconvergence credit). The worst of them was a
buf_2 driven over 555 um in the estimator's trunk, which fed 442 sinks of
the Gram accumulator at 3.64 - 3.70 ns, while the farthest estimator sinks
(2.44 mm from the pin) arrived at 3.62 ns. The builder pads its early
branches with such cells, and on routed wires at ss they come out later
than it planned.

The tree is now built of clkbuf and clkinv of drive 4, 8 and 16 only. The
builder then pads with longer wires and clkbuf_4, and its own figure fell
to 3.30 - 3.47 ns. The same list with buf and inv of drive 4 to 16 added
gave 3.36 - 3.48 ns in the builder, but 3.566 and 3.614 ns after routing.

In the functional mode scan_clk is a data net. The repairs of global
routing resized its buffers (buf_6 to clkbuf_8), and antenna repair after
detailed routing hung a load on it, both after the shift-mode hold pass had
timed against them. Its 13 nets and 12 buffers from the port to the four
root muxes are now held from the tree step on. On this layout the shift
hold miss of r06 (-0.468 ns) did not appear before the change either.

.. list-table::
   :header-rows: 1

   * - figure
     - ``d5249b7``
     - r07
   * - correction insertion, skew (ns)
     - 3.305 - 3.651, 0.542
     - 3.316 - 3.562, 0.513
   * - estimator insertion, skew (ns)
     - 3.400 - 3.623, 0.466
     - 3.237 - 3.479, 0.502
   * - rx_clk tree builder latency (ns)
     - 3.41 - 3.52
     - 3.30 - 3.47
   * - sign-off setup slack figure (ns)
     - +0.768
     - +0.100
   * - func hold ss, ff (ns)
     - +0.343, +0.093
     - +0.369, +0.095
   * - shift hold ss, tt, ff (ns)
     - +0.298, +0.132, +0.046
     - -0.175, -0.120, -0.074 (2 endpoints)
   * - electrical
     - 17 of 19 (4 SRAM input pins over the slew limit)
     - 19 of 19
   * - clocks
     - 16 of 16
     - 16 of 16

Tried and dropped:

- ``-max_skew 0.45`` in place of 0.3 gave the same tree to the last cell.
- ``-max_slew 0.15`` put the rx_clk tree at 4.56 - 4.62 ns in the builder.
- ``-clone_clock_gates`` copied no rx_clk gate.
- The router's repair of routed clock trees undid its round on rx_clk
  (skew 240 to 236 ps at a worse setup slack) and widened tx_clk.
- Giving the builder's drive 1 and 2 buffers drive 4 after the tree put
  both domains 0.05 to 0.1 ns later, on a placement whose synchronizer
  region had been widened by 10 um after a legalizer failure (DPL-0036 on
  ``u_est_reset.stage[0]``). That wider region alone moved the whole rx_clk
  tree to 3.48 - 3.81 ns, so it was dropped as well.

What still fails:

- Correction misses the insertion limit by 0.062 ns. Its latest sinks are
  the read-side synchronizers of ``u_env_fifo0``, on the ungated branch,
  which the builder delays by detours of 400 to 700 um to match the root
  gate.
- Shift hold misses at every corner on ``cor_stop`` to
  ``u_cor_stop.u_stop_sync.stage[0]``. The stop synchronizer now sits
  behind a chain of four clkbuf_4 on the correction's ungated branch and is
  clocked 0.80 ns after the reference register of the port budgets.
- Only slack, electrical and clocks were run by the sign-off command. The
  clock report and those checks ran on the same routed layout.
