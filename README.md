# Nontronite-WLA

Nontronite-WLA is the write-ahead-log assembler of a database offload accelerator. Four lanes take log records from the host DMA complex over 128-bit AXI4-Stream, frame each record with a header and a CRC32C trailer, and write it into a 128 KB log buffer at an LSN that the top grants. The top seals the log into segments of up to 8 KB, streams them to the storage engine over a 512-bit AXI4-Stream egress, and releases each commit tag once the storage engine has acknowledged every segment up to that record. It is implemented in ASAP7 at 1.06 GHz as four hardened lane partitions (`wla_lane`, eight 256x128 SRAMs each) and a top (`wla_top`, four 256x64 SRAMs).

![placed top](runs/wla_top_place.png)

**Status: not signed off.** RTL, testbench and protocol models are complete and pass, and both levels fit their cell ceilings in sign-off's size check. The lane has been routed with no violations and has a GDS (`lane_route_11`, RTL of `0a827f9`), and its full sign-off run (`lane_signoff_02`) passes every check except slack, clocks and electrical. Changes for those misses (a one-hot snapshot select, test-enable trees, split clock leaves, port hold pads) are in the current RTL and flow and have been run to global route only (`lane_route_12`). The lane now has a testbench of its own beside the top's. The top is built on the routed lane's views in a 99.9 um band of a 1,208.0 x 241.38 um outline. Its global route after the clock tree ends with no overflow (`wla_top_grt_06`), but its detailed route was stopped with 3,753 violations left, nearly all in the crossbar's arbiter block (`wla_top_route_01`), so the top has no GDS or full sign-off run yet. With shallower flush and release control and the arbiter spread over twice the width, the top placed at -294.8 ps, set by the crossbar's destination select into lane 0 (`wla_top_place_29`), and at -223.1 ps once that select was split into four registers, now set by the arbiter's own paths (`wla_top_place_30`). The RTL was frozen at `0a827f9` and has changed since only for reasons from the runs, stated in each commit.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). Layout figures of the lane come from `lane_route_11` and `lane_signoff_02` (commit `f2b4a91`, RTL of `0a827f9`), and from `lane_route_12` at global route (commit `6495e9a`). The top's figures come from `wla_top_cts_06`, `wla_top_grt_06` and `wla_top_route_01` (commits `938ce5a` and `95b6f4e`, RTL of `0a827f9`, built on the views of `lane_route_11`), from the trial placements `wla_top_place_26` to `wla_top_place_28`, from `wla_top_place_29` and `wla_top_cts_07` (commit `28d0c69`), and from `wla_top_place_30` and `wla_top_cts_08` (commit `e35a71b`), with earlier runs named where they are cited. The design is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Flush rate, power-virus workload | at least 60 B/cycle | 63.43 B/cycle | `signoff --only bench`, top, on `0a827f9` and again on `ef5538a` |
| Grants, 32-byte records from an odd unit | at least 1.9 a cycle | 2.000 a cycle | `signoff --only bench`, top, on `0a827f9` and again on `ef5538a` |
| Acknowledgment to commit release, uncontended | at most 6 cycles | 6 cycles | `signoff --only bench`, top, on `0a827f9` and again on `ef5538a` |
| Rate against `WQ_DEPTH` 1 to 4 | rate independent of the depth | 63.48 B/cycle, 2.000 grants and 5 cycles at each depth, before the registered crossbar inputs; not run since | bench on copies with `WQ_DEPTH` changed (crossbar rework) |
| Tail-LSN loop | two cycles | two cycles by construction; modelled in the tail-loop model | `make model` |
| Mutants, all and control (lane) | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 19 of 20 (95%) with the lane's own testbench; 22 of 30 (73.3%) with the top's bench alone, which is what a release counts, **missed** there | `mut_lane_02` (`signoff --only lock,design,bench,mutants` on the tree of `6def07a`), CI on `034eef1` |
| Mutants, all and control (top) | 26 of 30, 14 of 20 | 27 of 30 (90%), 17 of 20 (85%) | `ci_04` on `710b38f` |
| Coverage, lines and branches | 90% each | top 99.5% and 96.7%, lane 100% and 100%; in CI | `ci_04` on `710b38f` |
| MBIST on all 36 SRAMs | pass on the final netlist | passes on the RTL with the project's SRAM models, and in the gate-level runs with the lane's final netlist in all four lane places (`lane_signoff_02`); the top has no final netlist yet | bench run `mbist`, `lane_signoff_02` |
| Lane cells after synthesis | 44,000 planned (66,000 at 1.5x) | 51,166 | `lane_signoff_02` (size check) |
| Top cells after synthesis | 34,000 planned (51,000 at 1.5x) | 46,439 (one crossbar arbiter, design review E7) | `signoff --only lock,size`, top, on `0a827f9` |
| Lane setup WNS at SS | no worse than -47 ps at placement; 0 at sign-off | routed -40.1 ps on 90 of 24,579 endpoints in `u_done` (`lane_signoff_02`); with the one-hot snapshot select -28.5 ps at global route on the flush read link, not routed | `lane_route_11`, `lane_signoff_02`, `lane_route_12` |
| Top setup WNS at SS, placed | no worse than -47 ps at placement | -132.1 ps (TNS -17,524 ps) on the flush sequencer and the release into the commit FIFO with the RTL of `0a827f9`, **missed**, and -199.7 ps after the clock tree and repair; with the shallower flush and release control these paths pass at placement, and the crossbar's destination select into lane 0 sets -151.5 ps in a trial and -294.8 ps with the arbiter spread (TNS -86,935 ps; -330.3 ps after the tree); with four select registers -223.1 ps (TNS -41,989 ps) on the arbiter's own paths, and -262.7 ps (TNS -88,271 ps) after the tree, **missed** | `wla_top_cts_06`, `wla_top_place_28` to `wla_top_place_30`, `wla_top_cts_07`, `wla_top_cts_08` |
| Lane utilization | 53% | 53% after placement | `lane_place_05` (same die) |
| Lane equivalence, RTL against final netlist, gate-level bench | pass | pass (33 of 36,669 compare points on random cycles) and 24 gate-level runs pass | `lane_signoff_02` |
| Band capacity of the top (design review E6) | routable | global route after the tree: no overflow with 10% of M4 and M6 kept as margin, against 3,584 with the platform's 25% (`wla_top_grt_05`); the detailed route was stopped with 3,753 violations in the arbiter block, **open** | `wla_top_grt_06`, `wla_top_route_01` |
| SLVT share per level | at most 28% | lane 0%, top 0% (both map to LVT and RVT) | `lane_place_05`, `wla_top_place_09` |
| Hold at FF and SS | no violation | lane -16.3 ps at SS, -13.6 ps at FF and -16.1 ps at TT on 15 to 20 crossbar inputs, **missed**; top met in the flow after the tree's repair, 4.0 ps at SS and 5.2 ps at FF (9.6 and 2.5 ps with the current RTL, `wla_top_cts_08`), and -57.1 / -58.7 ps on global-route parasitics without the repair after global routing, not yet judged by sign-off | `lane_signoff_02`, `wla_top_cts_06`, `wla_top_grt_06` |
| Core clock skew across the hierarchy | at most 100 ps | 105.5 ps at SS and 116.0 ps at FF with the top's trunk, before repair and routing, **missed** (the lane's own tree spans 115 ps at FF); the stock tree builder gave 200 to 500 ps | `top_cts_02`, `top_cts_01` |
| Static IR drop at virus power, top and lane | 1.7% and 0.7% | lane 0.54% (VDD) and 0.30% (VSS), fed at the top's 624 M7 landing points a rail (36.07 mW, SRAM power an estimate), maps in `runs/lane_ir_VDD.png` and `runs/lane_ir_VSS.png` (`make ir-maps-lane`); top not run | `lane_signoff_02` |
| Routing, DRC, LVS, antennas | clean | lane: routing, LVS (traced, the kit has no deck) and DRC pass; data slew over 200 ps on 323 pins at SS, `scan_out` without port buffers, **missed**; top: detailed route stopped with 3,753 violations (`wla_top_route_01`) | `lane_signoff_02` |
| Four-state outputs after reset | none unknown | pass on the RTL, the synthesized top and both current synthesized netlists | `make check-fourstate-rtl`, `check-fourstate-top-netlist`, `check-fourstate-both-netlists` |

