Top clock tree after the new scan stitch
========================================

``make top-cts`` at commit ``938ce5a``, from the global placement of ``wla_top_place_25``. The stitch now hands the cfg flops to the chains in reverse order (``1d4f1b3``) and renames the lanes' scan-out nets (``46b60c3``), so detailed placement and the clock tree ran again. Detailed placement took 3.5 minutes and the clock tree stage 17.3, at 4 threads.

Placed timing of the new ``3_place.odb`` (``make top-report``)::

   REPORT slow setup WNS -132.1 ps TNS -17523.7 ps, hold WNS 27.0 ps
   REPORT fast setup WNS 46.2 ps TNS 0.0 ps, hold WNS -56.4 ps

The scan step into chain 7's lockup latch (-241.5 ps in ``wla_top_place_25``) is gone, and the worst placed paths are the functional ones of that run, the flush sequencer and the release into the commit FIFO at about -130 ps.

From ``4_1_cts.log``::

   Clock tree: balance round 0, target 748.7 ps at SS, 240 pads ... round 5, 2 pads
   CTS slow before repair: setup WNS -975.1 ps, hold WNS -114.4 ps
   CTS fast before repair: setup WNS 19.9 ps, hold WNS -71.5 ps
   [INFO RSZ-0038] Inserted 7561 buffers in 6670 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 280 hold buffers.
   CTS slow after repair: setup WNS -199.7 ps TNS -155887.0 ps, hold WNS 4.0 ps
   CTS fast after repair: setup WNS 17.4 ps TNS 0.0 ps, hold WNS 5.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_cts_05``
     - this run
   * - placed setup WNS at SS
     - -241.5 ps
     - -132.1 ps
   * - setup WNS / TNS at SS after repair
     - -209.4 ps / -151,763 ps
     - -199.7 ps / -155,887 ps
   * - hold WNS at SS / FF after repair
     - 9.3 / 4.7 ps
     - 4.0 / 5.2 ps
   * - hold buffers
     - 381
     - 280

The repair after the tree still stops about 200 ps short, on the crossbar paths that the tree makes longer: the arbiter's region and the lanes' ``xbi_*`` pins are balanced to 748.7 ps, and the registers at the far ends of the crossbar come later (a crossbar source register of lane 3 at 874.6 ps). Hold stays met at both corners in the flow's view.
