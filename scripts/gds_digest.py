#!/usr/bin/env python3
"""Content digest of GDS files: SHA-256 of every record with the library's and the structures' time
stamps set to zero, and the file's own SHA-256 beside it. With two or more files, they must have the
same content digest."""

import argparse
import hashlib
import struct
import sys

from checklib import CANNOT_RUN, CannotRun, need_file, run

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400
STAMPED = (BGNLIB, BGNSTR)


def digest(path):
    """The file's SHA-256, its content digest, the distinct time stamps and the number of records."""
    with open(need_file(path), "rb") as handle:
        data = handle.read()
    whole = hashlib.sha256(data).hexdigest()
    content = hashlib.sha256()
    stamps = set()
    offset = records = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise CannotRun("%s ends inside a record header at byte %d" % (path, offset))
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise CannotRun("%s has a record of length %d at byte %d, past the end or too short" % (path, length, offset))
        body = data[offset + 4:offset + length]
        if kind in STAMPED:
            if len(body) != 24:
                raise CannotRun("%s has a time stamp record of %d bytes at byte %d" % (path, len(body), offset))
            stamps.add("%04d-%02d-%02d %02d:%02d:%02d" % struct.unpack(">6H", body[:12]))
            body = bytes(24)
        content.update(struct.pack(">HH", length, kind) + body)
        records += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise CannotRun("%s has no end-of-library record" % path)
    if any(data[offset:]):
        raise CannotRun("%s holds data after its end-of-library record" % path)
    return whole, content.hexdigest(), sorted(stamps), records


def check(arguments, report):
    digests = []
    for path in arguments.gds:
        whole, content, stamps, records = digest(path)
        digests.append(content)
        report.line("%s: %d records, file sha256 %s, content sha256 %s, time stamps %s"
                    % (path, records, whole, content, ", ".join(stamps) or "none"))
    if len(set(digests)) > 1:
        report.miss("the files' contents differ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+", help="GDS files")
    parser.add_argument("--report", default="build/checks/gds_digest.txt")
    arguments = parser.parse_args()
    return run("gds digest", arguments.report, lambda report: check(arguments, report))


if __name__ == "__main__":
    sys.exit(main())
