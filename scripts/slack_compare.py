#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import ReadError, statements

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "slack_compare.tcl")
SDC = os.path.join(ROOT, "constraints", "nebo_vwr.sdc")
CASES = os.path.join(ROOT, "tests", "cases", "slack_compare")
SESSIONS = (("func", "setup", "SS"), ("func", "hold", "FF"), ("shift", "setup", "SS"), ("shift", "hold", "FF"))
PARTS = (("data", "data path"), ("launch", "launch clock path"), ("capture", "capture clock path"))
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTE_OPTIONS = {"SHAPE", "MASK", "STYLE"}
MAX_JOBS = 4


class RunError(Exception):
    pass


class Layout:
    def __init__(self, def_file, spef_ss, spef_ff):
        self.def_file = os.path.abspath(def_file)
        self.spef = {"SS": os.path.abspath(spef_ss), "FF": os.path.abspath(spef_ff)}

    def files(self):
        return [self.def_file, self.spef["SS"], self.spef["FF"]]


# Segments are sorted, so a net whose wiring is written in another order
# still counts as unchanged.
def net_wiring(path):
    wiring = {}
    try:
        for section, tokens in statements(path):
            if section != "NETS" or not tokens or tokens[0] == "END":
                continue
            if tokens[0] != "-" or len(tokens) < 2:
                raise RunError(f"{path}: unparsed net statement {' '.join(tokens[:6])}")
            segments = []
            segment = None
            status = None
            index = 2
            while index < len(tokens):
                word = tokens[index]
                following = tokens[index + 1] if index + 1 < len(tokens) else ""
                if word == "+" and following in ROUTE_KEYS:
                    status = following
                    segment = [status]
                    segments.append(segment)
                    index += 2
                    continue
                if word == "+" and following not in ROUTE_OPTIONS:
                    segment = None
                elif word == "NEW" and segment is not None:
                    segment = [status]
                    segments.append(segment)
                    index += 1
                    continue
                if segment is not None:
                    segment.append(word)
                index += 1
            text = "\n".join(sorted(" ".join(segment) for segment in segments))
            wiring[tokens[1].replace("\\", "")] = hashlib.blake2b(text.encode(), digest_size=16).digest()
    except ReadError as error:
        raise RunError(str(error))
    if not wiring:
        raise RunError(f"{path}: no nets")
    return wiring


def run_session(timing_run, layout, sdc, mode, check, corner, output, log, base=None, rerouted=None, loss=5.0):
    environment = dict(os.environ)
    environment.update({
        "TIMING_DEF": layout.def_file,
        f"TIMING_SPEF_{corner}": layout.spef[corner],
        "TIMING_SDC": sdc,
        "TIMING_CORNER": corner,
        "SIGNOFF_MODE": mode,
        "SLACK_CHECK": check,
        "SLACK_OUTPUT": output,
        "SLACK_BASE": base or "",
        "SLACK_REROUTED": rerouted or "",
        "SLACK_LOSS_PS": str(loss),
    })
    if os.path.exists(output):
        os.remove(output)
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(timing_run) + [SCRIPT], env=environment, cwd=ROOT,
                                stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def read_session(path):
    slacks = {}
    traces = {}
    references = {}
    trees = {}
    done = False
    if not os.path.isfile(path):
        raise RunError(f"the session wrote no {path}")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "ENDPOINT" and len(fields) == 3:
                try:
                    slacks[fields[1]] = float(fields[2])
                except ValueError:
                    raise RunError(f"{path}: unread slack in {line.strip()[:120]}")
            elif fields[0] == "TRACE" and len(fields) == 9:
                traces[fields[1]] = {"start": fields[2], "budget": fields[3], "launch clock": fields[4],
                                     "capture clock": fields[5], "data": fields[6].split(),
                                     "launch": fields[7].split(), "capture": fields[8].split()}
            elif fields[0] == "REFERENCE" and len(fields) == 3:
                references[fields[1]] = fields[2]
            elif fields[0] == "TREE" and len(fields) == 3:
                trees[fields[1]] = fields[2].split()
            elif fields[0] == "DONE" and len(fields) == 3:
                done = True
            else:
                raise RunError(f"{path}: unparsed line {line.strip()[:120]}")
    if not done:
        raise RunError(f"{path}: the session stopped before the end of its list")
    return {"slacks": slacks, "traces": traces, "references": references, "trees": trees}


