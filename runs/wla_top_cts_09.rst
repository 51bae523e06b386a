Top clock tree balanced to the middle of the lane's tree (trial)
================================================================

The clock-tree stage of the top (ORFS ``do-4_1_cts do-4_cts`` called directly, 4 threads, in a build folder of its own) on a copy of ``wla_top_place_30``, with one change in ``flow/wla_top/cts.tcl``. It took 57.3 minutes beside the top's detailed route and three other runs.

Cause
-----

On ``wla_top_cts_08`` the worst paths into the lanes run from the crossbar's select and head registers at the centre into lane 0's and lane 3's ``xbi_data`` pins. One of them, read with placement parasitics::

   clock_tap_8/Y                                     510.1
   clock_pad_1750591 .. clock_pad_2050594 (4 x HB4)  809.8    four pads, 300 ps
   g_lane[0].u_dest/g_slice[2].u_select/q[5]/CLK     980.3    launch
   u_lane0/core_clk                                  410.3    capture pin (after one period)
   library setup time of xbi_data[221]               299.9
   slack                                            -107.5

The balance step aimed every branch at the lane's latest register (its pin plus the view's maximum clock tree path, 472.5 ps at SS), while the lane's port registers are balanced to the middle of its tree, as its port budgets assume. The select register was padded by 300 ps to the latest lane register and launched about 240 ps after the lane's input register captured. In the other direction the same offset made the lanes' outputs into the centre need about 1,900 hold buffers.

Change
------

The balance target is now the latest lane pin plus the middle of the lane's tree (406.0 ps, the mean of its minimum and maximum clock tree paths), and a branch is padded when it is more than 50 ps earlier than that target, against 108 ps before.

From ``4_1_cts.log``::

   Clock tree: latest sink 682.2 ps at SS, lane middle 406.0 ps
   Clock tree: balance round 0, target 682.2 ps at SS, 197 pads
   CTS slow before repair: setup WNS -727.1 ps, hold WNS -60.1 ps
   [INFO RSZ-0032] Inserted 1380 hold buffers.
   CTS slow after repair: setup WNS -280.2 ps TNS -32024.2 ps, hold WNS 15.5 ps
   CTS fast after repair: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -25.5 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_cts_08``
     - this run
   * - balance target at SS
     - 748.7 ps
     - 682.2 ps
   * - clock pads
     - 394
     - 490
   * - hold WNS before repair, SS / FF
     - -124.3 / -87.3 ps
     - -60.1 / -55.4 ps
   * - setup WNS / TNS at SS after repair
     - -262.7 / -88,271 ps
     - -280.2 / -32,024 ps
   * - hold WNS after repair, SS / FF
     - 9.6 / 2.5 ps
     - 15.5 / -25.5 ps
   * - hold buffers
     - 1,896
     - 1,380
   * - endpoint classes under -100 ps (probe, placement parasitics)
     - 1,734 endpoints
     - 823 endpoints

Paths into the lanes gained 55 to 70 ps (head registers into lane 0's ``xbi_data`` -232.4 to -162.6 ps, the select registers -179.0 to -112.8 ps), and the flush read data from lane 3 into the gather and the grant LSNs into lane 0 left the list of paths under -100 ps. Paths from the lanes into clock-gate enables at the centre lost up to 97 ps, since those gates are no longer clocked late: lane 3's ``xbo_valid`` into the arbiter's entry gates went from -151.2 to -247.8 ps. Those enables are being taken off the lanes' late valids in the RTL. The arbiter's own paths also read 30 ps worse, which was not traced. Hold at FF was left at -25.5 ps by the flow's repair (RSZ-0064), not traced either. No global route was run on this database.
