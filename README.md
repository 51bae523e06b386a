# Nontronite-WLA

Nontronite-WLA is the write-ahead-log assembler of a database offload accelerator. Four lanes take log records from the host DMA complex over 128-bit AXI4-Stream, frame each record with a header and a CRC32C trailer, and write it into a 128 KB log buffer at an LSN that the top grants. The top seals the log into segments of up to 8 KB, streams them to the storage engine over a 512-bit AXI4-Stream egress, and releases each commit tag once the storage engine has acknowledged every segment up to that record. It is implemented in ASAP7 at 1.06 GHz as four hardened lane partitions (`wla_lane`, eight 256x128 SRAMs each) and a top (`wla_top`, four 256x64 SRAMs).

![placed top](runs/wla_top_place.png)

**Status: not signed off.** RTL, testbench and protocol models are complete and pass; the top has been cut to its cell ceiling. Both levels have been placed, and the lane has its scan chains and clock tree, but neither level is routed, so GDS and the full sign-off run are still missing.

## Targets and results

Figures come from the commit that carries this README and the runs named in the last column (records in `runs/`). The design is not signed off: no level has been routed, so every layout target is still open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Flush rate, power-virus workload | at least 60 B/cycle | 63.39 B/cycle | `signoff --only bench`, top |
| Grants, 32-byte records from an odd unit | at least 1.9 a cycle | 2.000 a cycle | `signoff --only bench`, top |
| Acknowledgment to commit release, uncontended | at most 6 cycles | 5 cycles | `signoff --only bench`, top |
| Rate against `WQ_DEPTH` 1 to 4 | rate independent of the depth | 63.48 B/cycle, 2.000 grants and 5 cycles at each depth | bench on copies with `WQ_DEPTH` changed (crossbar rework) |
| Tail-LSN loop | two cycles | two cycles by construction; modelled in the tail-loop model | `make model` |
| Mutants, all and control (top) | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | `signoff --only mutants`, top |
| Mutants, all and control (lane) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff --only mutants`, lane (crossbar rework) |
| Coverage, lines and branches | 90% each | top 99.0% and 95.6%, lane 100% and 100% | `signoff --only coverage` (crossbar rework) |
| MBIST on all 36 SRAMs | pass on the final netlist | passes on the RTL with the project's SRAM models; not run on a netlist | bench run `mbist` |
| Lane cells after synthesis | 44,000 planned (66,000 at 1.5x) | 48,547 | `lane_place_04` |
| Top cells after synthesis | 34,000 planned (51,000 at 1.5x) | 47,477 in the flow's own count, buffers included; sign-off's size check not run (needs a typical lane view) | `wla_top_place_06` |
| Lane setup WNS at SS, placed | no worse than -47 ps at placement | -21.3 ps (ideal clocks) | `lane_place_05` |
| Top setup WNS at SS, placed | no worse than -47 ps at placement | -458.3 ps after placement resizing (ideal clocks), **missed**; detailed placement stops with DPL-0036 | `wla_top_place_06` |
| Lane utilization | 53% | 53% after placement (58.5% on the earlier die) | `lane_place_05` |
| SLVT share per level | at most 28% | lane 0%, top 0% (both map to LVT and RVT) | `lane_place_05`, `wla_top_place_06` |
| Hold at FF | no violation | lane after its clock tree -2.1 ps (earlier RTL); top not judged | `lane_route_02` |
| Core clock skew across the hierarchy | at most 100 ps | inside one lane alone 107 ps at SS, **missed**; across the hierarchy not measured | `lane_cts_01` |
| Static IR drop at virus power, top and lane | 1.7% and 0.7% | not run | |
| Routing, DRC, LVS, antennas | clean | lane global routing overflows (10,456 cells at best); top not routed | `lane_route_01` to `lane_route_03` |

`WQ_DEPTH` is 2. The crossbar's credits cover every unit in flight in its five-cycle loop plus `WQ_DEPTH` stripes of queue, so the depth sets only how many bank conflicts a lane absorbs. The lane die grows to 262.0 x 139.32 um, because the credit-loop write queue placed at 58.5% utilization on the earlier 250.0 x 133.38 um die, and the top outline to 1,088.0 x 214.38 um (aspect ratio 5.08) with the same 72.9 um band, as derived in `flow/wla_lane/macros.tcl` and `flow/wla_top/floorplan.tcl`. The lane's placement figures come from the new die; the top has not been placed on it yet. These are trial figures; the RTL is not frozen.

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
- Full RTL of both levels with all 36 SRAMs, the reference model and the testbench. The top's crossbar registers every request at each arbiter copy (design review R1), the crossbar's credits cover its loop so that `WQ_DEPTH` no longer sets the rate, and the top fits its cell ceiling.
- Scan: eight chains a lane stitched by location with a shift check that fails on a broken chain; the top's segments joined behind the lanes with lockup latches.
- The project's own checks in `make checks`, each seen to fail on its bad input.

Open, with the next work:
- Top timing at placement (-458.3 ps): the band's logic is pulled to the centre instead of under its lanes, and repeaters land on lane 2 (`wla_top_place_06`). Region constraints for each lane's crossbar slice and flush slots come next.
- The lane does not route: its row of eight SRAMs blocks M2 and M4 over most of its width (`lane_route_03`). The lane floorplan must change.
- Clock skew inside one lane already takes 107 ps; the top's own clock tree is not written.
- No GDS, power, IR or full sign-off run at either level; `signoff/pending` lists each miss.
- Every lane input now lands on a flop at its pin, but the lane's constraints still give `xbi_*` 60% and `xbo_ready` 40% of the period outside the lane; the plan's budget for these ports is about 85% outside.
- Surviving mutants and the tests they need are listed in `doc/verification.rst`. The broken-SRAM fault is listed in `signoff/wla_top.toml` and has been run by hand only.