def session_failure(log, code):
    lines = []
    if os.path.isfile(log):
        with open(log, errors="replace") as handle:
            lines = [line.rstrip() for line in handle if line.startswith(("ERROR", "Error", "[ERROR"))]
    detail = "; ".join(lines[-3:]) or f"see {log}"
    return RunError(f"timing session exited with {code}: {detail}")


def run_all(timing_run, base, new, sdc, work, loss, jobs):
    for required in base.files() + new.files() + [sdc, SCRIPT]:
        if not os.path.isfile(required):
            raise RunError(f"missing {required}")
    os.makedirs(work, exist_ok=True)
    rerouted_list = os.path.join(work, "rerouted_nets.txt")

    def paths(side, mode, check):
        stem = os.path.join(work, f"{side}_{mode}_{check}")
        return stem + ".txt", stem + ".log"

    # Each new session traces against its base list and needs the rerouted
    # nets, so it starts once both are in.
    results = {}
    wiring = {}
    waiting = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        pending = {}
        for side, layout in (("base", base), ("new", new)):
            pending[pool.submit(net_wiring, layout.def_file)] = ("wiring", side)
        for mode, check, corner in SESSIONS:
            output, log = paths("base", mode, check)
            job = pool.submit(run_session, timing_run, base, sdc, mode, check, corner, output, log)
            pending[job] = ("base", mode, check, corner)
        while pending:
            finished, _ = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
            for job in finished:
                task = pending.pop(job)
                try:
                    if task[0] == "wiring":
                        wiring[task[1]] = job.result()
                        if len(wiring) == 2:
                            with open(rerouted_list, "w") as handle:
                                handle.writelines(f"{name}\n" for name in sorted(differing_nets(wiring)))
                    else:
                        side, mode, check, corner = task
                        output, log = paths(side, mode, check)
                        code = job.result()
                        if code != 0:
                            raise session_failure(log, code)
                        results[(side, mode, check)] = read_session(output)
                        if side == "base":
                            waiting.append((mode, check, corner, output))
                except RunError:
                    for other in pending:
                        other.cancel()
                    raise
            if len(wiring) == 2:
                for mode, check, corner, base_output in waiting:
                    output, log = paths("new", mode, check)
                    job = pool.submit(run_session, timing_run, new, sdc, mode, check, corner, output, log,
                                      base_output, rerouted_list, loss)
                    pending[job] = ("new", mode, check, corner)
                waiting = []
    return results, wiring


def differing_nets(wiring):
    base_nets = wiring["base"]
    new_nets = wiring["new"]
    changed = {name for name in base_nets.keys() & new_nets.keys() if base_nets[name] != new_nets[name]}
    return changed | (new_nets.keys() ^ base_nets.keys())


