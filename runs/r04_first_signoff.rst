r04: first layout to GDS and the first whole sign-off
======================================================

Commit ``33f3436`` added the clock trees, timing repair after the tree with the
constraints read again, global and detailed routing, antenna repair, fill and
the GDS merge. The whole flow from synthesis to GDS takes about three minutes
on eight threads. We then ran the sign-off command on every check.

.. code-block:: text

   PASS  lock design size equiv bench grid placement coverage antenna macros
         parasitics corners power routing constrained clocks exceptions sdc ir
         gatesim rtl lvs drc goals
   FAIL  structure    unread_input: htrans[0]
   FAIL  crossings    unlisted/func: 11912 crossings with no [[crossing]] entry
   FAIL  electrical   slew/*: 271 pins over at ss, worst scan_enable_buffer_0_128/A 1.625 ns (at most 0.75)
                      port_buffers: scan_in[*] and scan_out[*] meet logic with no buffer
   FAIL  slack        removal/shift/ss: -0.629 ns, ref_rst_n to u_ref_reset.stage[0]/RESET_B
                      hold/shift/ss: -0.251 ns, u_env_fifo2.u_write.write_gray[1] to its synchronizer
   OPEN  mutants      25 of 30 (listed in tb/pending)
   ERROR record       runs/signoff.csv has no row yet

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss / tt / ff (ns)
     - +1.050 / +3.213 / +3.720
   * - hold slack, func, ss / tt / ff (ns)
     - +0.391 / +0.165 / +0.081
   * - hold slack, shift, ss (ns)
     - -0.629 (removal)
   * - clock latency at ss, rx_clk / tx_clk / hclk (ns, mean at the registers)
     - 3.275 / 1.999 / 2.024
   * - clock slew at tt
     - 119 ps
   * - router violations, DRC markers
     - 0, 0
   * - power of the workload window (tt)
     - 135.5 mW, 70.0 of it the SRAMs at 5 mW each (estimate: typical-only SRAM view)
   * - static IR drop
     - 0.05% fed along every met5 strap, 0.30% fed at the straps' ends
   * - placed cells, cell area
     - 51,833, 566,182 um2

The structure and crossings misses were entries that the configuration
lacked: ``htrans[0]`` is unread by design (the slave answers SEQ and NONSEQ
alike), and the crossings are listed by scheme with their reasons. A second
run of those two checks on the same layout passed (11 of 11 crossing items).

The IR figure of the first run fed each supply along the whole length of its
straps, which the chip does not do. The chip joins the met5 straps at the west
and east edges, so the configuration now feeds each strap at its two ends
(``signoff/power_sources.toml``, written from the final DEF), which gave
0.30% against the 3% limit.

The project's clock report on this layout:

.. code-block:: text

   domain      clock    sinks macros insert min insert max     skew check
   reference   tx_clk    1526      0      2.010      2.284    0.435 PASS
   correction  rx_clk    3095      5      3.173      3.441    0.520 PASS
   estimator   rx_clk    2660     11      3.196      3.552    0.598 FAIL

The estimator's latest sink is the shadow set, which is placed beside the
coefficient bank that reads it, across the carrier-memory row from the
estimator's other sinks. Before scan the same flow gave 3.476 ns.

Still open after this run: shift-mode hold and removal, the scan_en tree's
slew, buffers at the scan ports, the estimator's insertion delay, and the
idle power ratio (15.38% at ss on an earlier routed netlist without scan,
14.67% at tt).
