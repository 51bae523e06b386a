# Nontronite-WLA

Nontronite-WLA is the write-ahead-log assembler of a database offload accelerator. Four lanes take log records from the host DMA complex over 128-bit AXI4-Stream, frame each record with a header and a CRC32C trailer, and write it into a 128 KB log buffer at an LSN that the top grants. The top seals the log into segments of up to 8 KB, streams them to the storage engine over a 512-bit AXI4-Stream egress, and releases each commit tag once the storage engine has acknowledged every segment up to that record. It is implemented in ASAP7 at 1.06 GHz as four hardened lane partitions (`wla_lane`, eight 256x128 SRAMs each) and a top (`wla_top`, four 256x64 SRAMs).

![placed top](runs/wla_top_place.png)

**Status: not signed off.** RTL, testbench and protocol models are complete and pass, and both levels fit their cell ceilings in sign-off's size check. The lane is routed from the current RTL and flow with no violations and has a GDS (`lane_route_11`). Its full sign-off run (`lane_signoff_02`) passes every check except slack, clocks and electrical, which stay open in `signoff/pending` for the lane's ECO stage. The top's band was too thin for the nets that cross it; it is now 99.9 um high in a 1,208.0 x 241.38 um outline, where a global route of the placed top leaves 260 of overflow (`wla_top_grt_03`). The top is placed but misses setup, and it has no clock tree, routing, GDS or sign-off run yet.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). Layout figures of the lane come from `lane_route_11` and `lane_signoff_02` (commit `f2b4a91`, RTL of `0a827f9`), and the top's placement figures from `wla_top_place_20` to `wla_top_place_23` (commits `bbaa12f` and `48d4625`). The design is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Flush rate, power-virus workload | at least 60 B/cycle | 63.43 B/cycle | `signoff --only bench`, top, on `0a827f9` |
| Grants, 32-byte records from an odd unit | at least 1.9 a cycle | 2.000 a cycle | `signoff --only bench`, top, on `0a827f9` |
| Acknowledgment to commit release, uncontended | at most 6 cycles | 6 cycles | `signoff --only bench`, top, on `0a827f9` |
| Rate against `WQ_DEPTH` 1 to 4 | rate independent of the depth | 63.48 B/cycle, 2.000 grants and 5 cycles at each depth, before the registered crossbar inputs; not run since | bench on copies with `WQ_DEPTH` changed (crossbar rework) |
| Tail-LSN loop | two cycles | two cycles by construction; modelled in the tail-loop model | `make model` |
| Mutants, all and control (lane) | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 19 of 20 (95%) | `signoff --only lock,design,bench,mutants` on `b1243e1` (testbench with assertions held until reset) |
| Mutants, all and control (top) | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 17 of 20 (85%) | `signoff --only lock,design,bench,mutants` on `0a827f9` |
| Coverage, lines and branches | 90% each | top 99.2% (1,493 of 1,505 lines) and 96.4% (619 of 642 branches), lane 100% (345 lines) and 100% (129 branches); in CI | `cov_top` and `cov_lane` (`signoff --only coverage -j 2`, 217 s and 197 s) on the RTL of `0a827f9`, and `ci_02` |
| MBIST on all 36 SRAMs | pass on the final netlist | passes on the RTL with the project's SRAM models, and in the gate-level runs with the lane's final netlist in all four lane places (`lane_signoff_02`); the top has no final netlist yet | bench run `mbist`, `lane_signoff_02` |
| Lane cells after synthesis | 44,000 planned (66,000 at 1.5x) | 51,166 | `lane_signoff_02` (size check) |
| Top cells after synthesis | 34,000 planned (51,000 at 1.5x) | 46,439 (one crossbar arbiter, design review E7) | `signoff --only lock,size`, top, on `0a827f9` |
| Lane setup WNS at SS | no worse than -47 ps at placement; 0 at sign-off | routed -40.1 ps on 90 of 24,579 endpoints in `u_done`, open for the ECO stage | `lane_route_11`, `lane_signoff_02` |
| Top setup WNS at SS, placed | no worse than -47 ps at placement | -160.4 ps in the 72.9 um band (`wla_top_place_20`, TNS -14,600 ps); in the 99.9 um band -209.1 ps (`wla_top_place_22`) and -362.5 ps (`wla_top_place_23`, the flush sequencer's length queue apart from its pointers), **missed**; after the clock tree and repair -219.3 ps on 2,435 endpoints (`wla_top_cts_04`) | `wla_top_place_20` to `wla_top_place_23` |
| Lane utilization | 53% | 53% after placement | `lane_place_05` (same die) |
| Lane equivalence, RTL against final netlist, gate-level bench | pass | pass (33 of 36,669 compare points on random cycles) and 24 gate-level runs pass | `lane_signoff_02` |
| Band capacity of the top (design review E6) | routable | 260 of overflow after eight rounds, all in the release channel, 3,815 nets across the centre at 81% of the band's tracks | `wla_top_grt_03` |
| SLVT share per level | at most 28% | lane 0%, top 0% (both map to LVT and RVT) | `lane_place_05`, `wla_top_place_09` |
| Hold at FF and SS | no violation | lane -16.3 ps at SS, -13.6 ps at FF and -16.1 ps at TT on 15 to 20 crossbar inputs, **missed**; top -25.1 ps at FF after repair, at a lane's record input (`wla_top_cts_04`) | `lane_signoff_02` |
| Core clock skew across the hierarchy | at most 100 ps | 105.5 ps at SS and 116.0 ps at FF with the top's trunk, before repair and routing, **missed** (the lane's own tree spans 115 ps at FF); the stock tree builder gave 200 to 500 ps | `top_cts_02`, `top_cts_01` |
| Static IR drop at virus power, top and lane | 1.7% and 0.7% | lane 0.54% (VDD) and 0.30% (VSS), fed at the top's 624 M7 landing points a rail (36.07 mW, SRAM power an estimate); top not run | `lane_signoff_02` |
| Routing, DRC, LVS, antennas | clean | lane: routing, LVS (traced, the kit has no deck) and DRC pass; data slew over 200 ps on 323 pins at SS, `scan_out` without port buffers, **missed**; top: global route study leaves 260 of overflow in the 99.9 um band, not routed | `lane_signoff_02`, `wla_top_grt_03` |
| Four-state outputs after reset | none unknown | pass on the RTL, the synthesized top and both current synthesized netlists | `make check-fourstate-rtl`, `check-fourstate-top-netlist`, `check-fourstate-both-netlists` |

