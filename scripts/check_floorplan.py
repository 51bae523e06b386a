#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import json
import os
import re
import subprocess
import sys

# Targets of each level. The top adds its own entry. The lane's die is
# sized for 53% from synthesis, and placement added 0.7 points, so a band
# of 3 points each way takes about 1,000 um2 of RTL change before the die
# must be derived again.
LEVELS = {
    "lane": {
        "utilization_pct": (50.0, 56.0),
        "macro_master": "fakeram_256x128",
        "macro_count": 8,
        "macro_orientations": ["MY", "R0"] * 4,
        "pin_channel_um": 18.0,
        "halo_um": 2.0,
        "pin_sides": [
            ("rec_", "top"),
            ("res_", "bottom"),
            ("xbo_", "bottom"),
            ("xbi_", "bottom"),
            ("flr_", "bottom"),
            ("mbist_", "bottom"),
            ("scan_", "bottom"),
            ("test_mode", "bottom"),
            ("rst_sync_n", "bottom"),
            ("core_clk", "bottom"),
        ],
        "centred_pins": ["core_clk"],
        "signal_pin_layers": {"M4", "M5"},
        "supply_pin_layers": {"M6"},
        "routing_layers": ("M2", "M5"),
        # the record port's reset copy, cleared asynchronously (SCAN_EXCLUDE)
        "non_scan_flops": ["u_port_reset/q$_DFF_PN0_"],
        "scan_chains": 8,
    },
}

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|INV|HB)")


