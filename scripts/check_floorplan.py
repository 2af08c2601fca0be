#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402

UTILIZATION_TOLERANCE = 0.01
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
CHAIN_COUNT = 32
CHAIN_LIMIT = 500

# The database is read by OpenROAD, which prints one JSON record a line.
DUMP_TCL = r"""
proc emit {record} { puts "RECORD $record" }
proc box {b} { return "\[[$b xMin], [$b yMin], [$b xMax], [$b yMax]\]" }
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$::env(CHECK_PART) eq "start"} {
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
emit "{\"start\": {\"cells\": $cell_area, \"macros\": $macro_area, \"core\": [box [$block getCoreArea]]}}"
exit
}

emit "{\"dbu\": [$block getDbUnitsPerMicron], \"core\": [box [$block getCoreArea]], \"die\": [box [$block getDieArea]]}"
foreach row [$block getRows] {
  emit "{\"row\": [box [$row getBBox]]}"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    emit "{\"macro\": [quote [$inst getName]], \"master\": \"[$master getName]\", \"orient\": \"[$inst getOrient]\", \"box\": [box [$inst getBBox]]}"
  } elseif {[$inst isPlaced] && ![$inst isFixed]} {
    emit "{\"cell\": [quote [$inst getName]], \"box\": [box [$inst getBBox]]}"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  # The driver is looked for behind the port buffers that placement adds.
  set driver ""
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set driver [$inst getName]
      if {[string match BUF* [[$inst getMaster] getName]]} { set next [[$inst findITerm A] getNet] }
    }
    set net $next
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      emit "{\"pin\": [quote [$bterm getName]], \"layer\": \"[[$shape getTechLayer] getName]\", \"box\": [box $shape], \"driver\": [quote $driver]}"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set layers {}
  foreach shape [$wire getShapes] {
    if {![$shape isVia]} { dict set layers [[$shape getTechLayer] getName] 1 }
  }
  if {[dict size $layers]} {
    emit "{\"wire\": [quote [$net getName]], \"layers\": \[\"[join [dict keys $layers] {", "}]\"\]}"
  }
}
"""


def read_design(start_db, placed_db):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    records = []
    for part, database in (("start", start_db), ("placed", placed_db)):
        env = {**os.environ, "CHECK_DB": str(database), "CHECK_PART": part}
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, env=env)
        if run.returncode != 0:
            raise SystemExit(f"openroad could not read {database}:\n{run.stdout}\n{run.stderr}")
        records += [json.loads(line[7:]) for line in run.stdout.splitlines() if line.startswith("RECORD ")]
    Path(script.name).unlink()
    design = {"rows": [], "macros": [], "cells": [], "pins": [], "wires": []}
    for record in records:
        for key, bucket in (("row", "rows"), ("macro", "macros"), ("cell", "cells"), ("pin", "pins"),
                            ("wire", "wires")):
            if key in record:
                design[bucket].append(record)
                break
        else:
            design.update(record)
    return design


