#!/usr/bin/env python3
# Abstract view against the layout

import argparse
import sys

failures = 0


def result(name, ok, detail):
    global failures
    if ok:
        print(f"PASS {name}: {detail}")
    else:
        print(f"FAIL {name}: {detail}")
        failures += 1


def cannot_run(message):
    print(f"check-lef: {message}")
    print("FAIL check-lef: the check could not run")
    sys.exit(1)


def to_units(text, units, where):
    value = float(text) * units
    if abs(value - round(value)) > 1e-6:
        cannot_run(f"{where}: {text} is off the grid of {units} units a micron")
    return int(round(value))


def read_lef(path, units):
    macro = None
    pins = {}
    obstructions = {}
    section = None
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    cannot_run(f"{where}: a second MACRO, {words[1]}")
                macro = {"name": words[1], "symmetry": None, "site": None, "origin": (0, 0)}
            elif macro is None:
                continue
            elif section is None and keyword in ("CLASS", "FOREIGN"):
                macro[keyword.lower()] = " ".join(words[1:-1])
            elif section is None and keyword == "SYMMETRY":
                macro["symmetry"] = set(words[1:-1])
            elif section is None and keyword == "SITE":
                macro["site"] = words[1]
            elif section is None and keyword == "SIZE":
                macro["size"] = (to_units(words[1], units, where), to_units(words[3], units, where))
            elif section is None and keyword == "ORIGIN":
                macro["origin"] = (to_units(words[1], units, where), to_units(words[2], units, where))
            elif section is None and keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
                section = "pin"
            elif section == "pin" and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif section == "pin" and keyword == "USE":
                pin["use"] = words[1]
            elif section is None and keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("pin", "obs"):
                box = tuple(to_units(word, units, where) for word in words[1:5])
                if section == "pin":
                    pin["shapes"].add((layer,) + box)
                else:
                    obstructions.setdefault(layer, []).append(box)
            elif keyword in ("POLYGON", "VIA") and section in ("pin", "obs"):
                cannot_run(f"{where}: {keyword} shapes are not read by this check")
            elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] in pins:
                section = None
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = None
            elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                break
    if macro is None:
        cannot_run(f"{path} holds no MACRO")
    if "size" not in macro:
        cannot_run(f"{path} gives no SIZE")
    return macro, pins, obstructions


def transform(orient, dx, dy):
    return {
        "N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FW": (-dy, -dx), "FE": (dy, dx),
    }[orient]


def read_def(path):
    units = None
    die = None
    sites = set()
    pins = {}
    with open(path) as deffile:
        statement = []
        section = None
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words) if word == "("]
                    if len(points) != 2:
                        cannot_run("the DEF's DIEAREA is not a rectangle")
                    die = points[0] + points[1]
                elif words[0] == "ROW":
                    sites.add(words[2])
                elif words[0] == "PINS":
                    section = "pins"
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                name, pin = read_def_pin(statement)
                pins[name] = pin
                statement = []
    if units is None or die is None:
        cannot_run(f"{path} has no UNITS or DIEAREA before its PINS")
    if not pins:
        cannot_run(f"{path} has no PINS")
    return units, die, sites, pins


def read_def_pin(words):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif keyword == "USE":
                pin["use"] = words[index + 2]
            elif keyword == "PORT":
                if shapes:
                    ports.append((shapes, None))
                shapes = []
            elif keyword == "LAYER":
                layer = words[index + 2]
                numbers = [int(token) for token in words[index + 3:index + 12] if token.lstrip("-").isdigit()][:4]
                shapes.append((layer, numbers))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                ports.append((shapes, location))
                shapes = []
            elif keyword in ("POLYGON", "VIA"):
                cannot_run(f"DEF pin {name}: {keyword} shapes are not read by this check")
        index += 1
    for shapes, location in ports:
        if location is None:
            cannot_run(f"DEF pin {name} is not placed")
        x, y, orient = location
        for layer, (x1, y1, x2, y2) in shapes:
            ax, ay = transform(orient, x1, y1)
            bx, by = transform(orient, x2, y2)
            pin["shapes"].add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return name, pin


def uncovered(width, height, boxes):
    """Area of the die left outside every box, as a list of slabs."""
    xs = sorted({0, width} | {x for box in boxes for x in (box[0], box[2]) if 0 < x < width})
    gaps = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        reach = 0
        for low, high in spans:
            if low > reach:
                gaps.append((left, reach, right, low))
            reach = max(reach, high)
        if reach < height:
            gaps.append((left, reach, right, height))
    return gaps


