#!/usr/bin/env python3
"""The check of the block's timing models against the block's own timing.

  top      writes the small top mgt_check_top, one instance u_mgt of the block with
           the block's ports, from the hand-off's gate netlist
  compare  compares the two timing runs of flow/model_check.tcl at one corner in
           one mode, the model view against the netlist view, and fails where the
           model is optimistic by more than the tolerance

An arc of the model is optimistic where it gives an input more slack, or an
output an earlier late arrival, a later early arrival or a faster late
transition, or a clock pin a later earliest or an earlier latest arrival at the
flops, than the netlist with its SPEF gives at the same point. The tolerance is
2 ps or 1% of the arc's value in the netlist view, whichever is larger: the
period less the setup slack, the hold slack negated, the clock-to-output delay,
the transition, or the clock's insertion delay from the pin.
"""
import argparse
import math
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"model_check: {message}")


# LIBERTY
def parse_liberty(path):
    """Groups as (name, args, attributes, children); attributes map to strings."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    tokens = []
    position = 0
    while True:
        match = token.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"{path}: text this check cannot read near {text[position:position + 40]!r}")
            break
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()

    def group(index):
        # tokens[index] is the name, then ( args ) {
        name = tokens[index]
        if tokens[index + 1] != "(":
            fail(f"{path}: group {name} has no arguments")
        index += 2
        args = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                args.append(tokens[index].strip('"'))
            index += 1
        index += 1
        if tokens[index] != "{":
            fail(f"{path}: group {name} has no body")
        index += 1
        attributes, children = defaultdict(list), []
        while tokens[index] != "}":
            key = tokens[index]
            if tokens[index + 1] == ":":
                attributes[key].append(tokens[index + 2].strip('"'))
                index += 3
                if tokens[index] == ";":
                    index += 1
            elif tokens[index + 1] == "(":
                # a complex attribute or a group
                close = index + 2
                while tokens[close] != ")":
                    close += 1
                if tokens[close + 1] == "{":
                    child, index = group(index)
                    children.append(child)
                else:
                    attributes[key].append([t.strip('"') for t in tokens[index + 2:close] if t != ","])
                    index = close + 1
                    if tokens[index] == ";":
                        index += 1
            else:
                fail(f"{path}: cannot read the statement at {key!r}")
        return (name, args, attributes, children), index + 1

    if not tokens or tokens[0] != "library":
        fail(f"{path} is not a Liberty library")
    library, _ = group(0)
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def model_view(path):
    """The model's axes, its pins with their attributes, and its timing groups."""
    library = parse_liberty(path)
    _, _, attributes, children = library
    templates = {}
    for name, args, attrs, _ in children:
        if name == "lu_table_template":
            templates[args[0]] = [numbers(attrs[key][0][0]) for key in ("index_1", "index_2") if key in attrs]
    cells = [child for child in children if child[0] == "cell" and child[1] == ["mgt"]]
    if len(cells) != 1:
        fail(f"{path} holds no single cell mgt")
    _, _, cell_attributes, cell_children = cells[0]
    pg = {args[0]: attrs for name, args, attrs, _ in cell_children if name == "pg_pin"}
    pins = {}

    def visit(node, bus_direction=None):
        name, args, attrs, kids = node
        if name == "bus":
            direction = attrs.get("direction", [bus_direction])[0]
            for kid in kids:
                visit(kid, direction)
        elif name == "pin":
            arcs = []
            for kid in kids:
                if kid[0] != "timing":
                    continue
                tables = {}
                for table in kid[3]:
                    values = [numbers(row) for row in table[2]["values"][0]]
                    # a table's own index overrides its template's
                    indexes = [numbers(table[2][key][0][0]) for key in ("index_1", "index_2") if key in table[2]]
                    tables[table[0]] = (table[1][0], values, indexes)
                arcs.append(dict(related=kid[2].get("related_pin", [""])[0],
                                 type=kid[2]["timing_type"][0],
                                 min_delay="min_delay_flag" in kid[2],
                                 tables=tables))
            pins[args[0]] = dict(attrs={key: value[0] for key, value in attrs.items()},
                                 direction=attrs.get("direction", [bus_direction])[0], arcs=arcs)

    for child in cell_children:
        visit(child)
    return templates, pg, pins


