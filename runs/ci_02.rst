CI with coverage and the placed lane's views
============================================

``make ci`` on 4 threads (``taskset`` to four cores, empty HOME) in a work folder of its own, on the tree of ``a03ef1d`` with the changes of ``ef2778c``. ``ci_01`` is the arrangement before it, run the same way (``JOBS=2 FUNCTION_JOBS=1``), which built the lane's clock tree for the top's views and ran no coverage.

.. list-table::
   :header-rows: 1

   * - step
     - ``ci_01``, s
     - ``ci_02``, s
   * - lane flow through placement
     - 1,510 (with its checks)
     - 1,259, then its checks in 153 beside the top's chain
   * - lane early check
     - 344
     - 192
   * - lane views and top synthesis
     - 575 (clock tree, views after it, synthesis)
     - 198 (placed views) and 141
   * - top early check
     - 314
     - 152
   * - top function run
     - 2,677 (no coverage)
     - 2,030 (with coverage)
   * - lane function run
     - 1,051 (no coverage)
     - 1,939 (with coverage)
   * - whole run
     - 2,744
     - 2,030

Every step passed in both runs. Coverage in ``ci_02`` gave the figures of the separate runs ``cov_top`` and ``cov_lane`` on the RTL of ``0a827f9``: top 99.2% of lines (1,493 of 1,505) and 96.4% of branches (619 of 642), lane 100% (345 lines) and 100% (129 branches). The mutant draws gave top 93.3% of all and 85% of control mutants, lane 86.7% and 95%.

A copy of ``scripts/ci.sh`` with a ``signoff`` that fails and ``FLOW_HOME`` pointing nowhere exited 1 with eight steps failed or not run.

On 4 threads the function runs take as long as the flow chain, so CI is limited by the processor count. The run stays above the 20 minutes aimed at. On a larger machine the chain sets the time, and half of it is the lane's global placement (367 s) and ``repair_design`` after scan stitching (524 s, one thread). The machine was running about 12 threads of other work, so the times are approximate.
