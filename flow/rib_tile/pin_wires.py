"""Write the routed wires that continue each of the tile's pins on the pin's own layer.

Run as: openroad -python -exit flow/rib_tile/pin_wires.py DATABASE.odb OUT.txt

Each line reads "PIN LAYER X1 Y1 X2 Y2" in microns: a rectangle of the pin net's own routing on the
layer of one of the pin's shapes that overlaps or touches that shape. The rectangles are the wire as
drawn, with no bloat. flow/rib_tile/abstract_pins.py takes pin wire in the abstract from these only.
A database with no routed pin wire fails, since the abstract would then lose what the top needs.
"""
import sys

import odb
from openroad import Tech


def fail(message):
    print(f"pin_wires: {message}", file=sys.stderr)
    sys.exit(1)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_wires.py DATABASE.odb OUT.txt")
    database, out = sys.argv[1], sys.argv[2]
    tech = Tech()
    db = tech.getDB()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None:
        fail(f"{database} holds no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    lines = []
    pins_with_wire = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pin_shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None:
                    pin_shapes.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        wire = net.getWire()
        if wire is None or not pin_shapes:
            continue
        found = set()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    continue
                layer = item.getTechLayer().getName()
                rect = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                for pin_layer, pin_rect in pin_shapes:
                    if pin_layer == layer and touches(rect, pin_rect):
                        found.add((layer, rect))
        for layer, rect in sorted(found):
            lines.append(f"{bterm.getName()} {layer} " + " ".join(f"{value / dbu:.4f}" for value in rect))
        if found:
            pins_with_wire += 1
    if not lines:
        fail(f"no pin of {database} has routed wire on its own layer")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_wires: {len(lines)} wire rectangles on {pins_with_wire} pins")


main()
