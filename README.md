# Nontronite-WLA

Nontronite-WLA is the write-ahead-log assembler of a database offload accelerator. Four lanes take log records from the host DMA complex over 128-bit AXI4-Stream, frame each record with a header and a CRC32C trailer, and write it into a 128 KB log buffer at an LSN that the top grants. The top seals the log into segments of up to 8 KB, streams them to the storage engine over a 512-bit AXI4-Stream egress, and releases each commit tag once the storage engine has acknowledged every segment up to that record. It is implemented in ASAP7 at 1.06 GHz as four hardened lane partitions (`wla_lane`, eight 256x128 SRAMs each) and a top (`wla_top`, four 256x64 SRAMs).

![placed top](runs/wla_top_place.png)

**Status: not signed off.** RTL, testbench and protocol models are complete and pass, and both levels fit their cell ceilings in sign-off's size check. The lane was routed and written to GDS once (`lane_route_09`); its first sign-off run (`SIGNOFF FAIL`) passed routing, LVS, DRC, IR drop, equivalence, grid, power and mutants. Its two function failures are traced and fixed in the flow and the testbench (register arrays mapped before synthesis, assertions held until the first reset), and the lane rebuilt with them reaches global route with no overflow (`lane_route_10`); its detailed route has still to run. The top's crossbar is now one arbiter at the band's centre (design review E7), and the top is placed through detailed placement with ideal clocks, still short of its setup target. Neither level has a routed database from the current RTL, a GDS from it or a full sign-off run.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), on the RTL of commit `ae211c9` for the top and `a956db0` for the lane unless the row says otherwise. Rows that name a later commit or run take their figures from there. The design is not signed off: no level has been routed from the current RTL, so every layout target is still open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Flush rate, power-virus workload | at least 60 B/cycle | 63.43 B/cycle | `signoff --only bench`, top, on `0a827f9` |
| Grants, 32-byte records from an odd unit | at least 1.9 a cycle | 2.000 a cycle | `signoff --only bench`, top, on `0a827f9` |
| Acknowledgment to commit release, uncontended | at most 6 cycles | 6 cycles | `signoff --only bench`, top, on `0a827f9` |
| Rate against `WQ_DEPTH` 1 to 4 | rate independent of the depth | 63.48 B/cycle, 2.000 grants and 5 cycles at each depth, before the registered crossbar inputs; not run since | bench on copies with `WQ_DEPTH` changed (crossbar rework) |
| Tail-LSN loop | two cycles | two cycles by construction; modelled in the tail-loop model | `make model` |
| Mutants, all and control (lane) | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 19 of 20 (95%) | `signoff --only lock,design,bench,mutants` on `b1243e1` (testbench with assertions held until reset) |
| Mutants, all and control (top) | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 17 of 20 (85%) | `signoff --only lock,design,bench,mutants` on `0a827f9` |
| Coverage, lines and branches | 90% each | top 99.0% and 96.1%, lane 100% and 100%, before the release port stage | `signoff --only coverage` on the RTL of `394cd90` |
| MBIST on all 36 SRAMs | pass on the final netlist | passes on the RTL with the project's SRAM models; not run on a netlist | bench run `mbist` |
| Lane cells after synthesis | 44,000 planned (66,000 at 1.5x) | 51,110 | `signoff --only lock,size`, lane |
| Top cells after synthesis | 34,000 planned (51,000 at 1.5x) | 46,439 (one crossbar arbiter, design review E7) | `signoff --only lock,size`, top, on `0a827f9` |
| Lane setup WNS at SS | no worse than -47 ps at placement | 5.8 ps after the clock tree and -28.3 ps at global route (`lane_route_10`); routed -80.1 ps on 159 endpoints in `u_done` on the earlier netlist (`lane_route_09`, `lane_signoff_01`) | `lane_route_10`, `lane_signoff_01` |
| Top setup WNS at SS, placed | no worse than -47 ps at placement | -437.0 ps after detailed placement (ideal clocks, TNS -47,276 ps), **missed**: the flush gather's lane register into the flush sequencer across the crossbar region; the crossbar itself -161.6 ps, the tail loop, commit FIFO and release pass; FF setup passes | `wla_top_place_19` on the RTL of `0a827f9` |
| Lane utilization | 53% | 53% after placement | `lane_place_05` (same die) |
| SLVT share per level | at most 28% | lane 0%, top 0% (both map to LVT and RVT) | `lane_place_05`, `wla_top_place_09` |
| Hold at FF and SS | no violation | lane -23.5 ps at SS and -17.0 ps at FF at global route (`lane_route_10`); -17.4 and -11.5 ps on 10 crossbar inputs routed on the earlier netlist (`lane_signoff_01`), **missed**; top not judged | `lane_route_10`, `lane_signoff_01` |
| Core clock skew across the hierarchy | at most 100 ps | 105.5 ps at SS and 116.0 ps at FF with the top's trunk, before repair and routing, **missed** (the lane's own tree spans 115 ps at FF); the stock tree builder gave 200 to 500 ps | `top_cts_02`, `top_cts_01` |
| Static IR drop at virus power, top and lane | 1.7% and 0.7% | lane passes in sign-off, fed at the top's M7 landing points (36.0 mW); top not run | `lane_signoff_01` |
| Routing, DRC, LVS, antennas | clean | lane: routing, LVS (traced, the kit has no deck) and DRC pass in sign-off; slew over 200 ps on 390 pins; top not routed | `lane_signoff_01` |
| Four-state outputs after reset | none unknown | pass on the RTL, the synthesized top and both synthesized netlists | `make check-fourstate-rtl` and the netlist targets |

