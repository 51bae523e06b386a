#!/usr/bin/env python3
"""Constraint, macro and supply check of a placed level."""

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys


def run_mode(orfs, odb, sdc, layout, judged, log_dir):
    mode = os.path.splitext(os.path.basename(sdc))[0]
    command = shlex.split(orfs) + [
        "run",
        f"RUN_SCRIPT={os.path.abspath('flow/common/ci_check.tcl')}",
        f"RUN_LOG_NAME_STEM=check_{mode}",
    ]
    environment = dict(os.environ, CHECK_ODB=odb, CHECK_SDC=sdc, CHECK_LAYOUT="1" if layout else "0")
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = os.path.join(log_dir, f"check_{mode}.txt")
    with open(log, "w") as handle:
        handle.write(result.stdout)

    # Sort the findings by section. Open scan inputs are left out of the
    # unconstrained endpoints until the chains are stitched.
    problems = []
    section = None
    finished = False
    open_pins = set()
    setup = []
    for line in result.stdout.splitlines():
        if line.startswith("CHECK ") and line.endswith(" begin"):
            section = line.split()[1]
            continue
        if line.startswith("CHECK ") and line.endswith(" end"):
            section = None
            continue
        if line == "CHECK done":
            finished = True
        if section == "sdc" and ("WARNING" in line or "ERROR" in line):
            problems.append(f"constraint: {line}")
        elif section == "open":
            open_pins.add(line.strip().replace("\\", ""))
        elif section == "setup" and line.strip():
            setup.append(line)
        elif "[ERROR" in line:
            problems.append(line)
    heading = None
    skipped = 0
    for line in setup:
        if not line[0].isspace():
            heading = line
            if "unconstrained endpoints" not in heading:
                problems.append(f"setup: {heading}")
        elif heading is None or "unconstrained endpoints" not in heading:
            problems.append(f"setup: {line.strip()}")
        elif line.strip() in open_pins:
            continue
        elif judged:
            problems.append(f"unconstrained endpoint: {line.strip()}")
        else:
            skipped += 1
    if open_pins:
        print(f"check {mode}: {len(open_pins)} open scan inputs left out until the chains are stitched")
    if skipped:
        print(f"check {mode}: {skipped} unconstrained endpoints not judged in a mode that holds the clock gates open")
    if result.returncode != 0 or not finished:
        problems.append(f"the check did not finish (exit {result.returncode}), see {log}")
    return mode, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--orfs", required=True, help="ORFS make command of the level")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--gated-modes", nargs="*", default=[],
                        help="modes that hold the clock gates open, whose gated registers OpenSTA leaves unclocked")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"check: {args.odb} is missing")
        return 1
    os.makedirs(args.logs, exist_ok=True)
    print(f"check: {args.odb} in {len(args.sdc)} modes", flush=True)
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.sdc)) as pool:
        jobs = []
        for index, sdc in enumerate(args.sdc):
            mode = os.path.splitext(os.path.basename(sdc))[0]
            jobs.append(pool.submit(run_mode, args.orfs, args.odb, sdc, index == 0, mode not in args.gated_modes, args.logs))
        for job in jobs:
            mode, problems = job.result()
            print(f"check {mode}: {'FAIL' if problems else 'pass'}")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  ... {len(problems) - 20} more")
            failed += bool(problems)
    print(f"{len(args.sdc) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
