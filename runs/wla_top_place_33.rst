Top placement with the crossbar's late valid moved to D pins
============================================================

``make -o lane-views-final top-report`` on the RTL of ``710b38f`` with the crossbar change below, on the routed lane's views, at four threads. The floorplan took 18.1 minutes, global placement 24.9 and detailed placement 1.9.

Cause. In ``wla_top_place_30`` the worst paths ran from lanes 3 and 0's ``xbo_valid``, after about 430 um of wire, through four to seven gates into the arbiter's entry clock gates (-223.1 ps), its holding state and the holding FIFO's select and slot clock gates, and from the arbiter's request and no-credit registers into the credit counts (-157.2 ps on 30 endpoints) and the destinations' ``xbi_src`` registers (-208.9 ps).

Change. No clock gate sees the take any more. The arbiter's request entries load in every cycle in which the tail names them, the holding FIFO's head in every cycle in which it is sent or empty, and its ring entry in every cycle unless both ring entries hold transfers that stay. The FIFO's control follows the arbiter's waiting flags, so the take enters only the arbiter's holding state, the head request's destination, the ring's write pointer and the head's select. The credit counts take a spent credit one cycle late from a register of the positions in use, so no grant reaches them, and the unit mask has a second register for the grant outputs. Each destination decodes ``xbi_valid`` and ``xbi_src`` from its select register instead of registering them from the grant. Synthesis gives 47,230 cells (47,633 for the RTL of ``710b38f`` with the same script), and the crossbar region is 2,490 um2 against 2,525 um2.

From the logs::

   Held cells: crossbar_centre, 13101 cells (2490 um2) in a 182.44 x 42.66 um region from x 512.78 y 30.24 um
   Held cells: 1481 arbiter cells packed in 60.00 x 14.85 um
   REPORT slow setup WNS -327.6 ps TNS -54738.0 ps, hold WNS 34.4 ps
   REPORT fast setup WNS 52.8 ps TNS 0.0 ps, hold WNS -60.8 ps

.. list-table::
   :header-rows: 1

   * - worst path into (slack, ps, endpoints)
     - ``wla_top_place_30``
     - this run
   * - arbiter entry clock gates, from ``xbo_valid``
     - -223.1
     - gone
   * - holding FIFO's slot clock gates and head gate, from ``xbo_valid``
     - -186.9 / -126.1
     - gone
   * - arbiter ``waiting``, from lane 3's / lane 0's ``xbo_valid``
     - -218.5 / -149.4
     - -182.2 / -164.8
   * - arbiter ``tail``, from lane 3's / lane 0's ``xbo_valid``
     - -181.0 / -179.5
     - -138.7 / -142.3
   * - arbiter ``source_ready``, from lane 3's / lane 0's ``xbo_valid``
     - -158.4 / -144.9
     - -79.0 / -327.6
   * - holding FIFO's ``pick``, from ``xbo_valid``
     - -197.9
     - -73.3
   * - destination ``xbi_src``, from ``no_credit`` / from the request
     - -208.9 / -151.5
     - gone
   * - credit counts, from the request
     - -157.2 (30)
     - gone (``spent`` -98.8, 6)
   * - no-credit flags, from the request
     - -102.4 (8)
     - -120.9 (7)
   * - request registers, from the request
     - not a class (clock-gated)
     - -211.6 (16) mask, -201.2 (11) destination
   * - destination select copies, from the request
     - -47.2 (13)
     - -166.9 (120)
   * - destination select copies into lane 0's ``xbi_data``
     - -24.0 (7)
     - -171.3 (51)
   * - MBIST broadcast copies, from ``u_mbist_reset``
     - -122.9 (5)
     - -325.3 (10)
   * - flush gather ``pick`` into ``flush_tdata``
     - -67.1 (46)
     - -193.2 (66)
   * - commit FIFO bank heads
     - -218.2 (68)
     - -166.9 (115)
   * - setup WNS / TNS at SS
     - -223.1 / -41,989
     - -327.6 / -54,738

The classes that the change aimed at are gone or shorter, but the run is worse overall. The worst path is lane 0's ``xbo_valid`` into its ready register: the valid arrives at 597.7 ps, 378 ps after the pin, then a two-input AND that forms the take and drives three loads across the arbiter block (175 ps), and three more gates and two buffers (432 ps). Synthesis built ready's next state four gates deep from the valid, although it only selects between outcomes formed from registers, and placement put the gates apart. In ``wla_top_place_31`` the same arbitration ran 10 to 12 stages from the request registers, with about a third of its delay in repair buffers that stand just outside the crossbar region, since inserted buffers are not members of the region's group. This run was not traced that far. The MBIST copies and the flush gather's output select are not crossbar logic and also lost 100 to 200 ps against ``wla_top_place_30``, so part of the difference is the run-to-run spread of global placement seen between ``wla_top_place_28`` and ``wla_top_place_30``.

What would follow: form the ready register's next state as an explicit select that synthesis cannot reorder (for example in a module of its own beside the holding FIFO), give repair buffers of the crossbar region membership of its group in the flow, and place the destination select copies of lane 0 nearer the centre.

On this RTL the bench passed with the figures unchanged (63.43 B/cycle, 2.000 grants a cycle, 6 cycles ack to release), mutants caught 27 of 30 and 17 of 20 in control logic, line and branch coverage passed with no crossbar line left, and the four-state simulation passed. A random comparison of this crossbar against the one of ``710b38f`` at its ports, outside the project, found no difference in 600,000 cycles with mid-traffic resets. One survivor is in the crossbar: the first term of the arbiter's ``single`` stuck at 0, which lowers ``xbo_ready`` more often and which no test of a lane's sustained acceptance rate catches.

Not checked: the clock tree and routing of this placement, hold repair, and the paths inside the lanes.
