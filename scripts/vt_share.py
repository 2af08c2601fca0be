import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

LIMIT_PCT = 35.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

DUMP_MASTERS = """
read_db {database}
set counts {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  dict incr counts [[$inst getMaster] getName]
}}
dict for {{master count}} $counts {{
  puts "MASTER $master $count"
}}
"""


def netlist_masters(path):
    return Counter(cell for cell, _ in INSTANCE.findall(Path(path).read_text()) if cell not in NOT_CELLS)


def database_masters(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(DUMP_MASTERS.format(database=Path(path).resolve()))
        script.flush()
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script.name],
                                capture_output=True, text=True, timeout=600)
    counts = Counter()
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "MASTER":
            counts[fields[1]] = int(fields[2])
    if result.returncode != 0 or not counts:
        sys.exit(f"VT SHARE FAIL: openroad could not read {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a gate netlist (.v) or an OpenROAD database (.odb)")
    args = parser.parse_args()

    if not Path(args.design).exists():
        sys.exit(f"VT SHARE FAIL: {args.design} not found")
    masters = database_masters(args.design) if args.design.endswith(".odb") else netlist_masters(args.design)

    groups = Counter()
    for master, count in masters.items():
        flavour = FLAVOUR.search(master)
        if not flavour:
            groups["macro"] += count
        elif PHYSICAL.match(master):
            groups["fill, tap and decap"] += count
        else:
            groups[flavour.group(1)] += count

    cells = groups["R"] + groups["L"] + groups["SL"]
    if cells == 0:
        sys.exit(f"VT SHARE FAIL: no standard cells in {args.design}")
    for name, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("macro", "macros"),
                        ("fill, tap and decap", "fill, tap and decap (excluded)")):
        print(f"{label:32s} {groups[name]:7d}")

    share = 100.0 * groups["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"VT SHARE {verdict}: SLVT {share:.1f}% of {cells} standard cells, limit {LIMIT_PCT:.0f}%, "
          f"fill, tap and decap cells excluded")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