`WQ_DEPTH` is 2. The crossbar's credits cover every unit in flight in its five-cycle loop plus `WQ_DEPTH` stripes of queue, so the depth sets only how many bank conflicts a lane absorbs. The lane die is 262.0 x 139.32 um, with the SRAM row 8.64 um north of the centre, and the top outline 1,208.0 x 241.38 um (aspect ratio 5.00) with a 99.9 um band, as derived in `flow/wla_lane/macros.tcl` and `flow/wla_top/floorplan.tcl`. The lane die is 36,502 um2 and the top outline 291,587 um2 (`lane_route_11`, `wla_top_place_25`).

**RTL freeze.** The RTL was frozen at commit `0a827f9`. Since then an RTL change needs a reason from a report, a review or a failing test, stated in its commit. Two changes followed, both from timing reports: the lane's done tracker selects its snapshots with a one-hot pointer (`6495e9a`, from `lane_signoff_02`), and the top's flush sequencer, commit FIFO, release, flush gather and arbiter form their next state ahead of the late select (`ef5538a`, from `wla_top_place_25`). Both keep the cycle behaviour, and the bench passes with the same figures. Coverage of lines and branches runs in CI from the freeze on.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference-model self-test, the bench, mutants and coverage of both levels under `signoff`, the lane flow through detailed placement with its constraint, macro and supply checks and the floorplan rules, the top's synthesis, and `signoff run --early` on the placed lane and on the top's netlist. CI's top netlist is synthesized against views of the placed lane (`make lane-views-placed`, written to `build/wla_lane/abstract_placed`), and the top's early check reads the same views (`-D lane_views=...`), so CI needs neither the lane's clock tree nor its routing. These views carry the unbuffered clock net of the placed lane, so they serve synthesis and the constraint checks but not timing. The full flow builds the top on the routed lane's views.

