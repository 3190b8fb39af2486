#!/usr/bin/env python3
"""SLVT share of the standard cells of a netlist (Verilog or DEF), held to the specification's 35%."""

import argparse
import collections
import re
import sys

from checklib import CannotRun, run
from netlist import flat_cells, read_def_components, read_verilog, top_module

LIMIT_PCT = 35.0
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")


def check(arguments, report):
    if arguments.netlist.endswith(".def") or arguments.netlist.endswith(".def.gz"):
        cells = read_def_components(arguments.netlist)
    else:
        modules = read_verilog(arguments.netlist)
        cells = flat_cells(modules, top_module(modules))

    flavours = collections.Counter()
    left_out = collections.Counter()
    for cell, name in cells:
        match = STANDARD_CELL.match(cell)
        if MACRO.match(cell):
            left_out["macro"] += 1
        elif match and PHYSICAL_ONLY.match(match.group(1)):
            left_out[match.group(1).lower()] += 1
        elif match:
            flavours[match.group(2)] += 1
        else:
            raise CannotRun("instance %s is of the unknown cell %s" % (name, cell))

    counted = sum(flavours.values())
    if not counted:
        raise CannotRun("no standard cell found in %s" % arguments.netlist)
    share = 100.0 * flavours["SL"] / counted
    report.line("netlist %s" % arguments.netlist)
    report.line("counted: every ASAP7 standard cell (logic, flops, clock gates, buffers, inverters, ties)")
    report.line("left out: %s" % (", ".join("%d %s" % (count, kind) for kind, count in sorted(left_out.items())) or "nothing"))
    report.table(["flavour", "cells", "share"],
                 [[flavour, flavours[flavour], "%.1f%%" % (100.0 * flavours[flavour] / counted)] for flavour in ("R", "L", "SL")]
                 + [["total", counted, "100.0%"]])
    report.line("SLVT share %.1f%% (at most %.0f%%)" % (share, LIMIT_PCT))
    if share > LIMIT_PCT:
        report.miss("SLVT share %.1f%% is above %.0f%%" % (share, LIMIT_PCT))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat or hierarchical Verilog netlist, or a DEF")
    parser.add_argument("--report", default="build/checks/slvt_share.txt")
    arguments = parser.parse_args()
    return run("slvt share", arguments.report, lambda report: check(arguments, report))


if __name__ == "__main__":
    sys.exit(main())
