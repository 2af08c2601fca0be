import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from scan_shift_cells import gate_netlist, project_models, write_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="simulate this gate netlist, or a database's, in place of the RTL")
    parser.add_argument("--out", default="build/checks/xcheck")
    args = parser.parse_args()

    folder = Path(args.out) / ("gates" if args.netlist else "rtl")
    folder.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        design = "gates"
        netlist = gate_netlist(args.netlist, folder)
        sources = [str(netlist)] + [str(path) for path in write_cells([netlist], folder / "cells")]
    else:
        design = "rtl"
        sources = json.loads(Path("design.json").read_text())["files"] + [str(path) for path in project_models()]

    binary = folder / "xcheck.vvp"
    log = folder / "xcheck.log"
    commands = [
        ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(binary), "tb/xcheck/xcheck_tb.sv"] + [str(source) for source in sources],
        ["vvp", "-n", str(binary)],
    ]
    with open(log, "w") as out:
        for command in commands:
            out.write(" ".join(command) + "\n")
            out.flush()
            try:
                result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=900)
            except subprocess.TimeoutExpired:
                print(f"XCHECK FAIL: {design}, {command[0]} timed out, see {log}")
                sys.exit(1)
            if result.returncode != 0:
                print(f"XCHECK FAIL: {design}, {command[0]} failed, see {log}")
                sys.exit(1)

    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("XCHECK ") and not line.startswith("XCHECK RESULT"):
            print(line)
    match = re.search(r"^XCHECK RESULT errors=(\d+) samples=(\d+)(.*)$", text, re.M)
    if not match:
        print(f"XCHECK FAIL: {design}, no result, see {log}")
        sys.exit(1)
    errors, samples, rest = int(match.group(1)), int(match.group(2)), match.group(3).strip()
    figures = ", ".join(f"{name} {value}" for name, value in re.findall(r"(\w+)=(\d+)", rest))
    if errors or samples == 0 or "timeout" in rest:
        print(f"XCHECK FAIL: {design}, {errors} errors in {samples} output samples ({figures or rest})")
        sys.exit(1)
    print(f"XCHECK PASS: {design}, no unknown control output in {samples} samples ({figures})")


if __name__ == "__main__":
    main()
