#!/usr/bin/env python3
import argparse
import re
import sys


def drop_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, flags=re.S)
    if not header:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise ValueError(f"module {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = r"^\s*(?:output|wire)\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n"
    found = list(re.finditer(declaration, text, flags=re.M))
    if not found:
        raise ValueError(f"no declaration of {port}")
    width = found[0].group(1) or ""
    for match in reversed(found[1:]):
        text = text[:match.start()] + text[match.end():]
    first = found[0]
    return text[:first.start()] + f" wire {width}{port};\n" + text[first.end():]


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist with one output port turned into a wire.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", required=True)
    parser.add_argument("--top", default="nebo_vwr")
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as handle:
            text = drop_port(handle.read(), arguments.top, arguments.port)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