def compare(results, wiring, loss):
    base_nets = wiring["base"]
    new_nets = wiring["new"]
    changed = {name for name in base_nets.keys() & new_nets.keys() if base_nets[name] != new_nets[name]}
    only_new = new_nets.keys() - base_nets.keys()
    only_base = base_nets.keys() - new_nets.keys()
    differing = changed | only_new | only_base
    rows = []
    lost = []
    missing = []
    negative = []
    moved = []
    unknown_nets = set()
    for mode, check, corner in SESSIONS:
        base_run = results[("base", mode, check)]
        new_run = results[("new", mode, check)]
        base_slacks = base_run["slacks"]
        new_slacks = new_run["slacks"]
        traces = new_run["traces"]
        for name in sorted(base_slacks.keys() - new_slacks.keys()):
            missing.append((mode, check, name, "new"))
        for name in sorted(new_slacks.keys() - base_slacks.keys()):
            missing.append((mode, check, name, "base"))
        for name, slack in new_slacks.items():
            if slack < 0:
                negative.append((mode, check, name, slack))

        # port budget references that moved, with the rerouted nets of their clock trees
        references = {}
        for clock in sorted(base_run["references"].keys() | new_run["references"].keys()):
            before = base_run["references"].get(clock, "-")
            after = new_run["references"].get(clock, "-")
            if before != after:
                references[clock] = (before, after, new_run["trees"].get(clock, []))
                moved.append((mode, check, corner, clock, before, after, new_run["trees"].get(clock, [])))

        common = base_slacks.keys() & new_slacks.keys()
        changes = [base_slacks[name] - new_slacks[name] for name in common]
        row_lost = []
        for name in common:
            drop = base_slacks[name] - new_slacks[name]
            if drop <= loss:
                continue
            if name not in traces:
                raise RunError(f"{mode} {check}: {name} lost {drop:.1f} ps but the session gave no path to it")
            trace = traces[name]
            rerouted = {}
            for part, _ in PARTS:
                unknown_nets.update(net for net in trace[part] if net not in new_nets)
                rerouted[part] = [net for net in trace[part] if net in differing]
            budget_clock = {"output": trace["capture clock"], "input": trace["launch clock"]}.get(trace["budget"])
            reference = None
            if budget_clock in references:
                reference = (budget_clock,) + references[budget_clock]
            how = None
            if any(rerouted.values()):
                how = "path"
            elif reference and reference[3]:
                how = "budget"
            row_lost.append({"mode": mode, "check": check, "endpoint": name, "base": base_slacks[name],
                             "new": new_slacks[name], "loss": drop, "start": trace["start"], "rerouted": rerouted,
                             "reference": reference, "how": how})
        row_lost.sort(key=lambda item: (-round(item["loss"], 3), item["endpoint"]))
        lost.extend(row_lost)
        rows.append({
            "mode": mode, "check": check, "corner": corner, "compared": len(common),
            "base worst": min(base_slacks.values(), default=None), "new worst": min(new_slacks.values(), default=None),
            "largest loss": max(changes, default=None), "lost": len(row_lost),
            "on path": sum(1 for item in row_lost if item["how"] == "path"),
            "by budget": sum(1 for item in row_lost if item["how"] == "budget"),
            "missing": sum(1 for item in missing if item[:2] == (mode, check)),
            "negative": sum(1 for item in negative if item[:2] == (mode, check)),
        })
    if unknown_nets:
        sample = ", ".join(sorted(unknown_nets)[:5])
        raise RunError(f"{len(unknown_nets)} nets on the traced paths are not in the new DEF ({sample})")
    return {"rows": rows, "lost": lost, "missing": missing, "negative": negative, "moved": moved,
            "changed": changed, "only_new": only_new, "only_base": only_base, "differing": differing}


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def picoseconds(value):
    return "-" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{title:<{width}}" for title, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def report_lines(found, base, new, sdc, loss):
    lines = ["Endpoint slack of the new layout against the base layout", ""]
    for side, layout in (("base", base), ("new", new)):
        lines.append(f"{side:<5} {layout.def_file}")
        lines.append(f"      SS {layout.spef['SS']}")
        lines.append(f"      FF {layout.spef['FF']}")
    lines.append(f"constraints {sdc}")
    lines.append("")
    lines.append(f"Setup is timed at SS and hold at FF, in modes func and shift. Slacks are in ps, and an"
                 f" endpoint counts as lost when its slack fell by more than {loss:g} ps. A lost endpoint is"
                 f" traced on its path when a net of the new layout's worst path to it (data, launch clock or"
                 f" capture clock) is wired differently. A port is traced by its budget when its budget's"
                 f" reference register moved and the clock tree of that budget holds a rerouted net.")
    lines.append("")

    lines.append(f"Endpoints that lost more than {loss:g} ps: {len(found['lost'])}")
    labels = {"path": "traced on the path", "budget": "traced by the port budget", None: "NOT TRACED"}
    for item in found["lost"]:
        lines.append(f"{item['mode']} {item['check']} {item['endpoint']}  base {item['base']:.1f}  new {item['new']:.1f}"
                     f"  loss {item['loss']:.1f}  {labels[item['how']]}")
        lines.append(f"    from {item['start']}")
        for part, title in PARTS:
            nets = item["rerouted"][part]
            if nets:
                lines.append(f"    rerouted on the {title}: {' '.join(nets)}")
        if item["reference"]:
            clock, _, _, tree = item["reference"]
            lines.append(f"    the {clock} budget reference moved, {counted(len(tree), 'rerouted net')} in the {clock} tree")
    lines.append("")

    if found["moved"]:
        lines.append("Port budget references that moved")
        for mode, check, corner, clock, before, after, tree in found["moved"]:
            lines.append(f"{mode} {corner} {clock}: {before} to {after}")
            lines.append(f"    {counted(len(tree), 'rerouted net')} in the tree{': ' + ' '.join(tree) if tree else ''}")
        lines.append("")
    if found["missing"]:
        lines.append(f"Endpoints timed in one layout only: {len(found['missing'])}")
        for mode, check, name, side in found["missing"]:
            lines.append(f"{mode} {check} {name}  missing in the {side} layout")
        lines.append("")
    if found["negative"]:
        lines.append(f"Negative slack in the new layout: {len(found['negative'])}")
        for mode, check, name, slack in sorted(found["negative"], key=lambda item: item[3]):
            lines.append(f"{mode} {check} {name}  {slack:.1f}")
        lines.append("")

    header = ["mode", "check", "corner", "endpoints", "base worst", "new worst", "largest loss",
              f"lost > {loss:g} ps", "on path", "by budget", "untraced", "missing", "new negative"]
    rows = [[row["mode"], row["check"], row["corner"], row["compared"], picoseconds(row["base worst"]),
             picoseconds(row["new worst"]), picoseconds(row["largest loss"]), row["lost"], row["on path"],
             row["by budget"], row["lost"] - row["on path"] - row["by budget"], row["missing"], row["negative"]]
            for row in found["rows"]]
    lines.extend(table(header, rows))
    lines.append("")
    lines.append(f"nets whose wiring differs: {len(found['differing'])} ({len(found['changed'])} rerouted,"
                 f" {len(found['only_new'])} only in the new layout, {len(found['only_base'])} only in the base layout)")
    return lines