The function runs go beside the flow at a lower priority. `JOBS` sets the threads for the whole run (by default all of the machine's), and the top's function run takes three quarters of them. On 4 threads and the tree of `710b38f`, CI passed in 1,829 s (`ci_04`), against 2,197 s for `ci_03` and 2,744 s for `ci_01`. The flow chain from the lane's synthesis to the top's early check takes about 1,650 s, and the function runs set the time: 1,599 s for the top and 1,827 s for the lane, whose mutants also run the lane's own testbench.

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
| `make top-scan-check`, `top-scan-check-fault` | Shift through the top's eight chains (four lanes, then the top's own flops) in Verilator, and the same with chain 0 broken, which must fail on chain 0 |
| `make lane-eco-repair`, `lane-eco` | The lane's ECO stage on the routed lane (not landed, see below) |
| `make top-eco-repair`, `top-eco` | The top's ECO stage on the routed top (trial on the global route only, see below) |
| `make top-synth`, `top-floorplan`, `top-place`, `top-detail-place`, `top-report` | Top flow stages |
| `make top-cts`, `top-global-route`, `top-route`, `top-final` | Top clock tree, routing, and the final database with its parasitics and the merged layout |
| `make top-bump-sources` | Copy the floorplan's bump feed points into `signoff/wla_top_bumps.toml` |
| `make ir-maps-lane`, `ir-maps-top` | Supply-drop maps of each rail from a sign-off run, into `runs/` |
| `make checks`, `make check-selftest` | The project's own checks (SLVT share, utilization, flat skew and timing, four-state), and each on its bad input |

The flow stages of each level run on eight threads (`WLA_THREADS` for the lane, `TOP_THREADS` for the top), and results repeat at a fixed count.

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
- Scan: eight chains a lane stitched by location with a shift check that fails on a broken chain; the top's segments joined behind the lanes with lockup latches. The top's shift check passes on all eight chains (7,572 to 7,574 cycles) of a netlist written from the top after its clock tree, and fails on chain 0 alone when that chain is broken (452 s each). That netlist needed the lane's scan-out nets renamed by hand, which the stitch now does itself for the next top run.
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
- CI runs the function steps, coverage included, beside the flow steps, and synthesizes the top against views of the placed lane. On 4 threads it passed in 2,030 s (`ci_02`) against 2,744 s before (`ci_01`).
- RTL freeze at `0a827f9`, with coverage in CI.
- The top is built on the routed lane's views (`make top-synth` follows `lane-views-final`), and its clock trees go without the non-default rule and may use M4. That took the global route after the tree from 324,754 of overflow on the gather's clock nets (`wla_top_grt_04`) to 3,584 in one column (`wla_top_grt_05`). Hold after the tree's repair is met at both corners in the flow (`wla_top_cts_05`).
- The top's crossings (the TAP's MBIST handshake and done, both reset synchronizers, the TAP reset, the MBIST results into the TAP) are listed in the top's sign-off settings (`signoff/wla_top_common.toml`), with `cfg_clk` and `core_clk` related; sign-off's crossings check passes 11 of 11 items on the top after its clock tree.
- The top's global route after the tree ends with no overflow in 37 minutes, with 10% of M4 and M6 kept as the router's margin instead of 25% (`wla_top_grt_06`).
- Test enables are built as buffer trees by position at the scan stitch of both levels (`flow/common/enable_tree.tcl`). `repair_design` had made the top's `scan_en` a chain of about 120 buffers, 6.4 ns long on global-route parasitics (`wla_top_grt_06`), and the lane's detailed placement after the stitch fell from 13.7 minutes to 51 s (`lane_route_12`).
- The lane has a testbench of its own (`tb/wla_lane_tb.sv`), which drives one lane at its ports and checks each `res_done` against the acknowledgments of its record's units, within the bound that the lane boundary's specification now states, and the MBIST fail flags. It runs beside the top's bench in the lane's sign-off settings.
- The hold pads of the tree stage are kept by the later repairs (`insert_buffer` returns a name with a number appended, so the pads had never been set dont_touch).

