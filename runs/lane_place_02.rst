Lane detailed placement, second run
===================================

The RTL had grown to 38,145 cells and 8,569 flops (67 clock gates), against the plan's
estimate of 22,000 cells and the locked 44,000. The run went through detailed placement
and the CI checks (``make lane-ci-place``) at 8 threads.

Cause
-----

The first CI check of the placed lane stopped on its supply check::

   Unconnected supply pin u_bank/place7548/VDD
   [ERROR FLW-0722] 8944 supply pins are not connected.

The buffers that timing-driven placement and port buffering add are not connected to the
supplies by ORFS before the final stage. ``flow/common/connect_supplies.tcl`` now runs
``global_connect`` after global and after detailed placement. A grid check on the global
placement (``PSM-0038``, cell pins off the rails) showed that ``check_power_grid`` needs
legal cells, so the CI checks run on ``3_place.odb``.

The larger RTL put the placed lane at 58.3% on the first die, outside the floorplan band.
The die was derived again from the new synthesis (see ``flow/wla_lane/macros.tcl``) at
250.0 x 133.38 um, with pin channels of 28.5 um.

Result
------

.. list-table::
   :header-rows: 1

   * - Die
     - Utilization
     - WNS at SS
     - TNS at SS
     - Hold at FF
   * - 240.0 x 127.98 um
     - 58.3%
     - -117.0 ps
     - -159.6 ps
     - 2.0 ps
   * - 250.0 x 133.38 um
     - 53.6%
     - -123.6 ps
     - -205.0 ps
     - 2.0 ps

Synthesis to detailed placement took 5.4 minutes and the four mode checks one more.
The next worst endpoint has +19 ps. The two failing endpoints are
``u_done/second_reached`` and ``u_done/first_reached``. Their path starts at
``u_done/next_pointer[1]``, which fans out through five buffers (390 ps) to the snapshot
select and then through 13 gates of compare logic::

     27   51.4  254.6 ^ u_done/place10757/Y (BUFx6f_ASAP7_75t_R)
     24  121.0  375.5 ^ u_done/place10748/Y (BUFx3_ASAP7_75t_R)
     ...
          0.0 1003.2 ^ u_done/second_reached$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
               -117.0   slack (VIOLATED)

Placement cannot close that path, so it goes back to the RTL. Sign-off's early run on this
database with the draft port entries passed lock, placement (taps), exceptions,
constrained and sdc. Not checked: clock tree, routing, IR drop and SLVT repair.
