#!/usr/bin/env python3
"""Clock skew and timing across the hierarchy in one flat OpenSTA session."""

import argparse
import os
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# Kit libraries of each corner, by family and release
FAMILIES = [("AO", "nldm_211120.lib.gz"), ("INVBUF", "nldm_220122.lib.gz"), ("OA", "nldm_211120.lib.gz"),
            ("SEQ", "nldm_220123.lib"), ("SIMPLE", "nldm_211120.lib.gz")]
THRESHOLDS = ["LVT", "RVT", "SLVT"]


def kit_libraries(corner):
    directory = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    return [os.path.join(directory, f"asap7sc7p5t_{family}_{threshold}_{corner}_{release}")
            for threshold in THRESHOLDS for family, release in FAMILIES]


def run_session(name, script, environment, log_path, timeout):
    print(f"check_flat: {name}, log {log_path}", flush=True)
    verdict = None
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", str(environment["FLAT_THREADS"]),
                                        "-exit", script],
                                       env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                # Keep the console to the checks' own lines
                if line.startswith(("flat:", "check_", "FIGURE", "Error")) or "[ERROR" in line:
                    print(line, end="", flush=True)
                if line.startswith(("check_skew: pass", "check_skew: FAIL",
                                    "check_flat_timing: pass", "check_flat_timing: FAIL")):
                    verdict = line.split()[1].rstrip(",")
            status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        print(f"check_flat: FAIL, {name} ran past {timeout} s")
        return False
    except OSError as error:
        print(f"check_flat: FAIL, {name} cannot run: {error}")
        return False
    if verdict is None:
        print(f"check_flat: FAIL, {name} ended without a verdict (exit {status}), see {log_path}")
        return False
    if (verdict == "pass") != (status == 0):
        print(f"check_flat: FAIL, {name} said {verdict} but exited with {status}")
        return False
    return verdict == "pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["skew", "setup", "hold", "settle", "pair"])
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--spef", default="", help="the top's parasitics")
    parser.add_argument("--block", nargs="+", action="append", default=[], metavar="MODULE NETLIST [SPEF]",
                        help="a hardened block: its module, netlist and parasitics (read for every copy)")
    parser.add_argument("--liberty", nargs="*", default=[], help="macro libraries beside the kit's")
    parser.add_argument("--typical-only", nargs="*", default=[], metavar="CELL",
                        help="macros with a typical view only, derated by 10%% each way")
    parser.add_argument("--kit-libraries", action=argparse.BooleanOptionalAction, default=True,
                        help="read the kit's standard-cell libraries of the corner")
    parser.add_argument("--sdc", nargs="+", required=True, help="one file per mode, each read in its own session")
    parser.add_argument("--clock", default="core_clk", help="clock whose skew is judged")
    parser.add_argument("--limit-ps", type=float, default=100.0, help="largest skew allowed")
    parser.add_argument("--paths", type=int, default=10, help="worst endpoints reported")
    parser.add_argument("--enables", nargs="+", default=["scan_en", "test_mode"],
                        help="ports whose settling is judged by the settle check")
    parser.add_argument("--pin-skew-ps", type=float, default=40.0,
                        help="cfg_clk to core_clk pin skew that the SDC carries as uncertainty, for the pair check")
    parser.add_argument("--ideal-clocks", action="store_true", help="leave clocks ideal, for a level without a tree")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--logs", required=True, help="folder for the session logs")
    args = parser.parse_args()
    if args.check == "skew" and len(args.sdc) != 1:
        parser.error("skew is judged in one mode; give one SDC")
    if args.check == "skew" and args.ideal_clocks:
        parser.error("skew needs propagated clocks")

    # Every named input must exist
    libraries = (kit_libraries(args.corner) if args.kit_libraries else []) + args.liberty
    netlists = [args.netlist]
    blocks = []
    for block in args.block:
        if len(block) not in (2, 3):
            parser.error(f"--block takes a module, a netlist and optionally parasitics, not {' '.join(block)}")
        module, netlist = block[0], block[1]
        spef = block[2] if len(block) == 3 else "-"
        netlists.insert(0, netlist)
        blocks += [module, spef]
    wanted = libraries + netlists + args.sdc + [spef for spef in blocks[1::2] if spef != "-"]
    if args.spef:
        wanted.append(args.spef)
    missing = [path for path in wanted if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"check_flat: FAIL, {path} is missing")
        return 1
    os.makedirs(args.logs, exist_ok=True)

    environment = dict(os.environ,
                       FLAT_LIBERTY=" ".join(libraries),
                       FLAT_NETLISTS=" ".join(netlists),
                       FLAT_TOP=args.top,
                       FLAT_TOP_SPEF=args.spef,
                       FLAT_BLOCKS=" ".join(blocks),
                       FLAT_CORNER=args.corner,
                       FLAT_IDEAL="1" if args.ideal_clocks else "0",
                       FLAT_CLOCK=args.clock,
                       FLAT_LIMIT_PS=f"{args.limit_ps:g}",
                       FLAT_PATHS=str(args.paths),
                       FLAT_CHECK=args.check,
                       FLAT_ENABLES=" ".join(args.enables),
                       FLAT_PIN_SKEW_PS=f"{args.pin_skew_ps:g}",
                       FLAT_TYPICAL_ONLY=" ".join(args.typical_only),
                       FLAT_THREADS=str(args.threads))

    # One session for each mode
    script = os.path.join(SCRIPTS, "check_skew.tcl" if args.check == "skew" else "check_flat_timing.tcl")
    failed = []
    for sdc in args.sdc:
        mode = os.path.splitext(os.path.basename(sdc))[0]
        environment.update(FLAT_SDC=sdc, FLAT_MODE=mode)
        name = f"{args.check} {mode} {args.corner}"
        log_path = os.path.join(args.logs, f"{args.check}_{mode}_{args.corner}.log")
        if not run_session(name, script, environment, log_path, args.timeout):
            failed.append(name)
    print(f"check_flat: {'FAIL' if failed else 'pass'}, {len(args.sdc) - len(failed)} of {len(args.sdc)} sessions passed"
          + (f", failed: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
