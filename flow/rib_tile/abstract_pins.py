#!/usr/bin/env python3
"""Move the parts of obstructions that are a pin's own wire into that pin, in the tile's abstract.

write_abstract_lef puts every shape that is not a pin into OBS, so the wire that continues a pin
inside the tile reads as another net's metal just beyond the pin's end. The top's router then ran
its wires to the far end of the tile's inner-edge M5 pins and met the end-of-line keep-out of that
obstruction (488 of 544 violations after the fifth pass of run top-r3, runs/top_route.rst).

The pin's own wire comes from the routed tile database (flow/rib_tile/pin_wires.py: the pin net's
shapes on the pin's layer that touch the pin, as drawn). An obstruction on a pin's layer with exactly
the pin's width that overlaps or abuts the pin along its length is split: the stretches that lie on
that own wire become further shapes of the pin's port. Of the rest, only the metal that the database
has there (another net's wire end on the same track) stays in OBS, as drawn; the bloat alone goes.
Taking the whole rectangle into the pin (run top-r5) let the top route into a neighbour's wire end,
and sign-off run top-s1 found 8 shorts and 1 open in LVS; keeping the whole rest as obstruction
(run top-r6) put the end-of-line keep-out back on the pins' ends (2,050 violations on M5 after the
router's second pass). Nothing else changes.

The tile's views step (mk/tile.mk) writes rib_tile.lef with it from the abstract that OpenROAD writes.
"""

import argparse
import collections
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
EPS = 1e-6


