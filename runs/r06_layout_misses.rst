r06: layout misses of the first full sign-off
=============================================

The first full sign-off of the routed layout with scan failed in four places:
the rx_clk insertion delay of the estimator, slew on the ``scan_en`` tree, the
scan ports without a buffer, and hold and removal in shift mode.

.. code-block:: text

   estimator  rx_clk  2660 sinks  3.196 - 3.552 ns  skew 0.598  FAIL  u_solver.shadow_values[58]
   slew ss: 271 pins over, worst scan_enable_buffer_0_128/A 1.625 ns (limit 0.75)
   port_buffers: 16 ports meet logic with no buffer (scan_in[*], scan_out[*])
   hold/shift/ss: -0.251 ns, u_env_fifo2.u_write.write_gray[1] -> g_write_sync[1].u_sync.stage[0]
   removal/shift/ss: -0.629 ns, ref_rst_n -> u_ref_reset.stage[0]/RESET_B

Causes and fixes:

- The upper levels of the ``scan_en`` tree drove 32 buffers each, spread
  over a sixth of the die, and no repair touched them, because their nets are
  constant under the functional case analysis. The upper levels now take 8
  buffers each, and the case analysis is lifted from ``scan_en`` and
  ``test_mode`` while the design is repaired after stitching, after the clock
  tree and on the global routes.
- The flow's port buffering skips ports that the case analysis holds
  constant, so the stitching step puts a buf_4 beside each scan pin.
- Crossings between domains run on ``scan_clk`` alone in shift, and the flow
  repaired the functional mode only. A hold pass with the shift constraints
  now follows the timing repair of the clock tree and global-route steps.
- The tester releases the resets before the first shift edge and asserts
  them again after the last one, so the reset pins are timed in shift as
  asynchronous inputs, bounded to one ``scan_clk`` period without removal.
- The estimator's sinks north of the carrier-memory row were reached up the
  row's middle gap with detours. They now hang on a buffer of their own at
  the west end of the row's north edge.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off
     - r06
   * - estimator insertion, skew (ns)
     - 3.196 - 3.552, 0.598
     - 3.267 - 3.504, 0.437
   * - correction insertion, skew (ns)
     - 3.173 - 3.441, 0.520
     - 3.329 - 3.556, 0.495
   * - rx_clk tree builder latency (ns)
     - 3.20 - 3.29
     - 3.35 - 3.44
   * - slew pins over the limit at ss
     - 271
     - 0 (electrical 19 of 19)
   * - func setup ss, hold ff (ns)
     - +0.366, +0.069
     - +0.862, +0.089
   * - shift hold ss (ns)
     - -0.251
     - -0.468 (8 endpoints)
   * - shift removal ss (ns)
     - -0.629
     - not checked (asynchronous reset pins)
   * - router violations
     - 0
     - 0

What still fails:

- Both rx_clk domains miss the 3.5 ns insertion limit. The estimator branch
  took 0.107 ns off the estimator on the same placement (3.611 to 3.504 ns,
  skew 0.554 to 0.437), but the placement of this series starts the whole
  rx_clk tree about 0.15 ns later in the tree builder, and one more trial
  without the repair after stitching started it at 3.62 ns. The farthest
  sinks (about 2.4 mm from the pin) arrive at 3.41 ns in the first sign-off,
  and the latest ones are padded branches at half that distance, so the
  excess is in the builder's balancing after routing, not in the reach.
- Shift hold misses by 0.468 ns at ss from ``u_est_command.held_data`` to
  ``u_solver.loading_value``. In the functional mode the ``scan_clk`` net is
  data, and repairs after the last shift pass (antenna and slew buffers, one
  bufbuf_16 of 0.81 ns) delayed ``scan_clk`` to the estimator mux by 1.7 ns
  against the control mux.
