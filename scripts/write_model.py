#!/usr/bin/env python3
"""Write the Liberty timing model of the block mgt at one corner in one mode.

The figures come from flow/handoff_model.tcl, which times the block's ports from
the database, the corner's SPEF and the mode's SDC of the hand-off, with the
SDC's derates, over the model's axes. This script turns them into tables:

- an input of a clock gets setup_rising and hold_rising checks on that clock's
  pin, indexed by its own transition and the clock pin's transition;
- an output of a clock gets a rising_edge arc from that clock's pin, indexed by
  the clock pin's transition and the output load, with the late (setup) delays
  and transitions in the late model and the early (hold) ones in the early
  model;
- a clock pin gets its min_clock_tree_path and max_clock_tree_path, the earliest
  early and the latest late arrival at the clock pins of its flops;
- a reset (an input delay of no clock in the SDC), a constant of the mode and an
  input that drives nothing get no arc;
- an input's capacitance is the lumped load at which the SDC's driver, through
  the curve of flow/model_driver.tcl, gives the model the slacks (or, for a
  clock, the arrivals at the flops) that the block gives with that driver;
- VDD and VSS are supply pins, and every signal pin names them.
"""
import argparse
import gzip
import math
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"write_model: {message}")


def number(text):
    value = float(text)
    if math.isnan(value):
        fail(f"a figure is not a number: {text}")
    return value


def read_figures(path):
    axes, periods, pins, trees = {}, {}, {}, {}
    inputs, outputs, driven, driven_trees = {}, {}, {}, {}
    area = driver = None
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "axis":
                    axes[fields[1]] = [number(value) for value in fields[2:]]
                elif kind == "area":
                    area = number(fields[1])
                elif kind == "period":
                    periods[fields[1]] = number(fields[2])
                elif kind == "pin":
                    name, direction, role, clock, capacitance = fields[1:6]
                    pins[name] = dict(direction=direction, role=role,
                                      clock=None if clock == "-" else clock,
                                      capacitance=number(capacitance))
                elif kind == "tree":
                    trees[(fields[2], int(fields[1]))] = (number(fields[3]), number(fields[4]))
                elif kind == "input":
                    i, j, port = int(fields[1]), int(fields[2]), fields[3]
                    inputs[(port, i, j)] = [float(value) for value in fields[4:8]]
                elif kind == "output":
                    k, j, port = int(fields[1]), int(fields[2]), fields[3]
                    outputs[(port, k, j)] = [float(value) for value in fields[4:12]]
                elif kind == "driver":
                    driver = f"{fields[1]}/{fields[2]}"
                elif kind == "driven":
                    if len(fields) not in (4, 8):
                        raise ValueError
                    driven[fields[1]] = [float(value) for value in fields[2:]]
                elif kind == "driventree":
                    driven_trees[fields[1]] = (number(fields[2]), number(fields[3]))
                else:
                    fail(f"{path}:{line_number}: a line that this script cannot read: {line.strip()}")
            except (IndexError, ValueError):
                fail(f"{path}:{line_number}: a line that this script cannot read: {line.strip()}")
    for name in ("transition", "load"):
        if name not in axes or len(axes[name]) < 2:
            fail(f"{path} gives no {name} axis")
    if area is None or not pins or driver is None:
        fail(f"{path} gives no area, no pins or no driver")
    return dict(axes=axes, area=area, periods=periods, pins=pins, trees=trees, inputs=inputs, outputs=outputs,
                driver=driver, driven=driven, driven_trees=driven_trees)


CURVE = ("load", "slew_rise", "slew_fall", "late_rise", "late_fall", "early_rise", "early_fall",
         "slew_min_rise", "slew_min_fall")


def read_curve(path):
    """The driver into lumped loads: the load, its transitions and its delays, late and early."""
    curve = []
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != len(CURVE) + 1 or fields[0] != "curve":
                fail(f"{path}:{line_number}: a line that this script cannot read: {line.strip()}")
            curve.append(dict(zip(CURVE, (number(value) for value in fields[1:]))))
    if len(curve) < 2 or any(b["load"] <= a["load"] or b["slew_rise"] <= a["slew_rise"]
                             or b["late_rise"] < a["late_rise"] for a, b in zip(curve, curve[1:])):
        fail(f"{path}: the driver's transitions and delays do not rise with the load")
    return curve


def interpolate(axis, values, x):
    """Linear between the points of an axis and beyond its ends."""
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    return values[i] + (values[i + 1] - values[i]) * (x - axis[i]) / (axis[i + 1] - axis[i])


