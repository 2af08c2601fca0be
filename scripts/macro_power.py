#!/usr/bin/env python3
"""Each macro instance's power against its planned figure.

The sign-off power run lists every instance's power from Liberty in
power/instances.tsv, and adds each macro's macro_mw from the limits on top.
A macro's total is the sum of the two, and the plan counts a fakeram_256x64,
fakeram_256x128 and fakeram7_256x256 as 3, 5 and 9 mW. The script prints the
table and fails if the report or a macro is missing, a line can't be read, or
a total lies more than the tolerance from its planned figure.
"""
import argparse
import re
import sys
import tomllib
from pathlib import Path

PLANNED_MW = {"fakeram_256x64": 3.0, "fakeram_256x128": 5.0, "fakeram7_256x256": 9.0}
EXPECTED = {"fakeram_256x64": 4, "fakeram_256x128": 9, "fakeram7_256x256": 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", default="signoff/mgt.limits.toml", help="the locked limits, for macro_mw")
    parser.add_argument("--tolerance", type=float, default=0.10, help="allowed share off the planned figure")
    args = parser.parse_args()

    added = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
    rows = []
    lines = Path(args.instances).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"FAIL: {args.instances} has no header that this script reads")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"FAIL: {args.instances} line {number} has {len(fields)} fields: {line[:80]}")
        instance, cell = fields[0], fields[1]
        if cell not in PLANNED_MW:
            continue
        try:
            liberty_mw = float(fields[5]) * 1e3
        except ValueError:
            sys.exit(f"FAIL: {args.instances} line {number}: no power figure: {line[:80]}")
        rows.append((instance, cell, liberty_mw, added[cell], liberty_mw + added[cell], PLANNED_MW[cell]))

    failed = []
    counts = {}
    print(f"{'instance':28s} {'cell':18s} {'Liberty':>8s} {'added':>6s} {'total':>6s} {'planned':>8s}")
    for instance, cell, liberty_mw, added_mw, total, planned in sorted(rows):
        counts[cell] = counts.get(cell, 0) + 1
        off = abs(total - planned) / planned
        mark = "" if off <= args.tolerance else "  over tolerance"
        if mark:
            failed.append(instance)
        print(f"{instance:28s} {cell:18s} {liberty_mw:8.3f} {added_mw:6.2f} {total:6.3f} {planned:8.1f}{mark}")
    print(f"macros total {sum(r[4] for r in rows):.2f} mW")
    for cell, count in EXPECTED.items():
        if counts.get(cell, 0) != count:
            failed.append(f"{count} instances of {cell} expected, {counts.get(cell, 0)} found")
    if failed:
        print("FAIL: " + "; ".join(failed))
        return 1
    print(f"PASS: every macro within {100 * args.tolerance:.0f}% of its planned figure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
