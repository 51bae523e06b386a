CI with the shortened crossbar and control RTL
==============================================

``make ci JOBS=4`` with an empty HOME in a fresh clone of ``d231e4c``, at a lower priority beside the top's sign-off run and a top flow on six threads. The RTL of ``3cc7c98`` draws new mutants, and the lane's flow of ``14189c0`` changes its placement chain.

.. list-table::
   :header-rows: 1

   * - step
     - ``ci_04``, s
     - this run, s
   * - lane flow through placement
     - 720
     - 1,167
   * - lane checks, early check, views
     - 148, 221, 196
     - 161, 315, 205
   * - top synthesis and early check
     - 178, 185
     - 278, 234
   * - top function run (bench, mutants, coverage)
     - 1,599
     - 2,305
   * - lane function run (bench, mutants, coverage)
     - 1,827
     - 2,345
   * - whole run
     - 1,829
     - 2,347

Figures::

   top:  mutants 90.0% (27 of 30), control 85.0% (17 of 20); lines 99.50% (1,584 of 1,592), branches 96.72% (649 of 671)
   lane: mutants 93.3% (28 of 30), control 95.0% (19 of 20); lines 100% (352), branches 100% (132)
   bench at both levels: 63.43 B/cycle, 2.000 grants a cycle, 6 cycles from acknowledgment to release

All ten steps passed. Every step took longer than in ``ci_04`` with more runs beside it, so the times do not show what the lane's new flow costs alone.
