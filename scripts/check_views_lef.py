#!/usr/bin/env python3
"""Check a block's LEF abstract against its DEF: layers, outline and every port."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


class Fault(Exception):
    pass


def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def statement(words, index):
    """The words of the statement at index, and the index after its semicolon."""
    end = index
    while end < len(words) and words[end] != ";":
        end += 1
    if end == len(words):
        raise Fault(f"statement '{' '.join(words[index:index + 6])}' has no end")
    return words[index:end], end + 1


def technology_layers(path, top):
    """Routing and cut layers from the first routing layer up to top, and every via's layers."""
    words = tokens(Path(path).read_text())
    order = []
    vias = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "PROPERTYDEFINITIONS":
            index = words.index("END", index) + 2
            continue
        if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "TYPE":
            order.append((words[index + 1], words[index + 3]))
            index += 4
            continue
        if word in ("VIA", "VIARULE") and index + 1 < len(words) and words[index + 1] != ";":
            name = words[index + 1]
            end = index + 2
            layers = []
            while end < len(words) and not (words[end] == "END" and words[end + 1] == name):
                if words[end] == "LAYER":
                    layers.append(words[end + 1])
                end += 1
            vias[name] = layers
            index = end + 2
            continue
        index += 1
    names = [name for name, kind in order]
    if top not in names:
        raise Fault(f"{path} has no layer {top}")
    first = next(position for position, (name, kind) in enumerate(order) if kind == "ROUTING")
    allowed = [name for name, kind in order[first:names.index(top) + 1] if kind in ("ROUTING", "CUT")]
    routing = [name for name, kind in order[first:names.index(top) + 1] if kind == "ROUTING"]
    return allowed, routing, vias


def parse_lef(path, units):
    """Macro name, size, origin, pins {name: [(direction, shapes, vias)]} and obstructions."""
    words = tokens(Path(path).read_text())
    macros = []
    index = 0
    while index < len(words):
        if words[index] != "MACRO":
            index += 1
            continue
        macro = {"name": words[index + 1], "size": None, "origin": (0, 0),
                 "pins": defaultdict(list), "obstructions": [], "vias": []}
        index += 2
        while not (words[index] == "END" and words[index + 1] == macro["name"]):
            word = words[index]
            if word == "PIN":
                index = parse_pin(words, index, macro, units)
            elif word == "OBS":
                shapes, vias, index = parse_geometry(words, index + 1, units)
                macro["obstructions"] += shapes
                macro["vias"] += vias
            elif word == "SIZE":
                found, index = statement(words, index)
                if len(found) != 4 or found[2] != "BY":
                    raise Fault(f"unparsed SIZE statement: {' '.join(found)}")
                macro["size"] = (to_units(found[1], units), to_units(found[3], units))
            elif word == "ORIGIN":
                found, index = statement(words, index)
                macro["origin"] = (to_units(found[1], units), to_units(found[2], units))
            else:
                found, index = statement(words, index)
        macros.append(macro)
        index += 2
    return macros


def parse_pin(words, index, macro, units):
    name = words[index + 1]
    direction = None
    shapes = []
    vias = []
    index += 2
    while not (words[index] == "END" and words[index + 1] == name):
        if words[index] == "PORT":
            found, found_vias, index = parse_geometry(words, index + 1, units)
            shapes += found
            vias += found_vias
        else:
            found, index = statement(words, index)
            if found[0] == "DIRECTION":
                direction = found[1]
    macro["pins"][name].append((direction, shapes, vias))
    macro["vias"] += vias
    return index + 2


