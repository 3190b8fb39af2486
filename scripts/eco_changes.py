#!/usr/bin/env python3
"""The routing pieces that a revision adds to or takes from a routed DEF, net by net, with the box
of each in microns: the input of the DRC window count's list of changed windows."""

import argparse
import re
import sys

from checklib import CannotRun, open_text

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def nets_and_units(path):
    nets = {}
    units = None
    section = False
    name = None
    parts = []
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                parts = [text]
            else:
                parts.append(text)
            if text.endswith(";"):
                nets[name] = " ".join(parts)
    if units is None or not nets:
        raise CannotRun("%s gives no units or no nets" % path)
    return nets, units


def pieces(text):
    if "+ ROUTED" not in text:
        return set()
    routing = text.split("+ ROUTED", 1)[1]
    routing = re.sub(r"\+ USE \w+|;", "", routing)
    return {" ".join(piece.split()) for piece in re.split(r"\bNEW\b", routing) if piece.strip()}


def box(piece, units):
    points = []
    for x, y in POINT.findall(piece):
        last = points[-1] if points else (None, None)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    if not points:
        raise CannotRun("routing piece without a point: %s" % piece)
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("revised")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    before, units = nets_and_units(arguments.start)
    after, units_after = nets_and_units(arguments.revised)
    if units != units_after:
        raise CannotRun("the two DEFs have different units")
    rows = []
    changed = set()
    for name in sorted(set(before) | set(after)):
        old, new = pieces(before.get(name, "")), pieces(after.get(name, ""))
        for kind, group in (("added", new - old), ("removed", old - new)):
            for piece in sorted(group):
                changed.add(name)
                rows.append((name, kind, piece.split()[0]) + box(piece, units))
    if not rows:
        raise CannotRun("the two DEFs route every net alike")
    with open(arguments.out, "w") as handle:
        handle.write("net\tchange\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\n")
        for row in rows:
            handle.write("%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % row)
    print("%d routing pieces added or taken off on %d nets" % (len(rows), len(changed)))


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        sys.exit("eco_changes: %s" % error)
