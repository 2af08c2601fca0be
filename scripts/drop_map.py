import argparse
import csv
import struct
import sys
import zlib

# Colour scale from no drop (dark blue) through green and yellow to the limit (red)
STOPS = [(0.0, (20, 30, 110)), (0.35, (30, 150, 200)), (0.6, (60, 190, 80)), (0.8, (240, 210, 40)), (1.0, (220, 30, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the drop solver")
    parser.add_argument("picture")
    parser.add_argument("--supply", type=float, default=0.7, help="V; 0 for a ground net")
    parser.add_argument("--limit-mv", type=float, default=21.0, help="drop shown in red")
    parser.add_argument("--width-um", type=float, default=454.896)
    parser.add_argument("--height-um", type=float, default=105.840)
    parser.add_argument("--scale", type=int, default=3, help="pixels per um")
    args = parser.parse_args()

    columns = int(args.width_um) + 1
    rows = int(args.height_um) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    with open(args.voltages) as table:
        for row in csv.DictReader(table):
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = abs(args.supply - float(row["Voltage"])) * 1000
            i, j = int(y), int(x)
            if not (0 <= i < rows and 0 <= j < columns):
                sys.exit(f"point ({x}, {y}) lies outside the die")
            if worst[i][j] is None or drop > worst[i][j]:
                worst[i][j] = drop
            count += 1
    if count == 0:
        sys.exit(f"no voltages in {args.voltages}")

    pixels = []
    for i in reversed(range(rows)):
        line = [(235, 235, 235) if value is None else colour(value / args.limit_mv) for value in worst[i]]
        line = [rgb for rgb in line for _ in range(args.scale)]
        pixels.extend([line] * args.scale)
    write_png(args.picture, columns * args.scale, rows * args.scale, pixels)
    peak = max(value for line in worst for value in line if value is not None)
    print(f"{args.picture}: {count} points, worst {peak:.1f} mV, red at {args.limit_mv:.1f} mV")


if __name__ == "__main__":
    main()
