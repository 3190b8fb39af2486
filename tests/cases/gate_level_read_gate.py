#!/usr/bin/env python3
"""Copies a flat netlist with the clock gate of one patch RAM enabled by the macro's write enable alone,
so that reads of that macro come with its clock stopped."""

import re
import sys

MACRO = r"\patch_list[0].patch_bank[0].patch_ram.ram "
GATE = r"\patch_list[0].patch_bank[0].patch_ram.ram_gate.gate "


def instance(text, name):
    start = text.find(name + " (")
    if start < 0:
        sys.exit("no instance %s in the netlist" % name.strip())
    return start, text.index(");", start) + 2


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    start, end = instance(text, MACRO)
    write_enable = re.search(r"\.we_in\(([^)]+)\)", text[start:end]).group(1).strip()

    start, end = instance(text, GATE)
    gate = re.sub(r"\.ENA\([^)]+\)", ".ENA(%s)" % write_enable, text[start:end])
    if gate == text[start:end]:
        sys.exit("the clock gate's enable is already %s" % write_enable)
    with open(target, "w") as handle:
        handle.write(text[:start] + gate + text[end:])


if __name__ == "__main__":
    main()
