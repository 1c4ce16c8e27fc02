#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import ReadError, flat_cell_counts, read_def, read_netlist

LIMIT_PCT = 28.0
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CASE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "slvt_heavy.v")


def cell_counts(path, top):
    if path.endswith(".def"):
        counts = {}
        for component in read_def(path, want_nets=False).components.values():
            counts[component.cell] = counts.get(component.cell, 0) + 1
        return counts
    return flat_cell_counts(read_netlist(path), top)


def share(path, top, limit):
    counts = cell_counts(path, top)
    logic = {cell: number for cell, number in counts.items() if STANDARD.search(cell) and not PHYSICAL.match(cell)}
    physical = sum(number for cell, number in counts.items() if STANDARD.search(cell) and PHYSICAL.match(cell))
    others = {cell: number for cell, number in counts.items() if not STANDARD.search(cell)}
    total = sum(logic.values())
    if total == 0:
        raise ReadError(f"{path} holds no ASAP7 standard cell")
    slvt = sum(number for cell, number in logic.items() if cell.endswith("_SL"))
    percent = 100.0 * slvt / total
    physical_slvt = sum(number for cell, number in counts.items() if cell.endswith("_SL") and PHYSICAL.match(cell))
    print(f"{path}: {slvt} SLVT of {total} standard cells = {percent:.2f}% (limit {limit}%)")
    print(f"  not counted: {physical} tap, fill and decap cells ({physical_slvt} SLVT),"
          f" {sum(others.values())} macros and others ({', '.join(sorted(others)[:4]) or 'none'})")
    for flavour in ("R", "L", "SL", "SRAM"):
        number = sum(n for cell, n in logic.items() if cell.endswith("_" + flavour))
        print(f"  {flavour:5} {number:8d}  {100.0 * number / total:6.2f}%")
    return percent <= limit


def self_test():
    command = [sys.executable, os.path.abspath(__file__), CASE, "--top", "slvt_heavy"]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    if result.returncode != 1:
        print(f"self-test FAILED: exit {result.returncode} on an SLVT-heavy netlist")
        return 1
    print("self-test passed: the SLVT-heavy netlist fails")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a DEF or netlist.")
    parser.add_argument("design", nargs="?", help="a .def, or a structural Verilog netlist")
    parser.add_argument("--top", default="nebo_vwr")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.design:
        parser.error("a DEF or netlist is required")
    try:
        passed = share(arguments.design, arguments.top, arguments.limit)
    except ReadError as error:
        print(f"ERROR: SLVT share could not be measured: {error}")
        return 2
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