def parse_geometry(words, index, units):
    """Shapes (layer, box) and via names of a PORT or OBS block, up to its END."""
    shapes = []
    vias = []
    layer = None
    while words[index] != "END":
        found, index = statement(words, index)
        keyword = found[0]
        values = [word for word in found[1:] if word not in ("MASK", "ITERATE")]
        if keyword == "LAYER":
            layer = found[1]
        elif keyword == "RECT":
            numbers = [word for word in found[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if found[1] == "MASK":
                numbers = numbers[1:]
            if layer is None or len(numbers) != 4:
                raise Fault(f"unparsed RECT: {' '.join(found)}")
            x1, y1, x2, y2 = (to_units(number, units) for number in numbers)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword == "POLYGON":
            if layer is None:
                raise Fault(f"POLYGON before any LAYER: {' '.join(found)}")
            numbers = [to_units(word, units) for word in values if re.fullmatch(r"-?[\d.]+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword == "VIA":
            vias.append(found[-1])
        elif keyword not in ("CLASS", "WIDTH", "DESIGNRULEWIDTH", "SPACING"):
            raise Fault(f"unparsed statement in a PORT or OBS: {' '.join(found)}")
    return shapes, vias, index + 1


def to_units(word, units):
    return round(float(word) * units)


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def parse_def(path):
    """Units, die box and pins {name: (direction, [(layer, box)])} in DEF units."""
    units = None
    die = None
    pins = {}
    entry = []
    in_pins = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    if len(xs) not in (2, 4):
                        raise Fault(f"{path}: the die is not a rectangle: {line.strip()}")
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            entry += words
            if entry[-1] == ";":
                name, direction, shapes = def_pin(entry)
                if name in pins:
                    raise Fault(f"{path}: pin {name} is listed twice")
                pins[name] = (direction, shapes)
                entry = []
    if units is None or die is None or not pins:
        raise Fault(f"{path} lacks units, die area or pins")
    return units, die, pins


def def_pin(words):
    if words[0] != "-":
        raise Fault(f"unparsed pin entry: {' '.join(words[:8])}")
    name = words[1]
    direction = None
    groups = [[[], None]]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "PORT" and words[index - 1] == "+":
            if groups[-1][0]:
                groups.append([[], None])
        elif word == "LAYER" and words[index - 1] == "+":
            layer = words[index + 1]
            numbers = []
            step = index + 2
            while len(numbers) < 4:
                if re.fullmatch(r"-?\d+", words[step]):
                    numbers.append(int(words[step]))
                elif words[step] not in ("(", ")", "MASK", "SPACING", "DESIGNRULEWIDTH"):
                    raise Fault(f"pin {name}: unparsed LAYER shape near {words[step]}")
                step += 1
            groups[-1][0].append((layer, numbers))
            index = step
            continue
        elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            groups[-1][1] = (x, y, orientation)
        elif word == "POLYGON" and words[index - 1] == "+":
            raise Fault(f"pin {name}: polygon pins are not supported")
        index += 1
    shapes = []
    for group_shapes, placement in groups:
        if group_shapes and placement is None:
            raise Fault(f"pin {name} has a shape without placement")
        for layer, (x1, y1, x2, y2) in group_shapes:
            x, y, orientation = placement
            turn = ORIENTATIONS[orientation]
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.append((layer, (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)))
    return name, direction, shapes


def check(lef_path, def_path, technology, top):
    faults = []
    allowed, routing, tech_vias = technology_layers(technology, top)
    units, die, def_pins = parse_def(def_path)
    macros = parse_lef(lef_path, units)
    if len(macros) != 1:
        raise Fault(f"{lef_path} holds {len(macros)} macros, not one")
    macro = macros[0]

    # layers and vias
    used = Counter(layer for pin in macro["pins"].values() for _, shapes, _ in pin for layer, _ in shapes)
    used.update(layer for layer, _ in macro["obstructions"])
    for layer in sorted(set(used) - set(allowed)):
        faults.append(f"{used[layer]} shapes on {layer}, which is not one of {allowed[0]} to {top}")
    for via in sorted(set(macro["vias"])):
        if via not in tech_vias:
            faults.append(f"via {via} is not defined in the technology")
        elif set(tech_vias[via]) - set(allowed):
            faults.append(f"via {via} uses {sorted(set(tech_vias[via]) - set(allowed))}")

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] != (width, height):
        faults.append(f"size {macro['size']} differs from the DEF die {width} by {height} (units of 1/{units} um)")
    offset = (die[0] - macro["origin"][0], die[1] - macro["origin"][1])
    outline = (0, 0, width, height)
    for layer in routing:
        boxes = [box for name, box in macro["obstructions"] if name == layer]
        if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes):
            faults.append(f"no obstruction on {layer} covers the outline {outline}")

    # ports
    for name, (direction, shapes) in sorted(def_pins.items()):
        entries = macro["pins"].get(name, [])
        if len(entries) != 1:
            faults.append(f"port {name} appears {len(entries)} times in the abstract")
            continue
        lef_direction, lef_shapes, _ = entries[0]
        if direction and lef_direction != direction:
            faults.append(f"port {name} is {lef_direction} in the abstract and {direction} in the DEF")
        moved = sorted((layer, (x1 + offset[0], y1 + offset[1], x2 + offset[0], y2 + offset[1]))
                       for layer, (x1, y1, x2, y2) in lef_shapes)
        if moved != sorted(shapes):
            faults.append(f"port {name}: abstract {moved[:2]} against DEF {sorted(shapes)[:2]}")
    for name in sorted(set(macro["pins"]) - set(def_pins)):
        faults.append(f"pin {name} of the abstract is no port of the DEF")
    return macro, def_pins, sorted(used), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="technology LEF of the cut stack")
    parser.add_argument("--top", default="M7", help="top routing layer")
    args = parser.parse_args()

    try:
        macro, def_pins, used, faults = check(args.lef, args.def_file, args.technology, args.top)
    except (OSError, ValueError, IndexError, KeyError, Fault) as error:
        print(f"check_views_lef: FAIL, {error}")
        return 1
    for fault in faults[:40]:
        print(f"check_views_lef: {fault}")
    if len(faults) > 40:
        print(f"check_views_lef: {len(faults) - 40} more faults")
    if faults:
        print(f"check_views_lef: FAIL, {len(faults)} faults in {args.lef}")
        return 1
    width, height = (value / 1000 for value in macro["size"])
    print(f"check_views_lef: PASS, {macro['name']} {width:g} um by {height:g} um, {len(def_pins)} ports matched "
          f"to the DEF, layers {' '.join(used)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
