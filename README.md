# Nontronite-WLA

Nontronite-WLA is the write-ahead-log assembler of a database offload accelerator. Four lanes take log records from the host DMA complex over 128-bit AXI4-Stream, frame each record with a header and a CRC32C trailer, and write it into a 128 KB log buffer at an LSN that the top grants. The top seals the log into segments of up to 8 KB, streams them to the storage engine over a 512-bit AXI4-Stream egress, and releases each commit tag once the storage engine has acknowledged every segment up to that record. It is implemented in ASAP7 at 1.06 GHz as four hardened lane partitions (`wla_lane`, eight 256x128 SRAMs each) and a top (`wla_top`, four 256x64 SRAMs).

![placed top](runs/wla_top_place.png)

**Status: not signed off.** The design is at the trial-netlist stage: RTL, testbench and protocol models are complete and pass, and both levels have been taken through placement. Routing, GDS and the full sign-off run have not been done yet.

## Targets and results

Figures come from commit `b9696d2` (RTL and flow as measured) and the runs named in the last column (records in `runs/`). The design is not signed off: no level has been routed, so every layout target is still open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Flush rate, power-virus workload | at least 60 B/cycle | 62.96 B/cycle | `signoff --only bench`, top |
| Grants, 32-byte records from an odd unit | at least 1.9 a cycle | 2.000 a cycle | `signoff --only bench`, top |
| Acknowledgment to commit release, uncontended | at most 6 cycles | 5 cycles | `signoff --only bench`, top |
| Tail-LSN loop | two cycles | two cycles by construction; modelled in the tail-loop model | `make model` |
| Mutants, all and control (top) | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff --only mutants`, top |
| Mutants, all and control (lane) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff --only mutants`, lane |
| Coverage, lines and branches | 90% each | top 99.2% and 95.8%, lane 100% | `signoff --only coverage` |
| MBIST on all 36 SRAMs | pass on the final netlist | passes on the RTL with the project's SRAM models; not run on a netlist | bench run `mbist` |
| Lane cells after synthesis | 44,000 planned (66,000 at 1.5x) | 43,429 (8,895 flops) | `lane_place_03` |
| Top cells after synthesis | 34,000 planned (51,000 at 1.5x) | 89,042 (17,878 flops), **missed** | `wla_top_place_02` |
| Lane setup WNS at SS, placed | within 47 ps of 0 at placement | +27.7 ps (ideal clocks) | `lane_place_03` |
| Top setup WNS at SS, placed | within 47 ps of 0 at placement | -569 ps on stand-in lane views, -1,934.8 ps on the placed lane's views after resizing, **missed** | `wla_top_place_02`, `wla_top_place_03` |
| Lane utilization | 53% | 55.3% | `lane_place_03` |
| SLVT share per level | at most 28% | lane 0% (LVT and RVT only), top 27.1% | `lane_place_03`, `wla_top_place_03` |
| Hold at FF | no violation | not judged yet (ideal clocks) | |
| Core clock skew across the hierarchy | at most 100 ps | not measured (no clock tree yet) | |
| Static IR drop at virus power, top and lane | 1.7% and 0.7% | not run | |
| Routing, DRC, LVS, antennas | clean | not run | |

`WQ_DEPTH` is 2. It is the smallest depth that meets the rate goals: with 1 the bench gives 46.34 B/cycle and 1.19 grants a cycle, because the crossbar's credit loop spends the queue's credits while units are in flight. The lane is 250.0 x 133.38 um and the top outline 1,040.0 x 208.44 um with a 72.9 um band, as derived in `flow/wla_lane/macros.tcl` and `flow/wla_top/floorplan.tcl`. These are trial figures; the RTL is not frozen.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the reference-model self-test, the bench and mutants of both levels under `signoff`, the lane flow through global placement with its constraint, macro and supply checks, the floorplan rules, and `signoff run --early` on both levels.

| Command | What it does |
|---|---|
| `make ci` | The CI checks above |
| `make bench-top`, `make bench-lane` | `signoff run --only lock,design,bench` on one level |
| `make model` | The two Murphi protocol models with rumur (outside CI, about 4 minutes) |
| `make lane-synth`, `lane-floorplan`, `lane-place` | Lane flow stages; each reruns only when the content of its inputs changes |
| `make top-synth`, `top-floorplan`, `top-place` | Top flow stages |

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
- Full RTL of both levels with all 36 SRAMs, the reference model and the twelve-run testbench. All runs pass on the RTL, mutants and coverage pass at both levels.
- Lane flow through detailed placement with timing met at SS, and its CI checks.

Open, with the next work:
- The top is about 1.75 times its cell ceiling. The flush gather's eleven 512-bit slots, the crossbar's source and destination registers and the commit FIFO's head logic are the largest parts (`signoff/pending`).
- `make top-place` stops in timing-driven global placement with RSZ-2008 on the placed lane's views (`wla_top_place_03`), and paths into lane pins read about 1.1 ns worse than the lane's views explain.
- Top timing at placement: the crossbar's arbiter copies take their requests across the strip unregistered, so the cross-strip wire and the arbiter fall in one cycle (design review R1), and the reservation loop misses too.
- The band offers about 1,933 M4 and M6 tracks at its centre against about 2,600 nets (design review R2); the band or the crossing nets must change.
- `WQ_DEPTH` affects the peak rate through the credit loop, which the requirements rule out; credits should cover the units in flight.
- Scan chains are not stitched, no clock tree, routing, GDS, power, IR or sign-off run exists, and the lane views are written from the placed lane with the functional SDC, which still sets a driving cell.
- The 8 `scan_out` paths run from lane 3 across the strip to the west pins until the chains are stitched.
- Three mutants of the top and three of the lane survive (`doc/verification.rst`). The broken-SRAM fault is listed in `signoff/wla_top.toml`. It has been run by hand only, where the `mbist` run failed with `MBIST_FAIL_LO` reading 0xffffffff; sign-off's `faults` check has not run it yet.
