#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

# each pattern must match once, so that a changed source stops the variant instead of keeping the old depth
REWRITES = [
    ("rtl/nebo_vwr.sv", r"(\n\s*parameter int DEPTH = )\d+(\s*\n)"),
    ("tb/vwr_tb_pkg.sv", r"(\n\s*localparam int DEPTH = )\d+(;\s*\n)"),
]


def main():
    parser = argparse.ArgumentParser(description="Rewrites a patched copy to another alignment FIFO depth.")
    parser.add_argument("source", help="the copy, rewritten in place")
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--run", action="append", required=True, help="a plusargs entry of the bench (repeatable)")
    options = parser.parse_args()

    source = Path(options.source)
    for name, pattern in REWRITES:
        path = source / name
        text = path.read_text()
        text, count = re.subn(pattern, rf"\g<1>{options.depth}\g<2>", text)
        if count != 1:
            sys.exit(f"depth_source: {count} matches of the DEPTH default in {path}, expected one")
        path.write_text(text)

    design_path = source / "design.json"
    design = json.loads(design_path.read_text())
    design["bench"]["plusargs"] = options.run
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"depth_source: {source} at DEPTH {options.depth}, {len(options.run)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