`WQ_DEPTH` is 2. The crossbar's credits cover every unit in flight in its five-cycle loop plus `WQ_DEPTH` stripes of queue, so the depth sets only how many bank conflicts a lane absorbs. The lane die is 262.0 x 139.32 um, with the SRAM row 8.64 um north of the centre, and the top outline 1,208.0 x 241.38 um (aspect ratio 5.00) with a 99.9 um band, as derived in `flow/wla_lane/macros.tcl` and `flow/wla_top/floorplan.tcl`. These are trial figures; the RTL is not frozen.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference-model self-test, the bench, mutants and coverage of both levels under `signoff`, the lane flow through detailed placement with its constraint, macro and supply checks and the floorplan rules, the top's synthesis, and `signoff run --early` on the placed lane and on the top's netlist. CI's top netlist is synthesized against views of the placed lane (`make lane-views-placed`, written to `build/wla_lane/abstract_placed`), and the top's early check reads the same views (`-D lane_views=...`), so CI needs neither the lane's clock tree nor its routing. These views carry the unbuffered clock net of the placed lane, so they serve synthesis and the constraint checks but not timing. The full flow builds the top on the routed lane's views.

The function runs go beside the flow at a lower priority. `JOBS` sets the threads for the whole run (by default all of the machine's), and the top's function run takes three quarters of them. On 4 threads and the tree of `a03ef1d`, CI passed in 2,030 s (`ci_02`), against 2,744 s for the previous arrangement, which built the lane's clock tree for the top's views and ran no coverage (`ci_01`). On 4 threads the function runs (2,030 s and 1,939 s) now take as long as the flow chain from the lane's synthesis to the top's early check (1,750 s). On a larger machine that chain sets the time, and half of it is two lane stages: global placement (367 s) and `repair_design` after scan stitching (524 s, on one thread).

| Command | What it does |
|---|---|
| `make ci` | The CI checks above; `JOBS=N` sets the threads |
| `make bench-top`, `make bench-lane` | `signoff run --only lock,design,bench` on one level |
| `make coverage-top`, `make coverage-lane` | `signoff run --only coverage` on one level |
| `make model` | The two Murphi protocol models with rumur (outside CI, about 4 minutes) |
| `make lane-synth`, `lane-floorplan`, `lane-place` | Lane flow stages; each reruns only when the content of its inputs changes |
| `make lane-cts`, `lane-global-route`, `lane-route`, `lane-final` | Lane clock tree, routing and finishing |
| `make lane-views`, `lane-views-final` | Lane abstract and timing views for the top, from the clock-tree or the final database |
| `make lane-views-placed` | The same views from the placed lane, in their own folder, for CI's top synthesis |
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
- The lane is routed from the current RTL and flow with no violations (`lane_route_11`), and its sign-off run passes the rtl, gate-level, corner, equivalence, LVS, DRC, IR, routing, crossing and mutant checks (`lane_signoff_02`, figures in `runs/signoff.csv`). Its views for the top are written from the routed database, one corner a session. The scan shift check passes on the final netlist.
- The top's band is sized from a global route: 99.9 um in a 1,208.0 x 241.38 um 5:1 outline, where the placed top leaves 260 of overflow against 62,313 in the 72.9 um band (`wla_top_grt_02`, `wla_top_grt_03`, design review E6).
- The flow times `scan_en` and `test_mode` against one shift period, so that timing-driven placement no longer follows the scan-enable net (`wla_top_place_20`).
- Lane scan chains start and end at the flops nearest their pins, and the lane's input port paths get hold pads after the tree (`lane_route_08`). Global routing keeps the lane's clock on M4 and M5 and repairs hold with the hold cells (`lane_route_09`).
- CI runs the function steps beside the flow steps. Its last run on `d4417b5` passed in 3,136 s (52 minutes), above the 20 minutes aimed at. By the stage logs of local runs, the lane flow through its clock tree, which the top's synthesis waits for, takes about 33 minutes of it.

Open, with the next work:
- Top timing at detailed placement in the new band (`wla_top_place_23`, -362.5 ps): the flush sequencer's segment length queue now joins its pointers in the held block, and the scoreboard and release paths, which move by more than 100 ps between runs, need a hold of their own. The crossbar paths into the lanes read 130 to 160 ps short before repair.
- The top's clock tree and repair complete on `wla_top_place_23` with setup at -219.3 ps (SS, 2,435 endpoints) and hold at -25.1 ps (FF) (`wla_top_cts_04`). The flow's global route after the tree was stopped in round 6 of 60 (`wla_top_grt_04`): the trunk script copies the flush gather's 32 slot clock gates up to seven times each, and their trees pile onto M6, the only horizontal layer that clock nets may use. The top has no routed database, GDS or sign-off run.
- The lane's ECO stage (slew on the `scan_en` tree and the framer's gated clocks, `scan_out` port buffers, setup in `u_done`, hold on `xbi_row`, five port registers' skew) is not landed. Trials on the earlier routed lane stopped on pin-access errors (DRT-1231) in the incremental route, and the rerun grew into a near-full detailed route. `signoff/pending` lists each miss with its figure.
- The top still reads the lane's views after its clock tree; a top built on the routed lane's views starts again from synthesis.
- Core clock skew across the hierarchy was last read before repair and routing (105.5 ps at SS, `top_cts_02`).
- CI takes 52 minutes against the 20 aimed at.
- Surviving mutants and the tests they need are listed in `doc/verification.rst`. The broken-SRAM fault is listed in `signoff/wla_top.toml` and has been run by hand only.
