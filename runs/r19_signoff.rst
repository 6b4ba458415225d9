r19: sign-off of release 2.1
============================

Run r18 built release 2.1 and passed every check of its layout, but its
``signoff run --release`` failed the lock. The locked sign-off bench and
reference model were release 2.0's, and that model expects a receive transfer
on the correction restart edge, which is the first fault that release 2.1
mends. Run r18 therefore kept the locked files in ``tb/`` and the bench with
the mended model and the fault tests as two patches in ``tests/bench``, and
listed sign-off's bench, gate-level, coverage and mutant checks in
``signoff/pending``.

The lock now holds release 2.1's bench and model, each release 2.0's file with
the project's patch applied:

.. code-block:: text

   30f6147029831f38ca8ed0b0723a59886039ee37bbf6ee22e0899b3f270ea166  tb/im2c_model.sv
   9618687a71c494b7a9bfa15f276c0eabd52a84625b417e7c780b1ff97eee54e2  tb/wryneck_tb.sv

We applied the two patches to the old locked files and got these sums, so the
new locked files are byte for byte the bench that the simulation targets built
in run r18, and the bench that ``tb/`` held in r18's release run. Commit
``83c159f`` copied them into ``tb/``, removed ``tests/bench`` and emptied
``signoff/pending``, and commit ``b12df3d`` took the patch step out of the
simulation make include. No RTL, constraint or flow file changed since r18's
release run (commit ``6ba7f4f``), apart from the two flow edits ``80005a5``
and ``f9a84fd``, which rebuild the same final DEF.

Bench on the RTL
----------------

``make sim-all`` on commit ``83c159f``'s tree, with the design checks: 12 of 12
runs pass (17 min 56 s with the simulator's build, ``test=bus`` the longest at
4.29 s).

Release run
-----------

``make signoff THREADS=8`` on a clean clone of commit ``b12df3d`` passed all 18
steps in 89 min 26 s. The final DEF has the md5 sum ``5fed0a4a``, that of run r18's
layout a15, so the layout, netlist and views are r18's. Sign-off passed 30
checks. The clone had no lock folder beside it, so the lock check did not
apply. Every figure equals the committed record (``record`` 22 of 22), so
``runs/signoff.csv`` stays as run r18 wrote it.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 458 s
   PASS  gatesim      24 of 24 items passed, 665 s
   PASS  mutants      2 of 2 items passed, 897 s
   PASS  drc          3 of 3 items passed, 1564 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wryneck_im2c: 30 passed; not applicable: lock, frozen, levels, faults

``signoff run --release`` with the release run's build, in a worktree of
commit ``fa75b55`` beside the lock folder, gave SIGNOFF PASS with 31 checks
in 25 min 10 s. Commit ``fa75b55`` differs from ``b12df3d`` only by release
1.2's ECO files, which nothing on the mainline reads, and a note on them in
the tools' notes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  bench        18 of 18 items passed, 364 s
   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  mutants      2 of 2 items passed, 978 s
   PASS  drc          3 of 3 items passed, 1502 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS wryneck_im2c: 31 passed; not applicable: frozen, levels, faults

CI (``.ci/run``, empty home) on a clean clone of commit ``fa75b55`` passed 7
of 7 steps in 25 min 29 s.

.. list-table:: Release 2.1's figures, r18's release run against r19
   :header-rows: 1

   * - figure
     - r18 (``6ba7f4f``, bench in ``tb/`` before the lock held it)
     - r19 (``b12df3d``, locked bench)
   * - final DEF md5
     - ``5fed0a4a``
     - ``5fed0a4a``
   * - setup (func, ss), hold (shift, ff), hold (func, ff)
     - +0.895, +0.035, +0.084 ns
     - +0.895, +0.035, +0.084 ns
   * - correction, estimator insertion and skew
     - 3.044 / 0.458, 3.037 / 0.442 ns
     - 3.044 / 0.458, 3.037 / 0.442 ns
   * - spread builds, latest rx_clk sink
     - 3.269 ns
     - 3.269 ns
   * - mutants, coverage
     - 86.7% and 90.0%, 99.3% and 98.5%
     - 86.7% and 90.0%, 99.3% and 98.5%
   * - power (tt, workload), idle ratio, IR drop
     - 137.61 mW, 12.65%, 0.23%
     - 137.61 mW, 12.65%, 0.23%

Not run: no exploratory layout, and no project check beyond ``make signoff``'s
steps and CI.
