#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import KEYWORDS, ReadError, kit_lef_files, open_text, read_lef

ANONYMOUS = re.compile(r"_\d+_$")
TOP_LEVEL = "top level"
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "unit_area")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.connections = {}


def read_flat_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise ReadError(f"{path}: no complete module")
    if len(modules) > 1:
        raise ReadError(f"{path}: {len(modules)} modules, and only a flat netlist can be split by instance name")

    netlist = Netlist(path)
    aliases = {}
    for statement in modules[0][1].split(";"):
        found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if found is None or found.group(1) in KEYWORDS:
            assigned = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
            if assigned:
                aliases[assigned.group(1)] = assigned.group(2)
            continue
        cell, name, body = found.groups()
        name = name.lstrip("\\")
        if name in netlist.cells:
            raise ReadError(f"{path}: instance {name} appears twice")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            nets = [net.strip() for net in value.strip("{}").split(",")]
            pins[pin] = [net for net in nets if net and "'" not in net]
        netlist.cells[name] = cell
        netlist.connections[name] = pins
    if not netlist.cells:
        raise ReadError(f"{path}: no instances")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        for pins in netlist.connections.values():
            for pin, nets in pins.items():
                pins[pin] = [resolve(net) for net in nets]
    return netlist


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return TOP_LEVEL
    head = re.sub(r"\[\d+\]$", "[*]", parts[0])
    if head.endswith("[*]") and len(parts) > 2:
        return head + "." + re.sub(r"\[\d+\]", "", parts[1])
    return head


def is_register(macro):
    if not macro.kind.startswith("CORE"):
        return False
    clocked = any(use == "CLOCK" and direction == "INPUT" for direction, use in macro.pins.values())
    return clocked and "GCLK" not in macro.pins


# Unnamed cells (the synthesized logic between registers) are counted to the
# unit that takes most of their loads among the nearest named cells, walking
# back from every named input. What feeds only ports is counted to its driver.
def attribute(netlist, library):
    units = {}
    for name, cell in netlist.cells.items():
        library.macro(cell)
        if not ANONYMOUS.match(name):
            units[name] = unit_of(name)
    named = len(units)

    driver = {}
    loads = {}
    for name, pins in netlist.connections.items():
        macro = library.macro(netlist.cells[name])
        for pin, nets in pins.items():
            direction = macro.pins.get(pin, ("INPUT", ""))[0]
            for net in nets:
                if direction == "OUTPUT":
                    driver[net] = name
                else:
                    loads.setdefault(net, []).append(name)

    def spread(frontier, neighbours):
        while frontier:
            votes = {}
            for name in frontier:
                for other in neighbours(name):
                    if other not in units:
                        tally = votes.setdefault(other, {})
                        tally[units[name]] = tally.get(units[name], 0) + 1
            for other, tally in votes.items():
                units[other] = max(sorted(tally), key=tally.get)
            frontier = sorted(votes)

    def drivers_of(name):
        return [driver[net] for nets in netlist.connections[name].values() for net in nets if net in driver]

    def loads_of(name):
        macro = library.macro(netlist.cells[name])
        return [load for pin, nets in netlist.connections[name].items()
                if macro.pins.get(pin, ("", ""))[0] == "OUTPUT" for net in nets for load in loads.get(net, [])]

    spread(sorted(units), drivers_of)
    by_loads = len(units) - named
    spread(sorted(units), loads_of)
    by_drivers = len(units) - named - by_loads
    for name in netlist.cells:
        units.setdefault(name, TOP_LEVEL)
    return units, (named, by_loads, by_drivers)


def summarize(netlist, library):
    units, sources = attribute(netlist, library)
    rows = {}
    for name, cell in netlist.cells.items():
        macro = library.macro(cell)
        row = rows.setdefault(units[name], [0, 0, 0.0])
        row[0] += 1
        row[1] += is_register(macro)
        row[2] += macro.width * macro.height
    return rows, sources


def label_of(path):
    folder = os.path.dirname(os.path.abspath(path))
    if os.path.basename(folder) == "synth":
        folder = os.path.dirname(folder)
    return os.path.basename(folder)


def table(headers, lines):
    widths = [max(len(str(line[column])) for line in headers + lines) for column in range(len(lines[0]))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line, header=False):
        cells = []
        for column, value in enumerate(line):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 or header else text.rjust(widths[column]))
        return "  ".join(cells).rstrip()

    return [rule] + [format_line(header, True) for header in headers] + [rule] + \
        [format_line(line) for line in lines] + [rule]


