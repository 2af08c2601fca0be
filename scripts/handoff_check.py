#!/usr/bin/env python3
"""Check the hand-off views of one revision before they replace the old ones.

- every view is there and not empty;
- the models' signal pins are the abstract's signal pins, and VDD and VSS are the
  abstract's power and ground pins and the models' supply pins;
- the models of one mode have the same arcs at every corner, and the late and
  early models of one corner and mode the same arcs;
- every output has a clock-to-output arc in the functional models, and its late
  delay at the SDC's 5 fF load falls from SS to TT to FF. The shift models may
  leave an output without an arc where the block's own timing in that mode
  reaches it from no register of its clock, and such outputs are listed.

It prints the clock-to-output delays at 5 fF and the clock tree paths of each
model, each line starting with HANDOFF.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from model_check import interpolate, model_view  # noqa: E402

CORNERS = ("fast", "typical", "slow")
MODES = ("func", "shift")
SIDES = ("late", "early")
CHECK_LOAD = 5.0


def fail(message):
    sys.exit(f"handoff_check: {message}")


def lef_pins(path):
    with open(path) as file:
        text = file.read()
    pins = {}
    for name, use in re.findall(r"^\s*PIN (\S+)\s+DIRECTION \S+ ;\s+USE (\S+) ;", text, re.M):
        pins[name] = use
    if not pins:
        fail(f"{path} holds no pins")
    return pins


def table_at(templates, table, transition_index, load):
    """A delay table's value at one clock transition of its axis and one load."""
    template, rows, indexes = table
    loads = (indexes or templates[template])[1]
    return interpolate(loads, rows[transition_index], load)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True)
    args = parser.parse_args()
    views = args.views

    names = ["mgt.gds", "mgt.lef", "netlist/mgt.v", "netlist/mgt_physical.v",
             "constraints/func.sdc", "constraints/shift.sdc"]
    names += [f"spef/mgt_{corner}.spef" for corner in CORNERS]
    names += [f"lib/mgt_{mode}_{corner}_{side}.lib" for mode in MODES for corner in CORNERS for side in SIDES]
    for name in names:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    lef = lef_pins(os.path.join(views, "mgt.lef"))
    signals = {name for name, use in lef.items() if use not in ("POWER", "GROUND")}
    if lef.get("VDD") != "POWER" or lef.get("VSS") != "GROUND":
        fail("the abstract's VDD and VSS are not its power and ground pins")

    models = {}
    for mode in MODES:
        for corner in CORNERS:
            for side in SIDES:
                path = os.path.join(views, f"lib/mgt_{mode}_{corner}_{side}.lib")
                templates, pg, pins = model_view(path)
                if set(pg) != {"VDD", "VSS"}:
                    fail(f"{path}: the supply pins are {sorted(pg)}, not VDD and VSS")
                if set(pins) != signals:
                    fail(f"{path} has {len(pins)} signal pins and the abstract {len(signals)}, and they differ")
                arcs = {(name, arc["related"], arc["type"], table)
                        for name, pin in pins.items() for arc in pin["arcs"] for table in arc["tables"]}
                models[(mode, corner, side)] = (templates, pins, arcs)

    for mode in MODES:
        reference = models[(mode, "slow", "late")][2]
        for corner in CORNERS:
            for side in SIDES:
                if models[(mode, corner, side)][2] != reference:
                    fail(f"the {mode} {corner} {side} model has other arcs than the {mode} slow late model")

    summary = []
    untimed = {}
    for mode in MODES:
        delays = {}
        outputs = 0
        for corner in CORNERS:
            templates, pins, _ = models[(mode, corner, "late")]
            axis = templates["mgt_delay"][0]
            for name, pin in sorted(pins.items()):
                if pin["direction"] != "output":
                    continue
                clocked = [arc for arc in pin["arcs"] if arc["type"] == "rising_edge"]
                if not clocked and mode == "func":
                    fail(f"output {name} has no clock-to-output arc in the {mode} {corner} model")
                if not clocked:
                    untimed.setdefault(mode, set()).add(name)
                if corner == "slow":
                    outputs += 1
                for arc in clocked:
                    for table in ("cell_rise", "cell_fall"):
                        # at the first point of the clock transition axis
                        value = table_at(templates, arc["tables"][table], 0, CHECK_LOAD)
                        delays.setdefault((name, arc["related"], table), {})[corner] = value
        for (name, clock, table), values in sorted(delays.items()):
            if not values["fast"] < values["typical"] < values["slow"]:
                fail(f"{name}/{clock}/{table} in {mode} mode: {values['fast']:.1f}, {values['typical']:.1f} and "
                     f"{values['slow']:.1f} ps at FF, TT and SS do not rise in that order")
        for corner in CORNERS:
            by_clock = {}
            for (name, clock, table), values in delays.items():
                by_clock.setdefault(clock, []).append(values[corner])
            for clock, values in sorted(by_clock.items()):
                summary.append(f"HANDOFF check: {mode:5} {corner:8} {clock:8} clock to output at {CHECK_LOAD:.0f} fF, "
                               f"{axis[0]:g} ps clock, {min(values):6.1f} to {max(values):6.1f} ps")
            templates, pins, _ = models[(mode, corner, "late")]
            for name, pin in sorted(pins.items()):
                trees = {arc["type"]: arc["tables"]["cell_rise"][1][0] for arc in pin["arcs"]
                         if arc["type"].endswith("clock_tree_path")}
                if trees:
                    summary.append(f"HANDOFF check: {mode:5} {corner:8} {name:8} clock tree path "
                                   f"{min(trees['min_clock_tree_path']):6.1f} to "
                                   f"{max(trees['max_clock_tree_path']):6.1f} ps over the transition axis")
        summary.append(f"HANDOFF check: {mode} mode, {len(signals)} signal pins, {outputs} outputs, "
                       f"{len(models[(mode, 'slow', 'late')][2])} tables in each model")
        if untimed.get(mode):
            summary.append(f"HANDOFF check: {mode} mode, {len(untimed[mode])} outputs without a clock-to-output arc: "
                           + " ".join(sorted(untimed[mode])))
    print("\n".join(summary))


if __name__ == "__main__":
    main()
