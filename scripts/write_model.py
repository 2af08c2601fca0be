#!/usr/bin/env python3
"""Write the Liberty timing model of the block mgt at one corner in one mode.

The figures come from flow/handoff_model.tcl, which times the block's ports from
the database, the corner's SPEF and the mode's SDC of the hand-off, with the
SDC's derates, over the model's axes. This script only turns them into tables:

- an input of a clock gets setup_rising and hold_rising checks on that clock's
  pin, indexed by its own transition and the clock pin's transition;
- an output of a clock gets two rising_edge arcs from that clock's pin, indexed
  by the clock pin's transition and the output load: one with the late (setup)
  delays and transitions, and one with the early (hold) ones, marked with
  min_delay_flag;
- a clock pin gets its min_clock_tree_path and max_clock_tree_path, the earliest
  early and the latest late arrival at the clock pins of its flops;
- a reset (an input delay of no clock in the SDC) and a constant of the mode get
  no arc;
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
    inputs, outputs, driven = {}, {}, {}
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
                    driven[fields[1]] = (number(fields[2]), number(fields[3]))
                else:
                    fail(f"{path}:{line_number}: a line that this script cannot read: {line.strip()}")
            except (IndexError, ValueError):
                fail(f"{path}:{line_number}: a line that this script cannot read: {line.strip()}")
    for name in ("transition", "load"):
        if name not in axes or len(axes[name]) < 2:
            fail(f"{path} gives no {name} axis")
    if area is None or not pins or driver is None:
        fail(f"{path} gives no area, no pins or no driver")
    return axes, area, periods, pins, trees, inputs, outputs, driver, driven


def read_curve(path):
    """The driver's rise and fall transitions over a grid of lumped loads."""
    curve = []
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] != "curve":
                fail(f"{path}:{line_number}: a line that this script cannot read: {line.strip()}")
            curve.append(tuple(number(value) for value in fields[1:]))
    if len(curve) < 2 or any(b[i] <= a[i] for a, b in zip(curve, curve[1:]) for i in range(3)):
        fail(f"{path}: the driver's transitions do not rise with the load")
    return curve


def lumped(curve, column, slew):
    """The lumped load at which the driver makes this transition."""
    if slew <= curve[0][column]:
        return curve[0][0]
    for a, b in zip(curve, curve[1:]):
        if slew <= b[column]:
            return a[0] + (b[0] - a[0]) * (slew - a[column]) / (b[column] - a[column])
    fail(f"a transition of {slew:.1f} ps lies beyond the driver curve's {curve[-1][column]:.1f} ps")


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
    return '"' + ", ".join(f"{value:.3f}" for value in values) + '"'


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

    axes, area, periods, pins, trees, inputs, outputs, driver, driven = read_figures(args.figures)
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

    def pin_lines(name, indent):
        pin = pins[name]
        pad = " " * indent
        out = [f'{pad}pin ("{name}") {{',
               f"{pad}  direction : {pin['direction']};",
               f"{pad}  related_power_pin : VDD;",
               f"{pad}  related_ground_pin : VSS;",
               ]
        if pin["direction"] == "input":
            # the load that the SDC's driver sees through the port's wire
            if name not in driven:
                fail(f"no transition of {name} with the SDC's driver")
            rise, fall = (lumped(curve, column, slew) for column, slew in zip((1, 2), driven[name]))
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
            timed = [all(math.isfinite(v) for v in figures[:4]) for figures in grid.values()]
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
                for edge, column in (("cell_rise", 0), ("cell_fall", 1)):
                    if late:
                        values = [[period - grid[(j, k)][column] for k in range(nl)] for j in range(nt)]
                    else:
                        values = [[grid[(j, k)][column + 2] for k in range(nl)] for j in range(nt)]
                    out += table(edge, "mgt_delay", values, indent + 4)
                for edge, column in (("rise_transition", 4), ("fall_transition", 5)):
                    if not late:
                        column += 2
                    values = [[grid[(j, k)][column] for k in range(nl)] for j in range(nt)]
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
