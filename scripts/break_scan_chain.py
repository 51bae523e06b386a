#!/usr/bin/env python3
"""Copy of a netlist with the scan inputs of two neighbouring flops swapped."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()

    # Find two neighbours in the middle of the chain
    flops = []
    current = None
    with open(args.chains) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                current = int(fields[1])
            elif current == args.chain:
                flops.append(line.strip())
    if len(flops) < 4:
        sys.exit(f"break: chain {args.chain} has {len(flops)} flops")
    first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 1]

    # Swap their SI nets
    with open(args.netlist) as handle:
        text = handle.read()
    found = {}
    for flop in (first, second):
        escaped = flop.replace("\\", "")
        # Start the name at whitespace, so that a longer name ending in it does not match
        pattern = re.compile(r"(?<!\S)(\\?" + re.escape(escaped) + r"\s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"break: {flop} or its SI pin is not in {args.netlist}")
        found[flop] = match
    nets = {flop: found[flop].group(2) for flop in found}

    # Rewrite from the later match backwards, so the offsets stay valid
    ordered = sorted(found.items(), key=lambda item: item[1].start(2), reverse=True)
    for flop, match in ordered:
        other = second if flop == first else first
        start, end = match.span(2)
        text = text[:start] + nets[other] + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break: SI of {first} ({nets[first]}) and {second} ({nets[second]}) swapped in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
