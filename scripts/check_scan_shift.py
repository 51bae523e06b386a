#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist."""

import argparse
import os
import re
import subprocess
import sys

KIT_MODELS = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
BLOCK = re.compile(r"^(module|primitive)\s+(\w+)(.*?)^end\1\b", re.S | re.M)
EXTRA_BITS = 256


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


def prepare_models(model_dir, work):
    """Kit models without timing checks, with a small clock-to-Q delay.

    The kit's models drive their function from the delayed copies that
    only timing checks define, so each copy is assigned from its pin.
    Flops get 10 ps of clock-to-Q, because with zero delay a flop behind
    more clock buffers samples its neighbour's new value.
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
            if kind == "module" and name.startswith("asap7sc7p5t_SEQ"):
                body = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", body, flags=re.M)
            parts.append(body + "\n")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("".join(parts))
    return path, seen


def prepare_netlist(netlist, work, top, models):
    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)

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
        fail(f"{netlist} has no module {top}")
    inputs = {}
    for width, names in re.findall(r"^\s*input\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M):
        for name in names.split(","):
            inputs[name.strip()] = width
    path = os.path.join(work, "netlist.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)
    return path, inputs, stubs


def write_bench(work, top, inputs, chains, seed):
    held = {"core_clk": None, "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": None}
    for port in ("core_clk", "scan_en", "test_mode", "scan_in"):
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

  always #5 core_clk = ~core_clk;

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order file written by scan_stitch.tcl")
    parser.add_argument("--top", default="wla_lane")
    parser.add_argument("--sram-models", nargs="*", default=["tb/models/fakeram_256x128.v"])
    parser.add_argument("--work", required=True, help="folder for the prepared models and the simulation")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    for path in [args.netlist, args.chains] + args.sram_models:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    # Prepare chains, models, netlist and bench
    chains = read_chains(args.chains)
    print(f"scan check: {len(chains)} chains, {sum(c['length'] for c in chains)} flops from {args.chains}")
    cells, models = prepare_models(model_dir, args.work)
    for path in args.sram_models:
        with open(path) as handle:
            models.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    netlist, inputs, stubs = prepare_netlist(args.netlist, args.work, args.top, models)
    print(f"scan check: netlist {args.netlist}, {len(stubs)} physical cells stubbed")
    bench = write_bench(args.work, args.top, inputs, chains, args.seed)

    # Compile and shift
    simulation = os.path.join(args.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", bench, cells, netlist] + args.sram_models
    print("scan check: compiling with Icarus", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"iverilog exited with {result.returncode}")
    print("scan check: shifting", flush=True)
    log_path = os.path.join(args.work, "scan_shift.log")
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", simulation], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip())
            if line.startswith(("shifted", "CHAIN", "chain", "SCAN")):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    if status != 0:
        fail(f"vvp exited with {status}, see {log_path}")

    # Judge every chain
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    found = {int(m.group(1)) for m in (re.match(r"CHAIN (\d+) ", line) for line in lines) if m}
    if verdicts != ["SCAN PASS"] or found != {c["index"] for c in chains}:
        fail(f"see {log_path}")
    print(f"scan check: PASS, {len(chains)} chains shift {EXTRA_BITS} or more bits with the expected inversion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
