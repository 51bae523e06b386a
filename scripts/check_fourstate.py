#!/usr/bin/env python3
"""Four-state reset check of the top in Icarus Verilog."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/fourstate/wla_fourstate_tb.sv"
SRAM_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v"]
CLOCK_GATE_MODEL = "tb/models/ICGx1_ASAP7_75t_R.v"
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def design_files(name):
    with open(os.path.join(ROOT, "designs", f"{name}.json")) as handle:
        return json.load(handle)["files"]


def kit_cell_models(out):
    """The kit's RVT models, and LVT and SLVT copies under their own cell names."""
    directory = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    models = [os.path.join(directory, name) for name in KIT_MODELS]
    for path in models:
        if not os.path.isfile(path):
            raise OSError(f"{path} is missing")
    copies = []
    for suffix in ("L", "SL"):
        for path in models:
            with open(path) as handle:
                text = handle.read()
            copy = os.path.join(out, os.path.basename(path).replace("_RVT_", f"_{suffix}VT_"))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            copies.append(copy)
    return models + copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="name of this run, also its folder")
    parser.add_argument("--top-netlist", help="the top's synthesized netlist; the top's RTL when left out")
    parser.add_argument("--lane-netlist", help="the lane's netlist; the lane's RTL when left out")
    parser.add_argument("--patch", action="append", default=[], help="patch applied to a copy of the RTL")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run each")
    args = parser.parse_args()
    out = os.path.abspath(os.path.join(args.out, args.name))
    print(f"check_fourstate: {args.name}, top {args.top_netlist or 'RTL'}, lane {args.lane_netlist or 'RTL'}", flush=True)

    try:
        # Start from a clean folder and a copy of the RTL when patches apply
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        source_root = ROOT
        if args.patch:
            source_root = os.path.join(out, "source")
            shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(source_root, "rtl"))
            for patch in args.patch:
                result = subprocess.run(["patch", "-p1", "-d", source_root, "-i", os.path.abspath(patch)],
                                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
                print(result.stdout, end="")
                if result.returncode != 0:
                    raise OSError(f"{patch} does not apply")
                print(f"check_fourstate: {patch} applied", flush=True)

        # Collect the sources of each level
        lane_files = design_files("wla_lane")
        top_files = [path for path in design_files("wla_top") if path not in lane_files]
        sources = []
        if args.lane_netlist:
            sources.append(os.path.abspath(args.lane_netlist))
        else:
            sources += [os.path.join(source_root, path) for path in lane_files]
        if args.top_netlist:
            sources.append(os.path.abspath(args.top_netlist))
        else:
            package = [path for path in lane_files if path.endswith("_pkg.sv")]
            if args.lane_netlist:
                top_files = package + top_files
            sources += [os.path.join(source_root, path) for path in top_files]
        sources += [os.path.join(ROOT, path) for path in SRAM_MODELS]
        if args.top_netlist or args.lane_netlist:
            sources += kit_cell_models(out)
        else:
            sources.append(os.path.join(ROOT, CLOCK_GATE_MODEL))
        sources.append(os.path.join(ROOT, BENCH))
        missing = [path for path in sources if not os.path.isfile(path)]
        if missing:
            raise OSError(f"{', '.join(missing)} missing")
    except OSError as error:
        print(f"check_fourstate: FAIL, {args.name} cannot run: {error}")
        return 1

    # Compile and run
    image = os.path.join(out, "fourstate.vvp")
    steps = [("compile", ["iverilog", "-g2012", "-s", "wla_fourstate_tb", "-o", image] + sources),
             ("run", ["vvp", "-n", image])]
    verdict = None
    for step, command in steps:
        log_path = os.path.join(out, f"{step}.log")
        print(f"check_fourstate: {step}, log {log_path}", flush=True)
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout, cwd=out)
        except subprocess.TimeoutExpired:
            print(f"check_fourstate: FAIL, {args.name} {step} ran past {args.timeout} s")
            return 1
        except OSError as error:
            print(f"check_fourstate: FAIL, {args.name} {step} cannot run: {error}")
            return 1
        with open(log_path, "w") as log:
            log.write(result.stdout)
        errors = [line for line in result.stdout.splitlines() if re.search(r": (internal )?error:|error\(s\)", line)]
        for line in result.stdout.splitlines():
            if line.startswith("fourstate:"):
                print(line, flush=True)
                found = re.match(r"fourstate: (PASS|FAIL)\b", line)
                if found:
                    verdict = found.group(1)
        if result.returncode != 0 or (step == "compile" and errors):
            for line in errors[:10]:
                print(line)
            print(f"check_fourstate: FAIL, {args.name} {step} stopped (exit {result.returncode}), see {log_path}")
            return 1

    if verdict is None:
        print(f"check_fourstate: FAIL, {args.name} ended without a verdict")
        return 1
    print(f"check_fourstate: {'pass' if verdict == 'PASS' else 'FAIL'}, {args.name}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
