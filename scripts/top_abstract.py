#!/usr/bin/env python3
# Usage: scripts/top_abstract.py COVER_LEF EXACT_LEF SOURCES_TOML OUTPUT_LEF
# The pin sides and layers, the top signal layer and the pad size come from
# the settings that the Makefile exports.
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import abstract_pins

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Only shapes this close to the die edge can reach a pin's zone in
# abstract_pins.py, whose pins here all lie on the edge.
EDGE_BAND_UM = 2.0


def fail(message):
    raise SystemExit("top_abstract: " + message)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set; run from the Makefile")
    return value


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


# header, pin blocks by name, obstructions as (layer, box), and the die size
def read_lef(path, keep_obstruction=lambda layer, box: True):
    header = []
    pins = {}
    obstructions = []
    size = None
    section = "header"
    layer = None
    block = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if section == "header":
                if words[:1] == ["SIZE"]:
                    size = (float(words[1]), float(words[3]))
                if words[:1] == ["PIN"]:
                    section = "pin"
                    block = [line]
                    continue
                header.append(line)
            elif section == "pin":
                block.append(line)
                if words[:1] == ["END"] and len(words) == 2:
                    pins[words[1]] = "".join(block)
                    section = "between"
            elif section == "between":
                if words[:1] == ["PIN"]:
                    section = "pin"
                    block = [line]
                elif words == ["OBS"]:
                    section = "obstruction"
                elif words[:1] == ["END"]:
                    section = "tail"
                elif words:
                    fail(f"{path}: unread line after the pins: {line.strip()}")
            elif section == "obstruction":
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    box = tuple(map(float, words[1:5]))
                    if keep_obstruction(layer, box):
                        obstructions.append((layer, box))
                elif words == ["END"]:
                    section = "tail"
                elif words:
                    fail(f"{path}: unread obstruction line: {line.strip()}")
    if size is None or not pins or section != "tail":
        fail(f"{path} is not a whole abstract")
    return "".join(header), pins, obstructions, size


def pin_shapes(block):
    shapes = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(map(float, words[1:5]))))
    return shapes


def write_lef(path, header, pins, obstructions):
    by_layer = {}
    for layer, box in obstructions:
        by_layer.setdefault(layer, []).append(box)
    with open(path, "w") as out:
        out.write(header)
        for block in pins.values():
            out.write(block)
        out.write("  OBS\n")
        for layer in sorted(by_layer, key=lambda name: (metal(name) or 0, name)):
            out.write(f"    LAYER {layer} ;\n")
            out.writelines(abstract_pins.rect(box) for box in by_layer[layer])
        out.write("  END\nEND %s\nEND LIBRARY\n" % header.split("MACRO", 1)[1].split()[0])


def near_edge(box, size):
    return (box[0] < EDGE_BAND_UM or box[1] < EDGE_BAND_UM or
            box[2] > size[0] - EDGE_BAND_UM or box[3] > size[1] - EDGE_BAND_UM)


