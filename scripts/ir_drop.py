#!/usr/bin/env python3
"""Static IR drop of each supply net from the sign-off report, held to the 2% design target of the grid."""

import argparse
import json
import re
import sys

from checklib import CannotRun, need_file, run

TARGET_PCT = 2.0
DROP_TEXT = re.compile(r"^([-+0-9.eE]+) %")


def check(arguments, report):
    with open(need_file(arguments.json)) as handle:
        try:
            result = json.load(handle)
        except json.JSONDecodeError as error:
            raise CannotRun("%s is not JSON: %s" % (arguments.json, error))
    checks = result.get("checks")
    if not isinstance(checks, dict):
        raise CannotRun("%s has no checks" % arguments.json)
    if "ir" not in checks:
        raise CannotRun("the sign-off run did not run the check ir")
    ir = checks["ir"]
    if ir.get("status") not in ("pass", "fail"):
        raise CannotRun("the check ir has the status %r" % ir.get("status"))

    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("error") or not match:
            raise CannotRun("no drop was measured on %s: %s" % (net, item.get("text")))
        drops[net] = (float(match.group(1)), item["text"])
    missing = [net for net in arguments.nets if net not in drops]
    if missing:
        raise CannotRun("the check ir gives no drop for %s" % ", ".join(missing))
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        raise CannotRun("the check ir has no figure ir_drop_pct")
    if abs(figure - max(share for share, _ in drops.values())) > 1e-3:
        raise CannotRun("ir_drop_pct %.4g is not the largest drop per net" % figure)

    report.line("report %s (check ir, items drop/NET, figure ir_drop_pct)" % arguments.json)
    report.table(["net", "drop", "where"],
                 [[net, "%.3f%%" % share, text.split(", ", 1)[-1]] for net, (share, text) in sorted(drops.items())])
    report.line("worst %.3f%% (design target at most %.1f%%; the specification's limit of 3%% is judged by sign-off)"
                % (figure, TARGET_PCT))
    for net, (share, _) in sorted(drops.items()):
        if share > TARGET_PCT:
            report.miss("%s drops %.3f%%, above %.1f%%" % (net, share, TARGET_PCT))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", nargs="?", default="build/signoff/maracas/report.json", help="the sign-off report.json")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", default="build/checks/ir_drop.txt")
    arguments = parser.parse_args()
    return run("ir drop", arguments.report, lambda report: check(arguments, report))


if __name__ == "__main__":
    sys.exit(main())
