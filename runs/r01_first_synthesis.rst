r01 and r02: first synthesis and placement, and the choice of TAPS
===================================================================

We synthesized the whole block at ``TAPS = 3`` and took it through
floorplan, global and detailed placement (r01), then repeated the run at
``TAPS = 2`` with one RTL change (r02). Standard cells are counted on the
placed database with tap, fill and decap cells excluded.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - unit
     - cells at TAPS 3 (synthesis)
     - plan
   * - ``u_filter``
     - 22,675
     - 26,000
   * - ``u_solver``
     - 11,523
     - 6,500
   * - ``u_ref_builder0..3``
     - 4,659
     - 5,200
   * - ``u_gram_acc``
     - 4,532
     - 3,200
   * - ``u_env_fifo0..3``
     - 1,108
     - 1,400
   * - command channels (``u_cor_command``, ``u_est_command``)
     - 1,309
     - 400 (with clock roots and synchronizers)
   * - ``u_capture``, ``u_coef_bank``, ``u_out_buffer``
     - 1,786
     - 2,000
   * - ``u_ahb_front``, ``u_ahb_regs``
     - 209
     - 2,000
   * - top level and small units
     - 735
     -

Placement adds about 9,000 buffers and resized cells to the synthesized
count at either size, mostly on high-fanout enables and the reset trees.

.. list-table::
   :header-rows: 1

   * - TAPS
     - synthesized
     - placed
     - distance from 39,000
   * - 3
     - 48,414
     - 59,305
     - +20,305
   * - 2
     - 40,108
     - 49,133
     - +10,133

``TAPS = 2`` comes nearest the planned 39,000 placed cells, so it is the
build's value. The solver is the main excess over the plan (11,500 cells
against 6,500): its shared 32 x 48 multiplier alone takes about 4,100. A
32 x 24 multiplier used in two passes would save about 2,000 cells for 400
to 600 more cycles of the solution, which still fits the update budget. It
is not built.

Timing at placement
-------------------

r01 missed by one path:

.. code-block:: text

   u_cor_reset.stage[1] -> rx_tready   output delay 4.9 ns   slack -0.054

``rx_tready`` was an AND of the correction domain's synchronized reset with
registered terms. The reset synchronizers are placed in the south strip, as
the floorplan asks, so the reset term crossed the die to the west edge. We
registered the term locally in ``corr_filter`` (a flop reset by the same
reset), which moves the first possible receive transfer after a correction
reset to the fourth ``rx_clk`` edge after ``cor_rst_n`` rises, as the
interface document now states.

r02, at ``TAPS = 2`` with that change, meets setup with ideal clocks:

.. code-block:: text

   u_solver.u_core.u_multiplier.product[63]          slack 0.535
   u_filter.g_lane[0].u_lane.part_low[16]             slack 0.619
   u_ref_builder0.q_cross[14]  (tx_clk)               slack 1.280

.. list-table::
   :header-rows: 1

   * - figure
     - r01 (TAPS 3)
     - r02 (TAPS 2)
   * - core (um)
     - 2,256.76 x 2,050.88
     - 2,210.30 x 2,010.08
   * - utilization at the floorplan
     - 46.0%
     - 46.0%
   * - WNS / TNS (ns)
     - -0.054 / -0.054
     - +0.535 / 0
   * - hold (ns)
     - +0.216
     - +0.209
   * - overflow estimate at placement
     - 318
     - 119

Not checked in these runs: clock trees, routing, the shift mode's timing and
any gate-level simulation. Both runs used a working tree that was still
changing, so their sources are described above rather than by commit.