def interpolate(axis, values, x):
    if len(axis) != len(values):
        fail("a table whose values do not match its axis")
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    x0, x1 = axis[i], axis[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


# FIGURES
def read_run(path):
    run = dict(period={}, pin={}, context={}, input={}, output={}, bound={}, clock={}, unread=set())
    with open(path) as file:
        for number, line in enumerate(file, 1):
            f = line.rstrip("\n").split("\t")
            try:
                if f[0] == "period":
                    run["period"][f[1]] = float(f[2])
                elif f[0] == "pin":
                    run["pin"][f[1]] = (f[2], f[3])
                elif f[0] == "unread":
                    run["unread"].add(f[1])
                elif f[0] == "context":
                    run["context"][int(f[1])] = f[2:5]
                elif f[0] in ("input", "output"):
                    run[f[0]][(int(f[1]), f[2])] = [float(v) for v in f[3:]]
                elif f[0] == "bound":
                    run["bound"][(int(f[1]), f[2])] = float(f[3])
                elif f[0] == "clock":
                    run["clock"][(int(f[1]), f[2])] = [None if v == "-" else float(v) for v in f[3:]]
                else:
                    raise ValueError
            except (IndexError, ValueError):
                fail(f"{path}:{number}: a line that this check cannot read: {line.strip()}")
    if not run["context"] or not run["pin"]:
        fail(f"{path} holds no contexts or no pins")
    return run


def compare(args):
    net = read_run(args.netlist)
    mod = read_run(args.model_figures)
    templates, pg, pins = model_view(args.model)
    early_templates, early_pg, early_pins = model_view(args.model_early)
    faults = []
    if early_templates != templates or set(early_pins) != set(pins):
        faults.append("the early model has other axes or pins than the late model")
    comparisons = []      # (optimism, tolerance, arc)

    # STRUCTURE
    if set(pg) != {"VDD", "VSS"} or pg["VDD"].get("pg_type") != ["primary_power"] \
            or pg["VSS"].get("pg_type") != ["primary_ground"]:
        faults.append("VDD and VSS are not the model's primary power and ground pins")
    for model in (pins, early_pins):
        for name, pin in model.items():
            if pin["attrs"].get("related_power_pin") != "VDD" or pin["attrs"].get("related_ground_pin") != "VSS":
                faults.append(f"{name} names no supply and ground")
    if net["context"] != mod["context"] or net["pin"] != mod["pin"]:
        fail("the two runs have other contexts or pins")
    if set(net["pin"]) - set(pins):
        faults.append(f"ports without a model pin: {' '.join(sorted(set(net['pin']) - set(pins)))}")
    constraint = templates.get("mgt_constraint")
    delay = templates.get("mgt_delay")
    if not constraint or not delay or len(constraint) != 2 or len(delay) != 2:
        fail(f"{args.model} has no two-axis constraint and delay templates")
    transitions, loads = constraint[0], delay[1]

    # A reset (an input delay of no clock) carries no arc, and no arc relates to it.
    resets = {name for name, (direction, clock) in net["pin"].items() if clock == "-"}
    for model in (pins, early_pins):
        for name, pin in model.items():
            for arc in pin["arcs"]:
                if name in resets or arc["related"] in resets:
                    faults.append(f"{name} carries a {arc['type']} arc related to {arc['related'] or 'nothing'}, on a reset")

    # AXES: the SDC's driver and loads lie inside the axes, with room on both sides
    driver = [c for c, entry in net["context"].items() if entry[0] == "driver"]
    if len(driver) != 1:
        fail("the runs have no context with the SDC's driver")
    driver = driver[0]
    slews = [v for (c, _), values in mod["input"].items() if c == driver for v in values[4:6]]
    slews += [v for (c, _), values in mod["clock"].items() if c == driver for v in values[4:6]]
    slews += [v for (c, _), values in net["input"].items() if c == driver for v in values[4:6]]
    if not slews or not (transitions[0] < min(slews) and max(slews) < transitions[-1]):
        faults.append(f"the driver's transitions {min(slews):.1f} to {max(slews):.1f} ps do not lie inside "
                      f"the transition axis {transitions[0]:g} to {transitions[-1]:g} ps")

    def tolerance(value):
        return max(args.tolerance_ps, args.tolerance_pct / 100.0 * abs(value))

    def add(optimism, basis, arc):
        comparisons.append((optimism, tolerance(basis), arc))

    def point(c):
        entry = net["context"][c]
        if entry[0] == "driver":
            return "BUFx2 driver, SDC load"
        return f"{entry[0]} ps in, {entry[1]} ps clock, {entry[2]} fF"

    for port in net["unread"]:
        if pins.get(port, {}).get("arcs") or early_pins.get(port, {}).get("arcs"):
            faults.append(f"{port} drives nothing in the block and carries arcs")
    for (c, port), n in net["input"].items():
        if port in net["unread"]:
            continue
        m = mod["input"][(c, port)]
        clock = net["pin"][port][1]
        period = net["period"][clock]
        for column, check, basis in ((0, "setup rise", lambda s: period - s), (1, "setup fall", lambda s: period - s),
                                     (2, "hold rise", lambda s: -s), (3, "hold fall", lambda s: -s)):
            a, b = n[column], m[column]
            arc = f"{port} {check} ({point(c)})"
            if math.isinf(a) and math.isinf(b):
                continue
            if math.isinf(a) != math.isinf(b):
                faults.append(f"{arc}: the netlist gives {a} and the model {b}")
                continue
            add(b - a, basis(a), arc)
    untimed = set()
    for (c, port), n in net["output"].items():
        m = mod["output"][(c, port)]
        clock = net["pin"][port][1]
        period = net["period"][clock]
        # an output that the block's own timing reaches from no register of its clock
        if all(math.isinf(v) for v in n[:4]) and all(math.isinf(v) for v in m[:4]):
            untimed.add(port)
            continue
        for column, edge in ((0, "rise"), (1, "fall")):
            arc = f"{port} {edge} late delay ({point(c)})"
            add((period - n[column]) - (period - m[column]), period - n[column], arc)
            arc = f"{port} {edge} early delay ({point(c)})"
            add(m[column + 2] - n[column + 2], n[column + 2], arc)
            arc = f"{port} {edge} transition ({point(c)})"
            add(n[column + 4] - m[column + 4], n[column + 4], arc)
        if not all(math.isfinite(v) for v in n + m):
            faults.append(f"{port}: a delay or transition is unconstrained ({point(c)})")
    for (c, port), slack in net["bound"].items():
        if slack < 0:
            faults.append(f"{port}: the block's own bound fails by {-slack:.1f} ps ({point(c)})")
    for (c, port), n in net["clock"].items():
        m = mod["clock"][(c, port)]
        arcs = {arc["type"]: arc for arc in pins.get(port, {}).get("arcs", [])}
        if "min_clock_tree_path" not in arcs or "max_clock_tree_path" not in arcs:
            faults.append(f"clock pin {port} has no clock tree path")
            continue
        early_table = arcs["min_clock_tree_path"]["tables"]["cell_rise"][1][0]
        late_table = arcs["max_clock_tree_path"]["tables"]["cell_rise"][1][0]
        tree = (arcs["min_clock_tree_path"]["tables"]["cell_rise"][2]
                or templates[arcs["min_clock_tree_path"]["tables"]["cell_rise"][0]])[0]
        early_model = m[2] + interpolate(tree, early_table, m[4])
        late_model = m[3] + interpolate(tree, late_table, m[5])
        add(early_model - n[0], n[0] - n[2], f"{port} earliest flop clock arrival ({point(c)})")
        add(n[1] - late_model, n[1] - n[3], f"{port} latest flop clock arrival ({point(c)})")

    if not comparisons:
        fail("nothing was compared")
    worst = max(comparisons, key=lambda item: item[0])
    best = min(comparisons, key=lambda item: item[0])
    over = [item for item in comparisons if item[0] > item[1]]
    for optimism, allowed, arc in sorted(over, reverse=True):
        faults.append(f"{arc}: the model is {optimism:.2f} ps optimistic, over its {allowed:.2f} ps")
    verdict = "FAIL" if faults else "PASS"
    print(f"MODEL CHECK {args.title}: {verdict}; largest optimism {worst[0]:+.2f} ps at {worst[2]}; "
          f"largest pessimism {-best[0]:+.2f} ps at {best[2]}; {len(comparisons)} figures at "
          f"{len(net['context'])} contexts; axis {transitions[0]:g}-{transitions[-1]:g} ps, "
          f"{loads[0]:g}-{loads[-1]:g} fF")
    if untimed:
        print(f"MODEL CHECK {args.title}: {len(untimed)} outputs that neither view times: {' '.join(sorted(untimed))}")
    for fault in faults[:args.show]:
        print(f"MODEL CHECK {args.title}: {fault}")
    if len(faults) > args.show:
        print(f"MODEL CHECK {args.title}: and {len(faults) - args.show} more faults")
    return 1 if faults else 0


def top(args):
    with open(args.netlist) as file:
        text = file.read()
    match = re.search(r"\bmodule\s+mgt\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"{args.netlist} holds no module mgt")
    # the port declarations that follow the header, up to the first other statement
    declarations = []
    for statement in text[match.end():].split(";"):
        found = re.fullmatch(r"\s*(input|output)\s*(\[\d+:\d+\])?\s*(.+?)\s*", statement, re.S)
        if not found:
            break
        declarations.append(found.groups())
    ports = []
    lines = []
    for direction, width, names in declarations:
        for name in names.split(","):
            name = name.strip()
            ports.append(name)
            lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    if not ports:
        fail(f"{args.netlist}: module mgt declares no ports")
    with open(args.out, "w") as file:
        file.write("// Small top of the model check, one instance of the block.\n")
        file.write("// Generated by scripts/model_check.py top from the hand-off's gate netlist.\n")
        file.write(f"module mgt_check_top ({', '.join(ports)});\n")
        file.write("\n".join(lines) + "\n")
        file.write(f"  mgt u_mgt ({', '.join(f'.{p}({p})' for p in ports)});\n")
        file.write("endmodule\n")
    print(f"CHECK top: {len(ports)} ports")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("top")
    p.add_argument("--netlist", required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("compare")
    p.add_argument("--netlist", required=True, help="figures of the netlist view")
    p.add_argument("--model-figures", required=True, help="figures of the model view")
    p.add_argument("--model", required=True, help="the late Liberty model")
    p.add_argument("--model-early", required=True, help="the early Liberty model")
    p.add_argument("--title", required=True)
    p.add_argument("--tolerance-ps", type=float, default=2.0)
    p.add_argument("--tolerance-pct", type=float, default=1.0)
    p.add_argument("--show", type=int, default=10)
    args = parser.parse_args()
    return top(args) if args.command == "top" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