def verdict(found):
    reasons = []
    untraced = sum(1 for item in found["lost"] if not item["how"])
    if untraced:
        reasons.append(f"{untraced} lost endpoints not traced to a rerouted net")
    if found["missing"]:
        reasons.append(f"{len(found['missing'])} endpoints timed in one layout only")
    if found["negative"]:
        reasons.append(f"{len(found['negative'])} negative slacks in the new layout")
    return reasons


def slack_compare(timing_run, base, new, sdc, work, loss, jobs, report=None):
    try:
        results, wiring = run_all(timing_run, base, new, sdc, work, loss, jobs)
        found = compare(results, wiring, loss)
    except RunError as error:
        print(f"ERROR: {error}")
        print("slack compare: CANNOT RUN")
        return 2, None
    lines = report_lines(found, base, new, sdc, loss)
    reasons = verdict(found)
    lines.append("slack compare: " + ("FAIL, " + ", ".join(reasons) if reasons else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as handle:
            handle.write(text)
        print(f"written to {report}")
    return (1 if reasons else 0), found


def self_test(timing_run, work, jobs):
    sdc = os.path.join(CASES, "case.sdc")
    original = Layout(os.path.join(CASES, "base.def"), os.path.join(CASES, "base.spef"),
                      os.path.join(CASES, "base.spef"))
    loaded = Layout(os.path.join(CASES, "base.def"), os.path.join(CASES, "heavy.spef"),
                    os.path.join(CASES, "heavy.spef"))
    rerouted = Layout(os.path.join(CASES, "rerouted.def"), os.path.join(CASES, "heavy.spef"),
                      os.path.join(CASES, "heavy.spef"))
    unextracted = Layout(os.path.join(CASES, "base.def"), os.path.join(CASES, "missing.spef"),
                         os.path.join(CASES, "missing.spef"))

    # the late clock branch carries three times its load in heavy.spef, and
    # rerouted.def rewires it (line_data is only written in another order)
    cases = [
        ("same", original, 0, lambda found: not found["lost"] and not found["differing"],
         "equal layouts pass"),
        ("loaded", loaded, 1, lambda found: len(found["lost"]) == 4 and not any(item["how"] for item in found["lost"]),
         "a heavier late clock net without new wiring fails"),
        ("rerouted", rerouted, 0,
         lambda found: found["differing"] == {"late_clock"} and len(found["lost"]) == 4
         and all(item["how"] == "path" for item in found["lost"]),
         "the same loss with the late clock net rerouted is traced and passes"),
        ("unextracted", unextracted, 2, lambda found: found is None, "missing parasitics cannot run"),
    ]
    failed = 0
    for name, layout, expected, test, meaning in cases:
        print(f"case {name}")
        code, found = slack_compare(timing_run, original, layout, sdc, os.path.join(work, name), 5.0, jobs)
        if code == expected and test(found):
            print(f"self-test passed: {meaning}")
        else:
            print(f"self-test FAILED: case {name} exited {code} where {expected} was expected, or its counts differ")
            failed = 1

    # port budgets on session lists written here, since the clock case has no ports
    for moved, tree, expected, meaning in ((True, ["tree_net"], "budget", "a moved reference with a rerouted tree traces"),
                                           (False, ["tree_net"], None, "an unmoved reference does not trace"),
                                           (True, [], None, "a moved reference without a rerouted tree does not trace")):
        found = compare(budget_results(moved, tree), {"base": {"out_net": b"a", "tree_net": b"a"},
                                                      "new": {"out_net": b"a", "tree_net": b"b"}}, 5.0)
        how = found["lost"][0]["how"]
        if how == expected and (verdict(found) == []) == (expected is not None):
            print(f"self-test passed: {meaning}")
        else:
            print(f"self-test FAILED: the port case traced as {how}")
            failed = 1
    return failed


def budget_results(moved, tree):
    results = {}
    for mode, check, _ in SESSIONS:
        base_run = {"slacks": {"out": 50.0}, "traces": {}, "references": {"clk_line": "first/CLK"}, "trees": {}}
        trace = {"start": "first/QN", "budget": "output", "launch clock": "clk_line", "capture clock": "clk_line",
                 "data": ["out_net"], "launch": [], "capture": []}
        new_run = {"slacks": {"out": 40.0}, "traces": {"out": trace},
                   "references": {"clk_line": "second/CLK" if moved else "first/CLK"}, "trees": {"clk_line": tree}}
        results[("base", mode, check)] = base_run
        results[("new", mode, check)] = new_run
    return results


def main():
    parser = argparse.ArgumentParser(description="endpoint slack of two layouts, with the rerouted nets on lost paths")
    parser.add_argument("--base-def")
    parser.add_argument("--base-spef-ss")
    parser.add_argument("--base-spef-ff")
    parser.add_argument("--new-def")
    parser.add_argument("--new-spef-ss")
    parser.add_argument("--new-spef-ff")
    parser.add_argument("--sdc", default=SDC)
    parser.add_argument("--timing-run", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--work", required=True, help="folder for the session lists and logs")
    parser.add_argument("--report")
    parser.add_argument("--loss-ps", type=float, default=5.0)
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    jobs = max(1, min(arguments.jobs, MAX_JOBS))
    if arguments.self_test:
        return self_test(arguments.timing_run, os.path.abspath(arguments.work), jobs)
    needed = ["base_def", "base_spef_ss", "base_spef_ff", "new_def", "new_spef_ss", "new_spef_ff"]
    absent = [name for name in needed if not getattr(arguments, name)]
    if absent:
        print(f"ERROR: missing option {', '.join('--' + name.replace('_', '-') for name in absent)}")
        return 2
    base = Layout(arguments.base_def, arguments.base_spef_ss, arguments.base_spef_ff)
    new = Layout(arguments.new_def, arguments.new_spef_ss, arguments.new_spef_ff)
    code, _ = slack_compare(arguments.timing_run, base, new, os.path.abspath(arguments.sdc),
                            os.path.abspath(arguments.work), arguments.loss_ps, jobs, arguments.report)
    return code


if __name__ == "__main__":
    sys.exit(main())
