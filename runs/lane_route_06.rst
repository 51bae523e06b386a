Lane global routing with the SRAM row moved north
=================================================

``make lane-views lane-global-route`` at 8 threads in ``build/wla_lane`` on commit ``b85cbcf``: crossbar inputs on plain flops at the pins (``XBAR_LOOP`` 5), ``xbo_ready`` registered, crossbar pins under their channels, the chained flush read, and the SRAM row 8.64 um north of the centre (south strip 33.5 um, north 19.7 um).

Global routing converged with no overflow, the first lane to do so::

   Overflow by extra iteration (horizontal + vertical): 5: 55,084  10: 1,489  15: 628  20: 310
   [INFO GRT-0096] Final congestion report:
   Total          2707111        952418           35.18%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 666792 um

Timing, from the stages' own lines::

   CTS slow after repair: setup WNS -12.1 ps TNS -29.3 ps, hold WNS -72.1 ps
   CTS fast after repair: setup WNS 43.7 ps TNS 0.0 ps, hold WNS -62.8 ps
   GRT slow: setup WNS -493.5 ps TNS -740.9 ps, hold WNS -119.8 ps TNS -42489.8 ps
   GRT fast: setup WNS -388.6 ps TNS -406.1 ps, hold WNS -106.0 ps TNS -35213.0 ps

The setup misses at global route are scan paths timed at the functional period (``scan_out[7]``, an ``SI`` pin of the done tracker); the shift mode times them at 5 ns. The functional paths meet.

Hold misses at the new crossbar input flops (``incoming_data[*]``), which no repair round could mend. The input's earliest arrival counts from the mean clock arrival (401 ps at SS), while these flops, spread along the whole south edge, are clocked at 534 ps through a leaf buffer of 105 ps. Setup on the same path has only 63 ps to give, so buffers cannot take the 120 ps. A tree option that clusters sinks within 25 um (tried on the same placement in a scratch folder) left the miss at -78.1 ps after the tree. The fix needs the lane's own clock distribution, with the pin flops' leaves near the mean, and a minimum input delay that the top's earliest path (a flop, a two-level select and at least 20 um of wire) can back.

Detailed routing started from this database (``make lane-final``): 23,141 violations after the first pass, and a pass takes about 30 minutes at 8 threads with 25 GB of memory. It had not ended when this record was written.
