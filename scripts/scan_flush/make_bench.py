#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

SCAN_CHAINS = 32
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HERE = os.path.dirname(os.path.abspath(__file__))


class BenchError(Exception):
    pass


# liberty

def liberty_files(platform):
    files = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_2*.lib*")))
    if not files:
        raise BenchError(f"no Liberty files under {platform}")
    return files


def blocks(text, keyword):
    for match in re.finditer(keyword + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index, brace)
            if brace < 0:
                raise BenchError(f"unbalanced braces after {keyword} {match.group(1)}")
            if opening >= 0:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1), text[match.end():index - 1]


def attribute(body, name):
    found = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return found.group(1).strip() if found else None


def read_cells(platform, wanted):
    cells = {}
    for path in liberty_files(platform):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in blocks(text, r"\bcell"):
            if name not in wanted or name in cells:
                continue
            pins = {}
            for pin, pin_body in blocks(body, r"\bpin"):
                pins[pin] = (attribute(pin_body, "direction"), attribute(pin_body, "function"))
            cells[name] = {"pins": pins, "body": body}
    return cells


def expression(text, cell):
    if re.search(r"[^A-Za-z0-9_ !*+^()|&']", text):
        raise BenchError(f"{cell}: function {text!r} is not understood")
    text = re.sub(r"(\w+)'", r"(!\1)", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    pins = cell["pins"]
    body = cell["body"]
    ports = ", ".join(f"{'output' if direction == 'output' else 'input'} {pin}"
                      for pin, (direction, function) in sorted(pins.items()) if direction in ("input", "output"))
    lines = [f"module {name} ({ports});"]
    if "statetable" in body:
        ports = {pin for pin, (direction, _) in pins.items() if direction in ("input", "output")}
        if ports != {"ENA", "SE", "CLK", "GCLK"}:
            raise BenchError(f"{name}: a clock gate with pins {sorted(ports)}")
        # clock gate: the enable is caught while the clock is low
        lines += ["  reg enable;", "  always @(CLK or ENA or SE)", "    if (!CLK)", "      enable = ENA | SE;",
                  "  assign GCLK = CLK & enable;"]
    for state, ff_body in blocks(body, r"\bff"):
        true_state, false_state = [word.strip() for word in state.split(",")]
        clocked = attribute(ff_body, "clocked_on")
        edge = "negedge" if clocked.startswith("!") else "posedge"
        clock = clocked.lstrip("!")
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        events = [f"{edge} {clock}"]
        lines += [f"  reg {true_state};", f"  wire {false_state} = ~{true_state};"]
        if clear:
            lines.append(f"  wire clear_state = {expression(clear, name)};")
            events.append("posedge clear_state")
        if preset:
            lines.append(f"  wire preset_state = {expression(preset, name)};")
            events.append("posedge preset_state")
        lines.append(f"  always @({' or '.join(events)})")
        branch = "    "
        if clear:
            lines.append(f"    if (clear_state) {true_state} <= 1'b0;")
            branch = "    else "
        if preset:
            lines.append(f"{branch}if (preset_state) {true_state} <= 1'b1;")
            branch = "    else "
        lines.append(f"{branch}{true_state} <= {expression(attribute(ff_body, 'next_state'), name)};")
    for state, latch_body in blocks(body, r"\blatch"):
        true_state, false_state = [word.strip() for word in state.split(",")]
        enable = expression(attribute(latch_body, "enable"), name)
        lines += [f"  reg {true_state};", f"  wire {false_state} = ~{true_state};",
                  f"  always @*", f"    if ({enable})", f"      {true_state} = {expression(attribute(latch_body, 'data_in'), name)};"]
    for pin, (direction, function) in sorted(pins.items()):
        if direction == "output" and function:
            lines.append(f"  assign {pin} = {expression(function, name)};")
        elif direction == "output" and "statetable" not in body:
            raise BenchError(f"{name}: output {pin} has no function")
    lines.append("endmodule")
    return "\n".join(lines)


# netlist

def read_netlist(path, top):
    if not os.path.isfile(path):
        raise BenchError(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise BenchError(f"{path} has no module {top}")
    end = text.index("endmodule", start.end())
    instances = {}
    aliases = []
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if statement.startswith("assign"):
            left, right = [side.strip().lstrip("\\").strip() for side in statement[len("assign"):].split("=")]
            aliases.append((left, right))
        elif found and found.group(1) not in ("input", "output", "wire", "inout", "module"):
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", found.group(3)):
                pins[pin] = net.strip().lstrip("\\")
            instances[found.group(2)] = (found.group(1), pins)
    return text, instances, aliases


def trace_chains(instances, aliases, cells):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)
    loads = {}
    outputs = {}
    for name, (cell, pins) in instances.items():
        directions = cells[cell]["pins"] if cell in cells else {}
        for pin, net in pins.items():
            if not net:
                continue
            if directions.get(pin, ("input", None))[0] == "output":
                outputs[(name, pin)] = root(net)
            else:
                loads.setdefault(root(net), []).append((name, pin))

    ports = {root(f"scan_out[{index}]"): f"scan_out[{index}]" for index in range(SCAN_CHAINS)}

    def downstream(net, inverted):
        found = []
        pending = [(root(net), inverted)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                found.append(("PORT", ports[current], parity))
            for name, pin in loads.get(current, []):
                cell = instances[name][0]
                if pin == "SI":
                    found.append((name, pin, parity))
                elif REPEATER.match(cell):
                    flipped = parity ^ bool(INVERTER.match(cell))
                    for output, (direction, _) in cells[cell]["pins"].items():
                        if direction == "output" and (name, output) in outputs:
                            pending.append((outputs[(name, output)], flipped))
        return found

    chains = []
    for index in range(SCAN_CHAINS):
        net = f"scan_in[{index}]"
        parity = False
        members = []
        while True:
            found = downstream(net, parity)
            if len(found) != 1:
                raise BenchError(f"chain {index} after {len(members)} flops reaches {[item[:2] for item in found]}")
            name, pin, parity = found[0]
            if name == "PORT":
                if pin != f"scan_out[{index}]":
                    raise BenchError(f"chain {index} ends at {pin}")
                break
            if name in members:
                raise BenchError(f"chain {index} loops at {name}")
            members.append(name)
            cell_pins = cells[instances[name][0]]["pins"]
            output = "QN" if "QN" in cell_pins else "Q"
            parity ^= output == "QN"
            if (name, output) not in outputs:
                raise BenchError(f"chain {index} stops at {name}, whose {output} is open")
            net = outputs[(name, output)]
        chains.append((members, parity))
    return chains


def cut_chain(text, instances, chains, index):
    members = chains[index][0]
    victim = members[len(members) // 2]
    cell, pins = instances[victim]
    pattern = re.compile(re.escape(victim) + r"(\s*\([^;]*?)\.SI\s*\(\s*\\?" + re.escape(pins["SI"]) + r"\s*\)", re.S)
    changed, count = pattern.subn(lambda match: victim + match.group(1) + ".SI(1'b0)", text, count=1)
    if count != 1:
        raise BenchError(f"could not cut SI of {victim}")
    return changed, victim


def main():
    parser = argparse.ArgumentParser(description="Writes the scan flush bench for a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="nebo_vwr")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--cut", type=int, help="cut one scan connection in the middle of this chain")
    arguments = parser.parse_args()
    try:
        text, instances, aliases = read_netlist(arguments.netlist, arguments.top)
        wanted = {cell for cell, _ in instances.values()}
        cells = read_cells(arguments.platform, wanted)
        models = [cell_model(name, cells[name]) for name in sorted(cells)]
        macros = {os.path.splitext(os.path.basename(path))[0] for path in arguments.macro_model}
        for name in sorted(wanted - set(cells) - macros):
            if not PHYSICAL.match(name):
                raise BenchError(f"cell {name} has no Liberty function and no model")
            models.append(f"module {name} ();\nendmodule")
        chains = trace_chains(instances, aliases, cells)
        if arguments.cut is not None:
            text, victim = cut_chain(text, instances, chains, arguments.cut)
            print(f"chain {arguments.cut} cut at the scan input of {victim}")
    except BenchError as error:
        print(f"ERROR: scan flush bench not written: {error}")
        return 2

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "cells.v"), "w") as handle:
        handle.write("// generated by scripts/scan_flush/make_bench.py from the kit's Liberty\n")
        handle.write("\n\n".join(models) + "\n")
    netlist = os.path.join(arguments.out, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    with open(os.path.join(arguments.out, "chains.svh"), "w") as handle:
        handle.write("// generated by scripts/scan_flush/make_bench.py from the netlist\n")
        handle.write(f"localparam int LENGTH [{SCAN_CHAINS}] = '{{{', '.join(str(len(m)) for m, _ in chains)}}};\n")
        handle.write(f"localparam bit INVERTED [{SCAN_CHAINS}] = '{{{', '.join(str(int(p)) for _, p in chains)}}};\n")
        handle.write(f"localparam int LONGEST = {max(len(m) for m, _ in chains)};\n")
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{arguments.out}\n")
        for path in [os.path.join(arguments.out, "cells.v"), netlist] + [os.path.abspath(p) for p in arguments.macro_model]:
            handle.write(path + "\n")
        handle.write(os.path.join(HERE, "scan_flush_tb.sv") + "\n")
    for index, (members, parity) in enumerate(chains):
        print(f"chain {index:2d}: {len(members):5d} flops, {'inverting' if parity else 'not inverting'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
