#!/usr/bin/env python3
"""Utilization of one level."""

# Run inside OpenROAD: openroad -no_init -no_splash -exit -python scripts/check_utilization.py ...

import argparse
import os
import sys

TAP_TYPES = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
             "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name printed with the figure")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--target-pct", type=float, help="planned utilization; leave out to report only")
    parser.add_argument("--tolerance-pct", type=float, default=0.0, help="points allowed either side of the target")
    args = parser.parse_args()
    print(f"check_utilization: {args.level}, {args.odb}", flush=True)

    if not os.path.isfile(args.odb):
        print(f"check_utilization: FAIL, {args.odb} is missing")
        return 1

    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"check_utilization: FAIL, {args.odb} holds no design")
        return 1
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale / scale
    if core_area <= 0.0:
        print("check_utilization: FAIL, the database has no core area")
        return 1

    # Sum standard cells, taps and macros; fill and decap cells are left out
    areas = {"standard cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"standard cells": 0, "taps": 0, "macros": 0, "fill and decap": 0}
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind == "CORE_SPACER":
            counts["fill and decap"] += 1
            continue
        if master.isBlock():
            group = "macros"
        elif kind in TAP_TYPES:
            group = "taps"
        else:
            group = "standard cells"
        areas[group] += master.getWidth() * master.getHeight() / scale / scale
        counts[group] += 1
        unplaced += not inst.isPlaced()

    for group, count in counts.items():
        area = f", {areas[group]:10.1f} um2" if group in areas else ""
        print(f"check_utilization: {group:15s} {count:7d}{area}")
    print(f"check_utilization: core {core.dx() / scale:.2f} x {core.dy() / scale:.2f} um, {core_area:.1f} um2")
    if counts["standard cells"] == 0:
        print("check_utilization: FAIL, no standard cells found")
        return 1
    if unplaced:
        print(f"check_utilization: FAIL, {unplaced} instances are not placed")
        return 1

    percent = 100.0 * sum(areas.values()) / core_area
    print(f"FIGURE utilization_pct {args.level} {percent:.2f}")
    if args.target_pct is None:
        print(f"check_utilization: pass, {args.level} utilization {percent:.2f}% (no target, reported only)")
        return 0
    passed = abs(percent - args.target_pct) <= args.tolerance_pct
    print(f"check_utilization: {'pass' if passed else 'FAIL'}, {args.level} utilization {percent:.2f}% "
          f"(target {args.target_pct:g}%, within {args.tolerance_pct:g} points)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
