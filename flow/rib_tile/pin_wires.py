"""Write the routed metal near the tile's edges, for the pins' own wire in the abstract.

Run as: openroad -python -exit flow/rib_tile/pin_wires.py DATABASE.odb OUT.txt

Lines of OUT.txt, in microns:
  BAND D                          every shape below lies within D of the die's edge, or crosses that band
  PIN NAME LAYER X1 Y1 X2 Y2      the pin net's own routing on the layer of one of the pin's shapes that
                                  overlaps or touches that shape, as drawn (no bloat)
  METAL NET LAYER X1 Y1 X2 Y2     every other routed or special wire shape on a pin layer in the band
  CUT NAME LAYER X1 Y1 X2 Y2      the cut of a via of the pin's net whose metal touches a PIN rectangle:
                                  the abstract has no cut layers, and once the pin holds its wire the
                                  top's router can put a via beside it (sign-off run top-s2: V4.S.1-2-3)
flow/rib_tile/abstract_pins.py takes pin wire in the abstract from the PIN lines and keeps as obstruction
only the METAL that lies there. A database with no routed pin wire fails, since the abstract would then
lose what the top needs.
"""
import sys

import odb
from openroad import Tech

BAND_UM = 10.0


def fail(message):
    print(f"pin_wires: {message}", file=sys.stderr)
    sys.exit(1)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def wire_shapes(wire):
    """The non-via rectangles of a routed wire, with their layer names."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                continue
            yield item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())


def via_boxes(shape):
    """The boxes of a via shape, placed: (layer name, layer type, rectangle)."""
    boxes = shape.getTechVia().getBoxes()
    dx = shape.xMin() - min(box.xMin() for box in boxes)
    dy = shape.yMin() - min(box.yMin() for box in boxes)
    for box in boxes:
        layer = box.getTechLayer()
        yield layer.getName(), layer.getType(), (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)


def via_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia() and shape.shape.getTechVia() is not None:
                yield shape.shape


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
    die = block.getDieArea()
    band = int(BAND_UM * dbu)
    inner = (die.xMin() + band, die.yMin() + band, die.xMax() - band, die.yMax() - band)

    def in_band(rect):
        return not (rect[0] >= inner[0] and rect[2] <= inner[2] and rect[1] >= inner[1] and rect[3] <= inner[3])

    def um(rect):
        return " ".join(f"{value / dbu:.4f}" for value in rect)

    pin_layers = set()
    pin_lines = []
    pins_with_wire = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        pin_shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None:
                    pin_shapes.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                    pin_layers.add(layer.getName())
        if net is None or net.getSigType() in ("POWER", "GROUND") or not pin_shapes:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        found = set()
        for layer, rect in wire_shapes(wire):
            for pin_layer, pin_rect in pin_shapes:
                if pin_layer == layer and touches(rect, pin_rect):
                    found.add((layer, rect))
        for layer, rect in sorted(found):
            pin_lines.append(f"PIN {bterm.getName()} {layer} {um(rect)}")
        cuts = set()
        for via in via_shapes(wire):
            boxes = list(via_boxes(via))
            if any(kind == "ROUTING" and (layer, other) in found or
                   (kind == "ROUTING" and any(layer == own_layer and touches(other, own) for own_layer, own in found))
                   for layer, kind, other in boxes):
                cuts.update((layer, rect) for layer, kind, rect in boxes if kind == "CUT")
        for layer, rect in sorted(cuts):
            pin_lines.append(f"CUT {bterm.getName()} {layer} {um(rect)}")
        if found:
            pins_with_wire += 1
    if not pin_lines:
        fail(f"no pin of {database} has routed wire on its own layer")

    metal_lines = []
    for net in block.getNets():
        shapes = []
        wire = net.getWire()
        if wire is not None:
            shapes.extend(wire_shapes(wire))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None:
                    continue
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        for layer, rect in shapes:
            if layer in pin_layers and in_band(rect):
                metal_lines.append(f"METAL {net.getName()} {layer} {um(rect)}")
    with open(out, "w") as handle:
        handle.write(f"BAND {BAND_UM:g}\n" + "\n".join(pin_lines + metal_lines) + "\n")
    cut_count = sum(line.startswith("CUT ") for line in pin_lines)
    print(f"pin_wires: {len(pin_lines) - cut_count} wire rectangles on {pins_with_wire} pins, {cut_count} via cuts, "
          f"{len(metal_lines)} rectangles of metal within {BAND_UM:g} um of the edge")


main()
