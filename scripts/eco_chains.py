#!/usr/bin/env python3
"""Scan chain list of a metal revision: the base layout's chains with each spare flop that the
revision's mapping stitches in, placed ahead of the flop whose SI it now drives."""

import argparse
import sys

from checklib import CannotRun, open_text


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_mapping(path):
    rows = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise CannotRun("%s:%d: expected 5 fields, found %d" % (path, number, len(fields)))
            pins = {}
            for pair in fields[3].split():
                pin, _, net = pair.partition("=")
                if not net:
                    raise CannotRun("%s:%d: cannot read the pin %r" % (path, number, pair))
                pins[pin] = net
            rows.append((fields[0], pins))
    return rows


def read_chains(path):
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise CannotRun("%s: expected the header chain, position, clock, instance" % path)
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise CannotRun("%s:%d: expected 4 fields" % (path, number))
        chains.setdefault(fields[0], []).append([fields[2], fields[3]])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("mapping")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        chains = read_chains(arguments.chains)
        rows = read_mapping(arguments.mapping)
        stitched = []
        for name, pins in rows:
            if name.startswith("spare_") and "SI" in pins:
                output = pins.get("QN")
                following = [other for other, other_pins in rows if other_pins.get("SI") == output and other != name]
                if not output or len(following) != 1:
                    raise CannotRun("%s takes SI=%s but its QN drives the SI of %d flops of the mapping"
                                    % (name, pins["SI"], len(following)))
                stitched.append((name, following[0]))
        for name, following in stitched:
            places = [(chain, index) for chain, members in chains.items()
                      for index, (clock, member) in enumerate(members) if member == escaped(following)]
            if len(places) != 1:
                raise CannotRun("%s, which the mapping puts after %s, is on no chain of %s"
                                % (following, name, arguments.chains))
            chain, index = places[0]
            chains[chain].insert(index, [chains[chain][index][0], escaped(name)])
        with open(arguments.out, "w") as handle:
            handle.write("chain\tposition\tclock\tinstance\n")
            for chain in sorted(chains, key=int):
                for position, (clock, member) in enumerate(chains[chain]):
                    handle.write("%s\t%d\t%s\t%s\n" % (chain, position, clock, member))
        for name, following in stitched:
            print("%s stitched ahead of %s" % (name, following))
    except CannotRun as error:
        print("cannot run: %s" % error)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
