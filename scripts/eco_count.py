import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LIMIT_PCT = 5.0
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DUMP_INSTANCES = """
read_db {database}
set out [open {listing} w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {{
  puts $out "INST\\t[$inst getName]\\t[[$inst getMaster] getName]"
  incr count
}}
puts $out "END\\t$count"
close $out
"""


def fail(message):
    sys.exit(f"ECO COUNT FAIL: {message}")


def start_dump(database, folder, label):
    listing = Path(folder) / f"{label}.tsv"
    script = listing.with_suffix(".tcl")
    script.write_text(DUMP_INSTANCES.format(database=Path(database).resolve(), listing=listing))
    process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return database, listing, process


def finish_dump(database, listing, process):
    """Instance name to master, with every line of the listing accounted for."""
    try:
        output, _ = process.communicate(timeout=600)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"openroad took over 10 minutes to read {database}")
    if process.returncode != 0 or not listing.is_file():
        fail(f"openroad could not read {database}:\n{output[-2000:]}")
    masters = {}
    ended = None
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 3 and fields[0] == "INST" and ended is None:
            masters[fields[1]] = fields[2]
        elif len(fields) == 2 and fields[0] == "END" and fields[1].isdigit() and ended is None:
            ended = int(fields[1])
        else:
            fail(f"line {number} of the listing of {database} not understood: {line!r}")
    if ended is None or ended != len(masters):
        fail(f"the listing of {database} is incomplete ({len(masters)} instances, end mark {ended})")
    return masters


def is_standard(master):
    return FLAVOUR.match(master) is not None and not PHYSICAL.match(master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the frozen base database (.odb)")
    parser.add_argument("eco", help="the database after the ECO rounds (.odb)")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--list", action="store_true", help="print every changed instance")
    args = parser.parse_args()

    for path in (args.base, args.eco):
        if not Path(path).is_file():
            fail(f"{path} not found")
    with tempfile.TemporaryDirectory() as folder:
        jobs = [start_dump(args.base, folder, "base"), start_dump(args.eco, folder, "eco")]
        base, eco = (finish_dump(*job) for job in jobs)

    basis = sum(1 for master in base.values() if is_standard(master))
    if basis == 0:
        fail(f"no standard cells in {args.base}")

    changes = {"added": [], "resized": [], "Vt swapped": [], "removed": []}
    for name, master in eco.items():
        before = base.get(name)
        if before is None:
            if not PHYSICAL.match(master):
                changes["added"].append((name, "", master))
        elif before != master and not (PHYSICAL.match(before) and PHYSICAL.match(master)):
            old, new = FLAVOUR.match(before), FLAVOUR.match(master)
            same_footprint = old and new and old.group(1) == new.group(1)
            changes["Vt swapped" if same_footprint else "resized"].append((name, before, master))
    for name, master in base.items():
        if name not in eco and not PHYSICAL.match(master):
            changes["removed"].append((name, master, ""))

    for kind, found in changes.items():
        print(f"{kind:32s} {len(found):7d}")
        if args.list:
            for name, before, after in sorted(found):
                print(f"  {name} {before} -> {after}")
    changed = sum(len(found) for found in changes.values())
    share = 100.0 * changed / basis
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"ECO COUNT {verdict}: {changed} of {basis} standard cells of the base changed ({share:.2f}%), "
          f"limit {args.limit_pct:g}%, fill, tap and decap cells excluded")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
