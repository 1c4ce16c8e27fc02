import argparse
import collections
import re
import sys


def lef_pins(path):
    text = open(path).read()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    scale = int(units.group(1)) if units else 1000
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit(f"ERROR: no SIZE in {path}")
    outline = (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale))
    pins = collections.defaultdict(set)
    pin = None
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            x1, y1, x2, y2 = (round(float(value) * scale) for value in words[1:5])
            pins[pin].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return outline, pins


def transform(x, y, orient, origin):
    # DEF orientations about the pin's placement point
    table = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    dx, dy = table[orient]
    return origin[0] + dx, origin[1] + dy


def def_pins(path):
    text = open(path).read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"ERROR: no DIEAREA in {path}")
    die = tuple(int(value) for value in die.groups())
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"ERROR: no PINS section in {path}")
    pins = collections.defaultdict(set)
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT":
                shapes = []
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while not re.fullmatch(r"-?\d+", words[index]):
                    index += 2
                x1, y1, x2, y2 = (int(value) for value in words[index:index + 4])
                shapes.append((layer, x1, y1, x2, y2))
                index += 3
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[index + 1]), int(words[index + 2]))
                orient = words[index + 3]
                for layer, x1, y1, x2, y2 in shapes:
                    ax, ay = transform(x1, y1, orient, origin)
                    bx, by = transform(x2, y2, orient, origin)
                    pins[name].add((layer, min(ax, bx) - die[0], min(ay, by) - die[1],
                                    max(ax, bx) - die[0], max(ay, by) - die[1]))
                shapes = []
                index += 3
            index += 1
    return (die[2] - die[0], die[3] - die[1]), pins


def side(shape, outline):
    layer, x1, y1, x2, y2 = shape
    width, height = outline
    if y1 <= 0:
        return "south"
    if y2 >= height:
        return "north"
    if x1 <= 0:
        return "west"
    if x2 >= width:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="compare the abstract's pins with the routed layout's")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    lef_outline, lef = lef_pins(arguments.lef)
    def_outline, layout = def_pins(arguments.def_file)
    faults = []
    if lef_outline != def_outline:
        faults.append(f"outline {lef_outline} in the LEF, {def_outline} in the DEF (dbu)")
    for name in sorted(set(layout) - set(lef)):
        faults.append(f"{name}: in the DEF only")
    for name in sorted(set(lef) - set(layout)):
        faults.append(f"{name}: in the LEF only")
    for name in sorted(set(lef) & set(layout)):
        for shape in sorted(layout[name] - lef[name]):
            faults.append(f"{name}: DEF shape {shape} missing from the LEF")
        for shape in sorted(lef[name] - layout[name]):
            faults.append(f"{name}: LEF shape {shape} not in the DEF")

    # pins by side and layer, as the abstract gives them
    counts = collections.Counter()
    for name, shapes in lef.items():
        for shape in shapes:
            where = "top" if shape[0] == "M9" else side(shape, lef_outline)
            counts[(where, shape[0])] += 1
    print(f"{'side':8} {'layer':6} shapes")
    for (where, layer), count in sorted(counts.items()):
        print(f"{where:8} {layer:6} {count}")
    print(f"{len(lef)} pins in the LEF, {len(layout)} in the DEF, outline {lef_outline[0] / 1000} x {lef_outline[1] / 1000} um")

    for fault in faults[:40]:
        print(f"MISMATCH {fault}")
    if faults:
        print(f"pin check: FAIL, {len(faults)} mismatches")
        return 1
    print("pin check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
