#!/usr/bin/env python3
"""Writes three small GDS files for the GDS digest's cases: a.gds, b.gds (a's shapes, other time
stamps) and c.gds (a's time stamps, one corner moved by 1 nm). a and b must digest alike, a and c not."""

import struct
import sys


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def library(stamp, corner):
    stamps = struct.pack(">12H", *(stamp + stamp))
    shape = struct.pack(">10i", 0, 0, corner, 0, corner, 100, 0, 100, 0, 0)
    return b"".join([
        record(0x0002, struct.pack(">H", 600)), record(0x0102, stamps), record(0x0206, b"CASE"),
        record(0x0305, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a54")),
        record(0x0502, stamps), record(0x0606, b"TOP\0"),
        record(0x0800), record(0x0D02, struct.pack(">H", 1)), record(0x0E02, struct.pack(">H", 0)),
        record(0x1003, shape), record(0x1100), record(0x0700), record(0x0400)])


folder = sys.argv[1]
for name, stamp, corner in (("a", (2026, 1, 2, 3, 4, 5), 200), ("b", (2026, 6, 7, 8, 9, 10), 200),
                            ("c", (2026, 1, 2, 3, 4, 5), 201)):
    with open("%s/%s.gds" % (folder, name), "wb") as handle:
        handle.write(library(stamp, corner))
