#!/usr/bin/env python3
import argparse
import json
import math
import re
from pathlib import Path

# OUTLINE TARGETS
UTILIZATION = 0.52
ASPECT = 4.5
MARGIN = 2.16                # die to core, a whole number of rows, sites and M4/M5 tracks
ROW = 0.27
HEIGHT_GRID = 2.16           # rows and M4 tracks line up every 2.16 um
WIDTH_GRID = 0.432           # sites and M5 tracks line up every 0.432 um
MINIMUM_CHANNEL = 16.0
MACRO_HEIGHT = 84.0
# FROZEN OUTLINE
# Fixed at RTL freeze from the measured areas of the frozen netlist: 4,951.7 um2 of
# synthesized cells plus 570.9 um2 for the scan twins of 7,831 flops give 5,522.6 um2,
# and the 14 macros take 18,242.3 um2. At 52% that is a core of 45,701.7 um2; at the
# 4.5:1 strip its height is 100.78 um, rounded up to 101.52 (a multiple of 2.16), and
# its width 450.18 um, rounded up to 450.576 (a multiple of 0.432), for 51.95%.
FROZEN_CORE = (450.576, 101.52)
# A netlist change that takes the starting utilization above this stops the floorplan.
UTILIZATION_CEILING = 0.54
# Stacked macros stand 10 M4 tracks apart. Abutted, the lowest read pin of the upper
# macro broke M4 spacing to the lower macro's blockage in detailed routing.
STACK_GAP = 0.48

# TRACKS (pitch and offset from the die origin)
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012

# SCAN
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# MACRO ROW
# Each entry is a column of the row from west to east. A channel has a weight, by
# which the width left over by the macros is shared out. A macro column lists its
# instances bottom up as (master, instance pattern) and the orientation that turns
# its pin edge towards the channel that it serves. The masters keep every pin on
# their west edge, so R0 faces west and MY faces east.
ROW_PLAN = [
    ("channel", "apb", 0.7),
    ("macros", "MY", [("fakeram_256x128", r"u_way0\.u_key\.")]),
    ("channel", "way0", 0.8),
    ("macros", "R0", [("fakeram_256x128", r"u_way0\.u_age\.")]),
    ("macros", "MY", [("fakeram_256x128", r"u_way1\.u_key\.")]),
    ("channel", "way1", 0.8),
    ("macros", "R0", [("fakeram_256x128", r"u_way1\.u_age\.")]),
    ("macros", "MY", [("fakeram_256x64", r"u_way0\.u_mh\."), ("fakeram_256x64", r"u_way1\.u_mh\.")]),
    ("channel", "select", 1.4),
    ("macros", "R0", [("fakeram_256x64", r"u_way2\.u_mh\."), ("fakeram_256x64", r"u_way3\.u_mh\.")]),
    ("macros", "MY", [("fakeram_256x128", r"u_way2\.u_key\.")]),
    ("channel", "way2", 0.8),
    ("macros", "R0", [("fakeram_256x128", r"u_way2\.u_age\.")]),
    ("macros", "MY", [("fakeram_256x128", r"u_way3\.u_key\.")]),
    ("channel", "way3", 0.8),
    ("macros", "R0", [("fakeram_256x128", r"u_way3\.u_age\.")]),
    ("macros", "MY", [("fakeram7_256x256", r"u_source\.u_addr\.")]),
    ("channel", "walk", 4.7),
    ("macros", "R0", [("fakeram_256x128", r"u_source\.u_list\.")]),
]

# PIN GROUPS
# Each group goes on one edge, over the span of the named channels and the macros
# between them, or along the whole edge.
PIN_GROUPS = [
    ("top", ("select", "select"), ["req_valid", "req_ready", "req_ipv6", "req_vlan[*]", "req_group[*]"]),
    ("top", ("walk", "east"), ["req_source[*]", "req_tag[*]", "req_port[*]", "req_prune"]),
    ("bottom", ("walk", "walk"), ["res_valid", "res_ready", "res_tag[*]", "res_mask[*]", "res_flags[*]"]),
    ("left", None, ["clk", "rst_n", "apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite",
                    "apb_paddr[*]", "apb_pwdata[*]", "apb_pstrb[*]", "apb_pprot[*]", "apb_prdata[*]",
                    "apb_pready", "apb_pslverr", "scan_en", "test_mode", "scan_in[*]", "scan_out[*]"]),
]


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_to(value, pitch, offset):
    """Smallest x >= value with x = offset + k * pitch."""
    return offset + math.ceil(round((value - offset) / pitch, 6)) * pitch


def lef_size(lef_dir, master):
    text = (lef_dir / f"{master}.lef").read_text()
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(found.group(1)), float(found.group(2))


