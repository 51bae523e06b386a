#!/usr/bin/env python3
"""Summary of make signoff."""

import argparse
import json
import os
import re
import sys

# Error lines of the project's own targets, whose makefiles are named from the checkout
FAILED_RECIPE = re.compile(r"\*\*\* \[((?:Makefile|flow/[^:\]]+)):\d+: ([^\]]+)\] Error")
NO_RULE = re.compile(r"\*\*\* No rule to make target '([^']+)'")


def failed_targets(log_path):
    failed = []
    if not os.path.isfile(log_path):
        return failed
    with open(log_path, errors="replace") as handle:
        for line in handle:
            match = FAILED_RECIPE.search(line) or NO_RULE.search(line)
            if match and match.group(match.lastindex) not in failed:
                failed.append(match.group(match.lastindex))
    return failed


def verdict(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        return report["verdict"], report.get("name", "")
    except (OSError, ValueError, KeyError):
        return "no report", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="folder with make.log and STEP.passed for each step that passed")
    parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("STEP", "FOLDER"),
                        help="a sign-off step and its output folder")
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()

    log_path = os.path.join(args.log, "make.log")
    failed = failed_targets(log_path)
    status = {}
    for step in args.steps:
        if os.path.isfile(os.path.join(args.log, f"{step}.passed")):
            status[step] = "passed"
        elif step in failed:
            status[step] = "failed"
        else:
            status[step] = "not made"

    # List each step
    print("make signoff: steps")
    for step in args.steps:
        print(f"  {status[step]:<9} {step}")

    # Read the verdict of each sign-off run that was made in this session
    print("make signoff: sign-off runs")
    runs_short = 0
    for step, folder in args.run:
        if status.get(step) == "not made":
            result, name = "not run", ""
        else:
            result, name = verdict(folder)
        if result != "PASS":
            runs_short += 1
        print(f"  {result:<9} {name + ', ' if name else ''}{folder}")

    # Name the targets that failed, the steps' own and those they need
    if failed:
        print(f"make signoff: failed targets: {', '.join(failed)}")

    steps_short = sum(1 for step in args.steps if status[step] != "passed")
    if steps_short or runs_short:
        print(f"make signoff: FAIL, {steps_short} of {len(args.steps)} steps did not pass and "
              f"{runs_short} of {len(args.run)} sign-off runs did not give SIGNOFF PASS (log in {log_path})")
        return 1
    print(f"make signoff: PASS, all {len(args.steps)} steps passed and every sign-off run gave SIGNOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
