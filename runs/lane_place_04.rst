Lane placement with the credit-loop write queue
===============================================

The crossbar rework made the write queue hold one entry for each credit of the crossbar loop (``XBAR_LOOP`` + ``WQ_DEPTH`` a position), so the lane grew from 43,437 to 48,547 cells after synthesis (bank 8,218 to 13,151). ``make lane-place`` with the scan chains stitched ahead of resizing placed it at 59% utilization (report of ``flow/common/report_placed.tcl``).

The worst path ran from the ``xbo_ready`` pin into the packer's credit count::

   REPORT slow setup WNS -83.8 ps TNS -629.5 ps, hold WNS 0.4 ps
   565.8  565.8 ^ input external delay
   966.4 ^ u_packer/credits[2]$_SDFF_PN1_/D

``xbo_ready`` is the one band input that the lane uses ahead of a register, because the packer's output load needs it in the same cycle. The top drives it from the source buffer's ready flop right below the pin, so its outside share is now 40% of the period instead of the 60% of the other band inputs (``constraints/wla_lane/boundary.tcl``). Read against that budget, the same placement gives::

   REPORT slow setup WNS -38.6 ps TNS -242.8 ps, hold WNS 0.3 ps
   u_bank/count[0][1]$_SDFF_PN0_/D  886.78  925.34  -38.56 (VIOLATED)

The remaining worst path starts at ``xbi_valid[0]`` with its 60% outside share and feeds the queue count. The placement itself was made with the old budget; a run with the new one was not made in this session. SLVT share 0%.
