#!/usr/bin/env python3
"""Candidate latency from the testbench's FIGURE latency_cycles line, held to the specification's 20 cycles."""

import argparse
import re
import sys

from checklib import CannotRun, open_text, run

LIMIT_CYCLES = 20
FIGURE = re.compile(r"^FIGURE\s+latency_cycles\s+(\S+)\s*$")


def check(arguments, report):
    with open_text(arguments.log) as handle:
        lines = handle.read().splitlines()
    values = []
    for line in lines:
        if not line.startswith("FIGURE latency_cycles"):
            continue
        match = FIGURE.match(line)
        if not match or not re.fullmatch(r"\d+", match.group(1)):
            raise CannotRun("cannot read the line %r" % line)
        values.append(int(match.group(1)))
    if not values:
        raise CannotRun("%s has no line 'FIGURE latency_cycles N'" % arguments.log)

    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    report.line("log %s" % arguments.log)
    report.line("run verdict: %s" % (verdicts[-1] if verdicts else "none printed"))
    latency = max(values)
    report.line("candidate latency %d cycles (at most %d)" % (latency, LIMIT_CYCLES))
    if latency > LIMIT_CYCLES:
        report.miss("candidate latency %d cycles is above %d" % (latency, LIMIT_CYCLES))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the testbench's workload run")
    parser.add_argument("--report", default="build/checks/latency.txt")
    arguments = parser.parse_args()
    return run("latency", arguments.report, lambda report: check(arguments, report))


if __name__ == "__main__":
    sys.exit(main())