Open, with the next work:
- Top routing: the detailed route of `wla_top_grt_06` was stopped after seven passes with 3,753 violations, nearly all in the crossbar's arbiter block, which was packed at half density into 30 um (`wla_top_route_01`). The block is now 60 um wide at a quarter density. The global route of that placement held about 1,450 of overflow in its fifth round, at the west edge of the crossbar region, near x 690 um and in the release channel, and was stopped when the destination select changed (`wla_top_place_29`). The top has no GDS or full sign-off run yet.
- Top timing: with the shallower control the flush and release paths pass at placement, and the crossbar paths between lane 0's pins and the crossbar region at the centre set -151.5 to -294.8 ps, varying from run to run with the same crossbar RTL (`wla_top_place_28`, `wla_top_place_29`). About half of the worst path was the destination select's own buffer tree, and four select registers (`35a9b1e`) took the placed top to -223.1 ps, where the arbiter's paths from lane 3's requests into its source entries, spread over the wider block, and the commit FIFO's bank heads set it (`wla_top_place_30`). After the tree, repair stopped about 200 ps short on the crossbar paths, whose registers at the far ends are clocked up to 125 ps after the balance target (`wla_top_cts_06`). On global-route parasitics without the repair after global routing, x1 gates drive 25 to 36 fF and the top reads -418 ps on functional endpoints (`wla_top_grt_06`).
- The top's ECO stage (`make top-eco-repair`, `top-eco`) is written and has run as a trial on the global route only: slew misses from 707 to 13 and hold +22.8 ps at SS, with setup at about -270 ps once every net is judged on its global route (`wla_top_eco_01`).
- The lane's ECO stage (`make lane-eco-repair`, `lane-eco`) places its buffers at their load groups and fails on long wires, and on `lane_route_11` it stops on one setup-repair buffer and 45 changed nets that the incremental global route takes a long way round (`lane_eco_03`). Its earlier route (`lane_eco_02`) read setup -726.4 ps at sign-off from buffers 45 to 125 um from their loads. The lane's own flow changes (`lane_route_12`) meet hold at SS at global route but leave -13.1 ps at FF, a test-enable slew of 363 ps and SRAM clock-pin slews up to 343 ps from their ICGx1 gates. A trial that split the enable groups at the SRAMs and sized the SRAM clock gates brought those slews to 249 and 89 ps, but setup fell to -77.8 ps and FF hold to -27.4 ps for causes not yet traced, and was not taken into the flow (`lane_route_13`). The lane's detailed route waits for these.
- Core clock skew across the hierarchy was last read before repair and routing (105.5 ps at SS, `top_cts_02`).
- CI takes 30 minutes on 4 threads against the 20 aimed at (`ci_04`). The lane's placement chain is 500 s shorter with the test-enable trees, and the function runs (bench, mutants and coverage, 1,599 s for the top and 1,827 s for the lane with its own testbench) now set the time.
- The lane's mutant check passes with the lane's own testbench (28 of 30 and 19 of 20 in CI on `03adce2`, which failed only because the pending list still held the row for this check; the row is gone), but sign-off counts only the top's bench at a release, where the lane catches 22 of 30: the done tracker's target bits cannot be reached through the top's ports. Surviving mutants and the tests they need are listed in `doc/verification.rst`. The broken-SRAM fault is listed in the top's sign-off settings and has been run by hand only.