def dump(path):
    """Runs inside openroad -python and prints the database as JSON."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale]

    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        cells.append({
            "name": inst.getName(),
            "master": master.getName(),
            "block": master.isBlock(),
            "area": master.getWidth() * master.getHeight() / scale / scale,
            "box": box(inst.getBBox()),
            "orient": inst.getOrient(),
            "placed": inst.isPlaced(),
        })
    pins = []
    for term in block.getBTerms():
        shapes = []
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                shapes.append({"layer": shape.getTechLayer().getName(), "box": box(shape)})
        pins.append({"name": term.getName(), "type": term.getSigType(), "shapes": shapes})
    rows = [box(row.getBBox()) for row in block.getRows()]

    # Scan flops, repeaters and scan ports by net, for the chain trace
    def net_of(inst, pin):
        iterm = inst.findITerm(pin)
        return iterm.getNet().getName() if iterm is not None and iterm.getNet() is not None else None

    scan = {"flops": {}, "repeaters": [], "ports": {}}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master):
            scan["flops"][inst.getName()] = {"si": net_of(inst, "SI"), "qn": net_of(inst, "QN")}
        elif REPEATER.match(master):
            scan["repeaters"].append({"in": net_of(inst, "A"), "out": net_of(inst, "Y"),
                                      "inverting": master.startswith("INV")})
    for term in block.getBTerms():
        if term.getName().startswith("scan_"):
            scan["ports"][term.getName()] = term.getNet().getName() if term.getNet() is not None else None
    print("DUMP " + json.dumps({
        "scan": scan,
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "cells": cells,
        "pins": pins,
        "rows": rows,
    }))


def read_database(path):
    environment = dict(os.environ, CHECK_FLOORPLAN_DUMP=path)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("DUMP "):
            return json.loads(line[5:])
    raise RuntimeError(f"openroad could not read {path}:\n{result.stdout[-2000:]}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def side_of(shape, die):
    tolerance = 0.01
    if abs(shape[3] - die[3]) < tolerance:
        return "top"
    if abs(shape[1] - die[1]) < tolerance:
        return "bottom"
    if abs(shape[0] - die[0]) < tolerance:
        return "left"
    if abs(shape[2] - die[2]) < tolerance:
        return "right"
    return "inside"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        self.failures += not passed


def check_utilization(report, rules, design):
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(cell["area"] for cell in design["cells"])
    percent = 100.0 * used / core_area
    low, high = rules["utilization_pct"]
    report.check("utilization", low <= percent <= high,
                 f"{percent:.1f}% of {core_area:.0f} um2 (band {low:.0f} to {high:.0f}%)")


def check_macros(report, rules, design):
    macros = sorted((cell for cell in design["cells"] if cell["master"] == rules["macro_master"]),
                    key=lambda cell: cell["box"][0])
    report.check("macro count", len(macros) == rules["macro_count"],
                 f"{len(macros)} x {rules['macro_master']} (want {rules['macro_count']})")
    orientations = [macro["orient"] for macro in macros]
    report.check("macro orientation", orientations == rules["macro_orientations"],
                 f"west to east {' '.join(orientations)}")
    channels = [macros[index + 1]["box"][0] - macros[index]["box"][2] for index in range(0, len(macros) - 1, 2)]
    narrowest = min(channels) if channels else 0.0
    report.check("pin channels", narrowest >= rules["pin_channel_um"],
                 f"narrowest {narrowest:.2f} um between facing SRAMs (at least {rules['pin_channel_um']} um)")

    # Rows must keep the halo clear around every macro
    halo = rules["halo_um"] - 0.001
    intruding = 0
    for macro in macros:
        area = macro["box"]
        keep_out = [area[0] - halo, area[1] - halo, area[2] + halo, area[3] + halo]
        intruding += sum(overlaps(row, keep_out) for row in design["rows"])
    report.check("macro keep-out", intruding == 0 and len(design["rows"]) > 0,
                 f"{intruding} rows within {rules['halo_um']} um of an SRAM")


def check_pins(report, rules, design, settings):
    die = design["die"]
    misplaced = []
    wrong_layer = []
    unplaced = []
    for pin in design["pins"]:
        if pin["type"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            unplaced.append(pin["name"])
            continue
        side = side_of(pin["shapes"][0]["box"], die)
        for prefix, wanted in rules["pin_sides"]:
            if pin["name"].startswith(prefix) and side != wanted:
                misplaced.append(f"{pin['name']} on {side}")
        wrong_layer += [pin["name"] for shape in pin["shapes"] if shape["layer"] not in rules["signal_pin_layers"]]
    report.check("pins placed", not unplaced, f"{len(unplaced)} unplaced {' '.join(unplaced[:5])}")
    report.check("pin sides", not misplaced, f"{len(misplaced)} on the wrong edge {' '.join(misplaced[:5])}")
    report.check("signal pin layers", not wrong_layer,
                 f"{len(wrong_layer)} outside {'/'.join(sorted(rules['signal_pin_layers']))} {' '.join(wrong_layer[:5])}")
    centre = (die[0] + die[2]) / 2.0
    for name in rules["centred_pins"]:
        shapes = [pin["shapes"] for pin in design["pins"] if pin["name"] == name]
        if not shapes or not shapes[0]:
            report.check(f"{name} position", False, "not found")
            continue
        middle = (shapes[0][0]["box"][0] + shapes[0][0]["box"][2]) / 2.0
        report.check(f"{name} position", abs(middle - centre) < 2.0, f"{middle:.2f} um, centre {centre:.2f} um")

    # Supply pins and routing layers
    supply_layers = {shape["layer"] for pin in design["pins"] if pin["type"] in ("POWER", "GROUND")
                     for shape in pin["shapes"]}
    report.check("supply pin layers", bool(supply_layers) and supply_layers <= rules["supply_pin_layers"],
                 f"{' '.join(sorted(supply_layers)) or 'none'}")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.check("routing layers", layers == rules["routing_layers"], f"{layers[0]} to {layers[1]} in the settings")


def check_scan(report, rules, design):
    flops = [cell for cell in design["cells"] if FLOP.match(cell["master"])]
    plain = [cell["name"] for cell in flops
             if not SCAN_FLOP.match(cell["master"]) and cell["name"] not in rules["non_scan_flops"]]
    report.check("scan flops", bool(flops) and not plain,
                 f"{len(flops) - len(plain)} of {len(flops)} flops are SDFH {' '.join(plain[:5])}")


def trace_chains(scan, count):
    """Follows each chain from scan_in[i] through repeaters and SI pins."""
    loads = {}
    for name, flop in scan["flops"].items():
        loads.setdefault(flop["si"], []).append(("flop", name))
    for repeater in scan["repeaters"]:
        loads.setdefault(repeater["in"], []).append(("repeater", repeater))
    chains = []
    for index in range(count):
        net = scan["ports"].get(f"scan_in[{index}]")
        end = scan["ports"].get(f"scan_out[{index}]")
        flops = []
        while net is not None:
            nets = [net]
            following = []
            while nets:
                current = nets.pop()
                for kind, item in loads.get(current, []):
                    if kind == "flop":
                        following.append(item)
                    else:
                        nets.append(item["out"])
            if len(following) != 1 or len(flops) > len(scan["flops"]):
                break
            flops.append(following[0])
            net = scan["flops"][following[0]]["qn"]
        reached = net is not None and reaches(net, end, loads)
        chains.append((flops, reached))
    return chains


def reaches(net, end, loads):
    """Whether a net reaches the scan output through repeaters alone."""
    nets = [net]
    while nets:
        current = nets.pop()
        if current == end:
            return True
        nets.extend(item["out"] for kind, item in loads.get(current, []) if kind == "repeater")
    return False


def check_chains(report, rules, design):
    scan = design["scan"]
    count = rules["scan_chains"]
    chains = trace_chains(scan, count)
    lengths = [len(flops) for flops, _ in chains]
    stitched = [name for flops, _ in chains for name in flops]
    open_ends = [index for index, (_, reached) in enumerate(chains) if not reached]
    report.check("scan chains", not open_ends and lengths and min(lengths) > 0,
                 f"{count} chains of {min(lengths)} to {max(lengths)} flops"
                 + (f", chains {open_ends} do not reach their scan_out" if open_ends else ""))
    report.check("scan chain balance", max(lengths) - min(lengths) <= 1, f"lengths {' '.join(map(str, lengths))}")
    missing = len(scan["flops"]) - len(set(stitched))
    report.check("scan flops on a chain", missing == 0 and len(stitched) == len(set(stitched)),
                 f"{len(set(stitched))} of {len(scan['flops'])} SDFH flops, each once")


def main():
    if os.environ.get("CHECK_FLOORPLAN_DUMP"):
        dump(os.environ["CHECK_FLOORPLAN_DUMP"])
        return 0
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    args = parser.parse_args()
    rules = LEVELS[args.level]

    print(f"check_floorplan: {args.level}, {args.odb}", flush=True)
    try:
        for path in (args.odb, args.config):
            if not os.path.isfile(path):
                raise OSError(f"{path} is missing")
        settings = read_settings(args.config)
        design = read_database(args.odb)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1
    report = Report()
    check_utilization(report, rules, design)
    check_macros(report, rules, design)
    check_pins(report, rules, design, settings)
    check_scan(report, rules, design)
    check_chains(report, rules, design)
    print(f"check_floorplan: {'FAIL' if report.failures else 'pass'}, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
