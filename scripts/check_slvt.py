#!/usr/bin/env python3
"""SLVT share of one level."""

# Run inside OpenROAD: openroad -no_init -no_splash -exit -python scripts/check_slvt.py ...

import argparse
import collections
import os
import sys

# Cells that carry no logic: fill, decap, taps and end caps
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
THRESHOLD_SUFFIXES = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}


def threshold_of(master_name):
    for suffix, name in THRESHOLD_SUFFIXES.items():
        if master_name.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name printed with the figure")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit-pct", type=float, required=True, help="largest SLVT share allowed")
    args = parser.parse_args()
    print(f"check_slvt: {args.level}, {args.odb}", flush=True)

    if not os.path.isfile(args.odb):
        print(f"check_slvt: FAIL, {args.odb} is missing")
        return 1

    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"check_slvt: FAIL, {args.odb} holds no design")
        return 1
    block = chip.getBlock()

    # Count the logic cells by threshold voltage
    counts = collections.Counter()
    unknown = collections.Counter()
    macros = 0
    physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            continue
        if master.getType() in PHYSICAL_TYPES:
            physical += 1
            continue
        threshold = threshold_of(master.getName())
        if threshold is None:
            unknown[master.getName()] += 1
        else:
            counts[threshold] += 1
    print(f"check_slvt: {macros} macros and {physical} fill, decap and tap cells left out", flush=True)

    # A master without a threshold suffix means the count is not complete
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"check_slvt: FAIL, {sum(unknown.values())} cells of unknown threshold voltage: {names}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("check_slvt: FAIL, no standard cells found")
        return 1

    for threshold in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"check_slvt: {threshold:4s} {counts[threshold]:7d} cells, {100.0 * counts[threshold] / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    passed = share <= args.limit_pct
    print(f"FIGURE slvt_share_pct {args.level} {share:.2f}")
    print(f"check_slvt: {'pass' if passed else 'FAIL'}, {args.level} SLVT share {share:.2f}% of {total} cells "
          f"(at most {args.limit_pct:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
