import argparse
import sys

import odb

# BUMP PLAN
# Each rail has bumps on a square grid of 50 um over the block, and the VSS grid
# is shifted by half a pitch along the strip from the VDD grid. Two rows fit in
# the block's height.
BUMP_PITCH = 50.0
PAD_WIDTH = 16.0
ROWS = 2
POINTS_ALONG_PAD = 5            # feed points along each strap under a pad


def m9_straps(block, net_name):
    """Centre line x and y extent of each M9 strap of a supply net, in um."""
    dbu = block.getDbUnitsPerMicron()
    straps = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            straps.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    return sorted(straps)


def bump_centres(die, offset):
    """Bump centres of one rail, the columns centred on the die along the strip."""
    x_min, y_min, x_max, y_max = die
    columns = int((x_max - x_min - PAD_WIDTH - BUMP_PITCH / 2) // BUMP_PITCH) + 1
    span = (columns - 1) * BUMP_PITCH + BUMP_PITCH / 2
    first_x = x_min + (x_max - x_min - span) / 2 + offset
    middle_y = (y_min + y_max) / 2
    first_y = middle_y - (ROWS - 1) * BUMP_PITCH / 2
    return [(first_x + i * BUMP_PITCH, first_y + j * BUMP_PITCH) for j in range(ROWS) for i in range(columns)]


def feed_points(straps, bumps):
    points = []
    step = PAD_WIDTH / (POINTS_ALONG_PAD - 1)
    for bump_x, bump_y in bumps:
        under = [strap for strap in straps if abs(strap[0] - bump_x) <= PAD_WIDTH / 2]
        if not under:
            sys.exit(f"no strap under the pad at ({bump_x:.2f}, {bump_y:.2f})")
        for x, bottom, top in under:
            for k in range(POINTS_ALONG_PAD):
                y = bump_y - PAD_WIDTH / 2 + k * step
                if not bottom <= y <= top:
                    sys.exit(f"pad at ({bump_x:.2f}, {bump_y:.2f}) reaches beyond the strap at x = {x:.2f}")
                points.append((x, y))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="database with the power grid, 2_floorplan.odb or later")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    die = [die_box.xMin() / dbu, die_box.yMin() / dbu, die_box.xMax() / dbu, die_box.yMax() / dbu]

    for net_name, offset in (("VDD", 0.0), ("VSS", BUMP_PITCH / 2)):
        straps = m9_straps(block, net_name)
        if not straps:
            sys.exit(f"{net_name} has no M9 straps in {args.database}")
        bumps = bump_centres(die, offset)
        points = feed_points(straps, bumps)
        print(f"# {net_name}: {len(bumps)} bumps, {len(points)} points on {len(straps)} straps")
        print(f"sources.{net_name} = [")
        for x, y in points:
            print(f'  ["M9", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
