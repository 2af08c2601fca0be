import argparse
import collections
import csv
import heapq
import re
import sys

# The solver's current file gives each resistor's current without its direction,
# and its SPICE deck gives the resistance. Along a path of falling potential the
# drop is the sum of |I| R, and no other path from a feed point sums to less, so
# a shortest-path search from the feed points gives every node's drop and the path
# that the current takes to it.
NODE = re.compile(r"(ITerm|BPin)?Node_(M\d)_(\d+)_(\d+)")


def read_network(folder, net):
    currents = {}
    with open(f"{folder}/{net}.current.csv") as table:
        rows = csv.reader(table)
        next(rows)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            key0 = (layer0, round(float(x0) * 1000), round(float(y0) * 1000))
            key1 = (layer1, round(float(x1) * 1000), round(float(y1) * 1000))
            currents[(key0, key1)] = float(current)
    edges = collections.defaultdict(list)
    sources = set()
    with open(f"{folder}/{net}.sp") as deck:
        for line in deck:
            if not line.startswith("R"):
                continue
            _, a, b, value = line.split()
            match_a, match_b = NODE.fullmatch(a), NODE.fullmatch(b)
            if not match_a or not match_b:
                sys.exit(f"unparsed resistor: {line.strip()}")
            node_a = (match_a[2], int(match_a[3]), int(match_a[4]))
            node_b = (match_b[2], int(match_b[3]), int(match_b[4]))
            if match_a[1] == "BPin":
                sources.add(node_b)
            if match_b[1] == "BPin":
                sources.add(node_a)
            current = currents.get((node_a, node_b), currents.get((node_b, node_a)))
            if node_a == node_b or current is None:
                continue
            drop = abs(current) * float(value.split("=")[1])
            edges[node_a].append((node_b, drop, current))
            edges[node_b].append((node_a, drop, current))
    if not sources or not edges:
        sys.exit(f"no feed points or no resistors for {net} in {folder}")
    return edges, sources


def drops_from(edges, sources):
    drop = {node: 0.0 for node in sources}
    previous = {}
    heap = [(0.0, node) for node in sources]
    heapq.heapify(heap)
    while heap:
        value, node = heapq.heappop(heap)
        if value > drop[node]:
            continue
        for other, step, current in edges[node]:
            if value + step < drop.get(other, float("inf")):
                drop[other] = value + step
                previous[other] = (node, current)
                heapq.heappush(heap, (value + step, other))
    return drop, previous


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with NET.sp and NET.current.csv")
    parser.add_argument("net")
    args = parser.parse_args()

    edges, sources = read_network(args.folder, args.net)
    drop, previous = drops_from(edges, sources)
    node = max(drop, key=drop.get)
    print(f"{args.net}: worst drop {drop[node] * 1000:.1f} mV at {node[0]} ({node[1] / 1000:.3f}, {node[2] / 1000:.3f}) um")

    # Path back to the feed point, merged into runs on one layer or one via level
    runs = []
    while node in previous:
        up, current = previous[node]
        kind = node[0] if node[0] == up[0] else "V" + min(node[0], up[0])[1:]
        step = drop[node] - drop[up]
        if runs and runs[-1][0] == kind:
            runs[-1][2] = up
            runs[-1][3] += step
            runs[-1][4] = max(runs[-1][4], current)
        else:
            runs.append([kind, node, up, step, current])
        node = up
    by_layer = collections.Counter()
    print(f"{'layer':6s} {'from (um)':>20s} {'to (um)':>20s} {'drop (mV)':>10s} {'peak (mA)':>10s}")
    for kind, start, end, step, current in runs:
        by_layer[kind] += step
        print(f"{kind:6s} {start[1] / 1000:9.3f} {start[2] / 1000:9.3f}  {end[1] / 1000:9.3f} {end[2] / 1000:9.3f}"
              f" {step * 1000:10.2f} {current * 1000:10.3f}")
    print("by layer: " + ", ".join(f"{kind} {value * 1000:.1f} mV" for kind, value in sorted(by_layer.items())))


if __name__ == "__main__":
    main()
