#!/usr/bin/env python3
"""Flow stage runner that rebuilds on a change of input content."""

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, words, upstream):
    hasher = hashlib.sha256()
    for word in words:
        hasher.update(word.encode())
        hasher.update(b"\0")
    for stamp in upstream:
        if not os.path.isfile(stamp):
            sys.exit(f"stage: upstream stamp {stamp} is missing, run that stage first")
        with open(stamp, "rb") as handle:
            hasher.update(handle.read())
    files = set()
    for pattern in paths:
        matches = glob.glob(pattern)
        if not matches:
            sys.exit(f"stage: input {pattern} matches no file")
        for match in matches:
            if os.path.isdir(match):
                for root, _, names in os.walk(match):
                    files.update(os.path.join(root, name) for name in names)
            else:
                files.add(match)
    for path in sorted(files):
        hasher.update(path.encode())
        hasher.update(b"\0")
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True, help="file that holds the input digest")
    parser.add_argument("--inputs", nargs="*", default=[], help="files, folders or globs")
    parser.add_argument("--words", nargs="*", default=[], help="settings that count as input")
    parser.add_argument("--after", nargs="*", default=[], help="stamps of earlier stages")
    parser.add_argument("--results", nargs="*", default=[], help="files the stage must leave")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    wanted = digest(args.inputs, args.words + command, args.after)
    current = ""
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            current = handle.read().strip()
    missing = [path for path in args.results if not os.path.isfile(path)]
    if current == wanted and not missing:
        print(f"stage {args.name}: inputs unchanged, kept")
        return 0

    reason = "results missing" if missing else ("inputs changed" if current else "first run")
    print(f"stage {args.name}: {reason}, running", flush=True)
    if os.path.isfile(args.stamp):
        os.remove(args.stamp)
    start = time.time()
    status = subprocess.call(command)
    minutes = (time.time() - start) / 60.0
    if status != 0:
        print(f"stage {args.name}: failed after {minutes:.1f} min (exit {status})")
        return status
    missing = [path for path in args.results if not os.path.isfile(path)]
    if missing:
        print(f"stage {args.name}: finished without {' '.join(missing)}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"stage {args.name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
