Top placement with the crossbar's late valid moved to D pins (failed)
=====================================================================

``make -o lane-views-final top-report`` on the RTL of ``710b38f`` with a first version of the crossbar change, on the routed lane's views, at three threads. It stopped in detailed placement.

Cause. In ``wla_top_place_30`` the worst paths ran from lanes 3 and 0's ``xbo_valid``, after about 430 um of wire, into the arbiter's entry clock gates (-223.1 ps), its ``waiting`` and ``tail`` registers and the holding FIFO's select and slot clock gates, through four to seven gates, and from the arbiter's ``request`` and ``no_credit`` registers into the credit counts (-157.2 ps on 30 endpoints) and the destinations' ``xbi_src`` (-208.9 ps).

Change. The lane's valid entered only the holding state and a flag of the head request. Every entry loaded the lane's outputs in each cycle in which the tail named it and it did not wait, so no clock gate saw the take. The holding FIFO had three data entries that followed the arbiter's pointers and a bus register in front of the bus. The credit counts took a spent credit one cycle late from a register of the positions in use, the unit mask had a second register for the grant outputs, and each destination decoded ``xbi_valid`` and ``xbi_src`` from its select register instead of registering them from the grant.

From ``3_5_place_dp.log``::

   Held cells: crossbar_centre, 13110 cells (2839 um2) in a 207.96 x 42.66 um region from x 500.04 y 30.24 um
   Held cells: tail_loop, 6072 cells (1033 um2) in a 168.73 x 29.16 um region from x 700.60 y 20.52 um
   [WARNING DPL-0008] Region placement check failed (3).
   [ERROR DPL-0033] detailed placement checks failed.

The bus register added 265 flops to each source, 314 um2 to the crossbar region, which grows with its cells. The region then reached x 708.0 um and overlapped the tail loop's region, and three select cells of sources 2 and 3 stood in the overlap. The next run keeps the earlier head register and two ring entries and derives their control from the arbiter's waiting flags (``wla_top_place_33``).

Timing of the database that detailed placement left (``3_5_place_dp-failed.odb``, three cells not legal), read with the probe scripts of ``wla_top_place_30``:

.. list-table::
   :header-rows: 1

   * - worst path into (slack, ps)
     - ``wla_top_place_30``
     - this run, estimate
   * - arbiter entry clock gate, from lane 3's ``xbo_valid``
     - -223.1
     - gone (no clock gate sees the take)
   * - arbiter ``waiting``, from lane 3's ``xbo_valid``
     - -218.5
     - -18.9 (worst from lane 3)
   * - arbiter ``tail``, from lane 0's ``xbo_valid``
     - -179.5
     - -189.4
   * - destination ``xbi_src``, from ``no_credit``
     - -208.9
     - gone (decoded from the select)
   * - credit counts, from ``request``
     - -157.2 (30)
     - gone (the counts see no grant)
   * - arbiter ``request_to``, from the head request's flag
     - not a class
     - -187.6 (11)
   * - mask copy ``grant_mask``, from the head request's flag
     - not a class
     - -163.5 (11)
   * - commit FIFO bank heads
     - -218.2 (68)
     - -177.8 (111)

Lane 0's ``xbo_valid`` reached the arbiter block at 741 ps, after 524 ps of wire through five buffers from the pin at x 62 um, and its three gates and two buffers then cost 330 ps. The new flag of the head request fed every candidate and every order term, and its register drove them through a buffer placed outside the crossbar region. Repair buffers on nets inside the region are not members of its group, so they stand in the rows just outside it (y 29 to 30 um and 73 to 74 um) and each adds a detour of 15 to 45 um. The next run keeps the head request's validity in its one-hot destination instead.

Not checked: setup TNS and hold of this database, and the fast corner. The bench passed on this RTL with the figures unchanged (63.43 B/cycle, 2.000 grants a cycle, 6 cycles).
