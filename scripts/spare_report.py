#!/usr/bin/env python3
import argparse
import heapq
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import ReadError, kit_lef_files, open_text, placed_box, placed_point, read_def, read_lef

GRID_ROLES = {
    "inv0": "INVx1_ASAP7_75t_R", "inv1": "INVx1_ASAP7_75t_R",
    "nand0": "NAND2x1_ASAP7_75t_R", "nand1": "NAND2x1_ASAP7_75t_R",
    "nor0": "NOR2x1_ASAP7_75t_R", "nor1": "NOR2x1_ASAP7_75t_R",
    "and0": "AND2x2_ASAP7_75t_R", "or0": "OR2x2_ASAP7_75t_R", "xor0": "XOR2xp5_ASAP7_75t_R",
    "ao0": "AO22x1_ASAP7_75t_R", "oa0": "OA22x2_ASAP7_75t_R", "buf0": "BUFx4_ASAP7_75t_R",
    "flop0": "SDFHx1_ASAP7_75t_R", "flop1": "SDFHx1_ASAP7_75t_R", "tie": "TIELOx1_ASAP7_75t_R",
}
CHANNEL_ROLES = {role: GRID_ROLES[role] for role in ("inv0", "inv1", "buf0", "nand0", "nor0", "tie")}
ROLES = {"grid": GRID_ROLES, "channel": CHANNEL_ROLES}
GROUP_NAME = re.compile(r"spare_([gc])\d{2,3}$")
CELL_NAME = re.compile(r"(spare_[gc]\d{2,3})_(\w+)$")
SLOT_NAME = re.compile(r"ports\\?\[(\d+)\\?\]\.buffer\.banks\\?\[([01])\\?\]")
SLOT_MACRO = "fakeregfile_128x64"
SLOT_PINS = ("wen_in", "ren_in", "wclk", "rclk")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")
BUCKET_UM = 10.0
FARTHEST = 5
SHOWN = 4
KINDS = ("missing group", "tie net leaves its group", "spare input off its tie net", "loaded spare output")
CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "spare"))


class Buckets:
    def __init__(self, size):
        self.size = size
        self.items = {}
        self.bounds = None

    def key(self, x, y):
        return (int(math.floor(x / self.size)), int(math.floor(y / self.size)))

    def add(self, x, y, item):
        column, row = self.key(x, y)
        self.items.setdefault((column, row), []).append((x, y, item))
        low_column, low_row, high_column, high_row = self.bounds or (column, row, column, row)
        self.bounds = (min(low_column, column), min(low_row, row), max(high_column, column), max(high_row, row))

    def ring(self, column, row, radius):
        if radius == 0:
            yield (column, row)
            return
        for step in range(-radius, radius + 1):
            yield (column + step, row - radius)
            yield (column + step, row + radius)
        for step in range(-radius + 1, radius):
            yield (column - radius, row + step)
            yield (column + radius, row + step)

    def nearest(self, x, y):
        if self.bounds is None:
            return None
        column, row = self.key(x, y)
        reach = max(abs(column - self.bounds[0]), abs(column - self.bounds[2]),
                    abs(row - self.bounds[1]), abs(row - self.bounds[3]))
        best = None
        for radius in range(reach + 1):
            for key in self.ring(column, row, radius):
                for item_x, item_y, item in self.items.get(key, ()):
                    distance = math.hypot(item_x - x, item_y - y)
                    if best is None or distance < best[0]:
                        best = (distance, item)

            # every bucket beyond this ring lies at least radius buckets away
            if best is not None and best[0] <= radius * self.size:
                break
        return best