`WQ_DEPTH` is 2. The crossbar's credits cover every unit in flight in its five-cycle loop plus `WQ_DEPTH` stripes of queue, so the depth sets only how many bank conflicts a lane absorbs. The lane die is 262.0 x 139.32 um, with the SRAM row 8.64 um north of the centre, and the top outline 1,088.0 x 214.38 um (aspect ratio 5.08) with a 72.9 um band, as derived in `flow/wla_lane/macros.tcl` and `flow/wla_top/floorplan.tcl`. These are trial figures; the RTL is not frozen.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference-model self-test, the bench and mutants of both levels under `signoff`, the lane flow through global placement with its constraint, macro and supply checks, the floorplan rules, and `signoff run --early` on both levels.

| Command | What it does |
|---|---|
| `make ci` | The CI checks above |
| `make bench-top`, `make bench-lane` | `signoff run --only lock,design,bench` on one level |
| `make model` | The two Murphi protocol models with rumur (outside CI, about 4 minutes) |
| `make lane-synth`, `lane-floorplan`, `lane-place` | Lane flow stages; each reruns only when the content of its inputs changes |
| `make lane-cts`, `lane-global-route`, `lane-route`, `lane-final` | Lane clock tree, routing and finishing |
| `make lane-views`, `lane-views-final` | Lane abstract and timing views for the top, from the clock-tree or the final database |
| `make lane-scan-check`, `lane-scan-check-fault` | Shift through every lane chain, and the same on a broken copy, which must fail |
| `make top-synth`, `top-floorplan`, `top-place`, `top-detail-place`, `top-report` | Top flow stages |
| `make top-cts`, `top-global-route`, `top-route` | Top clock tree and routing (written, not yet run through) |
| `make checks`, `make check-selftest` | The project's own checks (SLVT share, utilization, flat skew and timing, four-state), and each on its bad input |

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its asap7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and rumur (Debian package) for `make model`. Make `build/` a link to a folder with room for the flow databases, for example under `/var/cache`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench and the project's SRAM and clock-gate simulation models |
| `model/` | Python reference model and the Murphi protocol models |
| `doc/` | The plan, the interface, the lane boundary, integration notes, the protocol model and the design review (reStructuredText) |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts by level, and the shared synthesis and scan scripts |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions for `signoff` |
| `runs/` | Run table, run records and layout pictures |
| `scripts/` | CI and own checks |

