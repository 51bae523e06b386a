Top placement on the reduced RTL: RSZ-2008 traced to port buffers
=================================================================

This run placed the top after the crossbar, flush and control units were reduced (47,477 cells after synthesis in the later ``wla_top_place_06``; about 49,200 here, before the last flush and control commits), on lane views written after the lane's clock tree. It ran in a scratch work folder with ``flow/wla_top/config.mk`` as committed, through timing-driven global placement.

Timing-driven global placement stopped three times with the same message on a different port buffer each time::

   [CRITICAL RSZ-2008] buffering pin input969/Y: wire step options empty
   [CRITICAL RSZ-2008] buffering pin input968/Y: wire step options empty
   [CRITICAL RSZ-2008] buffering pin input284/Y: wire step options empty

The buffers belonged to ``rel_ready`` (pin in the channel between lanes 1 and 2), ``rec3_tvalid`` (pin right above lane 3's own pin, with no row between) and ``flush_tready`` (pin at the south centre, in the band). Each stop costs about six minutes. The record pins only feed the lane below them, so their nets need no buffer at all; ``flow/wla_top/global_place.tcl`` now marks the 704 nets that join a top port only to lane pins, and ``rel_ready``, as do-not-touch before global placement. With that, and with ``flush_tready`` registered beside its pin in the flush rework, ``make top-place`` passed timing-driven global placement in ``wla_top_place_06`` without changing the port-buffer setting. A scratch run with ``DONT_BUFFER_PORTS=1`` also passed global placement (17.5 minutes) and then stopped in the placement report, which wrote to a fixed folder; that path now follows the work folder.

Not judged in this run: timing, since no run reached placement resizing.
