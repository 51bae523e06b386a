CI with the lane's own testbench and the test-enable trees
==========================================================

``make ci JOBS=4`` with an empty HOME in a fresh clone of ``35a9b1e``, in a work folder of its own and at a lower priority beside the top's flow, which ran on eight threads at the same time. The first run on ``034eef1`` failed: the lane's mutant check caught 22 of 30 after the one-hot snapshot select, with survivors in the done tracker that the top's bench cannot reach. This run has the lane's own testbench as an extra bench.

.. list-table::
   :header-rows: 1

   * - step
     - ``ci_02``, s
     - this run, s
   * - lane flow through placement
     - 1,259
     - 755
   * - lane checks, early check, views
     - 153, 192, 198
     - 150, 231, 185
   * - top synthesis and early check
     - 141, 152
     - 208, 227
   * - top function run (bench, mutants, coverage)
     - 2,030
     - 1,806
   * - lane function run (bench, mutants, coverage)
     - 1,939
     - 2,196
   * - whole run
     - 2,030
     - 2,197

Figures::

   top:  mutants 90.0% (27 of 30), control 85.0% (17 of 20); lines 99.49%, branches 96.70%
   lane: mutants 93.3% (28 of 30), control 95.0% (19 of 20); lines 100%, branches 100%
   bench at both levels: 63.43 B/cycle, 2.000 grants a cycle, 6 cycles from acknowledgment to release

The lane's placement chain is 500 s shorter, since the stitch builds the test-enable trees and ``repair_design`` no longer chains the scan-enable net. The function runs set the time, and the lane's grew with the extra bench in every mutant's run.