# sides and layers by pin name, from the floorplan settings
def check_sides(pins, size):
    sides = {
        "west": (setting("WEST_PINS").split(), setting("WEST_EAST_PIN_LAYER")),
        "east": (setting("EAST_PINS").split(), setting("WEST_EAST_PIN_LAYER")),
        "north": (setting("NORTH_PINS").split(), setting("NORTH_SOUTH_PIN_LAYER")),
        "south": (setting("SOUTH_PINS").split(), setting("NORTH_SOUTH_PIN_LAYER")),
    }
    touching = {"west": lambda b: b[0] <= 0.0, "east": lambda b: b[2] >= size[0],
                "south": lambda b: b[1] <= 0.0, "north": lambda b: b[3] >= size[1]}
    counts = {}
    for name, block in pins.items():
        wanted = [side for side, (patterns, _) in sides.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(wanted) != 1:
            fail(f"pin {name} matches the patterns of {len(wanted)} sides")
        side = wanted[0]
        layer = sides[side][1]
        on_edge = [(shape_layer, box) for shape_layer, box in pin_shapes(block)
                   if any(test(box) for test in touching.values())]
        if not on_edge or any(shape_layer != layer or not touching[side](box) for shape_layer, box in on_edge):
            fail(f"pin {name} is not on the {side} edge on {layer}: {on_edge}")
        counts[(side, layer)] = counts.get((side, layer), 0) + 1
    return counts


# The sources file gives each bump site as three points 6 um apart on every
# strap of its rail under the pad, and each such strap becomes a pin piece
# as long as the pad.
def bump_pieces(sources_path, straps, pad):
    with open(sources_path, "rb") as source:
        try:
            points = tomllib.load(source)["power"]["sources"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            fail(f"{sources_path} has no [power.sources]: {error}")
    pieces = {}
    for net in SUPPLIES:
        listed = points.get(net)
        if not listed:
            fail(f"{sources_path} lists no {net} source")
        at = set()
        for point in listed:
            if len(point) != 3 or point[0] != setting("SUPPLY_PIN_LAYER"):
                fail(f"{sources_path}: {net} source {point} is not on {setting('SUPPLY_PIN_LAYER')}")
            at.add((round(point[1], 3), round(point[2], 3)))
        centres = {(x, y) for x, y in at if (x, round(y - 6, 3)) in at and (x, round(y + 6, 3)) in at}
        covered = {(x, round(y + dy, 3)) for x, y in centres for dy in (-6, 0, 6)}
        if covered != at:
            fail(f"{sources_path}: {len(at - covered)} {net} points belong to no site, "
                 f"such as {sorted(at - covered)[0]}")
        pieces[net] = []
        for x, y in sorted(centres):
            low, high = y - pad / 2, y + pad / 2
            strap = [box for box in straps[net] if box[0] <= x <= box[2] and box[1] <= low and box[3] >= high]
            if not strap:
                fail(f"no {net} strap under the bump site at {x}, {y}: the sources file is not of this grid")
            pieces[net].append((strap[0][0], round(low, 3), strap[0][2], round(high, 3)))
    return pieces


def supply_block(net, pieces, layer):
    return (f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {SUPPLIES[net]} ;\n    PORT\n      LAYER {layer} ;\n" +
            "".join(abstract_pins.rect(box) for box in pieces) + f"    END\n  END {net}\n")


def main(cover_path, exact_path, sources_path, out_path):
    top_layer = metal(setting("TOP_LAYER"))
    supply_layer = setting("SUPPLY_PIN_LAYER")
    pad = float(setting("BUMP_PAD"))

    header, cover_pins, cover_shapes, size = read_lef(cover_path)
    signal_pins = {name: block for name, block in cover_pins.items() if name not in SUPPLIES}
    pin_metals = {metal(layer) for block in signal_pins.values() for layer, _ in pin_shapes(block)}
    near_pins = {n for m in pin_metals for n in (m - 1, m, m + 1)}

    # exact shapes near the pins, and every shape above the top signal layer
    _, exact_pins, exact_shapes, exact_size = read_lef(
        exact_path, lambda layer, box: metal(layer) is not None and
        (metal(layer) > top_layer or (metal(layer) in near_pins and near_edge(box, size))))
    if exact_size != size or set(exact_pins) != set(cover_pins):
        fail("the cover and the exact abstract differ in size or pins")

    # pin access near the signal pins, as for the tile
    base = os.path.splitext(out_path)[0]
    signal_cover = [(layer, box) for layer, box in cover_shapes if metal(layer) and metal(layer) <= top_layer]
    write_lef(base + "_signal_cover.lef", header, signal_pins, signal_cover)
    write_lef(base + "_signal_exact.lef", header, signal_pins,
              [(layer, box) for layer, box in exact_shapes if metal(layer) <= top_layer])
    abstract_pins.main(base + "_signal_cover.lef", base + "_signal_exact.lef", base + "_signal.lef", 0.3, 0.25)
    _, pins, shapes, _ = read_lef(base + "_signal.lef")
    counts = check_sides(pins, size)

    # supply pins at the bump sites, and the rest of the mesh as obstructions
    mesh = [(layer, box) for layer, box in exact_shapes if metal(layer) > top_layer]
    for net in SUPPLIES:
        mesh += [(layer, box) for layer, box in pin_shapes(exact_pins[net]) if metal(layer) > top_layer]
    straps = {net: [box for layer, box in pin_shapes(exact_pins[net]) if layer == supply_layer] for net in SUPPLIES}
    pieces = bump_pieces(sources_path, straps, pad)
    for net in SUPPLIES:
        pins[net] = supply_block(net, pieces[net], supply_layer)
    holes = [box for net in SUPPLIES for box in pieces[net]]
    for layer, box in sorted(set(mesh)):
        parts = [box]
        if layer == supply_layer:
            for hole in holes:
                parts = [part for p in parts for part in abstract_pins.subtract(p, hole)]
        shapes += [(layer, part) for part in parts]
    write_lef(out_path, header, pins, shapes)

    for (side, layer), count in sorted(counts.items()):
        print(f"top_abstract: {count} pins on the {side} edge on {layer}")
    for net in SUPPLIES:
        print(f"top_abstract: {net}, {len(pieces[net])} pieces on {supply_layer} at the bump sites of {sources_path}")
    layers = {}
    for layer, _ in shapes:
        layers[layer] = layers.get(layer, 0) + 1
    print("top_abstract: obstructions " + ", ".join(f"{layer} {count}" for layer, count in
                                                    sorted(layers.items(), key=lambda item: metal(item[0]))))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit("usage: top_abstract.py COVER_LEF EXACT_LEF SOURCES_TOML OUTPUT_LEF")
    main(*sys.argv[1:])
