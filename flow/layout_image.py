import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as lay
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import ROW_PLAN  # noqa: E402

# COLOURS
# Consecutive colours contrast, since units are coloured from west to east.
UNIT_COLOURS = [
    0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0xbcbd22, 0x17becf, 0x8c564b,
    0xe377c2, 0x393b79, 0xffd92f, 0x006d2c, 0xfc8d62, 0x66c2a5, 0x6a3d9a, 0xa6761d,
]
NEUTRAL = 0xd0d0d0
MACRO_FILL = 0xf4f6fa
MACRO_EDGE = 0x1f3864
CORE_EDGE = 0x909090
INK = 0x202020

# LAYERS
DIE, CORE, MACRO, MACRO_LABEL, PIN, LEGEND_LABEL = range(1, 7)
FIRST_UNIT_LAYER = 10

# SIZES (pixels at the requested width)
MARGIN_PX = 12
LABEL_PX = 14
LEGEND_PX = 12
LEGEND_ROW_PX = 24
LEGEND_COLUMNS = 8
PIN_DEPTH_PX = 5
# Lines and text strokes are drawn 5/3 pixel wide, so that the labels stay legible
# when a browser scales the picture down.
STROKE = 5
OVERSAMPLING = 3

# Text of size 1 in the KLayout sans font advances 0.92 per character and stands
# 1.35 high from the descender to the top of the ascenders, so lines are set 1.5 apart.
ADVANCE = 0.92
LINE = 1.5

# Cells are binned on a square of four rows. A bin takes the unit with the most cell
# area in it and is drawn paler the less of it is covered by logic.
BIN = 1.08
SHADES = [(0.2, 0.35), (0.45, 0.65), (1.0, 1.0)]   # covered fraction up to, colour strength

# Repair, hold and clock tree buffers, the few unassigned gates and units too small to
# be seen share one neutral group. Fill, decap and tap cells are left out.
NEUTRAL_NAME = "buffers, clock tree, other"
MINIMUM_SHARE = 0.005
# Nets wider than this (clock, reset, scan enable, mode bits) say nothing about the unit.
LOCAL_FANOUT = 16


