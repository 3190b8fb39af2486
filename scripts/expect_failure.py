#!/usr/bin/env python3
"""Runs a check on a bad input and passes only when the check fails as expected."""

import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--exit", type=int, default=1, help="the exit status that the check must give")
    parser.add_argument("--says", action="append", default=[], help="text that the check must print")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the check's command")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command or not arguments.says:
        print("give the expected text and the command")
        return 2
    try:
        process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        print("%s ran past an hour" % command[0])
        return 2
    missing = [text for text in arguments.says if text not in process.stdout]
    label = " ".join(command[:3])
    if process.returncode == arguments.exit and not missing:
        print("failed as expected: %s" % label)
        return 0
    sys.stdout.write(process.stdout[-3000:])
    print("not the expected failure of %s: exit %d (expected %d)%s" % (label, process.returncode, arguments.exit,
          "".join("; missing %r" % text for text in missing)))
    return 1


if __name__ == "__main__":
    sys.exit(main())
