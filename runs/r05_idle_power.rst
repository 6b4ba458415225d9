r05: idle power and the event clock gates
=========================================

The first run of the power-ratio script, on the routed netlist of commit
``5f988cd`` with scan, missed the limit:

.. code-block:: text

   idle 7.9372 mW / full load 51.5969 mW = 15.38%, limit 15.0%
   clock tree          3.6283 mW  45.7% of idle
   u_capture           1.0385 mW  13.1% of idle
   top level           1.0338 mW  13.0% of idle
   u_est_command       0.2494 mW   3.1% of idle
   u_cor_command       0.2244 mW   2.8% of idle

In idle about 300 flops of ``capture_ctrl`` were clocked on every edge,
although only a store changes them, and the held words of both command
handshakes were clocked on every edge of ``hclk`` and of the ungated
``rx_clk`` branches. Each of these registers already had a load enable,
which now drives a clock gate of its own (see *Idle power* in the
specification). The correction channel's returned word, the sample index and
the port data register went the same way. Behaviour is unchanged, and the
synthesized and placed netlists prove equal to the RTL.

.. list-table:: Standard-cell power, routed netlist with scan
   :header-rows: 1

   * - figure
     - ``5f988cd``
     - event gates
   * - full load at ss
     - 51.60 mW
     - 48.97 mW
   * - idle at ss
     - 7.94 mW
     - 5.47 mW
   * - ratio at ss
     - 15.38%
     - 11.18%
   * - ratio at tt (tt_025C_1v80)
     - 14.67%
     - 10.37%
   * - idle clock tree at ss
     - 3.63 mW
     - 2.64 mW
   * - idle ``u_capture`` at ss
     - 1.04 mW
     - 0.12 mW
   * - idle command handshakes at ss
     - 0.47 mW
     - 0.06 mW
   * - setup WNS at ss, hold WNS at ff
     - +0.934 ns, +0.082 ns
     - +0.823 ns, +0.059 ns
   * - insertion delay max, correction / estimator
     - 3.441 ns / 3.552 ns
     - 3.649 ns / 3.641 ns

The clock report fails on insertion delay in both builds. The estimator
already missed 3.5 ns before the change, and the correction tree now misses
it as well, with its earliest sink 0.23 ns later than before. A trial
without the sample index and port data gates stopped in detailed placement
after global routing, because one synchronizer flop found no room in the
synchronizer region, so it gave no figure.
