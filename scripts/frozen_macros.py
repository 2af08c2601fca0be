"""Holds the macros of an ECO database to its frozen base.

Every block instance (LEF class BLOCK) of the base must be in the ECO database
with the same master, origin, orientation and placement status, and the ECO
database may hold no block instance that the base lacks. The sign-off's frozen
check holds logic, pins, outline, clock tree and the grid's layers, and has no key
for the macros; this check stands in for them.
"""
import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

DUMP_MACROS = """
read_db {database}
set out [open {listing} w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    set origin [$inst getOrigin]
    puts $out "MACRO\\t[$inst getName]\\t[[$inst getMaster] getName]\\t[lindex $origin 0]\\t[lindex $origin 1]\\t[$inst getOrient]\\t[$inst getPlacementStatus]"
    incr count
  }}
}}
puts $out "END\\t$count"
close $out
"""

FIELDS = ("master", "x", "y", "orientation", "status")


def fail(message):
    sys.exit(f"FROZEN MACROS FAIL: {message}")


def start_dump(database, folder, label):
    listing = Path(folder) / f"{label}.tsv"
    script = listing.with_suffix(".tcl")
    script.write_text(DUMP_MACROS.format(database=Path(database).resolve(), listing=listing))
    process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return database, listing, process


def finish_dump(database, listing, process):
    """Macro name to (master, x, y, orientation, status), every line accounted for."""
    try:
        output, _ = process.communicate(timeout=600)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"openroad took over 10 minutes to read {database}")
    if process.returncode != 0 or not listing.is_file():
        fail(f"openroad could not read {database}:\n{output[-2000:]}")
    macros = {}
    ended = None
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 7 and fields[0] == "MACRO" and ended is None and fields[1] not in macros:
            macros[fields[1]] = tuple(fields[2:])
        elif len(fields) == 2 and fields[0] == "END" and fields[1].isdigit() and ended is None:
            ended = int(fields[1])
        else:
            fail(f"line {number} of the listing of {database} not understood: {line!r}")
    if ended is None or ended != len(macros):
        fail(f"the listing of {database} is incomplete ({len(macros)} macros, end mark {ended})")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the frozen base database (.odb)")
    parser.add_argument("eco", help="a database of the ECO (.odb)")
    args = parser.parse_args()

    for path in (args.base, args.eco):
        if not Path(path).is_file():
            fail(f"{path} not found")
    with tempfile.TemporaryDirectory() as folder:
        jobs = [start_dump(args.base, folder, "base"), start_dump(args.eco, folder, "eco")]
        base, eco = (finish_dump(*job) for job in jobs)

    if not base:
        fail(f"no macro in {args.base}")
    differences = []
    for name, held in sorted(base.items()):
        found = eco.get(name)
        if found is None:
            differences.append(f"{name}: missing")
            continue
        for field, before, after in zip(FIELDS, held, found):
            if before != after:
                differences.append(f"{name}: {field} {before} -> {after}")
    for name in sorted(set(eco) - set(base)):
        differences.append(f"{name}: added ({eco[name][0]})")

    for line in differences:
        print(f"  {line}")
    if differences:
        fail(f"{len(differences)} differences in the {len(base)} macros of {args.base}")
    print(f"FROZEN MACROS PASS: {len(base)} macros with the master, origin, orientation and placement "
          f"status of the base")


if __name__ == "__main__":
    main()
