r08: sign-off of commit 50b6641
================================

The layout of commit ``50b6641`` was rebuilt from a clean checkout (synthesis
to GDS in 1 min 38 s on eight threads) and the whole sign-off ran on it with
``--record``, which wrote ``runs/signoff.csv``. The project's own checks ran on
the same build.

.. code-block:: text

   PASS  lock design size structure equiv bench crossings grid coverage
         placement antenna parasitics electrical slack corners constrained
         clocks sdc exceptions macros routing power gatesim ir rtl lvs mutants
         drc goals
   SIGNOFF PASS wryneck_im2c: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss / tt / ff (ns)
     - +0.100 / +3.071 / +3.633
   * - hold slack, func, ss / tt / ff (ns)
     - +0.368 / +0.177 / +0.084
   * - setup / hold slack, shift, ss (ns); hold at ff
     - +16.762 / +0.297; +0.075
   * - clock slew at tt, port skew
     - 121 ps, 0.370 ns
   * - router violations, DRC markers, LVS
     - 0, 0, pass
   * - workload power at tt (SRAMs at 5 mW each, estimate)
     - 131.1 mW (70.0 mW SRAMs)
   * - static IR drop, fed at the met5 straps' ends
     - 0.29% (5.2 mV)
   * - mutants caught, all modules / control
     - 86.7% / 85.0%
   * - coverage, lines / branches
     - 98.9% / 98.0%
   * - placed cells, cell area, utilization
     - 51,198, 559,127 um2, 49.1%
   * - die, core (um)
     - 2,254.0 x 2,053.6, 2,233.8 x 2,031.8

Own checks on the same build:

.. code-block:: text

   clock report
   domain      clock    sinks macros insert min insert max     skew check
   reference   tx_clk    1526      0      2.240      2.425    0.364 PASS
   correction  rx_clk    3095      5      3.316      3.562    0.513 FAIL
   estimator   rx_clk    2660     11      3.237      3.479    0.502 PASS
   control     hclk       235      0      2.068      2.164    0.206 PASS

   power ratio     idle 5.1923 mW / full load 48.3029 mW = 10.75%, limit 15.0%   PASS
   scan shift      8 chains, every bit out at its chain's length                  PASS
   four-state run  no unknown control output after reset                          PASS
   floorplan check utilization, aspect, macros, pins, layers, scan chains         PASS
   constraint check func and shift                                                PASS

The one miss is the correction domain's insertion delay, 62 ps over the
3.5 ns limit. Its latest sinks are the FIFO read sides' pointer synchronizers
on the ungated rx_clk branch, which the tree builder delays with detours of
400 to 700 um to match the branch behind the root gate. Three attempts moved
it (a separate branch for the estimator's sinks north of the carrier-memory
row, clock cells of drive 4 and up, the scan_clk nets held after the tree),
and the estimator now passes at 3.479 ns. The miss stays open in
``signoff/pending``.

The sign-off setup slack at ss fell from +0.768 ns (r06 layout) to +0.100 ns
with the stronger clock cells. Timing of the SRAMs rests on their
typical-only view with a 10% derate, so figures on macro paths are estimates.

Not run on this build: the timing model's comparison with the layout (the
hand-off views are written by ``make handoff`` but not checked), and no
[[rebuilt]] views are listed.
