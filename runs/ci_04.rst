CI after the lane's mutant row left the pending list
====================================================

``make ci JOBS=4`` with an empty HOME in a fresh clone of ``710b38f``, in a work folder of its own and at a lower priority, beside the top's global route on eight threads and three trials on four threads each.

The CI run on ``03adce2`` failed after 1,372 s in one step. The lane's mutant check passed with the lane's own testbench as an extra bench (28 of 30 and 19 of 20), and sign-off then failed the row ``wla_lane:mutants`` of the pending list, since nothing failed under it. Outside a release the extra bench counts, so the row was removed. At a release only the top's bench counts, and the lane then catches 22 of 30.

.. list-table::
   :header-rows: 1

   * - step
     - ``ci_03``, s
     - this run, s
   * - lane flow through placement
     - 755
     - 720
   * - lane checks, early check, views
     - 150, 231, 185
     - 148, 221, 196
   * - top synthesis and early check
     - 208, 227
     - 178, 185
   * - top function run (bench, mutants, coverage)
     - 1,806
     - 1,599
   * - lane function run (bench, mutants, coverage)
     - 2,196
     - 1,827
   * - whole run
     - 2,197
     - 1,829

Figures::

   top:  mutants 90.0% (27 of 30), control 85.0% (17 of 20); lines 99.49% (1,559 of 1,567), branches 96.70% (644 of 666)
   lane: mutants 93.3% (28 of 30), control 95.0% (19 of 20); lines 100% (352), branches 100% (132)
   bench at both levels: 63.43 B/cycle, 2.000 grants a cycle, 6 cycles from acknowledgment to release

All ten steps passed.