## Closed and open

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/partition.rst`, `doc/integration.rst`) and the design review table (`doc/design_review.rst`).
- The protocol models (`doc/protocol_model.rst`, `make model`, about 4 minutes).
- Full RTL of both levels with all 36 SRAMs, the reference model and the testbench. The top's crossbar has one arbiter at the band's centre, which registers every request (design review R1 and E7), the crossbar's credits cover its loop so that `WQ_DEPTH` no longer sets the rate, and the top fits its cell ceiling.
- Scan: eight chains a lane stitched by location with a shift check that fails on a broken chain; the top's segments joined behind the lanes with lockup latches.
- The project's own checks in `make checks`, each seen to fail on its bad input.
- The crossbar inputs land on flops at the lane pins and `xbo_ready` is registered in the lane, so every band port is registered at the lane boundary (75% of the period outside for `xbi_*`).
- Lane routability: crossbar pins by position, a chained flush read and the SRAM row moved north take global routing from overflow to none (`lane_route_04` to `lane_route_06`).
- Top placement: the crossbar and the tail loop stand in exclusive regions at the centre, the arbiter is packed at the middle of its region, and small groups (MBIST copies, release stages, the commit FIFO's input stage) are held where their wires end (`flow/wla_top/held_cells.tcl`, `wla_top_place_14` to `wla_top_place_19`). The reservation unit, sealer and arbiter have shallower logic in the same cycles, and the commit entries take a register stage before the FIFO.
- The release is split into the band's unit and a port stage at the `rel_*` pins, joined by a credit loop, so every wire down the channel starts at a register and ends at a register input; the release takes 6 cycles and the band side passes with 219.9 ps to spare (`wla_top_place_12`, bench).
- Each crossbar source bus is driven straight from the head register of its holding FIFO (design review E5, 196 ps gained on the crossing path in `wla_top_place_12`).
- The final netlist's register names follow the RTL (register arrays mapped before synthesis) and the bench's assertions wait for the first core reset; on the earlier routed netlists all 24 gate-level runs pass in a trial, and the new lane synthesis passes the rtl check in a trial.
- Lane scan chains start and end at the flops nearest their pins, and the lane's input port paths get hold pads after the tree (`lane_route_08`). Global routing keeps the lane's clock on M4 and M5 and repairs hold with the hold cells (`lane_route_09`).
- CI runs the function steps beside the flow steps; on a clean clone of `a7902e3` with an empty HOME it passed all 8 steps in about 45 minutes at 6 and 2 threads.

Open, with the next work:
- Top timing at detailed placement (-437.0 ps, TNS -47,276 ps, `wla_top_place_19`): the flush sequencer must stand beside the gather's output stage under the crossbar region, the destination selects reach lane 3's pins at -161.6 ps and the gather slots take lane 3's flush links at -119.6 ps.
- The band's capacity with the crossbar at the centre is not measured: a global route of `wla_top_place_16` was stopped unfinished after 2 h 20 min (design review E6).
- The lane rebuilt from the current RTL and flow stands at global route with no overflow (`lane_route_10`); its detailed route was ended by the kernel for memory while a second detailed route ran beside it, so the two must run one at a time. `make lane-route` resumes from the global route (about 3 h 40 min at 8 threads in `lane_route_09`). Then the lane needs its ECO stage (slew, setup, hold, port buffers on `scan_out`) and a full sign-off run with `--record`.
- The top's clock trunk balances the hierarchy to 105.5 ps at SS before repair (`top_cts_02`); its repair stage has not completed, and the `scan_en` tree must come first. The top has no GDS or sign-off run; `signoff/pending` lists each miss.
- Surviving mutants and the tests they need are listed in `doc/verification.rst`. The broken-SRAM fault is listed in `signoff/wla_top.toml` and has been run by hand only.
