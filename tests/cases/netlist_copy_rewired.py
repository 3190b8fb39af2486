#!/usr/bin/env python3
"""Copies a placed netlist with the D input of its first register copy moved to the D net of another bit."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
D_PIN = re.compile(r"\.D\(\s*(\\\S+\s|[^\s)]+)\s*\)")


def main():
    if len(sys.argv) != 3:
        print("usage: netlist_copy_rewired.py PLACED.v OUT.v")
        return 2
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    registers = []
    for match in INSTANCE.finditer(text):
        pin = D_PIN.search(match.group(3))
        if pin:
            registers.append((match.group(2), pin.group(1).strip(), match.start(3) + pin.start(1), match.start(3) + pin.end(1)))
    copies = [register for register in registers if re.search(r"_clone\d+$", register[0])]
    if not copies:
        print("%s holds no register copy (no instance named *_cloneN with a D pin)" % source)
        return 2
    copy = copies[0]
    # another bit of the same bus, or else any register with another D net
    bus = copy[0][:copy[0].rfind("[")]
    others = [register for register in registers if register[1] != copy[1]]
    others.sort(key=lambda register: not register[0].startswith(bus))
    if not others:
        print("%s holds no register with another D net" % source)
        return 2
    other = others[0]

    replacement = other[1] + (" " if other[1].startswith("\\") else "")
    with open(target, "w") as handle:
        handle.write(text[:copy[2]] + replacement + text[copy[3]:])
    print("%s: D of %s moved from %s to %s, the D net of %s" % (target, copy[0], copy[1], other[1], other[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