def fail(message):
    print(f"abstract_pins: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the abstract written by the flow")
    parser.add_argument("--wires", required=True, help="the pins' own wires, from pin_wires.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    obs_start = text.find("\n  OBS\n")
    if obs_start < 0:
        fail(f"no OBS section in {args.lef}")
    obs_end = text.find("\n  END\n", obs_start)
    if obs_end < 0:
        fail(f"the OBS section of {args.lef} does not end")

    # Obstructions, in their order, with their layer.
    obstructions = []
    layer = None
    for line in text[obs_start:obs_end].split("\n")[2:]:
        if not line.strip():
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if not match or layer is None:
            fail(f"unread line in OBS: {line.strip()}")
        obstructions.append([layer, tuple(float(value) for value in match.groups()), True])
    by_layer = collections.defaultdict(list)
    for index, (layer, _, _) in enumerate(obstructions):
        by_layer[layer].append(index)

    # Pin shapes.
    pin_pattern = re.compile(r"  PIN (\S+)\n(.*?)\n  END \1\n", re.S)
    # The shape matched is the first rectangle of each LAYER statement of a port: every shape of a
    # signal pin, and the first strap of each statement of a supply pin.
    pins = {}
    for match in pin_pattern.finditer(text, 0, obs_start):
        shapes = []
        layer = None
        for line in match.group(2).split("\n"):
            found = LAYER.match(line)
            if found:
                layer = found.group(1)
                first = True
                continue
            found = RECT.match(line)
            if found and layer is not None and first:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
                first = False
        pins[match.group(1)] = shapes
    if not pins:
        fail(f"no pin in {args.lef}")

    wires = collections.defaultdict(list)
    metal = collections.defaultdict(list)
    cuts = []
    band = None
    with open(args.wires) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "BAND":
                band = float(fields[1])
                continue
            if len(fields) != 7 or fields[0] not in ("PIN", "METAL", "CUT"):
                fail(f"{args.wires}:{number}: unread line: {line.strip()}")
            rect = tuple(float(value) for value in fields[3:])
            if fields[0] == "CUT":
                cuts.append([fields[2], rect, True])
            elif fields[0] == "PIN":
                if fields[1] not in pins:
                    fail(f"{args.wires}:{number}: {fields[1]} is no pin of {args.lef}")
                wires[fields[1]].append((fields[2], rect))
            else:
                metal[fields[2]].append(rect)
    if not wires:
        fail(f"no pin wire in {args.wires}")
    if band is None:
        fail(f"{args.wires} gives no BAND")
    size = re.search(r"\n  SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        fail(f"{args.lef} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    def metal_in(layer, rect):
        """The database's metal on layer inside rect, clipped to it."""
        if rect[0] > band and rect[2] < width - band and rect[1] > band and rect[3] < height - band:
            fail(f"an obstruction on {layer} at {rect} lies beyond the {band:g} um band of {args.wires}")
        found = []
        for other in metal[layer]:
            clipped = (max(rect[0], other[0]), max(rect[1], other[1]), min(rect[2], other[2]), min(rect[3], other[3]))
            if clipped[2] > clipped[0] + EPS and clipped[3] > clipped[1] + EPS:
                found.append(clipped)
        return found

    def own_stretches(name, layer, rect, along_y):
        """The intervals of rect along its length that lie on the pin's own wire."""
        lo, hi = (rect[1], rect[3]) if along_y else (rect[0], rect[2])
        intervals = []
        for wire_layer, wire in wires[name]:
            if wire_layer != layer:
                continue
            if along_y:
                if wire[0] > rect[0] + EPS or wire[2] < rect[2] - EPS:
                    continue
                a, b = max(lo, wire[1]), min(hi, wire[3])
            else:
                if wire[1] > rect[1] + EPS or wire[3] < rect[3] - EPS:
                    continue
                a, b = max(lo, wire[0]), min(hi, wire[2])
            if b > a + EPS:
                intervals.append((a, b))
        merged = []
        for a, b in sorted(intervals):
            if merged and a <= merged[-1][1] + EPS:
                merged[-1] = (merged[-1][0], max(merged[-1][1], b))
            else:
                merged.append((a, b))
        inside, outside, at = [], [], lo
        for a, b in merged:
            if a > at + EPS:
                outside.append((at, a))
            inside.append((a, b))
            at = b
        if hi > at + EPS:
            outside.append((at, hi))

        def box(a, b):
            return (rect[0], a, rect[2], b) if along_y else (a, rect[1], b, rect[3])
        return [box(a, b) for a, b in inside], [box(a, b) for a, b in outside]

    moved = collections.defaultdict(list)
    kept = []
    dropped_area = [0.0]
    for name, shapes in pins.items():
        for layer, (x1, y1, x2, y2) in shapes:
            for index in by_layer[layer]:
                obstruction = obstructions[index]
                if not obstruction[2]:
                    continue
                a1, b1, a2, b2 = obstruction[1]
                along_y = abs(a1 - x1) < EPS and abs(a2 - x2) < EPS and b1 <= y2 + EPS and b2 >= y1 - EPS
                along_x = abs(b1 - y1) < EPS and abs(b2 - y2) < EPS and a1 <= x2 + EPS and a2 >= x1 - EPS
                if along_y or along_x:
                    inside, outside = own_stretches(name, layer, obstruction[1], along_y)
                    if not inside:
                        continue
                    obstruction[2] = False
                    moved[name].extend((layer, rect) for rect in inside)
                    for rect in outside:
                        dropped_area[0] += (rect[2] - rect[0]) * (rect[3] - rect[1])
                        kept.extend([layer, found, True] for found in metal_in(layer, rect))
    if not moved:
        fail("no obstruction lies on a pin's own wire")
    # The cuts of the pins' own vias go in as obstructions of their cut layers, as drawn: the
    # abstract has no cut layer, and a pin that holds its wire lets the top's router put a via of
    # its own beside the tile's (sign-off run top-s2, DRC V4.S.1-2-3, twice).
    obstructions.extend(kept)
    obstructions.extend(cuts)
    obstructions.sort(key=lambda item: item[0])

    def with_moved(match):
        name, body = match.group(1), match.group(2)
        if name not in moved:
            return match.group(0)
        extra = "".join(f"      LAYER {layer} ;\n        RECT  {r[0]:g} {r[1]:g} {r[2]:g} {r[3]:g} ;\n"
                        for layer, r in moved[name])
        if "\n    END" not in body:
            fail(f"pin {name} has no port end")
        body = body.replace("\n    END", "\n" + extra.rstrip("\n") + "\n    END", 1)
        return f"  PIN {name}\n{body}\n  END {name}\n"

    head = pin_pattern.sub(with_moved, text[:obs_start])
    lines = ["", "  OBS"]
    last = None
    for layer, rect, keep in obstructions:
        if not keep:
            continue
        if layer != last:
            lines.append(f"      LAYER {layer} ;")
            last = layer
        lines.append(f"        RECT  {rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g} ;")
    with open(args.out, "w") as handle:
        handle.write(head + "\n".join(lines) + text[obs_end:])
    count = sum(len(shapes) for shapes in moved.values())
    print(f"abstract_pins: {count} stretches of own wire moved into {len(moved)} pins, "
          f"{len(kept)} rectangles of other metal kept from the rest of those obstructions, "
          f"{len(cuts)} cuts of the pins' own vias added")


if __name__ == "__main__":
    main()
