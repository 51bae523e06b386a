Top global route after wla_top_cts_11
=====================================

The flow's global route (``do-5_1_grt``) after ``wla_top_cts_11``, with no repair after it, as set in ``flow/wla_top/backend.mk``. It took 29 minutes and ended with no overflow after nine extra rounds.

::

   Total         22747356       4264915           18.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2647314 um
   GRT slow: setup WNS -335.1 ps TNS -87703.3 ps, hold WNS 1.1 ps TNS 0.0 ps
   GRT fast: setup WNS -19.9 ps TNS -19.9 ps, hold WNS -15.0 ps TNS -641.3 ps

Against ``wla_top_grt_10`` (-426.1 ps, TNS -198,685 ps, hold -22.2 and -32.4 ps), setup is 91 ps better and its total less than half, and hold is met at SS. The paths were not probed on global-route parasitics. The RTL of this run still had the late enables of ``wla_top_cts_11``, which ``946b513`` and ``244a3dc`` remove, so the next judgement is on a run with them (``wla_top_place_40``). Not routed.
