#!/usr/bin/env python3
"""Lane IR feed points where the top's M7 straps land on the lane's M6 pins."""

import argparse
import os
import re
import sys


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"ir sources: {path} is missing")
    with open(path) as handle:
        return handle.read()


def setting(text, name, path):
    found = re.search(rf"^\s*export\s+{name}\s*\??=\s*(.+?)\s*$", text, re.M)
    if not found:
        sys.exit(f"ir sources: {path} sets no {name}")
    return [float(value) for value in found.group(1).split()]


def tcl_number(text, name, path):
    found = re.search(rf"^\s*set\s+{name}\s+([\d.]+)\s*$", text, re.M)
    if not found:
        sys.exit(f"ir sources: {path} sets no {name}")
    return float(found.group(1))


def stripe(text, grid, layer, path):
    found = re.search(rf"^\s*add_pdn_stripe\s+-grid\s+{grid}\s+-layer\s+{layer}\s+(.*)$", text, re.M)
    if not found:
        sys.exit(f"ir sources: {path} has no {layer} stripe in grid {grid}")
    options = dict(re.findall(r"-(\w+)\s+([\d.]+)", found.group(1)))
    for key in ("width", "spacing", "pitch", "offset"):
        if key not in options:
            sys.exit(f"ir sources: the {layer} stripe in {path} has no -{key}")
    return {key: float(options[key]) for key in ("width", "spacing", "pitch", "offset")}


def centres(start, end, straps):
    """Centres of the ground and power straps of each pair from start to end.

    pdngen puts the ground strap of each pair at the offset from the core
    edge and the power strap one width and one spacing further, as the
    lane's own M5 and M6 straps show in its database.
    """
    ground, power = [], []
    position = start + straps["offset"]
    step = straps["width"] + straps["spacing"]
    while position + step + straps["width"] / 2 <= end:
        ground.append(position)
        power.append(position + step)
        position += straps["pitch"]
    return {"VSS": ground, "VDD": power}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", type=int, default=0, help="lane position in the top, west to east")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the top's outline, lane row and M7 straps
    top_config = read("flow/wla_top/config.mk")
    top_floorplan = read("flow/wla_top/floorplan.tcl")
    top_pdn = read("flow/wla_top/pdn.tcl")
    core = setting(top_config, "CORE_AREA", "flow/wla_top/config.mk")
    channel = tcl_number(top_floorplan, "channel", "flow/wla_top/floorplan.tcl")
    row_offset = tcl_number(top_floorplan, "row_offset", "flow/wla_top/floorplan.tcl")
    m7 = stripe(top_pdn, "top", "M7", "flow/wla_top/pdn.tcl")

    # Read the lane's outline and M6 pins
    lane_config = read("flow/wla_lane/config.mk")
    lane_pdn = read("flow/wla_lane/pdn.tcl")
    die = setting(lane_config, "DIE_AREA", "flow/wla_lane/config.mk")
    lane_core = setting(lane_config, "CORE_AREA", "flow/wla_lane/config.mk")
    m6 = stripe(lane_pdn, "lane", "M6", "flow/wla_lane/pdn.tcl")
    width = die[2] - die[0]
    height = die[3] - die[1]

    # Place the lane as the top's floorplan does, along the north edge of the core
    origin_x = core[0] + row_offset + args.lane * (width + channel)
    origin_y = core[3] - height
    print(f"ir sources: lane {args.lane} at ({origin_x:.3f}, {origin_y:.3f}) um in the top")

    # Land each M7 strap on every M6 pin of its net inside the lane
    straps = centres(core[0], core[2], m7)
    pins = centres(lane_core[1], lane_core[3], m6)
    margin = m7["width"] / 2
    points = {}
    for net in ("VDD", "VSS"):
        xs = [x - origin_x for x in straps[net] if margin <= x - origin_x <= width - margin]
        points[net] = [(x, y) for x in xs for y in pins[net]]
        if not points[net]:
            sys.exit(f"ir sources: no M7 strap of {net} lands on lane {args.lane}")
        print(f"ir sources: {net} {len(xs)} M7 straps x {len(pins[net])} M6 pins = {len(points[net])} points")

    # Write the feed points as a sign-off table
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("# Lane IR feed points, written by flow/wla_lane/ir_sources.py\n")
        handle.write(f"# Top M7 straps at a {m7['pitch']} um pitch on lane {args.lane}'s M6 pins\n")
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join(f'["M6", {x:.3f}, {y:.3f}]' for x, y in points[net])
            handle.write(f"sources.{net} = [{entries}]\n")
    print(f"ir sources: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