def liberty_areas(text):
    """Area of every cell in a Liberty file."""
    areas = {}
    for name, area in re.findall(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{[^{}]*?area\s*:\s*([\d.]+)", text, re.S):
        areas[name] = float(area)
    return areas


def read_synthesis(stat_path, macro_masters):
    """Cell area without macros and the flop counts, from Yosys's stat report."""
    text = Path(stat_path).read_text()
    counts = {}
    for count, cell in re.findall(r"^\s*(\d+)\s+(?:[\d.E+-]+\s+)?(\w+_ASAP7_75t_\w+|fakeram\w*)\s*$", text, re.M):
        counts[cell] = counts.get(cell, 0) + int(count)
    area = float(re.search(r"Chip area for (?:top )?module '\\?mgt':\s*([\d.]+)", text).group(1))
    return counts, area


def scan_growth(counts, liberty_dir):
    seq = (liberty_dir / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib").read_text()
    areas = liberty_areas(seq)
    growth = 0.0
    flops = 0
    for cell, count in counts.items():
        base = cell.split("_ASAP7")[0]
        if base in SCAN_SWAP:
            flops += count
            growth += count * (areas[SCAN_SWAP[base] + "_ASAP7_75t_L"] - areas[base + "_ASAP7_75t_L"])
    return flops, growth


def plan(cell_area, lef_dir, core_width=None, core_height=None):
    macros = []
    columns = []
    macro_width = 0.0
    for entry in ROW_PLAN:
        if entry[0] == "macros":
            width = max(lef_size(lef_dir, master)[0] for master, _ in entry[2])
            macro_width += width
            columns.append(width)
    macro_area = 0.0
    for entry in ROW_PLAN:
        if entry[0] == "macros":
            for master, _ in entry[2]:
                width, height = lef_size(lef_dir, master)
                macro_area += width * height

    core_area = (cell_area + macro_area) / UTILIZATION
    if core_height is None:
        core_height = snap_up(math.sqrt(core_area / ASPECT), HEIGHT_GRID)
    if core_width is None:
        core_width = snap_up(core_area / core_height, WIDTH_GRID)

    # Each macro column may move up to one track pitch to put its pins on track.
    free = core_width - macro_width - M5_PITCH * len(columns)
    weights = sum(entry[2] for entry in ROW_PLAN if entry[0] == "channel")
    channels = {}
    x = MARGIN
    y = MARGIN
    for entry in ROW_PLAN:
        if entry[0] == "channel":
            width = free * entry[2] / weights
            channels[entry[1]] = [x, x + width]
            x += width
            continue
        orientation, members = entry[1], entry[2]
        width = max(lef_size(lef_dir, master)[0] for master, _ in members)
        # The pins sit 12 nm inside the west edge, or the east edge once mirrored.
        if orientation == "R0":
            left = snap_to(x, M5_PITCH, M5_OFFSET - 0.012)
        else:
            left = snap_to(x + width, M5_PITCH, M5_OFFSET + 0.012) - width
            while left < x - 1e-9:
                left += M5_PITCH
        bottom = snap_to(y, M4_PITCH, M4_OFFSET - 0.060)
        for master, pattern in members:
            _, height = lef_size(lef_dir, master)
            macros.append({"master": master, "pattern": pattern, "orientation": orientation,
                           "x": round(left, 3), "y": round(bottom, 3), "width": width, "height": height})
            bottom += height + STACK_GAP
        # Channels are measured from the edges that the macros really take.
        for name, span in channels.items():
            if abs(span[1] - x) < 1e-9:
                span[1] = left
        x = left + width
    channels["east"] = [x, MARGIN + core_width]
    x_end = MARGIN + core_width
    if x > x_end + 1e-6:
        raise SystemExit(f"macro row needs {x - MARGIN:.3f} um, core is {core_width:.3f} um wide")
    for name, (left, right) in channels.items():
        if name != "east" and right - left < MINIMUM_CHANNEL:
            raise SystemExit(f"channel {name} is {right - left:.2f} um, below {MINIMUM_CHANNEL} um")
    return {
        "core": [MARGIN, MARGIN, round(MARGIN + core_width, 3), round(MARGIN + core_height, 3)],
        "die": [0.0, 0.0, round(2 * MARGIN + core_width, 3), round(2 * MARGIN + core_height, 3)],
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
        "channels": {name: [round(a, 3), round(b, 3)] for name, (a, b) in channels.items()},
        "macros": macros,
    }


def write_floorplan_mk(result, path):
    die, core = result["die"], result["core"]
    path.write_text(
        "# Written by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")


def write_macros_tcl(result, path):
    lines = [
        "# Written by flow/floorplan.py",
        "",
        "proc place_sram {master pattern x y orientation} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {",
        "      lappend found $inst",
        "    }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    utl::error FLW 701 \"$master matching $pattern: [llength $found] instances, expected one\"",
        "  }",
        "  set inst [lindex $found 0]",
        "  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact",
        "}",
        "",
        "# MACRO ROW",
    ]
    for macro in result["macros"]:
        lines.append(f"place_sram {macro['master']} {{{macro['pattern']}}} "
                     f"{macro['x']:.3f} {macro['y']:.3f} {macro['orientation']}")
    path.write_text("\n".join(lines) + "\n")


def write_pins_tcl(result, path):
    channels = result["channels"]
    lines = ["# Written by flow/floorplan.py", ""]
    for edge, span, names in PIN_GROUPS:
        if span is None:
            region = f"{edge}:*"
        else:
            left = channels[span[0]][0]
            right = channels[span[1]][1]
            region = f"{edge}:{left:.3f}-{right:.3f}"
        lines.append(f"set_io_pin_constraint -region {region} -pin_names [get_ports {{{' '.join(names)}}}]")
    path.write_text("\n".join(lines) + "\n")


def write_picture(result, path):
    scale = 2.0
    die = result["die"]
    width, height = die[2] * scale, die[3] * scale
    shapes = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 20:.0f}">',
              f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="#f4f4f4" stroke="black"/>']
    core = result["core"]

    def rect(x0, y0, x1, y1, fill, label=""):
        top = height - y1 * scale
        shapes.append(f'<rect x="{x0 * scale:.1f}" y="{top:.1f}" width="{(x1 - x0) * scale:.1f}" '
                      f'height="{(y1 - y0) * scale:.1f}" fill="{fill}" stroke="black" stroke-width="0.5"/>')
        if label:
            shapes.append(f'<text x="{(x0 + x1) / 2 * scale:.1f}" y="{top + (y1 - y0) * scale / 2:.1f}" '
                          f'font-size="9" text-anchor="middle">{label}</text>')

    rect(core[0], core[1], core[2], core[3], "#ffffff")
    for name, (x0, x1) in result["channels"].items():
        rect(x0, core[1], x1, core[3], "#e0f0e0", name)
    for macro in result["macros"]:
        label = re.sub(r"\\\.|\\", ".", macro["pattern"]).strip(".").replace("u_", "")
        rect(macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"],
             "#9fb7d9", f"{label} {macro['orientation']}")
    shapes.append("</svg>")
    path.write_text("\n".join(shapes) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth-stat", required=True, help="Yosys stat report of the synthesized netlist")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--derive", action="store_true",
                        help="derive the outline from the netlist's areas instead of the frozen outline")
    args = parser.parse_args()

    platform = Path(args.platform)
    lef_dir = platform / "lef"
    masters = {m for entry in ROW_PLAN if entry[0] == "macros" for m, _ in entry[2]}
    counts, area = read_synthesis(args.synth_stat, masters)
    liberty = platform / "lib" / "NLDM"
    macro_liberty = sum(liberty_areas((liberty / f"{m}.lib").read_text())[m] * counts.get(m, 0) for m in masters)
    flops, growth = scan_growth(counts, liberty)
    cell_area = area - macro_liberty + growth

    derived = plan(cell_area, lef_dir)
    if args.derive:
        result = derived
    else:
        result = plan(cell_area, lef_dir, *FROZEN_CORE)
    result["derived_core"] = [round(derived["core"][2] - derived["core"][0], 3),
                              round(derived["core"][3] - derived["core"][1], 3)]
    if result["utilization"] > UTILIZATION_CEILING:
        raise SystemExit(f"starting utilization {100 * result['utilization']:.2f}% at the frozen outline "
                         f"is above {100 * UTILIZATION_CEILING:.0f}%")
    result["synthesized_area"] = round(area - macro_liberty, 1)
    result["scan_flops"] = flops
    result["scan_growth"] = round(growth, 1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_floorplan_mk(result, out / "floorplan.mk")
    write_macros_tcl(result, out / "macros.tcl")
    write_pins_tcl(result, out / "pins.tcl")
    write_picture(result, out / "floorplan.svg")
    (out / "floorplan.json").write_text(json.dumps(result, indent=2) + "\n")

    core = result["core"]
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"cells {cell_area:.0f} um2 with {flops} scan flops, macros {result['macro_area']:.0f} um2, "
          f"utilization {100 * result['utilization']:.1f}%")
    for name, (left, right) in result["channels"].items():
        print(f"channel {name:7s} {left:8.3f} {right:8.3f} {right - left:7.3f} um")


if __name__ == "__main__":
    main()
