#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

FIGURE = re.compile(r"^FIGURE throughput_gbps\s+(\S+)\s*$")


def read_design(path, root):
    with open(path) as handle:
        design = json.load(handle)
    return Path(root).resolve(), design


def source_list(root, design, models):
    files = []
    for pattern in models:
        files.extend(sorted(str(match) for match in root.glob(pattern)))
    bench = design["bench"]
    for name in design["files"] + bench["files"]:
        files.append(str(root / name))
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        sys.exit("bench_periods: missing sources: " + " ".join(missing))

    options = []
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        options.append("+incdir+" + str(root / folder))
    for defines in (design.get("defines"), bench.get("defines")):
        if isinstance(defines, dict):
            defines = [f"{key}={value}" for key, value in defines.items()]
        for define in defines or []:
            options.append("+define+" + define)
    return options + files


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def limit_process():
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))
    _, stack_hard = resource.getrlimit(resource.RLIMIT_STACK)
    if stack_hard == resource.RLIM_INFINITY or stack_hard >= 1_000_000_000:
        resource.setrlimit(resource.RLIMIT_STACK, (1_000_000_000, stack_hard))


def judge(lines, returncode):
    reasons = []
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    if returncode != 0:
        reasons.append(f"exit status {returncode}")
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        reasons.append("last line is not BENCH PASS")
    if any("BENCH FAIL" in line for line in lines):
        reasons.append("BENCH FAIL")
    if any(line.startswith(("%Error", "%Fatal")) or "Assertion failed" in line for line in lines):
        reasons.append("$error, $fatal or assertion")
    return reasons


def run_one(binary, root, log_dir, plusargs, period, timeout):
    name = run_name(plusargs)
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    log_path = log_dir / (name.replace("/", "_") + ".log")
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout, preexec_fn=limit_process)
        output = result.stdout
        reasons = judge(output.splitlines(), result.returncode)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        reasons = [f"no end within {timeout} s"]
    except OSError as error:
        output = ""
        reasons = [f"cannot start: {error}"]
    seconds = time.monotonic() - started
    log_path.write_text(" ".join(command) + "\n" + output)
    lines = output.splitlines()
    figures = [FIGURE.match(line) for line in lines]
    figures = [match.group(1) for match in figures if match]
    statistics = [line.strip() for line in lines if line.startswith("statistics:")]
    return {"name": name, "reasons": reasons, "seconds": seconds, "figures": figures,
            "statistics": statistics, "log": log_path}


def check_throughput(results, ports, period, word_bits):
    # the workload run prints its figure once, at ports * word_bits / period Gb/s
    expected = ports * word_bits / period
    workload = [result for result in results if "test=workload" in result["name"].split(",")]
    if not workload:
        return ["no workload run in the design's bench"], expected
    problems = []
    for result in workload:
        if len(result["figures"]) != 1:
            problems.append(f"{result['name']}: {len(result['figures'])} throughput figures, expected one")
            result["reasons"].append("throughput figure")
            continue
        try:
            value = float(result["figures"][0])
        except ValueError:
            problems.append(f"{result['name']}: throughput figure {result['figures'][0]!r} is not a number")
            result["reasons"].append("throughput figure")
            continue
        if abs(value - expected) > 0.01:
            problems.append(f"{result['name']}: throughput {value:.3f} Gb/s, expected {expected:.3f}")
            result["reasons"].append("throughput figure")
    return problems, expected


def main():
    parser = argparse.ArgumentParser(description="Runs every bench run of a design.json at one clk_line period.")
    parser.add_argument("--design", default="design.json", help="design.json whose bench runs are taken")
    parser.add_argument("--root", default=".", help="folder that the design's paths start from and runs start in")
    parser.add_argument("--period", default="0.625", help="clk_line period in ns, passed on as written")
    parser.add_argument("--binary", help="the built bench")
    parser.add_argument("--logs", help="folder for one log per run")
    parser.add_argument("--models", nargs="*", default=["tb/cells/*.v", "tb/macros/*.sv"],
                        help="cell and macro models, relative to the design's folder")
    parser.add_argument("--sources", help="write the bench's source list to this file and stop")
    parser.add_argument("--top", action="store_true", help="print the bench's top module and stop")
    parser.add_argument("--ports", type=int, default=16, help="link ports that the workload run loads")
    parser.add_argument("--word-bits", type=int, default=32, help="bits of a link word")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=150.0, help="seconds for each run")
    options = parser.parse_args()

    root, design = read_design(options.design, options.root)
    if options.top:
        print(design["bench"]["top"])
        return 0
    if options.sources:
        Path(options.sources).write_text("\n".join(source_list(root, design, options.models)) + "\n")
        return 0

    if not options.binary or not options.logs:
        parser.error("--binary and --logs are needed for a run")
    binary = Path(options.binary).resolve()
    log_dir = Path(options.logs).resolve()
    log_dir.mkdir(parents=True, exist_ok=True)
    plusargs = design["bench"].get("plusargs") or []
    if not plusargs:
        print("bench_periods: FAIL, the design's bench lists no runs")
        return 1
    period = options.period
    if not re.fullmatch(r"\d+(\.\d+)?", period) or float(period) <= 0.0:
        parser.error(f"--period {period} is not a period in ns")

    if not binary.is_file() or not os.access(binary, os.X_OK):
        print(f"bench_periods: FAIL, no bench binary at {binary}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = [pool.submit(run_one, binary, root, log_dir, entry, period, options.timeout) for entry in plusargs]
        results = [job.result() for job in jobs]

    problems, expected = check_throughput(results, options.ports, float(period), options.word_bits)
    width = max(len(result["name"]) for result in results)
    for result in results:
        verdict = "FAIL" if result["reasons"] else "PASS"
        fields = [result["name"].ljust(width), verdict, f"{result['seconds']:6.1f} s"]
        if result["figures"]:
            fields.append(f"throughput {' '.join(result['figures'])} Gb/s")
        fields.extend(result["statistics"])
        if result["reasons"]:
            fields.append("(" + ", ".join(result["reasons"]) + f", see {result['log']})")
        print("  ".join(fields))
    for problem in problems:
        print(f"bench_periods: {problem}")

    failed = [result for result in results if result["reasons"]]
    print(f"bench_periods: {len(results) - len(failed)} of {len(results)} runs pass at {period} ns, "
          f"expected throughput {expected:.3f} Gb/s")
    if failed or problems:
        print("bench_periods: FAIL")
        return 1
    print("bench_periods: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
