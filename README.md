# Nontronite-WLA

Nontronite-WLA is the write-ahead-log assembler of a database offload accelerator. Four lanes take log records from the host DMA complex over 128-bit AXI4-Stream, frame each record with a header and a CRC32C trailer, and write it into a 128 KB log buffer at an LSN that the top grants. The top seals the log into segments of up to 8 KB, streams them to the storage engine over a 512-bit AXI4-Stream egress, and releases each commit tag once the storage engine has acknowledged every segment up to that record. It is implemented in ASAP7 at 1.06 GHz as four hardened lane partitions (`wla_lane`, eight 256x128 SRAMs each) and a top (`wla_top`, four 256x64 SRAMs).

![routed top](runs/wla_top_final.png)

**Status: not signed off.** RTL, testbench and protocol models are complete and pass. The RTL was changed after the first layout for six faults that directed runs found (design review V1 to V6): every port that accepts a transfer closes at the fall of its domain's reset, `CTRL.ENABLE` = 0 lets every taken record finish, MBIST starts only on a drained block, commit tags any distance behind the watermark are released, the undone tracker handles a record exactly 128 KB below the tail, and the TAP captures a whole MBIST result. The core-side ports now take their reset through a copy beside their pins (`54083a9`), so that no port path starts at the reset synchronizer or crosses a lane. The bench passes with the same figures (63.43 B/cycle, 2.000 grants, 6 cycles) and has a run for each fault. Its inputs reach the DUT 100 ps after it drives them (`14a6669`): driven in the time step of the clock edge, they had let the top's zero-delay netlist take a read's handshake and its address on different edges, which failed every gate-level run; the gate-level runs now pass all 12 test groups on the top's synthesized netlist of the current RTL, MBIST among them (`top_gatesim_01`). The top's RTL-to-netlist check is traced to one cause, a fault of the command with the top's register mapping (`top_rtl_01`, `signoff/pending`). The lane is routed from the current RTL with no violation (`lane_route_26`, commit `a03e775`); its sign-off (`lane_signoff_05`) passes 24 checks, the gate-level runs, rtl, DRC, LVS and IR (0.40%) among them, has `rec_tready` met and leaves setup -71.6 ps at SS (the packer into the done tracker's snapshots, worse than the -58.5 ps of `lane_signoff_04` and the -24.3 ps of `lane_signoff_03`), hold -19.1 ps at FF and 55 slew misses open. The top of the current RTL is laid out to global route only, on the routed lane's views (`wla_top_grt_23`): setup -96.4 ps at SS and hold -13.2 ps at FF with no overflow, and the reset's ways to its ports meet (`flush_tvalid` +96.0 ps, lane 3's reset copy +73.8 ps of recovery). The last finished top layout is of the RTL before the port reset copies: `wla_top_final_02` (commit `813d5c5`, flow of `6d71bd5`, on the lane of `lane_route_25`), setup -477.2 ps at SS and hold -38.8 ps at FF, whose partial sign-off is `top_full_02`; its final-database figures (clock skew 207.0 ps, `cfg_clk` pair skew, test-enable settling) are of that layout. The top's sign-off has not run on the current RTL. `make signoff` builds every level to GDS, applies the ECOs, writes the hand-off views of both levels and runs every sign-off configuration and the project's own checks; it has not been run end to end.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). Layout figures of the lane come from `lane_route_11` and `lane_signoff_02` (commit `f2b4a91`, RTL of `0a827f9`), from `lane_route_12` to `lane_route_16` at global route, and from `lane_route_17`, the lane routed from synthesis on `dfd72e0` (RTL of `6495e9a`). The routed top's figures come from `wla_top_grt_08`, `wla_top_route_02`, `wla_top_final_01` and the sign-off run `top_full_01` (flow of `710b38f`, RTL of `35a9b1e`, on the views of `lane_route_11`), from the partial runs `top_structure_02`, `top_faults_02` and `top_power_02` on the same database, and from `make checks` on those final databases. Placement figures of the current RTL come from `wla_top_place_40` (commit `0355405`, on the views of `lane_route_11`), and of the RTL before it from `wla_top_place_39` (`dfd72e0`) with its clock tree and global route `wla_top_cts_11` and `wla_top_grt_11`. The lane's placement figure comes from the placement of `lane_route_17` (RTL of `6495e9a`, flow of `dfd72e0`). The current RTL's bench, mutant and coverage figures come from CI on `705826e` (`ci_11`), its size from CI on `0ef8076` (`ci_09`), the top's placement, tree and global route from `wla_top_place_43` and `wla_top_place_44` (trees of `705826e` and `8254032`, on the lane views of `lane_route_19`), the top's placement with the tag selects held from `wla_top_place_45` (`0d025f9`) and with the head registers held from `wla_top_place_46`, and the lane's tree and global route from `lane_route_19` to `lane_route_25` (flows of `8f63b0d`, `c6cafe1`, `37ab253` and `9815e42`). The figures of this stop come from `lane_route_26` and its sign-off `lane_signoff_05` (commit `a03e775`, RTL of `54083a9`), the top's global routes `wla_top_grt_22` (on the same commit) and `wla_top_grt_23` (`07d5dad`), local CI on `07d5dad` (`make ci JOBS=10`, 10 of 10 steps in 1,942 s), the gate-level runs `top_gatesim_01` and the check trace `top_rtl_01` on the top's synthesized netlist of `54083a9`, and `signoff --only bench` and `mutants` on `14a6669`; those of the stop before from `wla_top_route_03`, `wla_top_final_02` with `make checks` on it and on `lane_route_25`, the partial sign-off run `top_full_02` and `lane_eco_05`; and earlier from `lane_signoff_04` on `lane_route_25`, from `lane_eco_04` (flow of `5b3540f` and its repairs of `2cb53ba`), from `wla_top_cts_13` and `wla_top_grt_21` (flow of `dbc8849`, tree of `5b3540f`) and from `wla_top_grt_15`, `wla_top_grt_16` and `wla_top_grt_18` on the tree of `wla_top_place_46`. Earlier runs are named where they are cited. The design is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Flush rate, power-virus workload | at least 60 B/cycle | 63.43 B/cycle | `signoff --only bench`, top, on `0a827f9`, on `ef5538a` and in CI on `0ef8076` (`ci_09`) |
| Grants, 32-byte records from an odd unit | at least 1.9 a cycle | 2.000 a cycle | `signoff --only bench`, top, on `0a827f9`, on `ef5538a` and in CI on `0ef8076` (`ci_09`) |
| Acknowledgment to commit release, uncontended | at most 6 cycles | 6 cycles | `signoff --only bench`, top, on `0a827f9`, on `ef5538a` and in CI on `0ef8076` (`ci_09`) |
| Rate against `WQ_DEPTH` 1 to 4 | rate independent of the depth | 63.48 B/cycle, 2.000 grants and 5 cycles at each depth, before the registered crossbar inputs; not run since | bench on copies with `WQ_DEPTH` changed (crossbar rework) |
| Tail-LSN loop | two cycles | two cycles by construction; modelled in the tail-loop model | `make model` |
| Mutants, all and control (lane) | 26 of 30, 14 of 20 | 30 of 30 (100%), 20 of 20 (100%) with the lane's own testbench; 22 of 30 (73.3%) and 19 of 20 with the top's bench alone, which is what a release counts, **missed** there | `ci_11` on `705826e`; the draw with the top's bench alone on the RTL of `9b8bad2` (`doc/verification.rst`) |
| Mutants, all and control (top) | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 18 of 20 (90%) | `ci_11` on `705826e` |
| Coverage, lines and branches | 90% each | top 99.5% and 96.8%, lane 100% and 100%; in CI | `ci_11` on `705826e` |
| MBIST on all 36 SRAMs | pass on the final netlist | passes on the RTL with the project's SRAM models; in sign-off's gate-level runs on the lane's final netlist (`lane_signoff_02`, `lane_signoff_05`) and on the top's synthesized netlist of the current RTL (`top_gatesim_01`); on the top's final netlist only for the RTL of `35a9b1e` (`top_full_01`), **not shown** on the current RTL, which has no final top | bench run `mbist`, `lane_signoff_05`, `top_gatesim_01`, `top_full_01` |
| Lane cells after synthesis | 44,000 planned (66,000 at 1.5x) | 51,166 | `lane_signoff_02` (size check) |
| Top cells after synthesis | 34,000 planned (51,000 at 1.5x) | 46,439 with the RTL of `0a827f9` (one crossbar arbiter, design review E7); 47,625 with the RTL of `35a9b1e`; 49,381 with the RTL of `0ef8076` | `signoff --only lock,size` on `0a827f9`, `top_full_01`, `signoff --only size` on CI's synthesis of `0ef8076` (`ci_09`) |
| Lane setup WNS at SS | no worse than -47 ps at placement; 0 at sign-off | placed +103.5 ps (TNS 0) with the RTL of `6495e9a` and the flow of `dfd72e0`; routed on the current RTL -71.6 ps on 93 of 24,820 endpoints, the packer into the done tracker's snapshots, **missed**, worse than -58.5 ps (`lane_signoff_04`) and -24.3 ps (`lane_signoff_03`) before the port reset mends; `rec_tready` meets (252.0 ps at global route) | placement of `lane_route_17` (`make lane-report`), `lane_signoff_05` on `lane_route_26` |
| Top setup WNS at SS, sign-off | 0 | current RTL at global route only: -96.4 ps on the routed lane's views, the crossbar arbiter's request mask (`wla_top_grt_23`; -212.7 ps on the lane's clock-tree views, `wla_top_grt_22`); last finished layout (RTL before the port reset copies): -477.2 ps on 3,654 of 32,779 endpoints, from the arbiter's request mask into lane 2's destination selects, with no repair after the tree, **missed**; -555.8 ps on the RTL of `35a9b1e` | `wla_top_grt_23`, `wla_top_grt_22`, `top_full_02` (partial), `top_full_01` |
| Top setup WNS at SS, placed | no worse than -47 ps at placement | -10.8 ps on one endpoint (TNS -10.8 ps) with the current RTL, port buffers at their pins and the register file's outputs held at the west pins, on the lane's clock-tree views (`wla_top_place_43`); 0.0 ps with the RTL before the reset and release repairs (`wla_top_place_40`) | `wla_top_place_43` on the tree of `705826e`, `wla_top_place_40` on `0355405` |
| Utilization | lane 53% | lane 53% after placement (`lane_place_05`), 57.06% in the final database of `lane_route_11`, 56.17% in that of `lane_route_25` and 56% in the flow's report of `lane_route_26`, **missed** (at most 3 points off); top 56.19%, reported only | `make checks` on `lane_route_11` and `wla_top_final_01`, `lane_signoff_04` (placement check), `lane_route_26` |
| Lane equivalence, RTL against final netlist, gate-level bench | pass | pass (33 of 36,669 compare points on random cycles) and 24 gate-level runs pass | `lane_signoff_02` |
| Top equivalence, gate-level bench | pass | final netlist against synthesis: pass (6 of 6, `top_full_02`); gate-level bench on the synthesized netlist of the current RTL: 12 of 12 test groups from four starts each (`top_gatesim_01`), on its final netlist **not run** (no final top); RTL against the netlist: the command reports 773 of 783 outputs as different, traced to its reading of the top's register mapping, a fault of the command listed in `signoff/pending` (`top_rtl_01`) | `top_gatesim_01`, `top_rtl_01`, `top_full_02` (partial) |
| Band capacity of the top (design review E6) | routable | the global route ends with no overflow and the detailed route with no violation after 14 passes | `wla_top_grt_08`, `wla_top_route_02` |
| SLVT share per level | at most 28% | lane 0%, top 0% in the final databases (LVT and RVT only) | `make checks` on `lane_route_11` and `wla_top_final_01` |
| Hold at FF and SS | no violation | lane -9.1 ps at SS and -19.1 ps at FF on the crossbar inputs, **missed**; top at global route on the current RTL -7.2 ps at SS and -13.2 ps at FF (`wla_top_grt_23`); last finished top -21.4 ps at SS and -38.8 ps at FF with no repair after the tree, **missed** | `lane_signoff_05`, `wla_top_grt_23`, `wla_top_final_02`, `top_full_02` (partial) |
| Flat timing across the hierarchy | setup and hold met at SS and FF; test enables settled within one shift period; `cfg_clk` to `core_clk` skew of 40 ps tolerated | both final netlists with their parasitics: setup -477.2 ps at SS in func, capture and mbist, met in shift; hold -42.6 ps at FF in func and mbist and -38.8 ps in shift and capture, **missed**; `scan_en` and `test_mode` reach all 62,462 enable pins of both levels by 2,470.1 ps at SS, 2,844.7 ps inside 5 ns; `cfg_clk` tolerated 10.4 ps early and 23.3 ps late at FF (hold between the clocks -29.6 and -16.7 ps against the 40 ps) and not at all at SS (setup between the clocks -153.1 and -146.6 ps), **missed** | `make checks`, `check-settle-SS`, `check-pair-SS`, `check-pair-FF` on `lane_route_25` and `wla_top_final_02` |
| Core clock skew across the hierarchy | at most 100 ps | 207.0 ps at SS and 145.4 ps at FF on the final netlists and parasitics of both levels, **missed**: each lane's tree spans 147.5 ps at SS, and the top's registers 146.6 ps (345.6 ps on `wla_top_final_01`) | `make checks` on `lane_route_25` and `wla_top_final_02` |
| Static IR drop at virus power, top and lane | 1.7% and 0.7% | top 1.31% (VDD) and 1.30% (VSS) fed at the bumps, at 189.0 mW with the commit FIFO's SRAMs at their Liberty power (0.247 mW each); with them at 1.4 mW the top's power is 193.6 mW (`top_power_02`), and IR was not run again; maps in `runs/top_ir_VDD.png` and `runs/top_ir_VSS.png` (`make ir-maps-top`); lane 0.40% on the worse rail on the current RTL (`lane_signoff_04`), and 0.54% and 0.30% on `lane_route_11`, fed at the top's 624 M7 landing points a rail, maps of the latter in `runs/lane_ir_VDD.png` and `runs/lane_ir_VSS.png`; SRAM power is an estimate at both levels | `top_full_01`, `top_power_02`, `lane_signoff_02`, `lane_signoff_04` |
| Routing, DRC, LVS, antennas | clean | lane: routing, LVS (traced, the kit has no deck) and DRC pass on `lane_route_26`; slew over 200 ps on 55 pins at SS (worst 336.4 ps at a snapshot tree buffer) and 7 `scan_out` ports without a port buffer, **missed**; top: routing, DRC and LVS pass; 2,098 slew misses at SS and 159 port registers over the skew limit, **missed**; the kit has no antenna rules | `lane_signoff_05`, `lane_signoff_04`, `top_full_01` |
| Four-state outputs after reset | none unknown | pass on the current RTL, the top's synthesized netlist with the lane's RTL, and both synthesized netlists (400 core cycles each) | `make checks` (`check-fourstate-rtl`, `check-fourstate-top-netlist`, `check-fourstate-both-netlists`) on `8743c09` |

`WQ_DEPTH` is 2. The crossbar's credits cover every unit in flight in its five-cycle loop plus `WQ_DEPTH` stripes of queue, so the depth sets only how many bank conflicts a lane absorbs. The lane die is 262.0 x 139.32 um, with the SRAM row 8.64 um north of the centre, and the top outline 1,208.0 x 241.38 um (aspect ratio 5.00) with a 99.9 um band, as derived in `flow/wla_lane/macros.tcl` and `flow/wla_top/floorplan.tcl`. The lane die is 36,502 um2 and the top outline 291,587 um2 (`lane_route_11`, `wla_top_place_25`).

**RTL freeze.** The RTL was frozen at commit `0a827f9`. Since then an RTL change needs a reason from a report, a review or a failing test, stated in its commit. Two changes followed, both from timing reports: the lane's done tracker selects its snapshots with a one-hot pointer (`6495e9a`, from `lane_signoff_02`), and the top's flush sequencer, commit FIFO, release, flush gather and arbiter form their next state ahead of the late select (`ef5538a`, from `wla_top_place_25`). Both keep the cycle behaviour, and the bench passes with the same figures. Coverage of lines and branches runs in CI from the freeze on.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference-model self-test, the bench, mutants and coverage of both levels under `signoff`, the lane flow through detailed placement with its constraint, macro and supply checks and the floorplan rules, the top's synthesis, and `signoff run --early` on the placed lane and on the top's netlist. CI's top netlist is synthesized against views of the placed lane (`make lane-views-placed`, written to `build/wla_lane/abstract_placed`), and the top's early check reads the same views (`-D lane_views=...`), so CI needs neither the lane's clock tree nor its routing. These views carry the unbuffered clock net of the placed lane, so they serve synthesis and the constraint checks but not timing. The full flow builds the top on the routed lane's views.

The function runs go beside the flow at a lower priority. `JOBS` sets the threads for the whole run (by default all of the machine's), and the lane's function run takes a third of them, rounded, and the top's the rest, since the top's takes about twice the thread time (`ci_11`). On 4 threads and the tree of `d231e4c`, CI passed in 2,347 s (`ci_05`) beside other runs, against 1,829 s for `ci_04` on `710b38f` with less beside it. The function runs set the time: 2,305 s for the top and 2,345 s for the lane, whose mutants also run the lane's own testbench.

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
| `make top-eco-repair`, `top-eco` | The top's ECO stage on the routed top (its incremental route stalled, see below) |
| `make top-image-final` | Picture of the routed top into `runs/wla_top_final.png` |
| `make top-synth`, `top-floorplan`, `top-place`, `top-detail-place`, `top-report` | Top flow stages |
| `make top-cts`, `top-global-route`, `top-route`, `top-final` | Top clock tree, routing, and the final database with its parasitics and the merged layout |
| `make top-bump-sources` | Copy the floorplan's bump feed points into `signoff/wla_top_bumps.toml` |
| `make ir-maps-lane`, `ir-maps-top` | Supply-drop maps of each rail from a sign-off run, into `runs/` |
| `make checks`, `make check-selftest` | The project's own checks (SLVT share, utilization, flat skew and timing, four-state), and each on its bad input |
| `make lane-signoff`, `lane-eco-signoff`, `top-signoff`, `top-eco-signoff` | A full `signoff run` of one configuration, into `build/signoff/lane_full`, `lane_eco_full`, `top_full` or `top_eco_full` |
| `make top-views` | The top's abstract and timing views at SS, FF and TT, one corner a session, into `build/wla_top/abstract` |
| `make handoff` | The hand-off set of each level (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC) into `build/handoff/wla_lane` and `build/handoff/wla_top` |
| `make signoff` | The full rebuild and sign-off of every level, described below |

`make signoff` builds the lane to GDS with its views, then the top on those views, applies the ECO of each level, writes the hand-off sets, and runs `signoff run` on the four configurations, `make checks` and the scan shift checks of both levels. A failed step stops only the steps that need it. The command ends with a list of the steps and the verdict of each run, and it fails unless every step passes and every run gives SIGNOFF PASS. It takes hours and runs outside CI. The top is handed off and checked as its ECO leaves it (`TOP_HANDOFF=base` takes the routed top), and the lane as the top was built on it.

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
- The top's crossings (the TAP's MBIST start handshake, the TAP's copy of the MBIST result with its own handshake, both reset synchronizers and the lanes' reset copies, the TAP reset) are listed in the top's sign-off settings (`signoff/wla_top_common.toml`), with `cfg_clk` and `core_clk` related. Sign-off's crossings check passed 11 of 11 items on the top after its clock tree before the result copy and the reset copies were added; it has not run since.
- The top's global route after the tree ends with no overflow in 37 minutes, with 10% of M4 and M6 kept as the router's margin instead of 25% (`wla_top_grt_06`).
- Test enables are built as buffer trees by position at the scan stitch of both levels (`flow/common/enable_tree.tcl`). `repair_design` had made the top's `scan_en` a chain of about 120 buffers, 6.4 ns long on global-route parasitics (`wla_top_grt_06`), and the lane's detailed placement after the stitch fell from 13.7 minutes to 51 s (`lane_route_12`).
- The lane has a testbench of its own (`tb/wla_lane_tb.sv`), which drives one lane at its ports and checks each `res_done` against the acknowledgments of its record's units, within the bound that the lane boundary's specification now states, and the MBIST fail flags. It runs beside the top's bench in the lane's sign-off settings.
- The hold pads of the tree stage are kept by the later repairs (`insert_buffer` returns a name with a number appended, so the pads had never been set dont_touch).

- The top is routed with no violations in 14 passes, once the arbiter block was spread over twice the width (`wla_top_route_02`), and has a GDS merged with the lanes' (`wla_top_final_01`). A broken SRAM model makes the MBIST run fail in sign-off's fault check (`top_faults_02`). Its first full sign-off run (`top_full_01`) passes the bench, coverage, mutants, gate-level runs (MBIST on all 36 SRAMs included), equivalence with its synthesized netlist, crossings, power, IR drop at the bumps (1.31% and 1.30%), placement, macros and corners. The scan shift check passes on its final netlist, all eight chains of 7,600 to 7,602 cycles (`make top-scan-check`).
- The top's clock tree aims at the middle of the lane's tree, where the lane's port registers stand, instead of at its latest register, which had clocked the crossbar's select registers 240 ps after the lanes' input registers (`wla_top_cts_09`).
- The crossbar's clock gates no longer see a lane's late valid, and the commit FIFO, flush sequencer, reservation, scoreboard and reset copies form their late selects a cycle ahead, with the same cycle behaviour at the ports (`wla_top_place_33` to `wla_top_place_35`).
- Placement target at both levels: the top places at 0.0 ps at SS (`wla_top_place_40`; -1.7 ps with no repair margin in `wla_top_place_39`) and the lane at +103.5 ps. The legalizer had moved every buffer of no group out of the crossbar and tail-loop regions to their edges, and placement had sized no gate. New cells inside a region now join its group before each legalization, and the top's placement repairs setup on placement estimates (`wla_top_place_36` to `wla_top_place_38`). The flush gather's unit selects have four copies, the commit FIFO compares its room for every commit count, and the core reset synchronizer stands midway between the lanes' reset copies.

- Faults found by directed runs after the first layout, each with a bench run (design review V1 to V6, `doc/verification.rst`): the record, flush, release and register ports close at the fall of their domain's reset (`reset_ports`); `CTRL.ENABLE` = 0 lets every record whose descriptor was taken finish and stops at a record boundary (`enable_stop`); MBIST is ignored unless the block holds no record, segment or tag (`mbist_live`); commit tags any distance behind the watermark are released in order, with the end LSN kept whole in the FIFO and its compare registered a cycle after the SRAM read (`release_far`); the TAP captures a whole MBIST result through a copy with its own handshake (`tap_status`).
- The specification states the flush start and its rate after back-pressure, the lane's idle cycle between records, `flush_length` of 32 to 8,192, framing after a cut, unlisted register bits, the seal timer's start, the CLEAR window, command and acknowledgment windows after a core reset, the LSN registers before the first enable, a read and a write in one cycle, `ENABLE` during MBIST and commands in flight at a cfg reset, each measured with directed runs of the bench.
- `make signoff` builds and signs off every level (see Using the repository), and `make handoff` writes the hand-off set of each level, the top's LEF and Liberty at three corners included (`make top-views`, `constraints/wla_top/view.sdc`).
- The constraints carry 40 ps of skew between the `cfg_clk` and `core_clk` pins each way as uncertainty, and the integration notes ask for that balance. `make check-settle-SS` times `scan_en` and `test_mode` from the top's pins to every load of both levels against one shift period, flat, and fails on its bad input (`make check-selftest-settle`).

- The lane's clock tree runs in one slice per SRAM pin channel, fed by a buffer in the south strip under each channel, and each register clock gate stands in the slice of most of its registers (`flow/wla_lane/cts.tcl`): the nets of the tree across the SRAM row fell from 29 to 16 and the lane's global route from 81 to 32 minutes, with no overflow (`lane_route_19`, `lane_route_20`). The nets into the tree stage's hold pads are kept from the flow's slew repair after the route, which stopped on them (`lane_route_20`).
- Top placement: each port buffer goes to its pin before placement resizing, and the register file's handshake registers are held at the west pins, which took the egress and AXI4-Lite outputs from -748.7 ps at the start of the placement repair to meeting timing (`wla_top_place_42`, `wla_top_place_43`). The commit FIFO restores its entries' upper end bits from the registered watermark beside it (`9b8bad2`, -89.7 ps at placement before).
- Bench runs for the mutant survivors: `short_among_long`, a second `odd32` window and the lane testbench's slow acknowledgments and destination side. The top's draw catches 28 of 30 and 18 of 20, the lane's 30 of 30 and 20 of 20 (`ci_11`). The five runs of the last repairs each fail on the RTL before them.

- The lane's tree gives a register clock gate a copy in each slice where a group of its registers stands at the SRAM row's height away from the gate (24 copies), which leaves no gated net across the row: the global route's overflow goes in 14 rounds instead of 77 and the route takes 3.9 minutes instead of 28.7 (`lane_route_23`, `lane_route_25`). Since `rec_tready` starts at the record port's reset copy, the stage's repairs time it like every other path (`lane_route_26`).
- Top placement: the release's tag selects stand with its group registers, and each scan chain ends on one of the register file's handshake registers held at the west pins, 4.8 to 12.7 um from its `scan_out` pin; the group tags (-177.8 ps) and the scan outputs (-89.5 ps) then meet at placement (`wla_top_place_45`).

- The top's global route gives the least-slack twentieth of the nets their layers by resistance, which took one tree from -298.7 to -175.3 ps at SS with no overflow (`wla_top_grt_15`, `wla_top_grt_16`). The flow's empty incremental route after power recovery and its antenna step, which stopped the stage on the 2 of overflow that the route leaves for detailed routing, are left out (`wla_top_grt_17` to `wla_top_grt_20`).
- The specification states from which `core_clk` edge an MBIST start is taken after a core reset (the sixth after `core_rst_n` rises).
- `make check-pair-SS` and `check-pair-FF` give the skew between the `cfg_clk` and `core_clk` pins that the layout tolerates each way, as the 40 ps that the constraints carry plus the worst slack that each direction erodes, and fail below 40 ps; the check fails on its bad input (`make check-selftest-pair`).
- The top of the current RTL is routed in detail on the routed lane's views in 2 h 45 min at 12 threads (`wla_top_route_03`) and has its final database, parasitics, netlist and merged GDS (`wla_top_final_02`).
- `scan_en` and `test_mode` settle within one shift period from the top's pins to every scan-enable and clock-gate test-enable pin of both levels: 2,470.1 ps at SS over 62,462 pins on the final databases (`make check-settle-SS`).
- The reset's ways to the ports: each core-side port that accepts a transfer passes its gate with a reset copy beside its pins, which its reset clears (`54083a9`). The lane's `rec_tready` meets with 252.0 ps at SS at global route and in sign-off, where it had missed by 48.8 ps (`lane_route_26`, `lane_signoff_05`); at the top's global route on the routed lane's views `flush_tvalid` has +96.0 ps (-61.5 ps before) and lane 3's reset copy +73.8 ps of recovery (-47.0 ps before) (`wla_top_grt_23`); the top is not yet routed in detail on this RTL.
- The top's gate-level runs: the bench drove inputs in the time step of the clock edge that samples them, which let the zero-delay netlist take a read's handshake at that edge but not its address, so every read answered with the previous one's data; the inputs now reach the DUT 100 ps after the bench drives them, and all 12 test groups pass on the top's synthesized netlist from four starts each (`top_gatesim_01`).
Open, with the next work:
- Top timing: the top of the current RTL reaches global route on the routed lane's views with no overflow at -96.4 ps at SS, on the crossbar arbiter's request mask and head, the release port's skid valids and the crossbar buses into the lanes, and -13.2 ps of hold at FF (`wla_top_grt_23`; -212.7 ps on the lane's clock-tree views, `wla_top_grt_22`); it has not been routed in detail, and its database is the start for that. The last finished top (`wla_top_final_02`, RTL before the port reset copies) misses setup by 477.2 ps at SS, 171 ps more than its global route read (-306.1 ps, `wla_top_grt_21`), on the crossbar's buses from the destination selects at the band's centre to the end lanes (eight repeaters of about 45 ps into lane 3) and from the arbiter into the destination selects, and hold by 38.8 ps at FF, with no repair after the tree. A band crossing of up to 820 um with the destination's two-level select in one cycle, after 100 to 140 ps of on-chip variation on the tree's 1 ns insertion, does not fit the 75% of the period that the lane's budget leaves it; the next step is a register stage on the band between the destination select and the end lanes, or the select moved into the lanes, with the crossbar's credits extended to match. The lane of the current RTL (`lane_route_26`) is routed with no violation from a global route that missed setup by 109.6 ps at SS on the flush read data; its sign-off leaves setup -71.6 ps at SS from the packer into the done tracker's snapshot registers, hold -9.1 ps at SS and -19.1 ps at FF on the crossbar inputs and 55 slew misses (`lane_signoff_05`); no ECO has run on it. `rec_tready` meets from the record port's reset copy. On the routed lane's views the top's tree misses by 182.9 ps at SS after repair, on the crossbar's buses into lanes 0 and 3, the commit FIFO's head gates and head compare, the grants into lane 0 and the register file (`wla_top_cts_13`), and its global route by resistance reads -306.1 ps at SS with 2 of overflow (`wla_top_grt_21`). The top's clock reaches its registers about 1 ns after the pin, since they are balanced to the middle of the lanes' own trees (478 to 638 ps at SS), and at 5% derating each way a path between registers far apart on the strip loses 100 to 140 ps to the early and late spread of that latency. Earlier top placements on the lane's clock-tree views: -113.1 ps after the tree (`wla_top_place_43`), -259.4 ps with the tag selects held beside the release's group registers, on copies of the commit FIFO's head gates (`wla_top_place_45`), and -177.9 ps with the head registers held at the FIFO (`wla_top_place_46`). The flow's own repair after global routing took 153 minutes for -298.7 to -274.4 ps on the last (`wla_top_grt_18`), so the flow leaves it off.
- The top's gate-level runs on the final netlist of the current RTL, and with them MBIST on the top's final netlist, wait for its layout; on its synthesized netlist they pass (`top_gatesim_01`). The top's sign-off has not run on the current RTL, so its layout checks (timing, power, IR, DRC, LVS, routing) have no result on it.
- The `cfg_clk` to `core_clk` skew that the layout tolerates is below the 40 ps that the constraints and the integration notes state: 10.4 ps early and 23.3 ps late at FF, none at SS until setup between the clocks is met (`make check-pair-SS`, `check-pair-FF` on `wla_top_final_02`; `signoff/pending`, `cfg_core_skew`).
- `make signoff` has not been run end to end. The ECO routes of both levels retry with the violations' nets cleared (`flow/eco_route.tcl`), which has not yet finished a route: the lane's third attempt was running at the stop (`lane_eco_05`), and the top's ECO has not run on `wla_top_final_02`. The top's detailed route leaves one M4 spacing violation between the abstract of lane 2 and a net of the release port, which sign-off's DRC on the merged GDS has not yet judged.
- Top timing after placement: on the placement of `wla_top_place_39`, setup reads -257.4 ps after the tree and its repair and -335.1 ps on global routes with no overflow, and hold at FF is left 20.4 and 15.0 ps short (`wla_top_cts_11`, `wla_top_grt_11`). The worst paths ran from lane 3's `flr_valid` and from `flush_tready` into clock-gate enables of the flush gather; `946b513` and `244a3dc` take both off the gates. On the same tree, a global route that gives the least-slack tenth of the nets their layers by resistance reads -67.8 ps instead of -335.1 ps (`wla_top_grt_12`), but on the next placement it left 13 and 16 of overflow, which stopped the flow's incremental route (`wla_top_grt_13`, `wla_top_grt_14`). The flow uses it since `wla_top_grt_16`, and skips that incremental route, which has nothing to route, since it stopped on 2 of overflow again (`wla_top_grt_17`, `wla_top_grt_19`). The egress gate still sees `flush_tready`. On the current RTL the tree reads -64.7 ps at SS (`wla_top_cts_12`), and hold at FF misses by 22 to 24 ps on the record ports (`rec*_tdata`, `rec*_tag`), whose nets run straight from the top's pins into the lanes and cannot be padded at the top: the tree is balanced to the lane's middle at SS, and at FF the lanes' port registers are clocked about 25 ps after the top's mean arrival.
- Top sign-off (`top_full_01`, RTL of `35a9b1e`): setup -555.8 ps and hold -98.0 ps at SS, 2,098 pins over the slew limit at SS, since the flow repairs nothing after the tree. The ECO stage repairs them on estimates (setup -243.9 ps, hold +11.4 and +10.0 ps, 30 slews), but its incremental global route of 6,736 removed wires did not end in 93 minutes on the detailed-routed database and was stopped (`wla_top_eco_02`).
- The top's rtl check reports 773 of 783 outputs, 13,236 registers and the 47 asynchronous resets as different on the synthesized netlist of the current RTL. Traced to one cause (`top_rtl_01`): the command reads a register held in the kit's QN-only flip-flops as the complement of what the kit's Liberty and Verilog models give when the inversion stands ahead of D, which is how the top's register mapping (`flow/common/dff_map.v`) places it; a one-register design fails with that mapping and passes with the inverter behind QN, the lane's mapping. It stays open as a `tool:` row in `signoff/pending`; the gate-level runs on the same netlist (`top_gatesim_01`) and the equivalence of the final netlist with the synthesized one (`top_full_02`) stand in for it, and no own check of the project compares the RTL with the top's netlist.
- Core clock skew across the hierarchy is 207.0 ps at SS on the final databases of the current RTL (`make checks` on `lane_route_25` and `wla_top_final_02`), against 100 ps: each lane's own tree spans 147.5 ps and the top's registers 146.6 ps.
- The lane's utilization is 56% in the flow's report of `lane_route_26` against 53% (57.06% by `make checks` on `lane_route_11`).
- The lane: its flow changes meet setup (+9.6 ps) and hold against the mean at global route, with test-enable slews under 200 ps and port registers within 47.15 ps, but three register clock pins stay over 60 ps and crossbar-input setup against the mean is -23.9 ps (`lane_route_16`). Routed from synthesis with these changes, the lane has no violations after 7 rounds (3.5 hours, 25.6 GB) and reads -12.8 ps setup at SS and -18.0 ps and -9.0 ps hold at SS and FF on its extracted parasitics (`lane_route_17`). Its views are written; the top has not yet been built on them. Its sign-off (`lane_signoff_03`) meets hold everywhere, misses setup by 24.3 ps on the crossbar inputs, and fails grid and IR because 437 pads marked do-not-touch kept their supply pins on no net; the supply script now connects them, and the lane's route has not been run again with it.
- The lane's ECO stage (`make lane-eco-repair`, `lane-eco`) on `lane_route_25` repairs setup to +7.0 ps and SS hold to +2.5 ps on estimates, with 32 slew misses left and FF hold at -22.9 ps, where each pad is limited by the setup slack of its path; its detailed route of the 2,613 changed nets stalls at 26 short M2 overlaps beside the new cells after eleven rounds on stubborn tiles, at 34 GB (`lane_eco_04`). Earlier runs of the stage placed buffers far from their loads (`lane_eco_02`, setup -726.4 ps at sign-off) and stopped on the incremental global route's long ways round (`lane_eco_03`). The stage now judges new buffers by their load and stops only on ways round over 150 um.
- CI takes 28 to 39 minutes on 4 threads against the 20 aimed at (`ci_05` to `ci_07`), 20.2 minutes on 8 threads alone (`ci_08`), 46 minutes on 8 threads beside three flow and bench runs with the new bench runs (`ci_09`), and 43 minutes on 12 threads alone on `5958cc2` (`ci_10`), where the lane's function step on three threads sets the time. The function runs (bench, mutants and coverage of each level, the lane's with its own testbench) set the time. On `705826e` it took 63 minutes on 8 threads beside three flow runs (`ci_11`), with the lane's function step on two threads.
- The lane's mutant check passes with the lane's own testbench (30 of 30 and 20 of 20 in `ci_11`), but sign-off counts only the top's bench at a release, where the lane catches 22 of 30 and 19 of 20: the done tracker's target bits cannot be reached through the top's ports. Surviving mutants of both levels and the reasons why four top survivors change nothing at the ports are listed in `doc/verification.rst`.
