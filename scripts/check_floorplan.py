#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import SECTIONS, ReadError, flat_cell_counts, kit_lef_files, open_text, read_def, read_lef, read_netlist

UTILIZATION = 56.0
ASPECT = 1.4
CHANNEL_UM = 8.0
EDGE_UM = 1.0
BESIDE_UM = 10.0
END_SHARE = 0.25

# The outline is frozen at RTL freeze, so a later netlist may move the
# synthesized figure by up to a point before the die is resized.
UTILIZATION_TOLERANCE = 1.0

# The die adds a 2.16 um margin to a 1.4:1 core (0.7% at this size), and the
# core snaps to 0.27 um rows and 0.054 um sites.
ASPECT_TOLERANCE = 0.01

# 5% of the south edge is about 14 um of extra trunk, some 5 ps of the
# insertion budget.
MIDDLE_SHARE = 0.05
SCAN_CHAINS = 32
SLOT_MACRO = "fakeregfile_128x64"
SCHEDULE_MACRO = "fakeram7_128x64"
SLOT_MACROS = 32
SCHEDULE_MACROS = 16
NORTH_ORIENTS = {"N", "FN"}
SOUTH_ORIENTS = {"S", "FS"}
SIGNAL_LAYERS = ("M1", "M7")
CLOCK_PORTS = ("clk_line", "clk_trc", "pclk")
APB_PORTS = ("paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr", "pclk", "presetn")
TEST_PORTS = ("test_mode", "scan_en", "scan_in", "scan_out")
SPARE_NAME = re.compile(r"(spare_[gc]\d{2,3})_\w+$")
SPARE_TIED_PINS = ("CLK", "SI", "SE")
TIE_CELL = re.compile(r"TIE(LO|HI)")
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "floorplan_bad")
SPARE_CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "spare")


class Report:
    def __init__(self):
        self.results = []

    def check(self, name, passed, detail):
        self.results.append((name, passed))
        print(f"{'ok  ' if passed else 'FAIL'} {name}: {detail}")

    def note(self, text):
        print(f"     {text}")

    def failed(self):
        return [name for name, passed in self.results if not passed]


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit(port):
    found = re.search(r"\[(\d+)\]$", port)
    return int(found.group(1)) if found else 0


def cell_area(library, cell):
    macro = library.macro(cell)
    return macro.width * macro.height


def is_filler(library, cell):
    macro = library.macro(cell)
    return macro.kind.startswith("CORE SPACER") or cell.startswith("DECAP") or cell.startswith("FILLER")


def core_box(design, library):
    if not design.rows:
        raise ReadError("the DEF has no ROWS, so the core is unknown")
    boxes = row_boxes(design, library)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# utilization and outline