def read_groups(path):
    groups = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            found = GROUP_NAME.match(words[0]) if len(words) == 4 else None
            if not found or words[1] not in ROLES or found.group(1) != words[1][0] or words[0] in groups:
                raise ReadError(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                groups[words[0]] = (words[1], float(words[2]), float(words[3]))
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed line '{line.strip()}'")
    return groups


def core_box(design, library):
    if not design.rows:
        raise ReadError("the DEF has no ROWS, so the core is unknown")
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in design.rows:
        if site not in library.sites:
            raise ReadError(f"row site {site} is in no LEF that was read")
        width, height = library.sites[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


class Floorplan:
    def __init__(self, design, library):
        self.core = core_box(design, library)
        middle = (design.die[1] + design.die[3]) / 2
        self.slots = {name: c for name, c in design.components.items() if c.cell == SLOT_MACRO}
        boxes = {name: placed_box(c, library.macro(c.cell)) for name, c in self.slots.items()}
        north = [box for box in boxes.values() if box[1] + box[3] > 2 * middle]
        south = [box for box in boxes.values() if box[1] + box[3] <= 2 * middle]
        if not north or not south:
            raise ReadError(f"no north and south rows of {SLOT_MACRO} in the DEF")
        self.west = min(box[0] for box in boxes.values())
        self.east = max(box[2] for box in boxes.values())
        self.band = (max(box[3] for box in south), min(box[1] for box in north))

        pairs = {}
        for name, box in boxes.items():
            found = SLOT_NAME.search(name)
            if not found:
                raise ReadError(f"slot-buffer macro {name} names no port and bank")
            pairs.setdefault(int(found.group(1)), {})[found.group(2)] = box
        self.channels = {}
        for port, banks in sorted(pairs.items()):
            if len(banks) != 2:
                raise ReadError(f"port {port} has {len(banks)} slot-buffer macros, not 2")
            first, second = sorted(banks.values())
            if first[2] <= second[0]:
                self.channels[port] = (first[2], max(first[1], second[1]), second[0], min(first[3], second[3]))
            else:
                low, high = sorted(banks.values(), key=lambda box: box[1])
                self.channels[port] = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])

    def channel_of(self, x, y):
        for port, box in self.channels.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return port
        return None

    def region(self, x, y):
        if self.channel_of(x, y) is not None:
            return "pin channel"
        if x < self.west:
            return "west band"
        if x > self.east:
            return "east band"
        if self.band[0] <= y <= self.band[1]:
            return "centre band"
        return "macro rows"


def centre(component, macro):
    box = placed_box(component, macro)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def is_logic(library, component):
    kind = library.macro(component.cell).kind
    if not kind.startswith("CORE") or "SPACER" in kind or "WELLTAP" in kind:
        return False
    return not component.cell.startswith(NOT_LOGIC)