def layer_range(text):
    first, _, last = text.partition("-")
    low, high = int(first.lstrip("M")), int((last or first).lstrip("M"))
    return [f"M{index}" for index in range(low, high + 1)]


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF abstract with its DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cover", default="M1-M8", help="layers that the obstructions must close over the die")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--cut-margin", type=float, default=0.1, help="microns around a pin that its cut-out may reach")
    options = parser.parse_args()

    for path in (options.lef, options.def_file):
        try:
            open(path).close()
        except OSError as error:
            cannot_run(str(error))
    print(f"check-lef: reading {options.def_file}")
    units, die, sites, def_pins = read_def(options.def_file)
    print(f"check-lef: reading {options.lef}")
    macro, lef_pins, obstructions = read_lef(options.lef, units)
    print(f"check-lef: {len(def_pins)} pins in the DEF, {len(lef_pins)} in the LEF, {units} units a micron")

    # Outline, class, symmetry and site
    width, height = die[2] - die[0], die[3] - die[1]
    result("outline", macro["size"] == (width, height),
           f"LEF {macro['size'][0]} x {macro['size'][1]}, DEF die {width} x {height} units")
    result("origin", macro["origin"] == (0, 0), f"LEF origin {macro['origin']}")
    result("class", macro.get("class") == "BLOCK", f"CLASS {macro.get('class')}")
    symmetry = macro["symmetry"]
    result("symmetry", symmetry is not None and {"X", "Y"} <= symmetry and "R90" not in symmetry,
           f"SYMMETRY {' '.join(sorted(symmetry)) if symmetry else 'missing'}; the pins lie on layers of one "
           "direction, so X and Y are wanted and R90 is not")
    if macro["site"] is not None:
        result("site", macro["site"] in sites, f"SITE {macro['site']}, rows of {' '.join(sorted(sites))}")

    # Pins, shapes in DEF units relative to the die
    shift = (die[0], die[1])
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            result(f"pin {name}", False, "in the DEF, missing from the LEF")
            continue
        if name not in def_pins:
            result(f"pin {name}", False, "in the LEF, not in the DEF")
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        def_shapes = {(layer, x1 - shift[0], y1 - shift[1], x2 - shift[0], y2 - shift[1])
                      for layer, x1, y1, x2, y2 in def_pin["shapes"]}
        problems = []
        if lef_pin["direction"] != def_pin["direction"]:
            problems.append(f"direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            problems.append(f"use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        if lef_pin["shapes"] != def_shapes:
            only_lef = sorted(lef_pin["shapes"] - def_shapes)
            only_def = sorted(def_shapes - lef_pin["shapes"])
            problems.append(f"shapes differ: LEF only {only_lef[:3]}, DEF only {only_def[:3]}")
        if problems:
            for problem in problems:
                result(f"pin {name}", False, problem)
    signal_count = sum(1 for pin in def_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    matched = sum(1 for name in def_pins if name in lef_pins and lef_pins[name]["shapes"] == {
        (layer, x1 - shift[0], y1 - shift[1], x2 - shift[0], y2 - shift[1])
        for layer, x1, y1, x2, y2 in def_pins[name]["shapes"]})
    print(f"check-lef: {matched} of {len(def_pins)} pins ({signal_count} signal) match in name, direction, layer and box")

    # Supply pins on the top metal
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if pin is None:
            result(f"supply {name}", False, "no such pin in the LEF")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        result(f"supply {name}", pin["use"] == use and layers == {options.supply_layer},
               f"USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(sorted(layers)) or 'no layer'}")

    # Obstructions close every cover layer over the die, but around the pins
    margin = int(round(options.cut_margin * units))
    pin_boxes = {}
    for name, pin in lef_pins.items():
        for layer, *box in pin["shapes"]:
            pin_boxes.setdefault(layer, []).append((name, tuple(box)))
    for layer in layer_range(options.cover):
        boxes = list(obstructions.get(layer, []))
        zones = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin) for _, (x1, y1, x2, y2) in pin_boxes.get(layer, [])]
        gaps = uncovered(width, height, boxes + zones)
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in gaps) / units / units
        detail = f"{len(boxes)} rectangles, {len(zones)} pin cut-outs allowed"
        if gaps:
            x1, y1, x2, y2 = gaps[0]
            detail += f"; {area:.4f} um2 open, first at ({x1 / units}, {y1 / units}) to ({x2 / units}, {y2 / units})"
        result(f"obstruction {layer}", not gaps, detail)

    if failures:
        print(f"FAIL check-lef: {failures} items differ between {options.lef} and {options.def_file}")
        sys.exit(1)
    print(f"PASS check-lef: {options.lef} agrees with {options.def_file}")


if __name__ == "__main__":
    main()
