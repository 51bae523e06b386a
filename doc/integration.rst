Integration notes
=================

These notes are for you if you place Nontronite-WLA on a chip. They cover what the block needs from its neighbours beyond the port timing in :doc:`interface`.

Clocks
------

Drive ``cfg_clk`` from a divide-by-two of the same ``core_clk`` source, so that its rising edges coincide with every other rising edge of ``core_clk``. The block times paths between the two clocks as synchronous. Balance the chip-level insertion delay of ``cfg_clk`` to that of ``core_clk`` at the block's pins within 40 ps either way. The block's constraints carry that skew as uncertainty on every path between the two clocks, on top of the common 28 ps of setup and 8 ps of hold, so its sign-off holds for either clock arriving up to 40 ps before the other. Every register command crosses on the cfg phase toggle, whose hold check at the coinciding edge binds when ``cfg_clk`` comes early. ``tap_tck`` may be asynchronous to both.

Resets
------

Each domain may be reset alone. A core reset alone has these consequences that the chip must handle:

- The storage engine must be reset or drained together with the core. An acknowledgment for a segment from before the reset is ignored and counted as an error, so the block never releases a tag on it. Segments that were outstanding at the reset are not acknowledged to the host by this block.
- The host DMA complex must reset its four record streams together with the core, so that each stream restarts at a descriptor. The block holds ``rec<i>_tready`` low from the reset until software writes ``CTRL.ENABLE``, so a payload beat left valid on a stream is not taken as a descriptor before software has dealt with it.
- Software must write ``START_LSN`` (if it wants another first LSN than the one it holds) and then ``CTRL.ENABLE`` after the reset. Grants and flush stay stopped until then.

Scan and test
-------------

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Each runs through lanes 0 to 3 and then the top's own flops. Hold ``scan_en`` and ``test_mode`` low in functional operation. MBIST is started by ``COMMAND.MBIST`` or by the TAP instruction ``MBIST_START`` once ``CTRL.ENABLE`` is 0 and the block has drained, that is, once every segment has been acknowledged (``STATUS.DURABLE`` reads 1) and every commit tag taken. A start that comes earlier is ignored. The result is read from ``STATUS`` and ``MBIST_FAIL`` or through ``MBIST_STATUS``.

Power
-----

The block expects a bump array with a 50 um pitch and alternating VDD and VSS bumps over its M9 straps. Its IR-drop figures are computed with the bumps as the only sources. The chip's package and bump resistance come on top of the block's figures.
