#!/usr/bin/env python3
# Top floorplan check
#
# Run inside OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan_top.py --odb ODB --config flow/wla_top/config.mk
import argparse
import re
import sys

import odb

MAX_CHANNEL_UM = 12.0
MIN_BAND_UM = 70.0
ASPECT = (4.5, 5.5)
TOP_LAYER = "M7"
WEST_PORTS = ("csr_", "tap_", "scan_", "test_mode", "cfg_clk", "core_rst_n", "cfg_rst_n")

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


def settings(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--legalized", action="store_true",
                        help="judge cells in macros and keep-outs, which global placement still allows")
    args = parser.parse_args()

    # Load the placed top
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    um = lambda value: value / unit
    die = block.getDieArea()
    core = block.getCoreArea()
    config = settings(args.config)

    # Check the outline
    aspect = die.dx() / die.dy()
    check(ASPECT[0] <= aspect <= ASPECT[1], f"outline {um(die.dx()):.2f} x {um(die.dy()):.2f} um, aspect {aspect:.2f}")

    # Check the lanes
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "wla_lane"),
                   key=lambda inst: inst.getName())
    check([inst.getName() for inst in lanes] == [f"u_lane{i}" for i in range(4)], "lanes u_lane0 to u_lane3")
    if len(lanes) != 4:
        return
    boxes = [inst.getBBox() for inst in lanes]
    for inst, box in zip(lanes, boxes):
        check(inst.getOrient() == "R0", f"{inst.getName()} unrotated ({inst.getOrient()})")
        check(inst.isFixed() or inst.getPlacementStatus() == "FIRM", f"{inst.getName()} fixed")
        check(box.yMax() == core.yMax(), f"{inst.getName()} on the north core edge")
    for west, east, box_west, box_east in zip(lanes, lanes[1:], boxes, boxes[1:]):
        channel = um(box_east.xMin() - box_west.xMax())
        check(0 < channel <= MAX_CHANNEL_UM, f"channel {west.getName()} to {east.getName()} {channel:.3f} um")
    band = um(min(box.yMin() for box in boxes) - core.yMin())
    check(band >= MIN_BAND_UM, f"band {band:.2f} um high")

    # Check the commit-FIFO SRAMs
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
                   key=lambda inst: inst.getBBox().xMin())
    check(len(srams) == 4, f"{len(srams)} commit-FIFO SRAMs")
    for index, inst in enumerate(srams):
        box = inst.getBBox()
        check(box.xMin() >= boxes[3].xMin(), f"{inst.getName()} at the east end")
        check(box.yMax() <= boxes[3].yMin(), f"{inst.getName()} in the band")
        facing = "MY" if index % 2 == 0 else "R0"
        check(inst.getOrient() == facing, f"{inst.getName()} {inst.getOrient()}, pins facing its pair")

    # Check the pin sides
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            check(False, f"{name} placed")
            continue
        box = pins[0].getBBox()
        layer = pins[0].getBoxes()[0].getTechLayer()
        x = (box.xMin() + box.xMax()) // 2
        edge = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else
                "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
        if layer.getRoutingLevel() > db.getTech().findLayer(TOP_LAYER).getRoutingLevel():
            check(False, f"{name} on {layer.getName()}, above {TOP_LAYER}")
        lane = re.match(r"rec(\d)_", name)
        if lane:
            span = boxes[int(lane.group(1))]
            if edge != "north" or not span.xMin() <= x <= span.xMax():
                check(False, f"{name} on the north edge above u_lane{lane.group(1)}")
        elif name.startswith("rel_"):
            if edge != "north" or not boxes[1].xMax() <= x <= boxes[2].xMin():
                check(False, f"{name} on the north edge between u_lane1 and u_lane2")
        elif name.startswith(("flush_", "ack_")) or name == "core_clk":
            if edge != "south" or abs(x - (die.xMin() + die.xMax()) // 2) > die.dx() // 6:
                check(False, f"{name} at the south centre")
        elif name.startswith(WEST_PORTS):
            if edge != "west":
                check(False, f"{name} on the west edge")
        else:
            check(False, f"{name} has no side in the floorplan")
    check(not [m for m in failures if "edge" in m or "centre" in m or "side" in m or "placed" in m],
          "every port on its side")

    # Check the routing layers
    check(config.get("MIN_ROUTING_LAYER") == "M2", f"lowest routing layer {config.get('MIN_ROUTING_LAYER')}")
    check(config.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"highest routing layer {config.get('MAX_ROUTING_LAYER')}")

    # Check that no cell sits in a macro or a keep-out
    keepouts = [blockage.getBBox() for blockage in block.getBlockages()]
    macros = [inst.getBBox() for inst in lanes + srams]
    stray = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP") or not inst.isPlaced():
            continue
        cell_area += master.getWidth() * master.getHeight()
        box = inst.getBBox()
        centre_x = (box.xMin() + box.xMax()) // 2
        centre_y = (box.yMin() + box.yMax()) // 2
        if any(k.xMin() < centre_x < k.xMax() and k.yMin() < centre_y < k.yMax() for k in keepouts + macros):
            stray += 1
    if args.legalized:
        check(stray == 0, f"{stray} cells inside macros or keep-outs")
    else:
        print(f"note  {stray} cells inside macros or keep-outs, left to legalization")

    # Report utilization
    macro_area = sum((box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) for box in macros)
    core_area = core.dx() * core.dy()
    print(f"note  utilization {100.0 * (cell_area + macro_area) / core_area:.1f}% "
          f"(cells {cell_area / unit / unit:.0f} um2, macros {macro_area / unit / unit:.0f} um2)")


main()
print(f"floorplan check: {len(failures)} failed")
sys.exit(1 if failures else 0)
