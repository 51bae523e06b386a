#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys

KIT_MODELS = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
BLOCK = re.compile(r"^(module|primitive)\s+(\w+)(.*?)^end\1\b", re.S | re.M)
FLOP_PRIMITIVE = re.compile(r"^(\s*)(altos_dff(?:_r|_s|_sr_0|_sr_1)?)\s*\(", re.M)
EXTRA_BITS = 256

# Edge-triggered kit primitives with non-blocking updates, for Verilator
# Verilator has only two states, so the X rows of the kit's tables have no counterpart here.
ORDERED_FLOPS = """
module altos_dff_nba (q, v, clk, d, xcr);
  output reg q;
  input v, clk, d, xcr;
  always @(posedge clk) q <= d;
endmodule

module altos_dff_r_nba (q, v, clk, d, r, xcr);
  output reg q;
  input v, clk, d, r, xcr;
  always @(posedge clk or posedge r) q <= r ? 1'b0 : d;
endmodule

module altos_dff_s_nba (q, v, clk, d, s, xcr);
  output reg q;
  input v, clk, d, s, xcr;
  always @(posedge clk or posedge s) q <= s ? 1'b1 : d;
endmodule

module altos_dff_sr_0_nba (q, v, clk, d, s, r, xcr);
  output reg q;
  input v, clk, d, s, r, xcr;
  always @(posedge clk or posedge s or posedge r) q <= r ? 1'b0 : s ? 1'b1 : d;
endmodule

module altos_dff_sr_1_nba (q, v, clk, d, s, r, xcr);
  output reg q;
  input v, clk, d, s, r, xcr;
  always @(posedge clk or posedge s or posedge r) q <= s ? 1'b1 : r ? 1'b0 : d;
endmodule
"""


