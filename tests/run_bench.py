#!/usr/bin/env python3
"""Runs every testbench run of design.json in Verilator and, when given its command, in a
four-state simulator. Fails if any run fails, times out, or does not end in BENCH PASS."""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VERILATOR_BUDGET_S = 40.0


def last_line(text):
    # verilator prints its own summary lines, each starting with "- ", after $finish
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return lines[-1] if lines else ""


def judge(process, output):
    if process is None:
        return "time-out"
    if process.returncode != 0:
        return "exit %d" % process.returncode
    if "BENCH FAIL" in output:
        return "BENCH FAIL"
    if last_line(output) != "BENCH PASS":
        return "last line %r" % last_line(output)[:60]
    return "pass"


def run(command, log, timeout):
    start = time.monotonic()
    try:
        process = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=timeout)
        output = process.stdout
    except subprocess.TimeoutExpired as expired:
        process = None
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
    except OSError as error:
        process = subprocess.CompletedProcess(command, 127)
        output = "cannot run %s: %s\n" % (command[0], error)
    elapsed = time.monotonic() - start
    with open(log, "w") as handle:
        handle.write(output)
    return process, output, elapsed


def figures(output):
    return " ".join(line.split(None, 1)[1] for line in output.splitlines() if line.startswith("FIGURE "))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json", help="design description with the bench runs")
    parser.add_argument("--build", default="build/tb", help="build folder")
    parser.add_argument("--four-state", default="", help="command of the four-state simulator; it gets "
                        "-f FILES --top TOP and the plusargs")
    parser.add_argument("--only", default="", help="run only runs whose plusargs contain this text")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds allowed for one run")
    parser.add_argument("--jobs", type=int, default=4, help="threads for the Verilator build")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, arguments.design)) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    files = list(design["files"])
    for pattern in ("sim/macros/*.v", "sim/cells/*.v"):
        files += sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, pattern)))
    files += bench["files"]
    missing = [name for name in files if not os.path.isfile(os.path.join(ROOT, name))]
    if missing:
        print("missing files: %s" % " ".join(missing))
        return 1
    runs = [entry for entry in bench["plusargs"] if arguments.only in entry]
    if not runs:
        print("no bench runs selected")
        return 1

    build = os.path.join(ROOT, arguments.build)
    os.makedirs(build, exist_ok=True)
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    verilator_dir = os.path.join(build, "verilator")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", bench["top"], "-Mdir", verilator_dir, "-o", bench["top"],
               "-f", file_list]
    process, output, elapsed = run(command, os.path.join(build, "verilator_build.log"), 1800)
    if process is None or process.returncode != 0:
        print("verilator build failed, see %s" % os.path.join(build, "verilator_build.log"))
        return 1
    print("verilator build: %.1f s" % elapsed)

    simulators = [("verilator", [os.path.join(verilator_dir, bench["top"])])]
    if arguments.four_state:
        simulators.append(("four-state", shlex.split(arguments.four_state)
                           + ["-f", file_list, "--top", bench["top"]]))

    failures = 0
    totals = {}
    print("%-12s %-56s %8s  %s" % ("simulator", "run", "seconds", "verdict"))
    for name, prefix in simulators:
        totals[name] = 0.0
        for entry in runs:
            plusargs = entry.split() + ["+period_ns=%g" % period]
            label = entry.replace("+", "").replace(" ", "_").replace("=", "-")
            log = os.path.join(build, "%s_%s.log" % (name, label))
            process, output, elapsed = run(prefix + plusargs, log, arguments.timeout)
            verdict = judge(process, output)
            totals[name] += elapsed
            if verdict != "pass":
                failures += 1
            print("%-12s %-56s %8.2f  %s %s" % (name, entry, elapsed, verdict, figures(output)))
        print("%-12s %-56s %8.2f" % (name, "total", totals[name]))
    if totals["verilator"] > VERILATOR_BUDGET_S and not arguments.only:
        print("verilator runs take %.1f s together, more than %.0f s" % (totals["verilator"], VERILATOR_BUDGET_S))
        failures += 1
    print("%d of %d runs failed" % (failures, len(runs) * len(simulators)) if failures else "all runs passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
