r03: scan chains and the FIFO pointers' reset term
===================================================

Scan flops were swapped in after the floorplan and eight chains stitched by
location after global placement (commit ``c641a60``). The first stitched
placement, on the source of r02, missed setup by 5 ps:

.. code-block:: text

   u_cor_reset.stage[1] -> u_env_fifo1.u_read.read_gray[1:0]   slack -0.005

The FIFO read pointer has no asynchronous reset and used the correction
domain's synchronized reset as data while in reset. That reset reaches its
sinks through a buffer tree of about 27 stages (8.3 ns), and the scan flop's
setup time (0.484 ns against 0.300 ns) tipped the path over. The pointers of
both FIFO sides now read a local flop that is reset with the domain and set on
the first edge after it, so the reset tree drives only asynchronous pins. The
behaviour is unchanged, because during a reset the read pointer already
follows the write pointer.

The first CI run of this commit also found 1,124 supply pins of the scan cells
on no net. The stitch script added its buffers and port gates after the flow's
last supply connection, so it now connects the supplies itself.

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (no scan)
     - stitched, before the fix
     - r03
   * - standard cells placed
     - 49,133
     - 50,162
     - 50,485
   * - cell area, synthesized (um2)
     - 423,248
     - 470,620
     - 470,357
   * - core (um)
     - 2,210.3 x 2,010.1
     - 2,235.1 x 2,031.8
     - 2,235.6 x 2,031.8
   * - WNS / TNS (ns)
     - +0.535 / 0
     - -0.005 / -0.009
     - +0.627 / 0
   * - hold (ns)
     - +0.209
     - +0.157
     - +0.198

Chains: control 221 flops, reference 1,474, correction 1,011, 1,011 and
1,010, estimator 881, 880 and 880, with the 132 synchronizer stages left off.
The scan shift simulation passes on the placed netlist of r03. Shift-mode
timing after a clock tree has not been run.

Two layout trials of the same period were not kept: a fence for the shadow
set beside the coefficient bank raised the overflow estimate from about 100
to 3,198 and cut WNS from +0.49 to +0.04 ns, and a 5 ns bound on the reset
and stop pins missed by 0.5 ns, because the reference synchronizers sit about
2 mm from the south pins. The pins are bounded to one period of the fastest
clock instead.
