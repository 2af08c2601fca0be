import argparse
import fnmatch
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_image import (  # noqa: E402
    ADVANCE, CORE_EDGE, INK, LEGEND_PX, LEGEND_ROW_PX, MACRO_EDGE, MACRO_FILL, MARGIN_PX, OVERSAMPLING,
    PIN_DEPTH_PX, STROKE, UNIT_COLOURS, add_layer, box, label, load_block,
)

# LEVELS
# Name, instance name patterns, colour and flight line width in pixels, from the root
# down. Clock gates are found by master. Leaf drivers feed only registers, so they
# draw no lines. The trunk and the spine levels share one track along the strip, so
# each is drawn much wider than the level below it and shows as a border around it.
LEVELS = [
    ("trunk", ["clock_root", "clock_trunk"], UNIT_COLOURS[3], 9.0),
    ("spine 0", ["clock_spine_0", "clock_spine_0_*"], UNIT_COLOURS[9], 7.0),
    ("spine 1", ["clock_spine_1_*"], UNIT_COLOURS[4], 4.0),
    ("spine 2", ["clock_spine_2_*"], UNIT_COLOURS[8], 2.4),
    ("taps", ["clock_tap_*"], UNIT_COLOURS[1], 1.8),
    ("branches", ["clock_branch_*"], UNIT_COLOURS[0], 1.2),
    ("leaf drivers", ["clock_leaf_*"], UNIT_COLOURS[6], 1.0),
    ("gates", ["clock_gate_root_*", "clock_gate_driver"], UNIT_COLOURS[2], 1.5),
    ("SRAM branches", ["clock_sram_node_*", "clock_sram_feed_*", "clock_sram_tap_*"], UNIT_COLOURS[7], 1.5),
    ("APB clock", ["clock_apb_root"], UNIT_COLOURS[5], 1.2),
]
GATE_LEVEL = "gates"
GATE_MASTER = "ICG*"
ROOT = "clock_root"

# LAYERS
DIE, CORE, MACRO, PORT, LEGEND_LABEL = range(1, 6)
FIRST_LINE_LAYER = 10
FIRST_CELL_LAYER = 30

# SIZES (pixels at the requested width)
CELL_PX = 3.5
PORT_PX = 4
LEGEND_COLUMNS = 5


