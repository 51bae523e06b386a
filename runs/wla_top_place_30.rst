Top placement with four destination select registers
====================================================

``make -o lane-views-final top-route`` at commit ``e35a71b`` (top flow inputs as ``35a9b1e``), the flow of ``wla_top_place_29`` with the crossbar destination's select kept in one register for each quarter of the data. Global placement took 24.5 minutes and detailed placement 4.9, at 8 threads beside CI.

Timing of ``3_place.odb`` (``make top-report``)::

   REPORT slow setup WNS -223.1 ps TNS -41989.4 ps, hold WNS 32.6 ps
   REPORT fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -60.5 ps

.. list-table::
   :header-rows: 1

   * - worst path into (slack, ps)
     - ``wla_top_place_29``
     - this run
   * - lane 0's ``xbi_row`` and ``xbi_data`` pins, from the destination select
     - -294.8
     - not among the worst five
   * - the arbiter's source entry clock-gate enable (``g_source[3].g_entry[2]``) and ``waiting[3][2]``
     - not among the worst five
     - -223.1 / -218.5
   * - the commit FIFO's bank head (``g_bank[3].head[28]``)
     - not among the worst five
     - -218.2
   * - lane 0's destination ``xbi_src``
     - not among the worst five
     - -208.9
   * - setup TNS at SS
     - -86,935
     - -41,989

The destination select no longer sets the worst path. The arbiter's own paths now do, from lane 3's request into its source entries, with the arbiter spread over a block 60 um wide, and the commit FIFO's head registers, whose paths from the FIFO's SRAMs at the east end were not traced in this run. The clock tree and global route follow in the same make.
