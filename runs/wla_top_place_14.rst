Top placement trial with the crossbar placed freely
===================================================

Global, resizing and detailed placement of the top from the floorplan of ``wla_top_place_13`` (RTL of ``d99e8a9``, with the four arbiter copies), with one change: the lanes' fences are gone and the crossbar's sources, destinations and arbiter copies are placed freely. The small groups that the fences served are held where their wires end (``flow/wla_top/held_cells.tcl``): each lane's MBIST broadcast register and reset copy under its MBIST pins, the release port stage in the channel, and the release group registers under lane 2, halfway between the commit FIFO and the port. The run used the flow's own steps (``do-3_3_place_gp`` to ``do-3_place``) in a scratch work folder, 4 threads, about 22 minutes.

Timing of ``3_place.odb`` at SS (``constraints/wla_top/func.sdc``, ideal clocks, placement parasitics)::

   worst slack max -600.33
   tns max -190326.62

Endpoints below -47 ps, grouped by start and end unit (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - path
     - ``wla_top_place_13``
     - this trial
   * - lane 3's requests into an arbiter copy
     - -427.3
     - -149.3
   * - source bus into lane 3's ``xbi_*``
     - -366.2
     - -205.9
   * - source bus into lane 0's ``xbi_*``
     - -341.3
     - -118.8
   * - release group registers to the port stage
     - -119.5
     - passes
   * - reservation unit to the commit FIFO (``commit_valid``)
     - -358.6
     - -418.8
   * - reservation unit to the sealer (``staged_limit`` to ``expired``)
     - -245.0
     - -600.3
   * - scan lockup latch to the register file (SI, half period)
     - not among the worst
     - -392.5

The crossbar's copies and holding FIFOs gathered at the middle of the strip (arbiter copies at x 240 to 748 um), as wire length asks, and every crossbar crossing gained 200 to 280 ps. The release registers held halfway closed the release path. Two paths that the crossbar's fences had hidden behind the worst slack are now the worst. The reservation unit spread over 860 um, from x 70 to 929 um, towards the lanes' request pins, and the sealer stood 150 um west of it, so the tail loop into the sealer crossed about 300 um of band twice (-600.3 ps). The commit entries leave the reservation unit at the centre for the commit FIFO at the east end, about 500 um with the FIFO's rank and bank select behind it (-418.8 ps). Each lockup latch stood at the last core flop of its chain, so its half-period step to the register file at the west end crossed up to 700 um.

Fixes that followed, in the next run: one arbiter in place of the copies (design review E7); a register stage for the commit entries at the FIFO's input; the reservation unit and the sealer in an exclusive region at the strip's centre; each lockup latch placed at the first cfg flop of its chain, so the full period covers the distance. Hold and the FF corner were not reported in this trial.
