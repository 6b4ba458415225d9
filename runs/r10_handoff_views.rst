r10: hand-off views checked against the routed layout
=====================================================

r10 is ``make handoff`` and ``make handoff-check`` on the layout that the flow
builds at commit ``3eba570``. The build that was read was made from the same
flow and the same views scripts. The views are the GDS, LEF, final and logic
netlists, SPEF at ss, tt and ff, and for func and shift at each corner the
hand-off SDC, the timing model and its early twin. ``views/`` holds the LEF
and the twelve models of this layout.

Model against STA
-----------------

Each row times the routed block on its SPEF and the model in a holder
netlist, with the same hand-off SDC and without its driving cells and
derates. The tt models are not compared.

.. list-table:: Model against STA, r10
   :header-rows: 1

   * - mode
     - corner
     - figures compared
     - largest difference
     - tolerance
     - result
   * - func
     - ss_100C_1v60
     - 1170
     - 5.7 ps (``cor_tdata[4]`` late, rise)
     - 10 ps
     - pass
   * - func
     - ff_n40C_1v95
     - 1170
     - 3.1 ps (``cor_tdata[4]`` late, rise)
     - 10 ps
     - pass
   * - shift
     - ss_100C_1v60
     - 1225
     - 5.6 ps (``cor_tdata[4]`` late, rise)
     - 10 ps
     - pass
   * - shift
     - ff_n40C_1v95
     - 1225
     - 3.1 ps (``cor_tdata[4]`` late, rise)
     - 10 ps
     - pass

Every input check and every insertion delay agrees within 0.1 ps. The
larger differences are all on outputs, whose 20 fF load falls between two
load points of the model's tables. The smallest slack in the comparison is car1_tdata hold in func
(0.082 ns at ff) and rx_tdata hold in shift (0.191 ns at ff).

.. code-block:: text

   group            check                  block     model   largest   derated
   hresetn          setup                 7.2260    7.2259    0.0001    6.9959
   hresetn          hold                  0.7485    0.7485    0.0000    0.5564
   rx_clk           insertion latest      3.5573    3.5573    0.0000         -
   1170 figures compared, 0 failures, table in build/handoff/check/model_func_ss_100C_1v60.rpt
   MODEL CHECK PASSED: func ss_100C_1v60

First catch: hresetn
--------------------

The model check failed on its first run over this layout, on ``hresetn`` in
func. ``hresetn`` is now an AHB input released synchronously to ``hclk``
and timed like the other bus inputs, but the views script still replaced its
arcs with the asynchronous pin-to-synchronizer arc that the domain resets
get. The model therefore gave a recovery figure of the wrong path and no
hold arc at all.

Commit ``46a97c3`` keeps the tool's setup and hold arcs for ``hresetn`` in
func, and ``fa9e305`` wrote the models again. In shift, ``hresetn`` reaches
its flops directly and keeps the asynchronous arc.

.. list-table:: hresetn in func at ss_100C_1v60 (slack, ns)
   :header-rows: 1

   * - check
     - block
     - model before
     - model after
   * - setup
     - 7.226
     - 4.997
     - 7.226
   * - hold
     - 0.749
     - no arc
     - 0.749

LEF against GDS and the chip read
---------------------------------

.. code-block:: text

   pass outline 2254.0 x 2053.6 um in both views
   pass 466 pin shapes equal in both views, layer by layer
   pass 319 pin names label their own shapes in both views
   pass signal pins on their planned sides and layers, supply pins on met5 only
   LEF CHECK PASSED

Both chip reads pass. In func, 297 of the 317 signal pins have their arcs at
every corner, in 518 arc sets, and the other 20 are the static and scan pins
and ``htrans[0]``. In shift, 311 pins have their arcs in 537 arc sets. Both
instances link with all 317 pins connected (512 timing edges each in func,
535 in shift).

The probes of the three checks and the two faults that they showed in the
checks themselves are listed in the verification plan (section *Hand-off
checks*). After those fixes, the LEF check and the four model comparisons
were run again on the unchanged views and pass. The block side of the model
check was not run again, since the change touches only the model side.

Run times
---------

The build does not record run times. From the times of its files, the six
model sessions took about 20 s together, and each block side of the model
check about two minutes, most of it reading the DEF and SPEF. In the probe
runs each model side and each chip read took about 1 s, and the LEF check 6 s.

Not checked
-----------

- The tt models are read by the chip read but not compared with STA.
- The final netlist ``wryneck_im2c.v`` and the SPEF files are not compared
  with anything beyond the block side of the model check, which reads the
  DEF and SPEF that the views came from.
- No chip was built: no placement of two instances, routing to the pins,
  flat timing with the SPEF or DRC of the merged GDS.
- The model gives figures for the hand-off SDC's loads and drivers. Other
  loads fall on the model's tables, which are not compared.
- Paths inside the block through the SRAMs rest on their typical-only view
  with a 10% derate. No port path passes an SRAM pin (func at ss, the only
  case traced), so the model's arcs do not rest on that view.
- The sign-off run of this layout is a release run that had not finished
  when this record was written, and none of its figures is used here.