def read_settings(config):
    settings = {}
    for line in Path(config).read_text().splitlines():
        found = re.match(r"export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="ORFS results folder of the run")
    parser.add_argument("--generated", required=True, help="folder written by flow/floorplan.py")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--placed", default="3_3_place_gp.odb", help="placed database in the results folder")
    args = parser.parse_args()

    results = Path(args.results)
    plan = json.loads((Path(args.generated) / "floorplan.json").read_text())
    settings = read_settings(args.config)
    design = read_design(results / "2_1_floorplan.odb", results / args.placed)
    dbu = design["dbu"]
    failures = []

    # STARTING UTILIZATION
    start = design["start"]
    core = start["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (start["cells"] + start["macros"]) / core_area
    if abs(utilization - floorplan.UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"starting utilization {100 * utilization:.1f}%, target {100 * floorplan.UTILIZATION:.0f}%")
    print(f"starting utilization {100 * utilization:.2f}%")

    # MACROS AND THEIR ORIENTATION
    planned = {}
    for macro in plan["macros"]:
        planned[macro["pattern"]] = macro
    for macro in design["macros"]:
        matches = [p for pattern, p in planned.items() if re.search(pattern, macro["macro"])]
        if len(matches) != 1:
            failures.append(f"macro {macro['macro']} matches {len(matches)} planned places")
            continue
        place = matches[0]
        x, y = macro["box"][0] / dbu, macro["box"][1] / dbu
        if macro["orient"] != place["orientation"] or abs(x - place["x"]) > 1e-3 or abs(y - place["y"]) > 1e-3:
            failures.append(f"macro {macro['macro']} is {macro['orient']} at ({x:.3f}, {y:.3f}), "
                            f"planned {place['orientation']} at ({place['x']:.3f}, {place['y']:.3f})")
    if len(design["macros"]) != len(plan["macros"]):
        failures.append(f"{len(design['macros'])} macros placed, {len(plan['macros'])} planned")

    # Each pin edge must face a channel of at least the minimum width.
    boxes = [m["box"] for m in design["macros"]]
    for macro in design["macros"]:
        box = macro["box"]
        facing_east = macro["orient"] in ("MY", "R180")
        if facing_east:
            limits = [b[0] for b in boxes if b[0] >= box[2] and b[1] < box[3] and box[1] < b[3]]
            gap = (min(limits, default=design["core"][2]) - box[2]) / dbu
        else:
            limits = [b[2] for b in boxes if b[2] <= box[0] and b[1] < box[3] and box[1] < b[3]]
            gap = (box[0] - max(limits, default=design["core"][0])) / dbu
        if gap < floorplan.MINIMUM_CHANNEL:
            failures.append(f"macro {macro['macro']} faces {gap:.2f} um of channel, "
                            f"below {floorplan.MINIMUM_CHANNEL} um")

    # KEEP-OUTS
    halo_x = float(settings["MACRO_ROWS_HALO_X"]) * dbu
    halo_y = float(settings["MACRO_ROWS_HALO_Y"]) * dbu
    keepouts = [[b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y] for b in boxes]
    # Rows stop at the halo, so only a row that enters the halo counts, not one that ends at its edge.
    for row in design["rows"]:
        inner = [row["row"][0] + 1, row["row"][1] + 1, row["row"][2] - 1, row["row"][3] - 1]
        if any(overlaps(inner, keepout) for keepout in keepouts):
            failures.append(f"row at {[v / dbu for v in row['row']]} enters a macro keep-out")
            break
    # Global placement may still overlap the keep-outs, which legalization clears.
    legalized = not args.placed.startswith(("3_1", "3_2", "3_3", "3_4"))
    intruders = [c["cell"] for c in design["cells"] if any(overlaps(c["box"], k) for k in keepouts)]
    if legalized and intruders:
        failures.append(f"{len(intruders)} cells inside macro keep-outs, such as {intruders[0]}")

    # PIN SIDES
    die = design["die"]
    channels = plan["channels"]
    sides = {}
    for edge, span, names in floorplan.PIN_GROUPS:
        for name in names:
            sides[re.compile(re.escape(name).replace(r"\[\*\]", r"\[\d+\]") + "$")] = (edge, span)
    for pin in design["pins"]:
        rule = [value for pattern, value in sides.items() if pattern.match(pin["pin"])]
        if len(rule) != 1:
            failures.append(f"pin {pin['pin']} belongs to {len(rule)} pin groups")
            continue
        edge, span = rule[0]
        box = pin["box"]
        on_edge = {"left": box[0] == die[0], "right": box[2] == die[2],
                   "bottom": box[1] == die[1], "top": box[3] == die[3]}[edge]
        if span is not None:
            left, right = channels[span[0]][0] * dbu, channels[span[1]][1] * dbu
            on_edge = on_edge and left <= box[0] and box[2] <= right
        if not on_edge:
            failures.append(f"pin {pin['pin']} at {[v / dbu for v in box]} is off its {edge} edge span")
        if pin["layer"] not in SIGNAL_LAYERS:
            failures.append(f"pin {pin['pin']} is on {pin['layer']}")

    # ROUTING LAYERS
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, signals must stay on M1 to M7")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        failures.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for wire in design["wires"]:
        high = set(wire["layers"]) - SIGNAL_LAYERS
        if high:
            failures.append(f"net {wire['wire']} is routed on {', '.join(sorted(high))}")
            break

    # SCAN CHAINS
    chains = {}
    table = results / "scan_chains.tsv"
    if not table.is_file():
        failures.append(f"no chain table {table}")
    else:
        for line in table.read_text().splitlines()[1:]:
            chain, clock, position, instance = line.split("\t")
            chains.setdefault(int(chain), []).append((clock, instance))
        if sorted(chains) != list(range(CHAIN_COUNT)):
            failures.append(f"{len(chains)} scan chains, expected {CHAIN_COUNT}")
        drivers = {p["pin"]: p["driver"] for p in design["pins"]}
        for chain, members in sorted(chains.items()):
            clocks = {clock for clock, _ in members}
            expected = "apb_clk" if chain == 0 else "clk"
            if clocks != {expected}:
                failures.append(f"chain {chain} holds {sorted(clocks)} flops, expected {expected}")
            if len(members) > CHAIN_LIMIT:
                failures.append(f"chain {chain} has {len(members)} flops, limit {CHAIN_LIMIT}")
            last = members[-1][1]
            if "first_stage" in last:
                failures.append(f"chain {chain} ends on synchronizer stage {last}")
            if drivers.get(f"scan_out[{chain}]") != last:
                failures.append(f"scan_out[{chain}] is driven by {drivers.get(f'scan_out[{chain}]')!r}, "
                                f"not by the chain's last flop {last}")
        lengths = [len(m) for m in chains.values()]
        if lengths:
            print(f"scan chains {len(chains)}, {sum(lengths)} flops, longest {max(lengths)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: clean")


if __name__ == "__main__":
    main()