def bilinear(axis, grid, x, y):
    """grid[i][j] over axis by axis, at data transition x and clock transition y."""
    return interpolate(axis, [interpolate(axis, line, y) for line in grid], x)


def balance(curve, optimism):
    """The curve point at which the larger of the two optimisms is least."""
    return min(curve, key=lambda point: (max(optimism(point)), point["load"]))


def corner_library(path):
    """Nominal conditions and thresholds of one of the corner's cell libraries."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read(20000)
    found = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage",
                "input_threshold_pct_fall", "input_threshold_pct_rise",
                "output_threshold_pct_fall", "output_threshold_pct_rise",
                "slew_derate_from_library",
                "slew_lower_threshold_pct_fall", "slew_lower_threshold_pct_rise",
                "slew_upper_threshold_pct_fall", "slew_upper_threshold_pct_rise"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)\s*;", text, re.M)
        if not match:
            fail(f"{path} gives no {key}")
        found[key] = match.group(1)
    return found


def row(values):
    return '"' + ", ".join(f"{value:.2f}" for value in values) + '"'


def table(name, template, rows, indent):
    pad = " " * indent
    return [f"{pad}{name} ({template}) {{",
            f"{pad}  values ({', '.join(row(values) for values in rows)});",
            f"{pad}}}"]


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--figures", required=True, help="figures of flow/handoff_model.tcl")
    parser.add_argument("--library", required=True, help="a cell library of the corner, for its conditions")
    parser.add_argument("--driver-curve", required=True, help="curve of flow/model_driver.tcl")
    parser.add_argument("--name", required=True, help="library name")
    parser.add_argument("--title", required=True, help="revision, mode and corner, for the header")
    parser.add_argument("--side", required=True, choices=("late", "early"),
                        help="the clock-to-output delays and transitions that the model holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = read_figures(args.figures)
    axes, area, periods, pins, trees = (figures[key] for key in ("axes", "area", "periods", "pins", "trees"))
    inputs, outputs, driven = figures["inputs"], figures["outputs"], figures["driven"]
    curve = read_curve(args.driver_curve)
    conditions = corner_library(args.library)
    transitions, loads = axes["transition"], axes["load"]
    nt, nl = len(transitions), len(loads)
    index_t = row(transitions)
    index_l = row(loads)

    lines = [
        "/*",
        f" * Timing model of the block mgt: {args.title}.",
        " * Generated by scripts/write_model.py from the figures of flow/handoff_model.tcl,",
        " * which times the block's ports from the hand-off's database, the corner's SPEF",
        " * and the mode's SDC with its derates. make handoff writes it again; do not edit.",
        " */",
        f"library ({args.name}) {{",
        "  delay_model : table_lookup;",
        "  capacitive_load_unit (1,ff);",
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1pW";',
        '  pulling_resistance_unit : "1kohm";',
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        f"  voltage_map (VDD, {conditions['nom_voltage']});",
        "  voltage_map (VSS, 0);",
    ]
    for key, value in conditions.items():
        lines.append(f"  {key} : {value};")
    lines += [
        f"  default_max_transition : {transitions[-1]:.3f};",
        "  lu_table_template (mgt_constraint) {",
        "    variable_1 : constrained_pin_transition;",
        "    variable_2 : related_pin_transition;",
        f"    index_1 ({index_t});",
        f"    index_2 ({index_t});",
        "  }",
        "  lu_table_template (mgt_delay) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f"    index_1 ({index_t});",
        f"    index_2 ({index_l});",
        "  }",
        "  lu_table_template (mgt_tree) {",
        "    variable_1 : input_net_transition;",
        f"    index_1 ({index_t});",
        "  }",
    ]

    # Buses, in the order of their names, with the range of their bits.
    buses = defaultdict(list)
    singles = []
    for name in sorted(pins):
        base, bit = split_bus(name)
        if bit is None:
            singles.append(name)
        else:
            buses[base].append(bit)
    for base, bits in sorted(buses.items()):
        if sorted(bits) != list(range(min(bits), max(bits) + 1)):
            fail(f"bus {base} has gaps in its bits")
        lines += [f"  type (mgt_{base}) {{",
                  "    base_type : array;",
                  "    data_type : bit;",
                  f"    bit_width : {len(bits)};",
                  f"    bit_from : {max(bits)};",
                  f"    bit_to : {min(bits)};",
                  "    downto : true;",
                  "  }"]

    lines += ["  cell (mgt) {",
              f"    area : {area:.4f};",
              "    dont_touch : true;",
              "    dont_use : true;",
              "    interface_timing : true;",
              "    pg_pin (VDD) {",
              "      voltage_name : VDD;",
              "      pg_type : primary_power;",
              "    }",
              "    pg_pin (VSS) {",
              "      voltage_name : VSS;",
              "      pg_type : primary_ground;",
              "    }"]

    counts = defaultdict(int)
    unread = []
    untimed = []

    # CLOCK PINS
    # The load at which the driver's lumped delay and transition, with the clock
    # tree path, give the flops' earliest and latest arrival that the block gives.
    clock_points = {}
    for name, pin in pins.items():
        if pin["role"] != "clock":
            continue
        clock = pin["clock"]
        if clock not in figures["driven_trees"]:
            fail(f"no arrival of {clock} at the flops with the SDC's driver")
        early_net, late_net = figures["driven_trees"][clock]
        early_tree = [trees[(clock, j)][0] for j in range(nt)]
        late_tree = [trees[(clock, j)][1] for j in range(nt)]
        clock_points[clock] = balance(curve, lambda p: (
            p["early_rise"] + interpolate(transitions, early_tree, p["slew_min_rise"]) - early_net,
            late_net - p["late_rise"] - interpolate(transitions, late_tree, p["slew_rise"])))

    def input_load(name, edge):
        """The load at which the model's slacks with the SDC's driver are the block's."""
        pin = pins[name]
        clock_point = clock_points[pin["clock"]]
        setup = [[inputs[(name, i, j)][edge] for j in range(nt)] for i in range(nt)]
        hold = [[inputs[(name, i, j)][2 + edge] for j in range(nt)] for i in range(nt)]
        setup_net, hold_net = driven[name][2 + edge], driven[name][4 + edge]
        side = ("rise", "fall")[edge]

        def optimism(point):
            found = [-math.inf, -math.inf]
            if math.isfinite(setup_net) and math.isfinite(setup[0][0]):
                found[0] = (bilinear(transitions, setup, point[f"slew_{side}"], clock_point["slew_min_rise"])
                            - point[f"late_{side}"] + clock_point["early_rise"] - setup_net)
            if math.isfinite(hold_net) and math.isfinite(hold[0][0]):
                found[1] = (bilinear(transitions, hold, point[f"slew_min_{side}"], clock_point["slew_rise"])
                            + point[f"early_{side}"] - clock_point["late_rise"] - hold_net)
            return found

        if all(math.isinf(value) for value in optimism(curve[0])):
            return pin["capacitance"]
        return balance(curve, optimism)["load"]

    def pin_lines(name, indent):
        pin = pins[name]
        pad = " " * indent
        out = [f'{pad}pin ("{name}") {{',
               f"{pad}  direction : {pin['direction']};",
               f"{pad}  related_power_pin : VDD;",
               f"{pad}  related_ground_pin : VSS;",
               ]
        if pin["direction"] == "input":
            if pin["role"] == "clock":
                rise = fall = clock_points[pin["clock"]]["load"]
            elif pin["role"] == "data":
                if name not in driven or len(driven[name]) != 6:
                    fail(f"no slacks of {name} with the SDC's driver")
                rise, fall = input_load(name, 0), input_load(name, 1)
            else:
                rise = fall = pin["capacitance"]
            out += [f"{pad}  capacitance : {max(rise, fall):.4f};",
                    f"{pad}  rise_capacitance : {rise:.4f};",
                    f"{pad}  fall_capacitance : {fall:.4f};",
                    f"{pad}  max_transition : {transitions[-1]:.3f};"]
        else:
            # the block's own wire to the pin is in the delay tables
            out += [f"{pad}  capacitance : 0.0000;",
                    f"{pad}  max_capacitance : {loads[-1]:.3f};"]
        if pin["role"] == "clock":
            out.append(f"{pad}  clock : true;")
            for type_, side in (("min_clock_tree_path", 0), ("max_clock_tree_path", 1)):
                try:
                    values = [trees[(pin["clock"], j)][side] for j in range(nt)]
                except KeyError:
                    fail(f"no clock tree figures of {pin['clock']} at every transition")
                out += [f"{pad}  timing () {{",
                        f"{pad}    timing_type : {type_};",
                        f"{pad}    timing_sense : positive_unate;",
                        f"{pad}    cell_rise (mgt_tree) {{",
                        f"{pad}      values ({row(values)});",
                        f"{pad}    }}",
                        f"{pad}  }}"]
            counts["clock"] += 1
        elif pin["role"] == "data" and pin["direction"] == "input":
            period = periods[pin["clock"]]
            grid = {}
            for i in range(nt):
                for j in range(nt):
                    if (name, i, j) not in inputs:
                        fail(f"no figures of {name} at point {i}, {j}")
                    grid[(i, j)] = inputs[(name, i, j)]
            arcs = []
            # setup: the period less the late slack; hold: the early slack, negated
            for type_, offset, scale, first in (("setup_rising", period, -1.0, 0), ("hold_rising", 0.0, -1.0, 2)):
                tables = []
                for edge, column in (("rise_constraint", first), ("fall_constraint", first + 1)):
                    values = [[grid[(i, j)][column] for j in range(nt)] for i in range(nt)]
                    finite = [math.isfinite(v) for line in values for v in line]
                    if not any(finite):
                        continue
                    if not all(finite):
                        fail(f"{name}: {type_} {edge} is unconstrained at some points only")
                    tables.append((edge, [[offset + scale * v for v in line] for line in values]))
                if tables:
                    arcs.append(f"{pad}  timing () {{")
                    arcs.append(f'{pad}    related_pin : "{pin["clock"]}";')
                    arcs.append(f"{pad}    timing_type : {type_};")
                    for edge, values in tables:
                        arcs += table(edge, "mgt_constraint", values, indent + 4)
                    arcs.append(f"{pad}  }}")
            if arcs:
                out += arcs
                counts["input"] += 1
            else:
                unread.append(name)
        elif pin["role"] == "data":
            period = periods[pin["clock"]]
            grid = {}
            for j in range(nt):
                for k in range(nl):
                    if (name, k, j) not in outputs:
                        fail(f"no figures of {name} at point {k}, {j}")
                    grid[(j, k)] = outputs[(name, k, j)]
            timed = [all(math.isfinite(v) for v in values[:4]) for values in grid.values()]
            if not any(timed):
                # the block's own timing reaches the output from no register of the clock
                untimed.append(name)
                out.append(f"{pad}}}")
                return out
            if not all(timed):
                fail(f"{name} has a path from {pin['clock']} at some points only")
            for late in (args.side == "late",):
                out += [f"{pad}  timing () {{",
                        f'{pad}    related_pin : "{pin["clock"]}";',
                        f"{pad}    timing_type : rising_edge;"]
                tables = []
                for edge, column in (("cell_rise", 0), ("cell_fall", 1)):
                    if late:
                        values = [[period - grid[(j, k)][column] for k in range(nl)] for j in range(nt)]
                    else:
                        values = [[grid[(j, k)][column + 2] for k in range(nl)] for j in range(nt)]
                    tables.append((edge, values))
                for edge, column in (("rise_transition", 4), ("fall_transition", 5)):
                    if not late:
                        column += 2
                    tables.append((edge, [[grid[(j, k)][column] for k in range(nl)] for j in range(nt)]))
                for edge, values in tables:
                    out += table(edge, "mgt_delay", values, indent + 4)
                out.append(f"{pad}  }}")
            counts["output"] += 1
        else:
            counts[pin["role"]] += 1
        out.append(f"{pad}}}")
        return out

    entries = [(name, None) for name in singles] + [(base, bits) for base, bits in buses.items()]
    for name, bits in sorted(entries):
        if bits is None:
            lines += pin_lines(name, 4)
        else:
            directions = {pins[f"{name}[{bit}]"]["direction"] for bit in bits}
            if len(directions) != 1:
                fail(f"bus {name} has bits of both directions")
            lines += [f"    bus ({name}) {{",
                      f"      bus_type : mgt_{name};",
                      f"      direction : {directions.pop()};"]
            for bit in sorted(bits, reverse=True):
                lines += pin_lines(f"{name}[{bit}]", 6)
            lines.append("    }")
    lines += ["  }", "}"]

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"HANDOFF model: {args.title}: {counts['clock']} clocks, {counts['input']} timed inputs, "
          f"{counts['output']} outputs; without arcs {counts['reset']} resets, {counts['constant']} constants, "
          f"{counts['unread']} inputs that drive nothing and {len(unread)} that reach no register "
          f"({' '.join(unread) or 'none'}), {len(untimed)} outputs that no register of their clock reaches "
          f"({' '.join(untimed) or 'none'})")


if __name__ == "__main__":
    main()