def check_outline(report, design, library, netlist, top, max_utilization=None):
    core = core_box(design, library)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    counts = flat_cell_counts(read_netlist(netlist), top)
    synthesized = sum(cell_area(library, cell) * number for cell, number in counts.items())
    initial = 100.0 * synthesized / core_area
    figures = f"synthesized {synthesized:.0f} um2 ({sum(counts.values())} cells) over core {core_area:.0f} um2 = {initial:.2f}%"
    if max_utilization is None:
        report.check("utilization", abs(initial - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{figures}, target {UTILIZATION}% +-{UTILIZATION_TOLERANCE}")
    else:
        report.check("utilization", 0 < initial <= max_utilization, f"{figures}, at most {max_utilization}%")
    placed = sum(cell_area(library, c.cell) for c in design.components.values() if not is_filler(library, c.cell))
    report.note(f"placed: {100.0 * placed / core_area:.2f}% ({placed:.0f} um2 of cells, taps and macros,"
                f" {len(design.components)} components)")

    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.check("aspect", abs(width / height / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um = {width / height:.4f}:1, target {ASPECT}:1 +-{ASPECT_TOLERANCE:.0%}"
                 f" (core {(core[2] - core[0]) / (core[3] - core[1]):.4f}:1)")


# macros

def transform(orient, width, height, x, y):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_box(component, macro):
    if component.orient in ("N", "S", "FN", "FS"):
        return (component.x, component.y, component.x + macro.width, component.y + macro.height)
    return (component.x, component.y, component.x + macro.height, component.y + macro.width)


def pin_side(component, macro):
    centres = []
    for pin, (direction, use) in macro.pins.items():
        if use in ("POWER", "GROUND") or pin not in macro.pin_rects:
            continue
        x1, y1, x2, y2 = macro.pin_rects[pin][0]
        centres.append(transform(component.orient, macro.width, macro.height, (x1 + x2) / 2, (y1 + y2) / 2))
    if not centres:
        raise ReadError(f"macro {macro.name} has no signal pin shapes in its LEF")
    box = placed_box(component, macro)
    span_x = box[2] - box[0]
    span_y = box[3] - box[1]
    mean_x = sum(c[0] for c in centres) / len(centres) / span_x - 0.5
    mean_y = sum(c[1] for c in centres) / len(centres) / span_y - 0.5
    if abs(mean_x) >= abs(mean_y):
        return "east" if mean_x > 0 else "west"
    return "north" if mean_y > 0 else "south"


OPPOSITE = {"east": "west", "west": "east", "north": "south", "south": "north"}


def facing_partner(name, boxes, sides):
    box = boxes[name]
    side = sides[name]
    best = None
    for other, other_box in boxes.items():
        if other == name:
            continue
        if side in ("east", "west"):
            if other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            gap = other_box[0] - box[2] if side == "east" else box[0] - other_box[2]
        else:
            if other_box[2] <= box[0] or other_box[0] >= box[2]:
                continue
            gap = other_box[1] - box[3] if side == "north" else box[1] - other_box[3]
        if gap >= -1e-6 and (best is None or gap < best[1]):
            best = (other, gap)
    return best


def check_macros(report, design, library):
    die = design.die
    middle_y = (die[1] + die[3]) / 2
    macros = {name: c for name, c in design.components.items()
              if library.macro(c.cell).kind.startswith("BLOCK")}
    slots = [name for name, c in macros.items() if c.cell == SLOT_MACRO]
    schedules = [name for name, c in macros.items() if c.cell == SCHEDULE_MACRO]
    others = sorted({c.cell for c in macros.values()} - {SLOT_MACRO, SCHEDULE_MACRO})
    report.check("macro_count", len(slots) == SLOT_MACROS and len(schedules) == SCHEDULE_MACROS and not others,
                 f"{len(slots)} {SLOT_MACRO} (want {SLOT_MACROS}), {len(schedules)} {SCHEDULE_MACRO}"
                 f" (want {SCHEDULE_MACROS}), other blocks {others or 'none'}")
    unplaced = [name for name, c in macros.items() if c.status not in ("PLACED", "FIXED")]
    if unplaced:
        report.check("macro_placed", False, f"{len(unplaced)} unplaced, first {unplaced[0]}")
        return

    boxes = {name: placed_box(c, library.macro(c.cell)) for name, c in macros.items()}
    north = [name for name in slots if (boxes[name][1] + boxes[name][3]) / 2 > middle_y]
    south = [name for name in slots if name not in north]
    wrong = [f"{name} {macros[name].orient}" for name in north if macros[name].orient not in NORTH_ORIENTS]
    wrong += [f"{name} {macros[name].orient}" for name in south if macros[name].orient not in SOUTH_ORIENTS]
    report.check("macro_orientation", not wrong and len(north) == len(south),
                 f"north row {len(north)} (FN/N), south row {len(south)} (S/FS), wrong: {wrong[:4] or 'none'}")

    if north and south:
        band = (max(boxes[name][3] for name in south), min(boxes[name][1] for name in north))
        outside = [name for name in schedules if boxes[name][1] < band[0] or boxes[name][3] > band[1]]
        report.check("centre_band", not outside and band[0] < band[1],
                     f"{len(schedules) - len(outside)} of {len(schedules)} {SCHEDULE_MACRO} between"
                     f" y {band[0]:.2f} and {band[1]:.2f} um, outside: {outside[:4] or 'none'}")

    sides = {name: pin_side(c, library.macro(c.cell)) for name, c in macros.items()}
    problems = []
    narrowest = None
    for name in sorted(macros):
        partner = facing_partner(name, boxes, sides)
        if partner is None:
            problems.append(f"{name} faces nothing ({sides[name]})")
            continue
        other, gap = partner
        if sides[other] != OPPOSITE[sides[name]]:
            problems.append(f"{name} faces the back of {other}")
        elif round(gap, 3) < CHANNEL_UM:
            problems.append(f"{name} and {other} {gap:.2f} um apart")
        narrowest = round(gap if narrowest is None else min(narrowest, gap), 3)
    report.check("pin_channels", not problems,
                 f"face-to-face pairs at least {CHANNEL_UM} um apart, narrowest {narrowest} um,"
                 f" problems {len(problems)}: {problems[:4] or 'none'}")

    missing = []
    smallest = None
    for name, box in boxes.items():
        halo = macros[name].halo
        if halo and max(halo) > 0:
            clearance = min(halo)
        elif any(b[0] < box[2] + 0.5 and b[2] > box[0] - 0.5 and b[1] < box[3] + 0.5 and b[3] > box[1] - 0.5
                 and not (b[0] >= box[0] and b[2] <= box[2] and b[1] >= box[1] and b[3] <= box[3])
                 for b in design.placement_blockages):
            clearance = None
        else:
            clearance = row_clearance(box, row_boxes(design, library))
            if clearance <= 0:
                missing.append(name)
                continue
        if clearance is not None:
            smallest = clearance if smallest is None else min(smallest, clearance)
    report.check("halos", not missing, f"{len(boxes) - len(missing)} of {len(boxes)} macros kept clear by a halo,"
                 f" a placement blockage or cut rows (smallest {smallest} um), without: {missing[:4] or 'none'}")


def row_boxes(design, library):
    if not hasattr(design, "row_boxes"):
        boxes = []
        for site, x, y, orient, count_x, count_y, step_x, step_y in design.rows:
            if site not in library.sites:
                raise ReadError(f"row site {site} is in no LEF that was read")
            width, height = library.sites[site]
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        design.row_boxes = boxes
    return design.row_boxes


def row_clearance(box, rows):
    reach = 5.0
    clearance = reach
    for row in rows:
        if row[0] >= box[2] + reach or row[2] <= box[0] - reach or row[1] >= box[3] + reach or row[3] <= box[1] - reach:
            continue
        gap_x = max(row[0] - box[2], box[0] - row[2])
        gap_y = max(row[1] - box[3], box[1] - row[3])
        clearance = min(clearance, max(gap_x, gap_y))
    return round(clearance, 3)


# pins

def edge_of(port, die):
    distances = {"west": port.x - die[0], "east": die[2] - port.x, "south": port.y - die[1], "north": die[3] - port.y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_UM else None


def check_pins(report, design):
    die = design.die
    width = die[2] - die[0]
    signal = {name: port for name, port in design.ports.items() if port.use not in ("POWER", "GROUND")}
    unplaced = [name for name, port in signal.items() if port.x is None]
    off_edge = [name for name, port in signal.items() if port.x is not None and edge_of(port, die) is None]
    report.check("pins_placed", not unplaced and not off_edge and signal,
                 f"{len(signal)} signal pins, unplaced {unplaced[:4] or 'none'}, off the edge {off_edge[:4] or 'none'}")
    if unplaced or off_edge or not signal:
        return
    sides = {name: edge_of(port, die) for name, port in signal.items()}

    links = {}
    for name in signal:
        base = base_name(name)
        if base in ("rx_data", "tx_data"):
            links.setdefault(bit(name) // 32, []).append(name)
        elif base in ("rx_mark", "tx_mark"):
            links.setdefault(bit(name), []).append(name)
    problems = []
    if sorted(links) != list(range(16)) or any(len(pins) != 66 for pins in links.values()):
        problems.append(f"link pins found for ports {sorted(links)}, want 66 for each of 0 to 15")
    for number, pins in links.items():
        want = "west" if number < 8 else "east"
        wrong = [name for name in pins if sides[name] != want]
        if wrong:
            problems.append(f"port {number} not all on the {want} edge ({wrong[0]})")
    for first in (0, 8):
        for number in range(first, first + 7):
            if number in links and number + 1 in links:
                lowest = min(signal[name].y for name in links[number])
                highest = max(signal[name].y for name in links[number + 1])
                if highest >= lowest:
                    problems.append(f"port {number + 1} reaches above port {number}")
    report.check("pins_links", not problems, f"ports 0-7 west, 8-15 east, north to south: {problems[:4] or 'ok'}")

    groups = {"trc_in": [], "trc_out": [], "apb": [], "test": [], "other": []}
    for name in signal:
        base = base_name(name)
        if base in ("rx_data", "tx_data", "rx_mark", "tx_mark"):
            continue
        if base in ("trc_in", "trc_out"):
            groups[base].append(name)
        elif base in APB_PORTS:
            groups["apb"].append(name)
        elif base in TEST_PORTS:
            groups["test"].append(name)
        elif base not in ("clk_line", "line_rst_n", "clk_trc", "trc_rst_n"):
            groups["other"].append(name)
    wrong_trace = [n for n in groups["trc_in"] if sides[n] != "north"] + [n for n in groups["trc_out"] if sides[n] != "south"]
    report.check("pins_trace", len(groups["trc_in"]) == 384 and len(groups["trc_out"]) == 384 and not wrong_trace,
                 f"{len(groups['trc_in'])} trc_in north, {len(groups['trc_out'])} trc_out south,"
                 f" wrong side {wrong_trace[:4] or 'none'}")

    trace_out_x = [signal[n].x for n in groups["trc_out"]] or [die[0] + width / 2]
    east_end = die[2] - END_SHARE * width
    west_end = die[0] + END_SHARE * width
    wrong_apb = [n for n in groups["apb"] if sides[n] != "south" or signal[n].x < east_end or signal[n].x <= max(trace_out_x)]
    report.check("pins_apb", len(groups["apb"]) == 87 and not wrong_apb,
                 f"{len(groups['apb'])} APB pins (want 87) south, east of x {max(east_end, max(trace_out_x)):.1f} um,"
                 f" outside {wrong_apb[:4] or 'none'}")
    wrong_test = [n for n in groups["test"] if sides[n] != "south" or signal[n].x > west_end or signal[n].x >= min(trace_out_x)]
    report.check("pins_test", len(groups["test"]) == 66 and not wrong_test,
                 f"{len(groups['test'])} test pins (want 66) south, west of x {min(west_end, min(trace_out_x)):.1f} um,"
                 f" outside {wrong_test[:4] or 'none'}")

    problems = []
    for clock, reset, edge in (("clk_line", "line_rst_n", "south"), ("clk_trc", "trc_rst_n", "north")):
        if clock not in signal or reset not in signal:
            problems.append(f"{clock} or {reset} missing")
            continue
        offset = signal[clock].x - (die[0] + width / 2)
        if sides[clock] != edge or abs(offset) > MIDDLE_SHARE * width:
            problems.append(f"{clock} on the {sides[clock]} edge {offset:+.1f} um from the middle")
        distance = abs(signal[reset].x - signal[clock].x) + abs(signal[reset].y - signal[clock].y)
        if sides[reset] != edge or distance > BESIDE_UM:
            problems.append(f"{reset} {distance:.1f} um from {clock}")
    report.check("pins_clocks", not problems and not groups["other"],
                 f"clk_line south middle, clk_trc north middle (within {MIDDLE_SHARE:.0%} of the edge), resets within"
                 f" {BESIDE_UM} um: {problems or 'ok'}, unknown pins {groups['other'][:4] or 'none'}")


# scan chains

class Connectivity:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pin_net = {}
        self.net_loads = {}
        self.net_driver = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = design.ports.get(pin)
                    if port is None:
                        raise ReadError(f"net {net} names port {pin}, which PINS lacks")
                    if port.direction == "INPUT":
                        self.net_driver[net] = ("PIN", pin)
                    else:
                        self.net_loads.setdefault(net, []).append(("PIN", pin))
                    continue
                component = design.components.get(instance)
                if component is None:
                    raise ReadError(f"net {net} names instance {instance}, which COMPONENTS lacks")
                self.pin_net[(instance, pin)] = net
                direction = library.macro(component.cell).pins.get(pin, ("", ""))[0]
                if direction == "OUTPUT":
                    self.net_driver[net] = (instance, pin)
                else:
                    self.net_loads.setdefault(net, []).append((instance, pin))
        self.port_net = {port.name: port.net for port in design.ports.values()}

    def cell(self, instance):
        return self.library.macro(self.design.components[instance].cell)

    def is_repeater(self, instance):
        return re.match(r"(BUF|HB|INV|CKINV|CKBUF)", self.design.components[instance].cell) is not None

    def inputs(self, instance):
        return [pin for pin, (direction, use) in self.cell(instance).pins.items() if direction == "INPUT"]

    def outputs(self, instance):
        return [pin for pin, (direction, use) in self.cell(instance).pins.items() if direction == "OUTPUT"]

    def downstream(self, net):
        found = []
        seen = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in self.net_loads.get(current, []):
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif self.is_repeater(instance):
                    for output in self.outputs(instance):
                        following = self.pin_net.get((instance, output))
                        if following and following not in seen:
                            seen.add(following)
                            pending.append(following)
        return found

    def clock_roots(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = set()
        driver = self.net_driver.get(net)
        roots = set()
        if driver is None:
            roots.add("undriven")
        elif driver[0] == "PIN":
            if driver[1] in CLOCK_PORTS:
                roots.add(driver[1])
        else:
            instance = driver[0]
            pins = self.inputs(instance)
            if "CLK" in pins:
                pins = ["CLK"]
            for pin in pins:
                following = self.pin_net.get((instance, pin))
                if following:
                    roots |= self.clock_roots(following, memo)
        memo[net] = roots
        return roots


def tied_spares(wiring, scan_flops):
    spares = set()
    for name in scan_flops:
        found = SPARE_NAME.match(name)
        if not found:
            continue
        tie = found.group(1) + "_tie"
        if tie not in wiring.design.components or not TIE_CELL.match(wiring.design.components[tie].cell):
            continue
        outputs = wiring.outputs(tie)
        tie_net = wiring.pin_net.get((tie, outputs[0])) if outputs else None
        if tie_net and all(wiring.pin_net.get((name, pin)) == tie_net for pin in SPARE_TIED_PINS):
            spares.add(name)
    return spares


def check_scan(report, design, library):
    wiring = Connectivity(design, library)
    scan_flops = {name for name, c in design.components.items() if "SI" in library.macro(c.cell).pins}

    # Spare flops are tied to their own group's tie cell and stay off the
    # chains until a metal change stitches one in.
    spares = tied_spares(wiring, scan_flops)
    scan_flops -= spares
    chains = []
    problems = []
    for index in range(SCAN_CHAINS):
        net = wiring.port_net.get(f"scan_in[{index}]")
        if net is None or net not in design.nets:
            problems.append(f"scan_in[{index}] has no net")
            chains.append([])
            continue
        chain = []
        while True:
            found = wiring.downstream(net)
            flops = [item for item in found if item[0] != "PIN"]
            outputs = [item[1] for item in found if item[0] == "PIN" and item[1].startswith("scan_out")]
            if len(flops) + len(outputs) != 1:
                problems.append(f"chain {index} after {len(chain)} flops reaches {len(flops)} SI pins and {outputs}")
                break
            if outputs:
                if outputs[0] != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {outputs[0]}")
                break
            flop = flops[0][0]
            if flop in chain:
                problems.append(f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            net = wiring.pin_net.get((flop, wiring.outputs(flop)[0]))
            if net is None:
                problems.append(f"chain {index} stops at {flop}, whose output is open")
                break
        chains.append(chain)
    stitched = {flop for chain in chains for flop in chain}
    for index, chain in enumerate(chains):
        problems += [f"spare flop {flop} on chain {index}" for flop in chain if SPARE_NAME.match(flop)]
    loose = sorted(scan_flops - stitched)
    lengths = [len(chain) for chain in chains]
    report.check("scan_chains", not problems and not loose and all(lengths),
                 f"{SCAN_CHAINS} chains, {len(stitched)} of {len(scan_flops)} scan flops stitched, lengths"
                 f" {min(lengths)} to {max(lengths)}, problems {problems[:3] or 'none'}, loose {loose[:3] or 'none'},"
                 f" {len(spares)} tied spare flops set aside")
    report.note("chain lengths: " + " ".join(str(length) for length in lengths))

    memo = {}
    mixed = []
    groups = {}
    for index, chain in enumerate(chains):
        roots = set()
        for flop in chain:
            net = wiring.pin_net.get((flop, "CLK"))
            roots |= wiring.clock_roots(net, memo) if net else {"unclocked"}
        groups.setdefault(" ".join(sorted(roots)) or "none", []).append(index)
        if len(roots) != 1 or not roots <= set(CLOCK_PORTS):
            mixed.append(f"{index}: {sorted(roots)}")
    report.check("scan_clocks", not mixed and chains,
                 "chains by clock root: " + ", ".join(f"{root} {len(numbers)}" for root, numbers in sorted(groups.items()))
                 + f", mixed {mixed[:4] or 'none'}")


# outline and pins against a reference layout

def read_outline(path):
    with open_text(path) as handle:
        scale = None
        die = None
        rows = []
        pins = {}
        section = None
        tokens = []
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None and not tokens and words[0] in SECTIONS - {"PINS"}:
                section = words[0]
                continue
            if section is not None and section != "PINS":
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                continue
            if section is None and words[0] == "PINS":
                section = "PINS"
                continue
            if section == "PINS" and not tokens and words[:2] == ["END", "PINS"]:
                break
            for word in words:
                if word != ";":
                    tokens.append(word.rstrip(";"))
                if word.endswith(";"):
                    if not tokens:
                        continue
                    if section == "PINS":
                        read_pin_shapes(pins, tokens)
                    elif tokens[0] == "UNITS":
                        scale = float(tokens[3])
                    elif tokens[0] == "DIEAREA":
                        die = tuple(int(round(float(token))) for token in tokens[1:] if token not in ("(", ")"))
                    elif tokens[0] == "ROW":
                        rows.append(tuple(tokens[2:13]))
                    tokens = []
    if scale is None or die is None or not rows or not pins:
        raise ReadError(f"{path}: no UNITS, DIEAREA, ROW or PINS")
    return scale, die, rows, pins


def read_pin_shapes(pins, tokens):
    if tokens[0] != "-":
        raise ReadError(f"unparsed pin statement {' '.join(tokens[:6])}")
    direction = ""
    shapes = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "DIRECTION":
            direction = tokens[index + 1]
        elif word == "LAYER":
            corners = [int(round(float(token))) for token in tokens[index + 2:index + 10] if token not in ("(", ")")]
            shapes.append((word, tokens[index + 1], *corners))
        elif word in ("PLACED", "FIXED", "COVER"):
            shapes.append(("AT", int(round(float(tokens[index + 2]))), int(round(float(tokens[index + 3]))),
                           tokens[index + 5]))
        index += 1
    pins[tokens[1]] = (direction, tuple(shapes))


def rows_box(rows, scale, library):
    boxes = []
    for site, x, y, orient, _, count_x, _, count_y, _, step_x, step_y in rows:
        if site not in library.sites:
            raise ReadError(f"row site {site} is in no LEF that was read")
        width, height = library.sites[site]
        boxes.append((float(x) / scale, float(y) / scale,
                      (float(x) + (int(count_x) - 1) * float(step_x)) / scale + width,
                      (float(y) + (int(count_y) - 1) * float(step_y)) / scale + height))
    return tuple(round(value, 4) for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                               max(b[2] for b in boxes), max(b[3] for b in boxes)))


def describe_shapes(shapes, scale):
    parts = []
    for shape in shapes:
        if shape[0] == "LAYER":
            parts.append(shape[1])
        else:
            parts.append(f"({shape[1] / scale:.3f} {shape[2] / scale:.3f}) {shape[3]}")
    return " ".join(parts)


def check_reference(report, def_file, reference_file, library):
    scale, die, rows, pins = read_outline(def_file)
    reference_scale, reference_die, reference_rows, reference_pins = read_outline(reference_file)
    report.note(f"reference layout {reference_file}")
    if scale != reference_scale:
        raise ReadError(f"{def_file} has {scale:.0f} units per micron, the reference {reference_scale:.0f}")

    microns = " ".join(f"{value / scale:.3f}" for value in die)
    reference_microns = " ".join(f"{value / scale:.3f}" for value in reference_die)
    report.check("reference_die", die == reference_die, f"die ({microns}), reference ({reference_microns}) um")

    core = rows_box(rows, scale, library)
    reference_core = rows_box(reference_rows, scale, library)
    report.check("reference_core", core == reference_core,
                 f"core rows' box ({' '.join(f'{value:.3f}' for value in core)}), reference"
                 f" ({' '.join(f'{value:.3f}' for value in reference_core)}) um, {len(rows)} and"
                 f" {len(reference_rows)} rows")

    problems = []
    missing = [name for name in reference_pins if name not in pins]
    extra = [name for name in pins if name not in reference_pins]
    if missing:
        problems.append(f"{len(missing)} missing ({missing[0]})")
    if extra:
        problems.append(f"{len(extra)} not in the reference ({extra[0]})")
    common = [name for name in pins if name in reference_pins]
    reference_common = [name for name in reference_pins if name in pins]
    moved = 0
    for position, (name, reference_name) in enumerate(zip(common, reference_common)):
        if name != reference_name:
            problems.append(f"order differs from pin {position} ({name}, reference {reference_name})")
            break
    for name in common:
        if pins[name] != reference_pins[name]:
            if moved < 3:
                direction, shapes = pins[name]
                reference_direction, reference_shapes = reference_pins[name]
                problems.append(f"{name} {direction} {describe_shapes(shapes, scale)}, reference {reference_direction}"
                                f" {describe_shapes(reference_shapes, scale)}")
            moved += 1
    if moved > 3:
        problems.append(f"{moved - 3} more pins differ")
    report.check("reference_pins", not problems,
                 f"{len(pins)} pins, reference {len(reference_pins)}, same order, direction, layers, shapes and places:"
                 f" {problems or 'ok'}")


# routing layers

def settings_layers(paths):
    found = []
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError(f"missing settings file {path}")
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for number, line in enumerate(text.split("\n"), 1):
            line = line.split("#")[0]
            where = f"{os.path.basename(path)}:{number}"
            variable = re.match(r"\s*(?:set\s+(?:::env\()?|export\s+)?(?:MIN|MAX)_ROUTING_LAYER\)?\s*(?:[?:]?=)?\s*\"?(\w+)", line)
            if variable:
                found.append((where, variable.group(1), "signal"))
            for option, first, last in re.findall(r"-(signal|clock|layers)\s+\{?(\w+)-(\w+)", line):
                found.append((where, first, option))
                found.append((where, last, option))
            for layer in re.findall(r"-(?:top|bottom)_routing_layer\s+(\w+)", line):
                found.append((where, layer, "signal"))
    return found


def check_routing(report, design, library, settings, routed):
    order = library.layers
    if SIGNAL_LAYERS[1] not in order:
        raise ReadError("the technology LEF has no layer " + SIGNAL_LAYERS[1])
    allowed = order[order.index(SIGNAL_LAYERS[0]):order.index(SIGNAL_LAYERS[1]) + 1]
    found = settings_layers(settings)
    outside = [f"{layer} ({where})" for where, layer, kind in found if layer not in allowed]
    signal = sorted({layer for where, layer, kind in found if kind == "signal"},
                    key=lambda name: order.index(name) if name in order else len(order))
    report.check("routing_settings", bool(signal) and not outside,
                 f"signal layers named: {' '.join(signal) or 'none'} in {', '.join(settings)}, every routing layer"
                 f" named within {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}, outside: {outside[:4] or 'none'}")

    above = set(order[order.index(SIGNAL_LAYERS[1]) + 1:])
    high_signal = [port.name for port in design.ports.values() if port.use not in ("POWER", "GROUND") and port.layers & above]
    for net, layers in design.net_layers.items():
        if layers & above:
            high_signal.append(net)
    for net, vias in design.net_vias.items():
        for via in vias:
            layers = design.vias.get(via) or library.vias.get(via)
            if layers is None:
                raise ReadError(f"net {net} uses via {via}, which neither the DEF nor the LEF defines")
            if layers & above and net not in high_signal:
                high_signal.append(net)
                break
    for net, (use, layers) in design.special_layers.items():
        if use not in ("POWER", "GROUND") and layers & above:
            high_signal.append(net)
    if not design.net_layers:
        if routed:
            report.check("routing_wires", False, "the DEF holds no routed wire")
        else:
            report.check("routing_wires", not high_signal,
                         f"not routed, so only pins and special nets checked, signal above {SIGNAL_LAYERS[1]}:"
                         f" {high_signal[:4] or 'none'}")
        return
    report.check("routing_wires", not high_signal,
                 f"{len(design.net_layers)} routed nets, signal nets or pins above {SIGNAL_LAYERS[1]}:"
                 f" {len(high_signal)} {high_signal[:4] or ''}")


def run(arguments):
    report = Report()
    library = read_lef(arguments.lef or kit_lef_files())
    design = read_def(arguments.def_file)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design.sections:
            raise ReadError(f"{arguments.def_file} has no {section} section")
    netlist = arguments.netlist
    if not netlist:
        folder = os.path.dirname(arguments.def_file)
        candidates = [os.path.join(folder, "synth", f"{arguments.top}.v"), os.path.join(folder, "1_synth.v")]
        netlist = next((path for path in candidates if os.path.isfile(path)), candidates[0])
    print(f"floorplan check of {arguments.def_file} ({design.name}), netlist {netlist}")
    check_outline(report, design, library, netlist, arguments.top, arguments.max_utilization)
    if arguments.outline_def:
        check_reference(report, arguments.def_file, arguments.outline_def, library)
    check_macros(report, design, library)
    check_pins(report, design)
    check_scan(report, design, library)
    check_routing(report, design, library, arguments.settings, arguments.routed)
    failed = report.failed()
    print(f"{len(report.results) - len(failed)} passed, {len(failed)} failed")
    return report


def run_case(netlist, options, def_file=os.path.join(CASES, "placed.def")):
    command = [sys.executable, os.path.abspath(__file__), "--def", def_file,
               "--netlist", os.path.join(CASES, netlist), "--settings", os.path.join(CASES, "settings.tcl"),
               "--top", "nebo_vwr"] + options
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    lines = {found.group(2): (found.group(1), found.group(3))
             for found in re.finditer(r"^(ok  |FAIL) (\w+): (.*)$", result.stdout, flags=re.M)}
    return result.returncode, lines


def self_test():
    problems = []
    expected = {"utilization", "aspect", "macro_count", "macro_orientation", "centre_band", "pin_channels", "halos",
                "pins_links", "pins_trace", "pins_apb", "pins_test", "pins_clocks", "scan_chains", "scan_clocks",
                "routing_settings", "routing_wires"}
    status, lines = run_case("synth.v", [])
    missing = sorted(name for name in expected if lines.get(name, ("ok  ",))[0] != "FAIL")
    if status != 1 or missing:
        problems.append(f"bad floorplan: exit {status}, checks that did not fail: {missing}")

    # the grade's rules: a netlist at 60% of the core, and a reference with a
    # taller die and core, one pin moved and two pins swapped
    reference = os.path.join(CASES, "reference.def")
    grade = ["utilization", "reference_die", "reference_core", "reference_pins"]
    status, lines = run_case("synth_full.v", ["--max-utilization", "58", "--outline-def", reference])
    missing = [name for name in grade if lines.get(name, ("ok  ",))[0] != "FAIL"]
    pins = lines.get("reference_pins", ("", ""))[1]
    if "order differs" not in pins or "rx_data[0]" not in pins:
        missing.append("reference_pins (order or moved pin not named)")
    if status != 1 or missing:
        problems.append(f"grade bounds: exit {status}, checks that did not fail: {missing}")

    # the same rules pass a small netlist and the case's own layout
    status, lines = run_case("synth.v", ["--max-utilization", "58", "--outline-def", os.path.join(CASES, "placed.def")])
    wrong = [name for name in grade if lines.get(name, ("FAIL",))[0] != "ok  "]
    if wrong:
        problems.append(f"grade bounds on a matching layout: checks that did not pass: {wrong}")

    status, lines = run_case("synth.v", ["--max-utilization", "58", "--outline-def", os.path.join(CASES, "missing.def")])
    if status != 2:
        problems.append(f"missing reference layout: exit {status}, want 2")

    # tied spare flops beside 32 chains of one flop each
    status, lines = run_case("synth.v", [], os.path.join(SPARE_CASES, "scan_good.def"))
    verdict, detail = lines.get("scan_chains", ("FAIL", ""))
    if verdict != "ok  " or "3 tied spare flops set aside" not in detail:
        problems.append(f"tied spare flops: scan_chains {verdict.strip()}, {detail}")
    status, lines = run_case("synth.v", [], os.path.join(SPARE_CASES, "scan_loose.def"))
    verdict, detail = lines.get("scan_chains", ("ok  ", ""))
    if verdict != "FAIL" or "spare_g01_flop1" not in detail or "spare_g02_flop0" not in detail:
        problems.append(f"spare flops off their tie net or tie cell: scan_chains {verdict.strip()}, {detail}")
    status, lines = run_case("synth.v", [], os.path.join(SPARE_CASES, "scan_chained.def"))
    verdict, detail = lines.get("scan_chains", ("ok  ", ""))
    if verdict != "FAIL" or "spare flop spare_g01_flop0 on chain 5" not in detail:
        problems.append(f"spare flop on a chain: scan_chains {verdict.strip()}, {detail}")

    if problems:
        for problem in problems:
            print(f"self-test FAILED: {problem}")
        return 1
    print(f"self-test passed: the bad floorplan fails all {len(expected)} checks, the grade's bounds fail"
          f" {', '.join(grade)} on a 60% netlist and a moved, reordered pin set, pass on a matching layout,"
          f" and a missing reference stops the check; tied spare flops are set aside, and a spare flop off its"
          f" tie net, behind a buffer for a tie cell or on a chain fails scan_chains")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--netlist", help="synthesized netlist (default: synth/TOP.v or 1_synth.v beside the DEF)")
    parser.add_argument("--top", default="nebo_vwr")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--routed", action="store_true", help="fail unless the DEF holds routed wires")
    parser.add_argument("--max-utilization", type=float, metavar="PERCENT",
                        help=f"bound the synthesized utilization from above only, in place of {UTILIZATION}%% +-{UTILIZATION_TOLERANCE}")
    parser.add_argument("--outline-def", metavar="DEF", help="layout whose die, core rows and pins the DEF must repeat")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.def_file or not arguments.settings:
        parser.error("--def and --settings are required")
    try:
        report = run(arguments)
    except (ReadError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR: floorplan check could not run: {error}")
        return 2
    return 1 if report.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
