#!/usr/bin/env python3
"""Digest of every stage of a build, and the comparison of two builds.

'write' hashes the DEF and the Verilog netlist that OpenROAD writes from each
stage's database (scripts/stage_digest.tcl) and writes a table, one stage a line:
stage, DEF digest, netlist digest. A stage whose database is missing gets the
word 'missing', and the command then fails, since a build without it cannot be
compared. 'compare' reads two such tables and fails on any stage that is missing
from either, differs in either file, or appears in one table only. A table may
also be a run record's list-table of the first 16 digits (a file ending in .rst).
"""
import argparse
import hashlib
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Stage name and database, relative to the flow's results folder (results/asap7/mgt).
STAGES = [
    ("1_synth", "base/1_synth.odb"),
    ("2_floorplan", "base/2_floorplan.odb"),
    ("3_3_place_gp", "base/3_3_place_gp.odb"),
    ("3_place", "base/3_place.odb"),
    ("4_cts", "base/4_cts.odb"),
    ("5_1_grt", "base/5_1_grt.odb"),
    ("5_route", "base/5_route.odb"),
    ("6_final", "base/6_final.odb"),
    ("eco/6_eco_repair", "eco/6_eco_repair.odb"),
    ("eco/6_eco_round", "eco/6_eco_round.odb"),
    ("eco/6_final", "eco/6_final.odb"),
    ("eco1g/6_eco_round1", "eco1g/6_eco_round1.odb"),
    ("eco1g/6_eco_round2", "eco1g/6_eco_round2.odb"),
    ("eco1g/6_eco_round3", "eco1g/6_eco_round3.odb"),
    ("eco1g/6_final", "eco1g/6_final.odb"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_digest(results, stage, database, script, scratch):
    path = results / database
    if not path.is_file():
        return stage, "missing", "missing"
    stem = Path(scratch) / stage.replace("/", "_")
    env = dict(os.environ, DIGEST_DATABASE=str(path), DIGEST_OUT=str(stem))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                         env=env, capture_output=True, text=True)
    def_file, netlist = Path(f"{stem}.def"), Path(f"{stem}.v")
    if run.returncode != 0 or not def_file.is_file() or not netlist.is_file():
        sys.stderr.write(f"{stage}: OpenROAD wrote no DEF or netlist\n{run.stdout}{run.stderr}\n")
        return stage, "failed", "failed"
    found = (stage, sha256(def_file), sha256(netlist))
    def_file.unlink()
    netlist.unlink()
    return found


def write(args):
    results = Path(args.results)
    script = Path(__file__).resolve().parent / "stage_digest.tcl"
    with tempfile.TemporaryDirectory(dir=args.scratch) as scratch:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            rows = list(pool.map(lambda entry: stage_digest(results, *entry, script, scratch), STAGES))
    Path(args.table).write_text("".join(f"{stage}\t{d}\t{v}\n" for stage, d, v in rows))
    bad = [stage for stage, d, _ in rows if d in ("missing", "failed")]
    for stage, d, v in rows:
        print(f"{stage:22s} def {d[:16]}  netlist {v[:16]}")
    if bad:
        print(f"FAIL: no digest of {', '.join(bad)}")
        return 1
    print(f"wrote {args.table}")
    return 0


def read_record(path):
    """The digest table of a run record: an rst list-table headed Stage, DEF, Netlist."""
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    for start, line in enumerate(lines):
        if lines[start:start + 3] == ["* - Stage", "- DEF", "- Netlist"]:
            break
    else:
        raise SystemExit(f"FAIL: {path} holds no table headed Stage, DEF, Netlist")
    table = {}
    index = start + 3
    while index + 2 < len(lines) and lines[index].startswith("* - "):
        stage = lines[index][4:]
        digests = [lines[index + 1], lines[index + 2]]
        if not all(entry.startswith("- ") and len(entry) >= 18 for entry in digests):
            raise SystemExit(f"FAIL: {path} line {index + 1}: stage {stage} has no two digests of 16 digits")
        table[stage] = [entry[2:] for entry in digests]
        index += 3
    if not table:
        raise SystemExit(f"FAIL: {path}: the digest table has no rows")
    return table


def read_table(path):
    if str(path).endswith(".rst"):
        return read_record(path)
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"FAIL: {path} line {number} is not 'stage, DEF digest, netlist digest'")
        table[fields[0]] = fields[1:]
    return table


def same(first, second):
    """A record keeps the first 16 digits of a digest, and the shorter must start the longer."""
    if first == second:
        return True
    shorter, longer = sorted((first, second), key=len)
    return len(shorter) >= 16 and longer.startswith(shorter)


def compare(args):
    first, second = read_table(args.first), read_table(args.second)
    failed = 0
    for stage in sorted(set(first) | set(second), key=lambda s: [n for n, _ in STAGES].index(s)
                        if s in [n for n, _ in STAGES] else len(STAGES)):
        if stage not in first or stage not in second:
            print(f"{stage:22s} FAIL: in one build only")
            failed += 1
            continue
        a, b = first[stage], second[stage]
        if any(value in ("missing", "failed") for value in a + b):
            print(f"{stage:22s} FAIL: no digest in one build")
            failed += 1
        elif all(same(x, y) for x, y in zip(a, b)):
            print(f"{stage:22s} same DEF and netlist")
        else:
            parts = [name for name, x, y in (("DEF", a[0], b[0]), ("netlist", a[1], b[1])) if not same(x, y)]
            print(f"{stage:22s} FAIL: {' and '.join(parts)} differ")
            failed += 1
    print("FAIL" if failed else "PASS", f"{failed} of {len(set(first) | set(second))} stages differ or are missing")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    w = commands.add_parser("write")
    w.add_argument("--results", required=True, help="the flow's results/asap7/mgt folder")
    w.add_argument("--table", required=True)
    w.add_argument("--scratch", default=None)
    w.add_argument("--jobs", type=int, default=4)
    c = commands.add_parser("compare")
    c.add_argument("first")
    c.add_argument("second")
    args = parser.parse_args()
    return write(args) if args.command == "write" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