def pin_point(iterm, scale):
    found, x, y = iterm.getAvgXY()
    if not found:
        return box(iterm.getInst().getBBox(), scale).center()
    return kdb.DPoint(x * scale, y * scale)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="database with the designed clock tree")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1400, help="width in pixels")
    args = parser.parse_args()

    block = load_block(args.odb)
    if block.findInst(ROOT) is None:
        sys.exit(f"error: {args.odb} has no instance {ROOT}, so it holds no designed clock tree "
                 "(make CLOCK_TREE=spine)")
    scale = 1.0 / block.getDbUnitsPerMicron()
    die = box(block.getDieArea(), scale)
    core = box(block.getCoreArea(), scale)

    # CLOCK TREE CELLS
    names = [name for name, _, _, _ in LEVELS]
    level_of = {}
    for inst in block.getInsts():
        if fnmatch.fnmatchcase(inst.getMaster().getName(), GATE_MASTER):
            level_of[inst.getId()] = names.index(GATE_LEVEL)
            continue
        for level, (_, patterns, _, _) in enumerate(LEVELS):
            if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in patterns):
                level_of[inst.getId()] = level
                break
    cells = [inst for inst in block.getInsts() if inst.getId() in level_of]
    counts = [sum(1 for inst in cells if level_of[inst.getId()] == level) for level in range(len(LEVELS))]

    # FLIGHT LINES
    # Each line runs from a driver's output pin to a load that is a clock tree cell
    # or a macro clock pin, and from the clock ports to the cells that they drive. It
    # takes the driver's colour and the width of the narrower of the two levels, so
    # that a thin side line leaves the border of a wider level below it in view.
    lines = [[] for _ in LEVELS]
    ports = []
    for inst in cells:
        level = level_of[inst.getId()]
        width = LEVELS[level][3]
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            if iterm.isOutputSignal():
                start = pin_point(iterm, scale)
                for load in net.getITerms():
                    target = load.getInst().getId()
                    if load.isOutputSignal():
                        continue
                    if target in level_of:
                        lines[level].append((start, pin_point(load, scale), min(width, LEVELS[level_of[target]][3])))
                    elif load.getInst().getMaster().isBlock():
                        lines[level].append((start, pin_point(load, scale), width))
            elif iterm.isInputSignal():
                for bterm in net.getBTerms():
                    for bpin in bterm.getBPins():
                        port = box(bpin.getBBox(), scale).center()
                        ports.append(port)
                        lines[level].append((port, pin_point(iterm, scale), width))

    # PICTURE FRAME
    pixel_size = die.width() / (args.width - 2 * MARGIN_PX)
    margin = MARGIN_PX * pixel_size
    legend_height = -(-len(LEVELS) // LEGEND_COLUMNS) * LEGEND_ROW_PX * pixel_size
    frame = kdb.DBox(die.left - margin, die.bottom - 1.5 * margin - legend_height,
                     die.right + margin, die.top + margin)
    height = round(frame.height() / pixel_size)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mgt")

    def shapes(number):
        return top.shapes(layout.layer(number, 0))

    # DIE, CORE AND MACROS
    shapes(DIE).insert(die)
    shapes(CORE).insert(core)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        shapes(MACRO).insert(box(inst.getBBox(), scale))

    # CLOCK PORTS
    depth = PIN_DEPTH_PX * pixel_size
    half = PORT_PX * pixel_size / 2
    for port in ports:
        if port.x <= core.left:
            mark = kdb.DBox(die.left - depth, port.y - half, die.left, port.y + half)
        elif port.x >= core.right:
            mark = kdb.DBox(die.right, port.y - half, die.right + depth, port.y + half)
        elif port.y <= core.bottom:
            mark = kdb.DBox(port.x - half, die.bottom - depth, port.x + half, die.bottom)
        else:
            mark = kdb.DBox(port.x - half, die.top, port.x + half, die.top + depth)
        shapes(PORT).insert(mark)

    # CLOCK TREE
    half = CELL_PX * pixel_size / 2
    for level in range(len(LEVELS)):
        for start, end, width in lines[level]:
            shapes(FIRST_LINE_LAYER + level).insert(kdb.DPath([start, end], width * pixel_size))
    for inst in cells:
        center = box(inst.getBBox(), scale).center()
        shapes(FIRST_CELL_LAYER + level_of[inst.getId()]).insert(
            kdb.DBox(center.x - half, center.y - half, center.x + half, center.y + half))

    # LEGEND
    swatch = LEGEND_PX * pixel_size
    size = 0.85 * swatch
    column = die.width() / LEGEND_COLUMNS
    entries = [f"{name} ({count})" for name, count in zip(names, counts)]
    if max(1.8 * swatch + len(entry) * ADVANCE * size for entry in entries) > column:
        sys.exit(f"error: the legend does not fit {LEGEND_COLUMNS} columns of {args.width} px")
    for level, entry in enumerate(entries):
        row, position = divmod(level, LEGEND_COLUMNS)
        x = die.left + position * column
        y = die.bottom - margin - (row + 0.5) * LEGEND_ROW_PX * pixel_size
        shapes(FIRST_CELL_LAYER + level).insert(kdb.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        shapes(LEGEND_LABEL).insert(label(entry, size, kdb.DPoint(x + 1.8 * swatch, y), align=kdb.HAlign.HAlignLeft))

    # RENDERING
    # Layers listed later are drawn on top: the thick upper level lines go under the
    # thinner ones that share their track, and the cells over all lines.
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-font", "2"), ("apply-text-trans", "true")):
        view.set_config(key, value)
    index = view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, index, MACRO, MACRO_FILL, MACRO_EDGE)
    add_layer(view, index, CORE, 0xffffff, CORE_EDGE, pattern=1, style=2)
    add_layer(view, index, DIE, 0xffffff, INK, pattern=1, width=2)
    add_layer(view, index, PORT, INK, width=0)
    for level, (_, _, colour, _) in enumerate(LEVELS):
        add_layer(view, index, FIRST_LINE_LAYER + level, colour, width=0)
    for level, (_, _, colour, _) in reversed(list(enumerate(LEVELS))):
        add_layer(view, index, FIRST_CELL_LAYER + level, colour, width=0)
    add_layer(view, index, LEGEND_LABEL, INK, width=0)
    view.max_hier()
    view.save_image_with_options(args.png, args.width, height, STROKE, OVERSAMPLING, 0, frame, False)

    kilobytes = Path(args.png).stat().st_size / 1024
    print(f"{args.png}: {args.width} x {height} px, {kilobytes:.0f} kB, {len(macros)} macros")
    print("clock tree cells by level: " + ", ".join(entries))


if __name__ == "__main__":
    main()