def report(arguments):
    library = read_lef(arguments.lef or kit_lef_files())
    listed = read_groups(arguments.groups)
    design = read_def(arguments.def_file)
    for section in ("COMPONENTS", "NETS"):
        if section not in design.sections:
            raise ReadError(f"{arguments.def_file} has no {section} section")
    floorplan = Floorplan(design, library)
    print(f"spare report of {arguments.def_file} ({design.name}), groups {arguments.groups}")
    problems = {kind: [] for kind in KINDS}

    # spare cells by group
    groups = {}
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        found = CELL_NAME.match(name)
        if not found:
            problems["missing group"].append(f"{name} names no group")
            continue
        groups.setdefault(found.group(1), {})[found.group(2)] = component

    # group contents
    for group, (kind, x, y) in listed.items():
        cells = groups.get(group)
        if not cells:
            problems["missing group"].append(f"{group} is listed but has no cells")
            continue
        roles = ROLES[kind]
        lacking = sorted(set(roles) - set(cells))
        if lacking:
            problems["missing group"].append(f"{group} lacks {' '.join(lacking)}")
        for role, component in sorted(cells.items()):
            if role not in roles:
                problems["missing group"].append(f"{component.name} is no {kind} group role")
            elif component.cell != roles[role]:
                problems["missing group"].append(f"{component.name} is {component.cell}, not {roles[role]}")
            if component.status not in ("PLACED", "FIXED"):
                problems["missing group"].append(f"{component.name} is not placed")
    for group in sorted(set(groups) - set(listed)):
        problems["missing group"].append(f"{group} is placed but not listed")

    # centroids and regions
    centroids = {}
    cells_by_master = {}
    area = 0.0
    for group, cells in groups.items():
        points = []
        for component in cells.values():
            macro = library.macro(component.cell)
            points.append(centre(component, macro))
            cells_by_master[component.cell] = cells_by_master.get(component.cell, 0) + 1
            area += macro.width * macro.height
        centroids[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    regions = {}
    for group, (x, y) in centroids.items():
        region = regions.setdefault(floorplan.region(x, y), [0, 0])
        region[0] += 1
        region[1] += len(groups[group])
    drift = max((math.hypot(centroids[g][0] - listed[g][1], centroids[g][1] - listed[g][2])
                 for g in centroids if g in listed), default=0.0)
    kinds = [kind for kind, x, y in listed.values()]
    print(f"groups: {len(listed)} listed ({kinds.count('grid')} grid, {kinds.count('channel')} channel),"
          f" {len(groups)} placed, {sum(len(cells) for cells in groups.values())} cells, {area:.1f} um2,"
          f" centroids at most {drift:.2f} um from their listed points")
    print("by region: " + (", ".join(f"{name} {counts[0]} {'group' if counts[0] == 1 else 'groups'} {counts[1]} cells"
                                      for name, counts in sorted(regions.items())) or "none"))
    print("by master: " + (", ".join(f"{cell} {count}" for cell, count in sorted(cells_by_master.items())) or "none"))

    # channel groups
    served = {}
    for group, (x, y) in centroids.items():
        if not group.startswith("spare_c"):
            continue
        port = floorplan.channel_of(x, y)
        if port is None:
            problems["missing group"].append(f"channel group {group} lies in no pin channel ({x:.2f}, {y:.2f})")
        else:
            served.setdefault(port, []).append(group)
    for port in sorted(set(floorplan.channels) - set(served)):
        problems["missing group"].append(f"the pin channel of port {port} has no channel group")

    # ties and open outputs
    pin_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                pin_net[(instance, pin)] = net
    inputs = 0
    tied = 0
    outputs = 0
    open_outputs = 0
    for group, cells in sorted(groups.items()):
        tie = cells.get("tie")
        tie_net = None
        if tie is not None and re.match(r"TIE(LO|HI)", tie.cell):
            driver = [pin for pin, (direction, use) in library.macro(tie.cell).pins.items() if direction == "OUTPUT"]
            tie_net = pin_net.get((tie.name, driver[0])) if driver else None
        if tie_net is not None:
            strangers = [f"{instance} {pin}" for instance, pin in design.nets[tie_net]
                         if instance == "PIN" or not instance.startswith(group + "_")]
            if strangers:
                problems["tie net leaves its group"].append(
                    f"{tie_net} of {group} reaches {len(strangers)} other pins ({', '.join(strangers[:2])})")
        for role, component in sorted(cells.items()):
            for pin, (direction, use) in library.macro(component.cell).pins.items():
                if use in ("POWER", "GROUND") or (component is tie and direction == "OUTPUT"):
                    continue
                net = pin_net.get((component.name, pin))
                if direction == "INPUT":
                    inputs += 1
                    if tie_net is not None and net == tie_net:
                        tied += 1
                    else:
                        problems["spare input off its tie net"].append(
                            f"{component.name} {pin} on {net or 'no net'}, tie net {tie_net or 'missing'}")
                elif direction == "OUTPUT":
                    outputs += 1
                    if net is None or len(design.nets[net]) == 1:
                        open_outputs += 1
                    else:
                        problems["loaded spare output"].append(
                            f"{component.name} {pin} drives {net} ({len(design.nets[net]) - 1} other pins)")
    print(f"ties: {inputs} spare inputs, {tied} on their own group's tie net; {outputs} spare outputs,"
          f" {open_outputs} open")

    # distance to the nearest group
    nearby = Buckets(BUCKET_UM)
    for group, (x, y) in centroids.items():
        nearby.add(x, y, group)
    distances = []
    farthest = []
    for name, component in design.components.items():
        if name.startswith("spare_") or component.status not in ("PLACED", "FIXED") or not is_logic(library, component):
            continue
        x, y = centre(component, library.macro(component.cell))
        found = nearby.nearest(x, y)
        if found is None:
            break
        distances.append(found[0])
        farthest.append((found[0], name, component.cell, x, y, found[1]))
    if distances:
        distances.sort()
        percentile = distances[max(0, math.ceil(0.99 * len(distances)) - 1)]
        print(f"distance from {len(distances)} standard cells to the nearest group centroid: largest"
              f" {distances[-1]:.2f} um, 99th percentile {percentile:.2f} um")
        print("farthest: " + "; ".join(f"{name} ({cell}) at ({x:.2f}, {y:.2f}) {distance:.2f} um from {group}"
                                       for distance, name, cell, x, y, group in heapq.nlargest(FARTHEST, farthest)))
    else:
        print("distance to the nearest group: not measured, no group is placed")

    # slot-buffer enable and clock pins
    inverters = Buckets(BUCKET_UM)
    buffers = Buckets(BUCKET_UM)
    for group, cells in groups.items():
        for role, component in cells.items():
            x, y = centre(component, library.macro(component.cell))
            if role.startswith("inv"):
                inverters.add(x, y, component.name)
            elif role.startswith("buf"):
                buffers.add(x, y, component.name)
    worst = {"inverter": None, "buffer": None}
    pins = 0
    for name, component in sorted(floorplan.slots.items()):
        macro = library.macro(component.cell)
        for pin in SLOT_PINS:
            if pin not in macro.pin_rects:
                raise ReadError(f"{macro.name} has no shape for pin {pin} in its LEF")
            x1, y1, x2, y2 = macro.pin_rects[pin][0]
            x, y = placed_point(component, macro, (x1 + x2) / 2, (y1 + y2) / 2)
            pins += 1
            for label, grid in (("inverter", inverters), ("buffer", buffers)):
                found = grid.nearest(x, y)
                if found is not None and (worst[label] is None or found[0] > worst[label][0]):
                    worst[label] = (found[0], f"{name} {pin}", found[1])
    figures = []
    for label in ("inverter", "buffer"):
        if worst[label] is None:
            figures.append(f"no spare {label}")
        else:
            distance, pin, cell = worst[label]
            figures.append(f"nearest spare {label} at most {distance:.2f} um ({pin} to {cell})")
    print(f"slot-buffer enable and clock pins ({pins}): {', '.join(figures)}")

    failures = 0
    for kind in KINDS:
        if problems[kind]:
            failures += len(problems[kind])
            print(f"FAIL {kind}: {len(problems[kind])}, {'; '.join(problems[kind][:SHOWN])}")
    print(f"spare report: {'FAIL' if failures else 'PASS'} ({failures} problems)")
    return 1 if failures else 0


def run_case(def_name, groups_name):
    command = [sys.executable, os.path.abspath(__file__), "--def", os.path.join(CASES, def_name),
               "--groups", os.path.join(CASES, groups_name)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    failed = {found.group(1) for found in re.finditer(r"^FAIL ([a-z' ]+):", result.stdout, flags=re.M)}
    return result.returncode, failed


def self_test():
    problems = []
    status, failed = run_case("layout.def", "groups.txt")
    if status != 0 or failed:
        problems.append(f"good layout: exit {status}, failures {sorted(failed)}")

    cases = (
        ("tie_leaves.def", "groups.txt", "tie net leaves its group"),
        ("loaded_output.def", "groups.txt", "loaded spare output"),
        ("input_off_tie.def", "groups.txt", "spare input off its tie net"),
        ("incomplete_group.def", "groups.txt", "missing group"),
        ("channel_moved.def", "groups.txt", "missing group"),
        ("layout.def", "groups_extra.txt", "missing group"),
        ("layout.def", "groups_short.txt", "missing group"),
    )
    for def_name, groups_name, kind in cases:
        status, failed = run_case(def_name, groups_name)
        if status != 1 or failed != {kind}:
            problems.append(f"{def_name} with {groups_name}: exit {status}, failures {sorted(failed)}, want only {kind}")

    for def_name, groups_name in (("layout.def", "groups_unparsed.txt"), ("layout.def", "missing.txt"),
                                  ("no_nets.def", "groups.txt")):
        status, failed = run_case(def_name, groups_name)
        if status != 2:
            problems.append(f"{def_name} with {groups_name}: exit {status}, want 2")

    if problems:
        for problem in problems:
            print(f"self-test FAILED: {problem}")
        return 1
    print(f"self-test passed: the good layout passes, {len(cases)} bad cases each fail on their own kind"
          f" ({', '.join(KINDS)}), and an unparsed list, a missing list and a DEF without nets stop the report")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reports the spare groups of a layout and holds their ties.")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--groups", help="spare_groups.txt written by the spare stage")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.def_file or not arguments.groups:
        parser.error("--def and --groups are required")
    try:
        return report(arguments)
    except (ReadError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR: spare report could not run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
