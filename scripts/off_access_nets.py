"""Nets whose routed wire reaches a pin off its preferred access points.

Run by eco/reroute.tcl in OpenROAD's Python (openroad -python) on a copy of an ECO
stage's database written just after pin_access:

    openroad -python -no_init -no_splash -exit scripts/off_access_nets.py DATABASE LIST

A signal pin that has a shape on M2 (SDFHx1's D, SE and SI, among others) can be
reached by a wire planar on that shape, at a point that is not one of the pin's
access points. An incremental detailed route that rips such a net up stops with
DRT-1231. Every signal net with a wire and with a pin of that kind whose preferred
access points the wire does not touch is written to LIST, one name a line, sorted.
"""
import sys

import odb


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: off_access_nets.py DATABASE LIST")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()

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
                off.add(net.getName())
    with open(sys.argv[2], "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(off)))
    print(f"off_access_nets: {checked} routed pins with an M2 shape, {without} without a preferred access point, "
          f"{len(off)} nets reach such a pin off its access points")


main()
