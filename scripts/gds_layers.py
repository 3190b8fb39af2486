#!/usr/bin/env python3
"""The GDS layers on which two layouts differ, by their merged shapes flattened from the top cell:
a revision's mask list. Only the layers named with --may-differ may differ."""

import argparse
import os
import re
import sys

from checklib import CannotRun, need_file, run


def layer_names():
    names = {}
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp")
    if os.path.isfile(path):
        text = open(path).read()
        for match in re.finditer(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@", text):
            names[(int(match.group(2)), int(match.group(3)))] = " ".join(match.group(1).split()[3:])
    return names


def regions(db, path):
    layout = db.Layout()
    layout.read(need_file(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun("%s has %d top cells" % (path, len(tops)))
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(tops[0].begin_shapes_rec(index))
        region.merge()
        found[(info.layer, info.datatype)] = region
    return layout.dbu, found


def check(report, arguments):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun("the klayout module is missing: %s" % error)
    dbu_a, before = regions(db, arguments.before)
    dbu_b, after = regions(db, arguments.after)
    if abs(dbu_a - dbu_b) > 1e-12:
        raise CannotRun("database units differ: %g and %g" % (dbu_a, dbu_b))
    names = layer_names()
    allowed = set()
    for item in arguments.may_differ:
        if not re.fullmatch(r"\d+/\d+", item):
            raise CannotRun("--may-differ takes LAYER/DATATYPE, not %r" % item)
        allowed.add(tuple(int(part) for part in item.split("/")))
    rows = []
    changed = []
    for key in sorted(set(before) | set(after)):
        empty = db.Region()
        difference = before.get(key, empty) ^ after.get(key, empty)
        area = difference.area() * dbu_a * dbu_a
        name = names.get(key, "")
        state = "differs" if not difference.is_empty() else "same"
        if state == "differs":
            changed.append("%d/%d %s" % (key[0], key[1], name))
        rows.append(["%d/%d" % key, name, before.get(key, empty).count(), after.get(key, empty).count(),
                     difference.count(), "%.4f" % area, state])
        if key not in allowed and state == "differs":
            report.miss("layer %d/%d %s differs (%d shapes, %.4f um2 of difference)" % (key[0], key[1], name,
                                                                                    difference.count(), area))
    report.line("before %s" % arguments.before)
    report.line("after  %s" % arguments.after)
    report.table(["layer", "name", "shapes before", "shapes after", "difference shapes", "difference um2",
                  "state"], rows)
    report.line("layers that differ: %d (%s)" % (len(changed), ", ".join(changed) or "none"))
    for key in sorted(allowed):
        if key not in before and key not in after:
            raise CannotRun("--may-differ names %d/%d, which neither layout has" % key)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--may-differ", nargs="*", default=[], help="LAYER/DATATYPE pairs that may differ")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    return run("gds layers", arguments.report, lambda report: check(report, arguments))


if __name__ == "__main__":
    sys.exit(main())