def fail(message):
    print(f"scan check: FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                if len(fields) != 4:
                    fail(f"{path}:{number} is not 'chain INDEX LENGTH INVERTING'")
                chains.append({"index": int(fields[1]), "length": int(fields[2]),
                               "inverting": int(fields[3]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(line)
            else:
                fail(f"{path}:{number} names a flop before any chain")
    if not chains:
        fail(f"{path} holds no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
        if chain["inverting"] != chain["length"] % 2:
            fail(f"chain {chain['index']} gives inverting {chain['inverting']} for {chain['length']} SDFH flops")
    return chains


def read_top_chains(path, lane_chains, lanes):
    """Top chains: the same chain of every lane, then the top's own segment.

    Each segment line gives the chain, its core_clk flops and its cfg_clk
    flops, and the cells follow from the lane-3 end to scan_out with the
    lockup latch between the two groups.
    """
    lane_by_index = {chain["index"]: chain for chain in lane_chains}
    segments = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                if len(fields) != 4:
                    fail(f"{path}:{number} is not 'chain INDEX CORE_FLOPS CFG_FLOPS'")
                segments.append({"index": int(fields[1]), "core": int(fields[2]), "cfg": int(fields[3]),
                                 "cells": []})
            elif segments:
                segments[-1]["cells"].append(line)
            else:
                fail(f"{path}:{number} names a cell before any chain")
    if not segments:
        fail(f"{path} holds no chain")
    if sorted(segment["index"] for segment in segments) != sorted(lane_by_index):
        fail(f"the top's chains {sorted(s['index'] for s in segments)} differ from the lane's {sorted(lane_by_index)}")

    # Add the lanes ahead of each segment
    chains = []
    for segment in segments:
        index = segment["index"]
        if len(segment["cells"]) != segment["core"] + 1 + segment["cfg"]:
            fail(f"chain {index} lists {len(segment['cells'])} cells for {segment['core']} core_clk flops, "
                 f"a lockup latch and {segment['cfg']} cfg_clk flops")
        lockup = segment["cells"][segment["core"]]
        if lockup != f"scan_lockup_{index}":
            fail(f"chain {index} has {lockup} where its lockup latch should stand")
        lane = lane_by_index[index]

        # The lockup latch adds neither a cycle nor an inversion
        own = segment["core"] + segment["cfg"]
        length = lanes * lane["length"] + own
        inverting = (lanes * lane["inverting"] + own) % 2
        print(f"scan check: chain {index} is {lanes} x {lane['length']} lane flops, {segment['core']} core_clk "
              f"flops, {lockup} and {segment['cfg']} cfg_clk flops: {length} cycles, "
              f"{'inverting' if inverting else 'not inverting'}")
        chains.append({"index": index, "length": length, "inverting": inverting})
    return chains


def prepare_models(model_dir, work, ordered):
    """Kit models without timing checks, with a small clock-to-Q delay.

    The kit's models drive their function from the delayed copies that
    only timing checks define, so each copy is assigned from its pin.
    Flops get 10 ps of clock-to-Q, because with zero delay a flop behind
    more clock buffers samples its neighbour's new value.

    Verilator updates a sequential primitive in place as it evaluates it,
    so without the delay a flop can take its neighbour's new value there
    too, and with it the lane's shift ran 35 times slower. For Verilator
    (ordered) the flops' primitives are replaced with non-blocking models
    of the same function, and the delay is left out.
    """
    seen = set()
    parts = ["`timescale 1ns/1ps\n"]
    for name in KIT_MODELS:
        path = os.path.join(model_dir, name)
        if not os.path.isfile(path):
            fail(f"kit model {path} is missing")
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, cell = match.group(1), match.group(2)
            if cell in seen:
                continue
            seen.add(cell)
            body = match.group(0)
            body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", body, flags=re.S | re.M)
            ports = set(re.findall(r"\w+", body.split(";", 1)[0].split("(", 1)[-1]))
            delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", body)) & ports)
            assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
            body = re.sub(r"endmodule$", assigns + "endmodule", body)
            if kind == "module" and ordered:
                body = FLOP_PRIMITIVE.sub(r"\1\2_nba u_state (", body)
            elif kind == "module" and name.startswith("asap7sc7p5t_SEQ"):
                body = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", body, flags=re.M)
            parts.append(body + "\n")
    if ordered:
        parts.append(ORDERED_FLOPS)
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("".join(parts))
    return path, seen


def prepare_netlist(netlists, work, top, models):
    text = ""
    for netlist in netlists:
        with open(netlist) as handle:
            text += handle.read() + "\n"
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)
    defined = re.findall(r"^module\s+(\w+)", text, re.M)
    twice = sorted({name for name in defined if defined.count(name) > 1})
    if twice:
        fail(f"module {', '.join(twice)} is defined more than once in {' and '.join(netlists)}")

    # Stub the cells without a model, which must have no connection
    stubs = []
    for cell, connections in re.findall(r"^\s*(\w+)\s+\S+\s*\((.*?)\);", text, re.S | re.M):
        if cell in models or cell in stubs or cell in ("module", "input", "output", "wire", "assign"):
            continue
        if re.search(rf"^module\s+{cell}\b", text, re.M):
            continue
        if connections.strip():
            fail(f"cell {cell} has no model and has connections")
        stubs.append(cell)
    for cell in stubs:
        text += f"\nmodule {cell};\nendmodule\n"

    header = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        fail(f"{' and '.join(netlists)} has no module {top}")
    inputs = {}
    for width, names in re.findall(r"^\s*input\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M):
        for name in names.split(","):
            inputs[name.strip()] = width
    path = os.path.join(work, "netlist.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)
    return path, inputs, stubs, header.group(2)


def write_bench(work, top, inputs, chains, seed, held, half_period):
    for port in held:
        if port not in inputs:
            fail(f"the netlist has no input {port}")
    longest = max(chain["length"] for chain in chains)
    total = longest + EXTRA_BITS
    connections = [f"    .{name}({held[name] if held[name] else name})" for name in held]
    connections += [f"    .{name}('0)" for name in sorted(inputs) if name not in held]
    connections.append("    .scan_out(scan_out)")
    lengths = "\n".join(f"    lengths[{c['index']}] = {c['length']};\n    inverting[{c['index']}] = {c['inverting']};"
                        for c in chains)
    count = max(chain["index"] for chain in chains) + 1
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg core_clk = 1'b0;
  reg [{count - 1}:0] scan_in = '0;
  wire [{count - 1}:0] scan_out;
  integer lengths [0:{count - 1}];
  integer inverting [0:{count - 1}];
  integer compared [0:{count - 1}];
  integer mismatches [0:{count - 1}];
  reg history [0:{count - 1}][0:{total}];
  integer cycle;
  integer chain;
  integer seed;
  integer failed;
  reg expected;

  {top} dut (
{",{}".format(chr(10)).join(connections)}
  );

  always #{half_period} core_clk = ~core_clk;

  task drive;
    for (chain = 0; chain < {count}; chain = chain + 1) begin
      scan_in[chain] = $random(seed);
      history[chain][cycle] = scan_in[chain];
    end
  endtask

  initial begin
    seed = {seed};
{lengths}
    for (chain = 0; chain < {count}; chain = chain + 1) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    cycle = 0;
    drive;
    while (cycle < {total}) begin
      @(negedge core_clk);
      cycle = cycle + 1;
      for (chain = 0; chain < {count}; chain = chain + 1) begin
        if (cycle >= lengths[chain]) begin
          expected = history[chain][cycle - lengths[chain]] ^ inverting[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("chain %0d: cycle %0d reads %b, expected %b", chain, cycle, scan_out[chain], expected);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      if (cycle % 500 == 0)
        $display("shifted %0d of {total} cycles", cycle);
      drive;
    end
    failed = 0;
    for (chain = 0; chain < {count}; chain = chain + 1) begin
      $display("CHAIN %0d length %0d compared %0d mismatches %0d", chain, lengths[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failed = 1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end
endmodule
"""
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write(bench)
    return path


def compile_icarus(work, sources):
    simulation = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb"] + sources
    print("scan check: compiling with Icarus", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"iverilog exited with {result.returncode}")
    return ["vvp", "-n", simulation]


def compile_verilator(work, sources, jobs, blocks):
    # Keep each hardened block as one class, so that its copies share their code
    config = os.path.join(work, "scan_shift.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for block in blocks:
            handle.write(f'no_inline -module "{block}"\n')

    # Build at -O0 and without the data-flow peephole pass
    # The peephole pass took most of the conversion time on the top's
    # netlist, and the C++ at -O0 compiles in a fraction of the time and
    # still shifts in seconds.
    folder = os.path.join(work, "obj_dir")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-dfg-peephole",
               "--top-module", "scan_shift_tb", "--Mdir", folder, "-o", "scan_shift",
               "-j", str(jobs), "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", config] + sources
    log_path = os.path.join(work, "verilator.log")
    print(f"scan check: compiling with Verilator on {jobs} jobs, log in {log_path}", flush=True)
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        text = log.read()
    if status != 0:
        print(text[-3000:])
        fail(f"verilator exited with {status}")

    # Refuse a net with two drivers, since Verilator picks one of them without a conflict
    shorts = re.findall(r"^%Warning-MULTIDRIVEN: .*$", text, re.M)
    if shorts:
        print("\n".join(shorts[:8]))
        fail(f"{len(shorts)} nets have more than one driver, see {log_path}")
    return [os.path.join(folder, "scan_shift")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order file written by scan_stitch.tcl")
    parser.add_argument("--top", default="wla_lane")
    parser.add_argument("--lane-netlist", help="netlist of wla_lane, for a check of the top's chains")
    parser.add_argument("--lane-chains", help="the lane's chain order file, for a check of the top's chains")
    parser.add_argument("--sram-models", nargs="*", help="default: the project's models that the level needs")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--jobs", type=int, default=1, help="Verilator's build jobs")
    parser.add_argument("--work", required=True, help="folder for the prepared models and the simulation")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    at_top = args.lane_netlist is not None or args.lane_chains is not None
    if at_top and not (args.lane_netlist and args.lane_chains):
        fail("a check of the top's chains needs both --lane-netlist and --lane-chains")
    sram_models = args.sram_models
    if sram_models is None:
        sram_models = ["tb/models/fakeram_256x128.v"]
        if at_top:
            sram_models.append("tb/models/fakeram_256x64.v")
    netlists = [args.netlist] + ([args.lane_netlist] if at_top else [])
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    for path in netlists + [args.chains] + ([args.lane_chains] if at_top else []) + sram_models:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    tool = "verilator" if args.simulator == "verilator" else "iverilog"
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
    os.makedirs(args.work, exist_ok=True)

    # Prepare models and netlist
    cells, models = prepare_models(model_dir, args.work, args.simulator == "verilator")
    for path in sram_models:
        with open(path) as handle:
            models.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    netlist, inputs, stubs, body = prepare_netlist(netlists, args.work, args.top, models)
    print(f"scan check: netlist {' and '.join(netlists)}, {len(stubs)} physical cells stubbed")

    # Prepare chains and bench
    # Shift mode holds scan_en and test_mode high. At the top it runs core_clk
    # and cfg_clk from one source at 5 ns, in phase. Every other input is held low.
    if at_top:
        lanes = len(re.findall(r"^\s*wla_lane\s+\S+\s*\(", body, re.M))
        if lanes == 0:
            fail(f"{args.netlist} holds no wla_lane")
        lane_chains = read_chains(args.lane_chains)
        chains = read_top_chains(args.chains, lane_chains, lanes)
        held = {"core_clk": None, "cfg_clk": "core_clk", "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": None}
        half_period = 2.5
        blocks = ["wla_lane"]
    else:
        chains = read_chains(args.chains)
        held = {"core_clk": None, "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": None}
        half_period = 5
        blocks = []
    print(f"scan check: {len(chains)} chains of {min(c['length'] for c in chains)} to "
          f"{max(c['length'] for c in chains)} cycles from {args.chains}")
    bench = write_bench(args.work, args.top, inputs, chains, args.seed, held, half_period)

    # Compile and shift
    sources = [bench, cells, netlist] + sram_models
    if args.simulator == "verilator":
        command = compile_verilator(args.work, sources, args.jobs, blocks)
    else:
        command = compile_icarus(args.work, sources)
    print("scan check: shifting", flush=True)
    log_path = os.path.join(args.work, "scan_shift.log")
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith(("shifted", "CHAIN", "chain", "SCAN")):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    if status != 0:
        fail(f"{os.path.basename(command[0])} exited with {status}, see {log_path}")

    # Judge every chain
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    found = {int(m.group(1)) for m in (re.match(r"CHAIN (\d+) ", line) for line in lines) if m}
    if verdicts != ["SCAN PASS"] or found != {c["index"] for c in chains}:
        fail(f"see {log_path}")
    print(f"scan check: PASS, {len(chains)} chains shift {EXTRA_BITS} or more bits with the expected inversion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
