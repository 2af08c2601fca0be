"""Nets whose routed wire reaches a pin off its preferred access points.

Run by eco/reroute.tcl in OpenROAD's Python (openroad -python) on a copy of an ECO
stage's database written just after pin_access:

    openroad -python -no_init -no_splash -exit scripts/off_access_nets.py DATABASE LIST [REACH]

A signal pin that has a shape on M2 (SDFHx1's D, SE and SI, among others) can be
reached by a wire planar on that shape, at a point that is not one of the pin's
access points. An incremental detailed route that rips such a net up stops with
DRT-1231. Every signal net with a wire and with a pin of that kind whose preferred
access points the wire does not touch is written to LIST, one name a line, sorted.

With REACH (micrometres), only such pins within REACH of a global-route guide of a
signal net without a wire (a net the route will lay again) count: the search and
repair rips up nets only in the workers around its violations, and those lie
along the new wires.
"""
import sys

import odb


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: off_access_nets.py DATABASE LIST [REACH]")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()

    # Guides of the nets to be routed, binned on a grid of REACH.
    near = None
    if len(sys.argv) == 4:
        reach = round(float(sys.argv[3]) * block.getDbUnitsPerMicron())
        if reach <= 0:
            sys.exit(f"off_access_nets: REACH must be positive, not {sys.argv[3]}")
        near = {}
        routed_again = 0
        guides = 0
        for net in block.getNets():
            if net.getSigType() != "SIGNAL" or net.getWire() is not None or not net.getITerms():
                continue
            routed_again += 1
            for guide in net.getGuides():
                box = guide.getBox()
                guides += 1
                for bx in range((box.xMin() - reach) // reach, (box.xMax() + reach) // reach + 1):
                    for by in range((box.yMin() - reach) // reach, (box.yMax() + reach) // reach + 1):
                        near.setdefault((bx, by), []).append(
                            (box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
        if routed_again == 0 or guides == 0:
            sys.exit(f"off_access_nets: {routed_again} nets to route and {guides} guides; nothing to measure from")
        print(f"off_access_nets: {routed_again} nets to route with {guides} guides, reach {sys.argv[3]} um")

    def beside_new_wire(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in near.get((x // reach, y // reach), ()))

    m2_pins = set()
    for lib in db.getLibs():
        for master in lib.getMasters():
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                for mpin in mterm.getMPins():
                    if any(box.getTechLayer() is not None and box.getTechLayer().getName() == "M2"
                           for box in mpin.getGeometry()):
                        m2_pins.add((master.getName(), mterm.getName()))

    points = {}

    def wire_points(net):
        if net.getName() not in points:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            found = set()
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    x, y = decoder.getPoint()[:2]
                    found.add((x, y))
            points[net.getName()] = found
        return points[net.getName()]

    checked = 0
    without = 0
    far = 0
    off = set()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        for iterm in inst.getITerms():
            if (master, iterm.getMTerm().getName()) not in m2_pins:
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or net.getWire() is None:
                continue
            checked += 1
            access = iterm.getPrefAccessPoints()
            if not access:
                without += 1
                off.add(net.getName())
                continue
            transform = inst.getTransform()
            touched = False
            for point in access:
                where = point.getPoint()
                where = odb.Point(where.x(), where.y()) if isinstance(where, odb.Point) else odb.Point(*where)
                transform.apply(where)
                if (where.x(), where.y()) in wire_points(net):
                    touched = True
                    break
            if not touched:
                box = iterm.getBBox()
                if near is None or beside_new_wire((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2):
                    off.add(net.getName())
                else:
                    far += 1
    with open(sys.argv[2], "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(off)))
    print(f"off_access_nets: {checked} routed pins with an M2 shape, {without} without a preferred access point, "
          f"{len(off)} nets reach such a pin off its access points" + ("" if near is None else
          f" within the reach of a new wire ({far} such pins beyond it)"))


main()
