#!/usr/bin/env python3
"""Four-state simulation of the RTL after reset: no control output or ring read may be unknown."""

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

from checklib import CannotRun, need_file, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/maracas_xcheck_tb.sv"
TOP = "maracas_xcheck_tb"
MODELS = ["sim/macros/*.v", "sim/cells/*.v"]
RUN_SECONDS = 900


def sources(arguments, build):
    with open(need_file(os.path.join(ROOT, arguments.design))) as handle:
        files = json.load(handle)["files"]
    if arguments.patch:
        # the patched copy lives in the build folder and is made afresh each time
        copy = os.path.join(build, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        for name in files:
            os.makedirs(os.path.join(copy, os.path.dirname(name)), exist_ok=True)
            shutil.copy(need_file(os.path.join(ROOT, name)), os.path.join(copy, name))
        with open(need_file(arguments.patch)) as handle:
            process = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", copy], stdin=handle,
                                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if process.returncode != 0:
            raise CannotRun("the patch %s does not apply: %s" % (arguments.patch, process.stdout.strip()[:300]))
        files = [os.path.join(copy, name) for name in files]
    else:
        files = [need_file(os.path.join(ROOT, name)) for name in files]
    for pattern in MODELS:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            raise CannotRun("no model matches %s" % pattern)
        files += found
    files.append(need_file(os.path.join(ROOT, BENCH)))
    return files


def check(arguments, report):
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    file_list = os.path.join(build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources(arguments, build)) + "\n")
    if "{files}" not in arguments.simulator or "{top}" not in arguments.simulator:
        raise CannotRun("the simulator command must hold {files} and {top}")
    command = [word.format(files=file_list, top=TOP) for word in shlex.split(arguments.simulator)]

    log = os.path.join(build, "simulation.log")
    try:
        with open(log, "w") as handle:
            process = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    except FileNotFoundError:
        raise CannotRun("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        raise CannotRun("the simulation ran past %d s, see %s" % (RUN_SECONDS, log))
    with open(log) as handle:
        lines = handle.read().splitlines()

    if "XCHECK START" not in lines:
        raise CannotRun("the bench did not start (exit %d), see %s" % (process.returncode, log))
    finished = any(line == "XCHECK PASS" or line.startswith("XCHECK FAIL") for line in lines)
    unknowns = [line for line in lines if re.match(r"XCHECK (X|NO RESULT|NOT SERVED) ", line)]
    counts = [line for line in lines if line.startswith("XCHECK COUNT ")]
    reads = [line for line in lines if line.startswith("register ")]
    failures = [line.strip() for line in lines if arguments.failure_pattern and re.search(arguments.failure_pattern, line)]

    report.line("simulation of %s with %s, log %s" % (TOP, "the patch " + arguments.patch if arguments.patch else "the RTL", log))
    report.line("control outputs judged from core edge 8 and ring edge 6 after the resets are asserted")
    report.line("ring reads served with known data: %d of 48 (16 addresses, 3 times)" % len(reads))
    for line in unknowns:
        report.miss(line[len("XCHECK "):])
    for line in counts:
        report.line(line[len("XCHECK "):])
    if not finished:
        raise CannotRun("the bench did not finish (exit %d), see %s" % (process.returncode, log))
    if process.returncode != 0 and not unknowns:
        report.miss("the simulator exited with %d on an error or failed assertion of its own, see %s" % (process.returncode, log))
    if process.returncode != 0 and failures:
        report.line("%d error lines of the simulator, the first ones:" % len(failures))
        for line in dict.fromkeys(failures[:40]):
            report.line("  " + line)
    if process.returncode == 0 and (unknowns or "XCHECK PASS" not in lines):
        raise CannotRun("the simulator passed a failing bench, see %s" % log)
    if not unknowns and len(reads) != 48:
        raise CannotRun("the bench printed %d ring reads, not 48" % len(reads))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulator command with {files} and {top}")
    parser.add_argument("--failure-pattern", help="regular expression of the simulator's own error lines, to quote them")
    parser.add_argument("--patch", help="patch for patch -p1 applied to a copy of the RTL first")
    parser.add_argument("--design", default="design.json", help="the design file, which lists the RTL")
    parser.add_argument("--build", default="build/checks/xcheck")
    parser.add_argument("--report", default="build/checks/xcheck.txt")
    arguments = parser.parse_args()
    return run("xcheck", arguments.report, lambda report: check(arguments, report))


if __name__ == "__main__":
    sys.exit(main())