def load_block(path):
    if not Path(path).is_file():
        sys.exit(f"error: no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"error: {path} holds no block")
    return chip.getBlock()


def planned_macros(block):
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    found, missing = [], []
    for kind, _, column in ROW_PLAN:
        if kind != "macros":
            continue
        for master, pattern in column:
            matches = [inst for inst in blocks if re.match(pattern, inst.getName())]
            if len(matches) == 1 and matches[0].isPlaced() and matches[0].getMaster().getName() == master:
                found.append(matches[0])
            else:
                missing.append(f"{master} {pattern}")
    if missing:
        sys.exit("error: macro missing or unplaced: " + ", ".join(missing))
    extra = set(blocks) - set(found)
    if extra:
        sys.exit("error: macro outside the floorplan row: " + ", ".join(inst.getName() for inst in extra))
    return found


def short_name(inst):
    return inst.getName().removesuffix(".u_macro")


# UNIT ASSIGNMENT
# The netlist is flat and most gates are named only by a number. A named cell takes
# the unit from the first part of its name, and every other gate takes the unit most
# common among its neighbours, spreading out from the named flops one net at a time.
def logic_cells(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")]


def assign_units(cells):
    index = {inst.getId(): n for n, inst in enumerate(cells)}
    unit = [None] * len(cells)
    for n, inst in enumerate(cells):
        name = inst.getName()
        if inst.getSourceType() != "TIMING" and "." in name:
            unit[n] = name.split(".")[0]

    neighbours = [[] for _ in cells]
    nets = {}
    for n, inst in enumerate(cells):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() in ("SIGNAL", "SCAN"):
                nets[net.getId()] = net
    for net in nets.values():
        members = [index[i.getInst().getId()] for i in net.getITerms() if i.getInst().getId() in index]
        if len(members) > LOCAL_FANOUT:
            continue
        for member in members:
            neighbours[member].extend(m for m in members if m != member)

    while True:
        updates = {}
        for n in range(len(cells)):
            if unit[n] is None:
                votes = collections.Counter(unit[m] for m in neighbours[n] if unit[m] is not None)
                if votes:
                    updates[n] = votes.most_common(1)[0][0]
        if not updates:
            break
        for n, name in updates.items():
            unit[n] = name

    sizes = collections.Counter(name for name in unit if name is not None)
    groups = collections.defaultdict(list)
    for n, inst in enumerate(cells):
        name = unit[n]
        if (inst.getSourceType() == "TIMING" or name is None or not name.startswith("u_")
                or sizes[name] < MINIMUM_SHARE * len(cells)):
            name = NEUTRAL_NAME
        groups[name].append(inst)
    return groups


# DRAWING
def box(rect, scale):
    return kdb.DBox(rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale)


def label(string, size, position, rotate=False, align=kdb.HAlign.HAlignCenter):
    orientation = kdb.DTrans.R90 if rotate else kdb.DTrans.R0
    text = kdb.DText(string, kdb.DTrans(orientation, position.x, position.y), size, 2)
    text.halign = align
    text.valign = kdb.VAlign.VAlignCenter
    return text


def tint(colour, strength):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    red, green, blue = (round(255 - strength * (255 - channel)) for channel in channels)
    return (red << 16) | (green << 8) | blue


def add_layer(view, index, layer, fill, frame=None, pattern=0, width=1, style=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = pattern
    node.width = width
    node.line_style = style
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="final database")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1400, help="width in pixels")
    args = parser.parse_args()

    block = load_block(args.odb)
    scale = 1.0 / block.getDbUnitsPerMicron()
    die = box(block.getDieArea(), scale)
    core = box(block.getCoreArea(), scale)
    macros = planned_macros(block)
    groups = assign_units(logic_cells(block))

    def west_to_east(name):
        return sum(box(inst.getBBox(), scale).center().x for inst in groups[name]) / len(groups[name])

    units = sorted((name for name in groups if name != NEUTRAL_NAME), key=west_to_east)
    if len(units) > len(UNIT_COLOURS):
        sys.exit(f"error: {len(units)} units but only {len(UNIT_COLOURS)} colours")
    legend = [(name, UNIT_COLOURS[n]) for n, name in enumerate(units)] + [(NEUTRAL_NAME, NEUTRAL)]

    # PICTURE FRAME
    pixel_size = die.width() / (args.width - 2 * MARGIN_PX)
    margin = MARGIN_PX * pixel_size
    legend_rows = -(-len(legend) // LEGEND_COLUMNS)
    legend_height = legend_rows * LEGEND_ROW_PX * pixel_size
    frame = kdb.DBox(die.left - margin, die.bottom - 1.5 * margin - legend_height,
                     die.right + margin, die.top + margin)
    height = round(frame.height() / pixel_size)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mgt")

    def shapes(number):
        return top.shapes(layout.layer(number, 0))

    # STANDARD CELLS BY UNIT
    area = collections.defaultdict(collections.Counter)
    for name, cells in groups.items():
        for inst in cells:
            cell = box(inst.getBBox(), scale)
            key = (int((cell.center().x - die.left) // BIN), int((cell.center().y - die.bottom) // BIN))
            area[key][name] += cell.area()
    unit_layers = {}
    for (column, row), shares in area.items():
        name, _ = shares.most_common(1)[0]
        covered = sum(shares.values()) / BIN ** 2
        shade = next(n for n, (limit, _) in enumerate(SHADES) if covered <= limit or n == len(SHADES) - 1)
        number = unit_layers.setdefault((name, shade), FIRST_UNIT_LAYER + len(unit_layers))
        left, bottom = die.left + column * BIN, die.bottom + row * BIN
        shapes(number).insert(kdb.DBox(left, bottom, left + BIN, bottom + BIN))

    # MACROS
    # A name too long for its macro is broken after the unit, so every label keeps one size.
    size = LABEL_PX * pixel_size
    for inst in macros:
        outline = box(inst.getBBox(), scale)
        shapes(MACRO).insert(outline)
        name = short_name(inst)
        rotate = outline.height() > outline.width()
        length, across = (outline.height(), outline.width()) if rotate else (outline.width(), outline.height())
        lines = [name] if len(name) * ADVANCE * size <= 0.9 * length else name.replace(".", ".\n").split("\n")
        if max(len(line) for line in lines) * ADVANCE * size > 0.9 * length or len(lines) * LINE * size > 0.9 * across:
            sys.exit(f"error: label {name} does not fit its macro")
        center = outline.center()
        for n, line in enumerate(lines):
            offset = (n - (len(lines) - 1) / 2) * LINE * size
            position = kdb.DPoint(center.x + offset, center.y) if rotate else kdb.DPoint(center.x, center.y - offset)
            shapes(MACRO_LABEL).insert(label(line, size, position, rotate))

    # DIE, CORE AND PINS
    shapes(DIE).insert(die)
    shapes(CORE).insert(core)
    depth = PIN_DEPTH_PX * pixel_size
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            pin = box(bpin.getBBox(), scale).center()
            if pin.x <= core.left:
                mark = kdb.DBox(die.left - depth, pin.y - pixel_size / 2, die.left, pin.y + pixel_size / 2)
            elif pin.x >= core.right:
                mark = kdb.DBox(die.right, pin.y - pixel_size / 2, die.right + depth, pin.y + pixel_size / 2)
            elif pin.y <= core.bottom:
                mark = kdb.DBox(pin.x - pixel_size / 2, die.bottom - depth, pin.x + pixel_size / 2, die.bottom)
            else:
                mark = kdb.DBox(pin.x - pixel_size / 2, die.top, pin.x + pixel_size / 2, die.top + depth)
            shapes(PIN).insert(mark)

    # LEGEND
    column = die.width() / LEGEND_COLUMNS
    swatch = LEGEND_PX * pixel_size
    for n, (name, _) in enumerate(legend):
        row, position = divmod(n, LEGEND_COLUMNS)
        x = die.left + position * column
        y = die.bottom - margin - (row + 0.5) * LEGEND_ROW_PX * pixel_size
        number = unit_layers.setdefault((name, len(SHADES) - 1), FIRST_UNIT_LAYER + len(unit_layers))
        shapes(number).insert(kdb.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        shapes(LEGEND_LABEL).insert(label(name, 0.85 * swatch, kdb.DPoint(x + 1.8 * swatch, y), align=kdb.HAlign.HAlignLeft))

    # RENDERING
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-font", "2"), ("apply-text-trans", "true")):
        view.set_config(key, value)
    index = view.show_layout(layout, False)
    view.clear_layers()
    colours = dict(legend)
    for (name, shade), number in unit_layers.items():
        add_layer(view, index, number, tint(colours[name], SHADES[shade][1]), width=0)
    add_layer(view, index, MACRO, MACRO_FILL, MACRO_EDGE)
    add_layer(view, index, CORE, 0xffffff, CORE_EDGE, pattern=1, style=2)
    add_layer(view, index, DIE, 0xffffff, INK, pattern=1, width=2)
    add_layer(view, index, PIN, INK, width=0)
    # A text layer of zero width leaves out the dot that marks each text origin.
    add_layer(view, index, MACRO_LABEL, MACRO_EDGE, width=0)
    add_layer(view, index, LEGEND_LABEL, INK, width=0)
    view.max_hier()
    view.save_image_with_options(args.png, args.width, height, STROKE, OVERSAMPLING, 0, frame, False)

    kilobytes = Path(args.png).stat().st_size / 1024
    counts = ", ".join(f"{name} {len(groups[name])}" for name, _ in legend)
    print(f"{args.png}: {args.width} x {height} px, {kilobytes:.0f} kB, {len(macros)} macros")
    print(f"cells by unit: {counts}")


if __name__ == "__main__":
    main()