def report(base_path, path, base_label, label, library):
    base, base_sources = summarize(read_flat_netlist(base_path), library)
    new, new_sources = summarize(read_flat_netlist(path), library)
    empty = [0, 0, 0.0]
    total_base = [sum(row[index] for row in base.values()) for index in range(3)]
    total_new = [sum(row[index] for row in new.values()) for index in range(3)]
    growth = total_new[2] - total_base[2]

    def share(change):
        return f"{100.0 * change / growth:.1f}%" if abs(growth) >= 0.05 else "-"

    def relative(change, before):
        return f"{100.0 * change / before:+.2f}%" if before else "new"

    lines = []
    for unit in sorted(set(base) | set(new), key=lambda unit: (-new.get(unit, empty)[2], unit)):
        before = base.get(unit, empty)
        after = new.get(unit, empty)
        change = after[2] - before[2]
        lines.append([f"``{unit}``", before[0], after[0], before[1], after[1], f"{before[2]:.1f}", f"{after[2]:.1f}",
                      f"{change:+.1f}", relative(change, before[2]), share(change)])
    lines.append(["**total**", total_base[0], total_new[0], total_base[1], total_new[1], f"{total_base[2]:.1f}",
                  f"{total_new[2]:.1f}", f"{growth:+.1f}", relative(growth, total_base[2]), share(growth)])
    headers = [["Unit", "Cells", "", "Registers", "", "Area (um2)", "", "Change", "", "Share of"],
               ["", base_label, label, base_label, label, base_label, label, "(um2)", "", "growth"]]

    text = table(headers, lines)
    text.append("")
    for which, sources, total in ((base_label, base_sources, total_base[0]), (label, new_sources, total_new[0])):
        named, by_loads, by_drivers = sources
        text.append(f"{which}: {named} named cells, {by_loads} unnamed cells counted by their loads,"
                    f" {by_drivers} by their drivers, {total - named - by_loads - by_drivers} left at top level.")
    return "\n".join(text) + "\n"


def self_test():
    failures = []
    command = [sys.executable, os.path.abspath(__file__)]
    good = subprocess.run(command + [os.path.join(CASES, "base.v"), os.path.join(CASES, "grown.v")],
                          capture_output=True, text=True)
    print(good.stdout + good.stderr)
    rows = {line.split()[0]: line.split()[1:] for line in good.stdout.splitlines() if line.startswith("``")}
    receiver = rows.get("``ports[*].receiver``", [])
    registers = rows.get("``registers``", [])
    if good.returncode != 0 or receiver[:4] != ["2", "3", "1", "1"] or receiver[-1:] != ["100.0%"] \
            or registers[:4] != ["3", "3", "1", "1"] or len(rows) != 2:
        failures.append(f"the small pair: exit {good.returncode}, rows {rows}")

    for case in ("unknown_cell.v", "truncated.v"):
        bad = subprocess.run(command + [os.path.join(CASES, "base.v"), os.path.join(CASES, case)],
                             capture_output=True, text=True)
        print(bad.stdout + bad.stderr)
        if bad.returncode != 2 or "ERROR" not in bad.stdout:
            failures.append(f"{case}: exit {bad.returncode}, want 2 with an error")

    for failure in failures:
        print(f"self-test FAILED: {failure}")
    if failures:
        return 1
    print("self-test passed: the small pair splits by unit, and a cell missing from the LEF and a truncated netlist"
          " stop the report")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cell area, cell count and register count of two synthesized"
                                                 " netlists by unit, as a reStructuredText table.")
    parser.add_argument("base", nargs="?", help="synthesized netlist to compare against")
    parser.add_argument("netlist", nargs="?", help="synthesized netlist whose growth is traced")
    parser.add_argument("--base-label", help="column label of the base (default: its build folder)")
    parser.add_argument("--label", help="column label of the netlist (default: its build folder)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", help="file for the table (default: standard output)")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.base or not arguments.netlist:
        parser.error("two netlists are required")
    try:
        library = read_lef(arguments.lef or kit_lef_files())
        labels = [label_of(arguments.base), label_of(arguments.netlist)]
        if labels[0] == labels[1]:
            labels = [os.path.splitext(os.path.basename(path))[0] for path in (arguments.base, arguments.netlist)]
        text = report(arguments.base, arguments.netlist, arguments.base_label or labels[0],
                      arguments.label or labels[1], library)
    except (ReadError, ValueError) as error:
        print(f"ERROR: unit area could not run: {error}")
        return 2
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(text)
        print(f"unit area of {arguments.netlist} against {arguments.base} in {arguments.report}")
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
