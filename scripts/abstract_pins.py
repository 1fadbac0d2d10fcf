#!/usr/bin/env python3
"""Rewrites a block's abstract so that the level above can reach its pins.

write_abstract_lef bloats and merges the obstructions, and at a pin on the
block's edge the bloated landing of the via that joins the pin from inside
can cover the pin, which leaves it without an access point (DRT-0073). Near
each pin the bloated obstructions are replaced by the exact shapes of an
abstract written with no bloat, and an exact shape that overlaps the pin on
its layer, which is the pin's own net, becomes part of the pin. So does a
via landing on the layer above or below that lies over the pin's shapes: a
shape no larger than LANDING_UM either way, whole and not as cut by a zone,
found in that pin's own zone. The abstract has no cuts, so that last step
is an inference, and LVS of the level above checks it. Supply pins take no
landings: their stripes cross the whole block, and a small shape under one
is another net's landing.

Only the pin layers and the layers next to them are rewritten.

usage: abstract_pins.py BLOATED_LEF EXACT_LEF OUTPUT_LEF [MARGIN_UM [LANDING_UM]]
"""
import re
import sys


def read_pins(text):
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(match.group(1), []).append((layer, tuple(map(float, words[1:5]))))
    return pins


def read_supplies(text):
    return {m.group(1) for m in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M)
            if re.search(r"^    USE (POWER|GROUND) ;", m.group(2), re.M)}


def read_obstructions(text):
    start = text.index("\n  OBS\n") + 1
    end = text.index("\n  END\n", start) + 1
    shapes = []
    layer = None
    for line in text[start:end].splitlines()[1:]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(map(float, words[1:5]))))
        elif words:
            raise SystemExit(f"abstract_pins: unread obstruction line: {line.strip()}")
    return start, end, shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(box, hole):
    if not overlaps(box, hole):
        return [box]
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = clip(box, hole)
    pieces = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [p for p in pieces if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6]


def rect(box):
    return "        RECT  %.3f %.3f %.3f %.3f ;\n" % box


def main(bloated_path, exact_path, out_path, margin, landing):
    bloated = open(bloated_path).read()
    exact = open(exact_path).read()
    pins = read_pins(bloated)
    supplies = read_supplies(bloated)
    if not pins or pins != read_pins(exact):
        raise SystemExit("abstract_pins: the two abstracts have no pins or different pins")
    metals = sorted({int(layer[1:]) for shapes in pins.values() for layer, _ in shapes})
    layers = {f"M{n}" for m in metals for n in (m - 1, m, m + 1)}
    zones = []
    for name, shapes in pins.items():
        boxes = [b for _, b in shapes]
        zones.append((name, (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
                             max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)))

    start, end, bloated_shapes = read_obstructions(bloated)
    _, _, exact_shapes = read_obstructions(exact)

    kept = []
    for layer, box in bloated_shapes:
        if layer not in layers:
            kept.append((layer, box))
            continue
        pieces = [box]
        for _, zone in zones:
            pieces = [piece for p in pieces for piece in subtract(p, zone)]
        kept += [(layer, piece) for piece in pieces]

    added = []
    joined = {}
    for layer, box in exact_shapes:
        if layer not in layers:
            continue
        for name, zone in zones:
            if not overlaps(box, zone):
                continue
            part = clip(box, zone)
            owner = [pin for pin, shapes in pins.items()
                     if any(pin_layer == layer and overlaps(part, pin_box) for pin_layer, pin_box in shapes)]
            if len(owner) > 1:
                raise SystemExit(f"abstract_pins: exact {layer} shape {box} overlaps pins {owner}")
            if owner:
                joined.setdefault(owner[0], []).append((layer, part))
            else:
                added.append((layer, part, box, name))

    # via landings over a pin's shapes on the layers beside it
    # a wire that passes under a pin is cut into short pieces by the zones of the pins beside it,
    # so the size is taken from the whole exact shape and only the pin's own zone may claim it
    landings = []
    for layer, part, box, zone_name in added:
        if box[2] - box[0] > landing or box[3] - box[1] > landing or zone_name in supplies:
            landings.append(None)
            continue
        owner = [pin for pin in pins
                 if any(abs(int(layer[1:]) - int(pin_layer[1:])) == 1 and overlaps(part, pin_box)
                        for pin_layer, pin_box in joined.get(pin, []) + pins[pin])]
        landings.append(zone_name if owner == [zone_name] and zone_name in joined else None)
    added_kept = []
    for (layer, part, _, _), owner in zip(added, landings):
        if owner:
            joined[owner].append((layer, part))
        else:
            added_kept.append((layer, part))
    added = sorted(set(added_kept))
    joined = {name: sorted(set(shapes)) for name, shapes in joined.items()}

    by_layer = {}
    for layer, box in kept + added:
        by_layer.setdefault(layer, []).append(box)
    obstruction = "  OBS\n" + "".join(f"      LAYER {layer} ;\n" + "".join(rect(b) for b in boxes)
                                        for layer, boxes in by_layer.items())
    text = bloated[:start] + obstruction + bloated[end:]
    for name, shapes in joined.items():
        block = "".join(f"      LAYER {layer} ;\n{rect(box)}" for layer, box in shapes)
        text = re.sub(rf"(^  PIN {re.escape(name)}\n.*?^    PORT\n)", lambda m: m.group(1) + block,
                      text, count=1, flags=re.S | re.M)
    open(out_path, "w").write(text)
    print(f"abstract_pins: {len(zones)} pins, {len(bloated_shapes)} bloated obstructions cut to "
          f"{len(kept)}, {len(added)} exact obstructions added, {sum(map(len, joined.values()))} shapes "
          f"joined to {len(joined)} pins")


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5, 6):
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]) if len(sys.argv) > 4 else 0.3,
         float(sys.argv[5]) if len(sys.argv) > 5 else 0.25)
